# Limber-DCC

Limber-DCC is the delta color compression (DCC) transcoder of a GPU copy engine,
in ASAP7. It reads tiles of a compressed color surface and writes them again
under another block size (64 or 128 bytes), MSAA sample count (1, 2, 4, 8) or
32-bit format (RGBA8, RGB10A2), with a fixed latency and no backpressure. The
top level, `dcc_top`, holds eight hardened lanes, `dcc_lane`, each with six
SRAMs, and takes one 256-byte tile every 4 cycles at 1.02 GHz.

![Lane after global route](runs/lane_10_congestion_source.png)

The picture is the routing congestion of the lane's west end after global
route in run `lane_10` (the two source SRAMs with the unpack window between
them; red is the highest usage, none over capacity).

**Status: not signed off.** The specification, the RTL at full size, its
testbench and the constraints are in place. The lane is placed, clocked and
globally routed without overflow (run `lane_10`); its detailed route was
stopped at 244 violations. The top is placed on the lane's own timing views
but misses its placed timing, its clock tree is built but misses setup and
hold, and its routing and GDS are open, as are the 1.06 GHz ECO and RTL
freeze. Bench figures come from commit `5183d7a`; flow figures name their run
in `runs/`, whose table gives the commit of each.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one tile every 4 cycles (`bench_tile_cycles` at most 4.0) | 4.000 | bench run `test=workload` |
| Latency | fixed, at most 96 cycles | 91 for every tile and configuration | every bench run checks every tile |
| Lanes, SRAMs | 8 lanes, 48 SRAMs | 8, 48 | RTL |
| Size | about 193,000 cells | 371,000 synthesized: lane 42,295 (x 8), top 33,109 | runs `lane_02`, `top_04` |
| Outline | lane 230 x 62 um, top 640 x 320 um planned | lane 261.6 x 69.7 um, top 703.7 x 351.0 um, derived from the netlist | `doc/spec.rst`, review rows P1 and P2 |
| core_clk, base | 0.980 ns at SS, 5% OCV; placed against 0.940 ns | lane +5.1 ps placed at 0.940 ns (run `lane_09`), -0.8 ps after the tree, -192.1 ps on the global route estimate (run `lane_10`); top placed -91.0 ps on the lane's views (run `top_03`), -332.1 ps in run `top_04` on 12 detoured broadcast bits, -453.6 ps after its tree (run `top_05`) | runs `lane_09`, `lane_10`, `top_03` to `top_05` |
| core_clk, ECO | 0.943 ns | not started | |
| ctl_clk | 5 ns | not timed at a routed level | |
| Lane utilization | 48% | 47.7% placed, 53.9% after global route | runs `lane_09`, `lane_10` |
| Channels | at most 12 um | 12 um in the top's floorplan | `flow/dcc_top/floorplan.py` |
| SLVT share | at most 28% a level (24% planned) | lane 1.6% after global route | run `lane_10` |
| Static IR drop | 1.5% lane, 1.5% top | not run | |
| Coverage | 90% lines and branches | 100%, 100% at both levels | `make bench` (sign-off item coverage) |
| Mutants | 85% of 30, 70% of 20 | top draw 29 and 16, lane draw 29 and 18 | `signoff --only mutants`, `doc/verification.rst` |
| DRC, LVS, antennas | clean | lane global route: no overflow, 0 antenna violations (run `lane_10`); no GDS yet | |

The size is about twice the estimate. The lane holds 7,782 flip-flops (the
decode array, the two encode banks, the unpack window and the staging), and
the top's collect slots alone are 8,192; the design is neither padded nor cut,
so the planned size and outlines in the specification follow this count.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
the reference model and its schedule check, the RTL at full size, the
testbench (twelve runs, coverage and mutants as above), the constraints of
both modes, the four-state reset check, the scan shift check, the lane's
floorplan with its global route free of overflow, and the clock tree report
(`scripts/clock_report.py`).

Open, each listed with its figure in `signoff/pending`: the lane's detailed
route (run `lane_10` stopped at 244 violations), its GDS and whole sign-off
run; the top's placed timing (12 broadcast bits detour in run `top_04`) and
its clock tree (-453.6 ps setup and -66.4 ps hold after repair in run
`top_05`, with the lanes tapped early and the clock gates split); routing and
GDS of the top and every sign-off check that needs a routed database; the
1.06 GHz ECO and its configuration; flat timing across the hierarchy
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
netlist, and the floorplan and scan targets. It took 48 minutes on a busy
15-core machine (commit `8f1c0b0`), most of it in the mutants (12 minutes)
and the lane's placement. Other targets:

| Target | Does |
|---|---|
| `make model` | model tests and `model/dcc_schedule.py` |
| `make bench` | `signoff run --only lock,design,bench,coverage` on both levels |
| `make synth floorplan place cts grt route final` | the lane's flow, stage by stage, each redone only when its inputs' content changes |
| `make lane-views LANE_VIEW_SOURCE=STAGE` | the lane's LEF and Liberty views, one corner a session |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-final` | the top's flow |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each and the project's checks (hours) |
| `python3 scripts/clock_report.py` | insertion delay, skew and SLVT share of one level |
| `python3 scripts/flat_timing.py` | flat timing of both levels' netlists, each lane copy with its SPEF |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |
| `python3 scripts/scan_shift.py` | scan shift through every chain of a netlist |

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
