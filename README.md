# Limber-DCC

Limber-DCC is the delta color compression (DCC) transcoder of a GPU copy engine,
in ASAP7. It reads tiles of a compressed color surface and writes them again
under another block size (64 or 128 bytes), MSAA sample count (1, 2, 4, 8) or
32-bit format (RGBA8, RGB10A2), with a fixed latency and no backpressure. The
top level, `dcc_top`, holds eight hardened lanes, `dcc_lane`, each with six
SRAMs, and takes one 256-byte tile every 4 cycles at 1.02 GHz.

![Lane after detailed route](runs/lane_14_routed.png)

The picture is the final lane of run `lane_14`, drawn by
`scripts/layout_picture.tcl`: the two source SRAMs at the west end, the tile
regfiles staggered in the middle and the output regfiles at the east end;
most long wires run on M6.

**Status: not signed off.** The specification, the RTL at full size, its
testbench and the constraints are in place. The lane is routed without a
router violation (run `lane_14`, flow of commit `49892bb`), repaired on its
extracted wires by the ECO stage of commit `48af3f4`, streamed to GDS and
had a whole sign-off run with no failing item (`runs/lane_14_signoff.txt`):
22 items pass, among them equivalence to the RTL, the DRC deck, GDS trace,
rule check and power, and setup is met at every corner at 0.980 ns
(+43.7 ps at SS); five stay open, each listed in `signoff/pending`: hold
-6.1 ps at FF on one scan path, slew on 52 pins, port skew 58.2 ps and clock
slew 79.6 ps, IR drop 5.7%, and the gate-level bench run `testmode` (23 of
24 gate-level runs pass). The top is placed on the final lane's views within the
placed-timing target (+1.2 ps, run `top_11`) and globally routed without
overflow, and the lanes' pins now meet its tracks, but its clock tree is
about a nanosecond deep and misses hold on the read port (-125.0 ps after
4,449 hold buffers), and its detailed route was stopped in its first pass; it
has no GDS. The 1.06 GHz ECO, flat timing and RTL freeze are open. Bench
figures come from commit `5183d7a`; flow figures name their run in `runs/`,
whose table gives the commit of each.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one tile every 4 cycles (`bench_tile_cycles` at most 4.0) | 4.000 | bench run `test=workload` |
| Latency | fixed, at most 96 cycles | 91 for every tile and configuration | every bench run checks every tile |
| Lanes, SRAMs | 8 lanes, 48 SRAMs | 8, 48 | RTL |
| Size | about 193,000 cells | 371,000 synthesized: lane 42,295 (x 8), top 33,109 | runs `lane_02`, `top_04` |
| Outline | lane 230 x 62 um, top 640 x 320 um planned | lane 261.6 x 69.7 um, top 703.7 x 351.0 um, derived from the netlist | `doc/spec.rst`, review rows P1 and P2 |
| core_clk, base | 0.980 ns at SS, 5% OCV; placed against 0.940 ns | lane: +2.8 ps placed at 0.940 ns (run `lane_12`), -2.3 ps after the tree, -88.5 ps on the global route estimate, -175.7 ps on the routed lane's extraction, +3.7 ps after the ECO stage (1,832 threshold swaps, 62 slew and 22 hold buffers, 182 nets routed again); sign-off at 0.980 ns: setup met at SS, TT and FF (+43.7 ps at SS), hold -6.1 ps at FF on one scan path; top: +1.2 ps placed on the final lane's views, -184.5 ps and -125.0 ps hold after its tree | runs `lane_12`, `lane_14`, `top_11` |
| core_clk, ECO | 0.943 ns | not started | |
| ctl_clk | 5 ns | the lane has none; the top is not routed (after its tree: 93 registers, skew 7.8 ps) | run `top_11` |
| Lane utilization | 48% | 47.8% placed, 54.5% after the tree, 54.6% final (`scripts/check_floorplan.py` fails it against 48 +/- 3%) | runs `lane_12`, `lane_14` |
| Channels | at most 12 um | 12 um in the top's floorplan | `flow/dcc_top/floorplan.py` |
| SLVT share | at most 28% a level (24% planned) | lane 3.7% after global route, 5.7% after the ECO stage; top 2.2% after its tree | runs `lane_14`, `top_11` |
| Static IR drop | 1.5% lane, 1.5% top | lane 5.69% (VDD) at the eastern source SRAM, which draws its supply through M5 only | run `lane_14` sign-off |
| Coverage | 90% lines and branches | 100%, 100% at both levels | `make bench` (sign-off item coverage) |
| Mutants | 85% of 30, 70% of 20 | top draw 29 and 16, lane draw 29 and 18 | `signoff --only mutants`, `doc/verification.rst` |
| DRC, LVS, antennas | clean | lane: the kit's DRC deck, GDS trace and sign-off's rule check pass, 0 router violations, no antenna violation; top not routed | run `lane_14` sign-off |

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
(lane +2.8 ps, run `lane_12`; top +1.2 ps, run `top_11`), and the lane's
detailed route (run `lane_14`: 0 router violations in 17 passes).

Found and fixed in this pass (`runs/lane_13_faults.rst`):

- Run `lane_13`'s final netlist differed from the RTL on two registers. The
  scan reordering after the tree had moved the input of a buffer that drives
  functional loads and a `scan_out` port's buffer to the new last flop of
  its chain. Equivalence on each stage's database of that run found the
  clock tree stage (placement passes, the tree fails); run `lane_14`'s tree
  database passes.
- Run `lane_13`'s ECO database failed the DRC deck, the rule check and GDS
  trace: the ECO extracted the wires in the session that wrote the database,
  and OpenRCX re-encodes the wires without their patches (98,164 `RECT`
  shapes before extraction, 719 after). The ECO stage now extracts in a
  session of its own, repairs slew, load and hold, routes only the changed
  nets, and swaps thresholds again in a second pass. On `lane_13`'s route it
  left drc, lvs and routing passing and hold met.
- The top's lanes stood 16 nm off its M6 tracks (a 0.048 um step in y for pins
  on M4 and M6); they now stand on a 0.192 um step. Run `top_11`'s first
  detailed route pass reached 90% with no DRT-0255 (runs `top_09` and
  `top_10` had stopped on it within 10%).

Open, each listed with its figure in `signoff/pending`:

- Lane hold -6.1 ps at FF on one scan path (`u_decode/staging[421]` to
  `[419]`): the ECO stage's hold repair times its new buffers by placement
  estimates, and the routed result missed by 6.1 ps (run `lane_14`).
- Lane slew on 52 pins at SS (worst 0.488 ns on `u_unpack/_24027_/SE`, from
  349 in run `lane_13`), port skew 58.2 ps on 120 of 782 port registers and
  clock slew 79.6 ps at TT on 67 pins in `u_decode`.
- Lane IR drop (5.69% in run `lane_14`, 1.5% allowed): the source SRAMs draw
  their supply through M5 only; the lane's standard-cell utilization
  (54.6%) is over 48 +/- 3%.
- Lane `test_mode`: with `test_mode` = 1 the clock gates are open, so the
  bench run `testmode`, which drives traffic in test mode, fails on the
  final netlist while it passes on the synthesized one. Which behaviour the
  specification holds is open.
- The top's clock tree: 830 to 1,149 ps deep at SS (19 to 26 cells below the
  root, skew 318.5 ps), with the read port registers clocked up to 116.5 ps
  after the mean register arrival from which the port budgets count; hold
  repair put 4,449 buffers on the read port and left -125.0 ps, at -184.5 ps
  of setup (run `top_11`, `runs/top_11_routing.rst`).
- The top's detailed route: its first pass was stopped at 90% after 1 h 58 min
  to free memory, so the top has no routed database, GDS, sign-off run, flat
  timing or routed picture.
- The 1.06 GHz ECO and its configuration; flat timing across the hierarchy
  (`scripts/flat_timing.py` waits for both routed levels, and fails in shift
  mode, where OpenSTA leaves the registers behind clock gates untimed); and
  RTL freeze.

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
