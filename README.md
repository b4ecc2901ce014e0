# Limber-DCC

Limber-DCC is the delta color compression (DCC) transcoder of a GPU copy engine,
in ASAP7. It reads tiles of a compressed color surface and writes them again
under another block size (64 or 128 bytes), MSAA sample count (1, 2, 4, 8) or
32-bit format (RGBA8, RGB10A2), with a fixed latency and no backpressure. The
top level, `dcc_top`, holds eight hardened lanes, `dcc_lane`, each with six
SRAMs, and takes one 256-byte tile every 4 cycles at 1.02 GHz.

![Lane after detailed route](runs/lane_15_routed.png)

The picture is the final lane of run `lane_15`, drawn by
`scripts/layout_picture.tcl`: the two source SRAMs at the west end, the tile
regfiles staggered in the middle and the output regfiles at the east end;
most long wires run on M6.

**Status: not signed off.** The specification, the RTL at full size, its
testbench and the constraints are in place, and the RTL is frozen at commit
`075be6c` (below). The lane is routed without a router violation (run
`lane_14`'s route, flow of commit `49892bb`), repaired on its extracted wires
by the two-pass ECO stage of commit `1bbd2bb` (run `lane_15`), streamed to
GDS and had a whole sign-off run that ends `SIGNOFF OPEN`
(`runs/lane_15_signoff.txt`): 23 items pass, among them equivalence to the
RTL, the DRC deck, GDS trace, rule check and power; setup and hold are met at
every corner at 0.980 ns (+43.7 ps setup at SS, +3.9 ps hold); slew on 47
pins, port skew 58.2 ps and clock slew 79.7 ps, IR drop 5.7% and the
gate-level bench run `testmode` stay open, each listed in `signoff/pending`. At 0.943 ns the routed lane meets setup at SS by
+6.7 ps before any ECO. The top is placed and clocked on the frozen RTL (run
`top_13`: +1.9 ps placed, -17.3 ps and -12.8 ps hold after its tree, against
-184.5 ps and -125.0 ps in run `top_11`) and globally routed without overflow
with M7 open over the lanes (run `top_15`: -19.2 ps at 0.940 ns on the
global route estimate), but it has no finished detailed route, GDS or
sign-off run: run `top_15`'s detailed route was stopped in its first pass. The 1.06 GHz ECO and flat timing are
open. Bench figures come from commit `075be6c`; flow figures name their run
in `runs/`, whose table gives the commit of each.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one tile every 4 cycles (`bench_tile_cycles` at most 4.0) | 4.000 | bench run `test=workload` |
| Latency | fixed, at most 96 cycles | 91 for every tile and configuration | every bench run checks every tile |
| Lanes, SRAMs | 8 lanes, 48 SRAMs | 8, 48 | RTL |
| Size | about 193,000 cells | 371,000 synthesized: lane 42,295 (x 8), top 33,017 | runs `lane_02`, `top_13` |
| Outline | lane 230 x 62 um, top 640 x 320 um planned | lane 261.6 x 69.7 um, top 703.7 x 351.0 um, derived from the netlist | `doc/spec.rst`, review rows P1 and P2 |
| core_clk, base | 0.980 ns at SS, 5% OCV; placed against 0.940 ns | lane: +2.8 ps placed at 0.940 ns (run `lane_12`), -2.3 ps after the tree, -88.5 ps on the global route estimate, -175.7 ps on the routed lane's extraction, +3.7 ps after the ECO stage (1,832 threshold swaps, 65 slew and 25 hold buffers, 188 nets routed again); sign-off at 0.980 ns: setup and hold met at SS, TT and FF (+43.7 ps setup at SS, +3.9 ps hold); top: +1.9 ps placed on the final lane's views, -17.3 ps and -12.8 ps hold after its tree, -19.2 ps (TNS -621.5 ps) and -31.7 ps hold on its global route estimate with M7 open over the lanes (-189.2 ps with M7 closed, run `top_13`) | runs `lane_12`, `lane_15`, `top_13`, `top_15` |
| core_clk, ECO | 0.943 ns | the ECO round is not started; the routed lane meets 0.943 ns at SS by +6.7 ps before any ECO (`make period-slack`, port budgets scaled to the period) | runs `lane_14`, `lane_15`, `runs/lane_14_period_943.txt` |
| ctl_clk | 5 ns | the lane has none; the top is not routed (after its tree: 93 registers, skew 6.7 ps) | run `top_13` |
| Lane utilization | 48% | 47.8% placed, 54.5% after the tree, 54.6% final (`scripts/check_floorplan.py` fails it against 48 +/- 3%) | runs `lane_12`, `lane_15` |
| Channels | at most 12 um | 12 um in the top's floorplan | `flow/dcc_top/floorplan.py` |
| SLVT share | at most 28% a level (24% planned) | lane 3.7% after global route, 5.7% after the ECO stage; top 2.1% after its tree | runs `lane_15`, `top_13` |
| Static IR drop | 1.5% lane, 1.5% top | lane 5.69% (VDD) at the eastern source SRAM, which draws its supply through M5 only | run `lane_15` sign-off |
| Coverage | 90% lines and branches | 100%, 100% at both levels | `make bench` (sign-off item coverage) |
| Mutants | 85% of 30, 70% of 20 | top draw 29 and 16, lane draw 29 and 18 | `signoff --only mutants`, `doc/verification.rst` |
| DRC, LVS, antennas | clean | lane: the kit's DRC deck, GDS trace and sign-off's rule check pass, 0 router violations, no antenna violation; top not routed | run `lane_15` sign-off |

The size is about twice the estimate. The lane holds 7,782 flip-flops (the
decode array, the two encode banks, the unpack window and the staging), and
the top's collect slots alone are 8,192; the design is neither padded nor cut,
so the planned size and outlines in the specification follow this count.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
the reference model and its schedule check, the RTL at full size, the
testbench (twelve runs, coverage and mutants as above), the constraints of
both modes, the four-state reset check, the scan shift check, the clock tree
report (`scripts/clock_report.py`), placed timing within 5% at both levels
(lane +2.8 ps, run `lane_12`; top +1.9 ps, run `top_13`), the lane's detailed
route (run `lane_14`: 0 router violations in 17 passes) and the lane's setup
and hold at 0.980 ns in sign-off (run `lane_15`).

RTL freeze is declared at commit `075be6c`. Its last change gave the east
lane column's broadcast its own copy of the configuration enable
(`u_cdc.east_config_enable`), because the shared register drove clock gate
enables 300 um away and set the top's worst paths after its tree
(`runs/top_12_clock_tree.rst`). From here on an RTL change needs a reason from
a report, a review or a failing test, recorded in `runs/`. One such change,
one copy of the source and target configuration per lane for run `top_13`'s
-189.2 ps into the lanes' `cfg_` pins on its global route, was tried at commit
`2acc943` and reverted, because run `top_14` on it read -207.2 ps on the same
pins and -608.1 ps into a lane's `core_rst_n` (`runs/top_14_lane_copies.rst`);
the RTL is that of `075be6c`.

Found and fixed in this pass:

- The top's clock tree (`runs/top_12_clock_tree.rst`, `runs/top_13_tree.rst`):
  the stock H-tree ran over the lanes, where no register stands, reached the
  strips by long leaf wires and balanced them with chains of delay buffers. It
  is now built of LVT buffers 100 um apart on compact clusters, with the
  ungated registers of the west strip, the channel and the east strip split
  into a tree each, and the lanes are tapped with a branch delay fitted on a
  first set of branches. After the tree, run `top_13` reads -17.3 ps and
  -12.8 ps hold with 2,580 hold buffers, insertion 649.0 to 832.0 ps and skew
  183.0 ps at SS, and the port registers within 30.0 ps of their mean; run
  `top_11` read -184.5 ps and -125.0 ps with 4,449 hold buffers, 830.4 to
  1,148.9 ps and 318.5 ps.
- The top's long nets into the lanes' pins (`runs/top_15_m7_over_lanes.rst`):
  the global router took M7, the top layer of its range, as closed over every
  lane, because the lanes obstruct M6 beneath it, so each net between lane
  rows went round the lanes (554 um of M6 and 246 um of M7 for 247 um of
  height into lane 0's `cfg_source[3]`, -189.2 ps in run `top_13`). The
  global router now has M8 in its range at no capacity and the detailed
  router stops at M7; on the same tree the estimate reads -19.2 ps (TNS
  -621.5 ps) at 0.940 ns, with no `cfg_` or `core_rst_n` pin among the 40
  worst paths. The ECO stage is now shared by both levels
  (`flow/common/eco.tcl`, `make top-eco`).
- The lane's hold miss at FF: the ECO stage's second pass now repairs hold,
  slew and load on the extracted wires of the first pass's route (run
  `lane_15`: +3.9 ps against -6.1 ps, `runs/lane_15_eco.rst`).

Open, each listed with its figure in `signoff/pending`:

- Lane slew on 47 pins at SS (run `lane_15`; 52 in run `lane_14`). The worst
  are clock gate test enables (0.484 ns on `u_unpack/_24027_/SE`, one
  BUFx16f driving 32 of them through 81.5 fF of extracted wire); the slew
  reads the same with `test_mode` held and free, so the flow's case analysis
  is not the reason the ECO's slew repair leaves it; the reason was not read. Port skew 58.2 ps on 120 of 782 port registers and clock slew
  79.7 ps at TT on 67 pins in `u_decode`.
- Lane IR drop (5.69%, 1.5% allowed): the source SRAMs draw their supply
  through M5 only; the lane's standard-cell utilization (54.6%) is over
  48 +/- 3%.
- Lane `test_mode`: with `test_mode` = 1 the clock gates are open, so the
  bench run `testmode`, which drives traffic in test mode, fails on the
  final netlist while it passes on the synthesized one. Which behaviour the
  specification holds is open.
- The top's detailed route. Run `top_15` (run `top_13`'s tree, global route
  without overflow with M7 open over the lanes) stood at 17,217 violations at
  90% of its first detailed route pass after 1 h 03 min on 14 threads and was
  stopped before the pass ended; where the violations lie was not read. Run
  `top_11`'s first pass had ended at 26,006 after 2 h 10 min
  (`runs/top_11_routing.rst`). The top's ECO stage has not run; the global
  route estimate leaves -31.7 ps of hold for it. So the top has no routed
  database, GDS, sign-off run, flat timing or routed picture.
- The 1.06 GHz ECO and its configuration; flat timing across the hierarchy
  (`scripts/flat_timing.py` waits for both routed levels, and fails in shift
  mode, where OpenSTA leaves the registers behind clock gates untimed).

## Using the repository

You need the installed tools of this machine: `signoff` (the project's
sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and Python 3 with pytest.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests and the lane schedule check, the bench on both
levels, the mutants, the lane through placement and its timing views, the
top's synthesis, `signoff run --early` on the placed lane and on the top's
netlist, and the floorplan and scan targets. It took 32 minutes on a fresh
clone with an empty HOME on a busy 15-core machine, with the lane on 4
threads (commit `2d0b21a`), most of it in the mutants and the lane's
placement. Other targets:

| Target | Does |
|---|---|
| `make model` | model tests and `model/dcc_schedule.py` |
| `make bench` | `signoff run --only lock,design,bench,coverage` on both levels |
| `make synth floorplan place cts grt route eco final` | the lane's flow, stage by stage, each redone only when its inputs' content changes; `eco` repairs timing on the routed database |
| `make lane-views LANE_VIEW_SOURCE=STAGE` | the lane's LEF and Liberty views, one corner a session |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-final` | the top's flow |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each and the project's checks (hours) |
| `make period-slack` | setup slack of both routed levels at 0.943 ns on sign-off's SS wires (`scripts/period_slack.tcl`) |
| `python3 scripts/clock_report.py` | insertion delay, skew and SLVT share of one level |
| `python3 scripts/flat_timing.py` | flat timing of both levels' netlists, each lane copy with its SPEF |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |
| `python3 scripts/scan_shift.py` | scan shift through every chain of a netlist |
| `openroad -exit scripts/layout_picture.tcl` | a layout picture of `PICTURE_DB` in `PICTURE_PNG`, with `QT_QPA_PLATFORM=offscreen` |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` and the SRAM models in `models/` |
| `tb/`, `tests/` | the testbench, the model's tests, the vector generator and its vectors in `tests/cases/` |
| `model/` | the reference model and the lane schedule check |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | ORFS configurations and hooks of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and triage scripts |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
