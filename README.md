# Limber-DCC

Limber-DCC is the delta color compression (DCC) transcoder of a GPU copy engine,
in ASAP7. It reads tiles of a compressed color surface and writes them again
under another block size (64 or 128 bytes), MSAA sample count (1, 2, 4, 8) or
32-bit format (RGBA8, RGB10A2), with a fixed latency and no backpressure. The
top level, `dcc_top`, holds eight hardened lanes, `dcc_lane`, each with six
SRAMs, and takes one 256-byte tile every 4 cycles at 1.02 GHz.

![Top after detailed route and ECO](runs/top_21_routed.png)

The picture is the final top of run `top_21`, drawn by
`scripts/layout_picture.tcl`: the eight lanes in two columns of four, the
read port and the broadcast spine in the west strip, the east column's
broadcast stage in the central strip, the collect block, packer and write
port in the east strip, and the top's M7 supply straps over everything. The
final lane of run `lane_21`, whose views the top was built on, is in
`runs/lane_21_routed.png`.

**Status: not signed off.** The specification, the RTL at full size, its
testbench and the constraints are in place. The RTL was frozen at commit
`075be6c` and changed once since, in the top's configuration crossing, for a
failing bench run (below). The lane was built again on commit `a5277a7`
(run `lane_21`), with the scan restitch that removes idle link buffers by
name and the ECO stage's slew target of 304 ps: routed without a router
violation in 9 passes, repaired on its extracted wires by the two-pass ECO
stage, streamed to GDS and signed off to `SIGNOFF OPEN` with 25 groups
passing. Its whole sign-off run meets setup and hold at every corner at
0.980 ns (+40.9 ps, +5.2 ps) and passes equivalence, the DRC deck, GDS
trace, rule check, power, static drop and slew (worst 303.95 ps at SS,
320 ps allowed); port skew (57.9 ps), clock pin slew at TT (80.8 ps) and
the gate-level bench run `testmode` stay open, each listed in
`signoff/pending` (`runs/lane_21_signoff.txt`). The lane's 1.06 GHz
revision is a timing ECO on run `lane_19`'s lane (`make lane-1g06`, 145
instances or 0.30% changed) and ends its own sign-off `SIGNOFF OPEN` with
27 groups passing, among them setup at 0.943 ns (+10.1 ps) and the
`[frozen]` comparison with that base revision, and the same three items
open (`runs/lane_19_1g06_signoff.txt`); it has not been built on run
`lane_21`. The top was built again on run `lane_21`'s views with the same
flow (run `top_21`): its route converged to 22 router violations in 50
minutes, the two-pass ECO left 16, all at lane pins on the lanes' edges,
and its whole sign-off ends `SIGNOFF FAIL` (`runs/top_21_rebuild.rst`).
Functional setup misses at SS by 24.8 ps on 29 endpoints in the packer,
and hold misses into `lanes[7].u_lane/in_take` at SS, TT and FF (-2.8,
-23.2, -32.1 ps); `scan_en` into the lanes in shift mode (-95.6 ps), port
skew (165.9 ps), clock pin slew (89.0 ps at TT), static drop (3.60%), the
router's markers, three shorts in the GDS trace and one unbuffered scan
output stay open, each listed in `signoff/pending`. Run `top_19`, on run
`lane_19`'s views and the earlier restitch, had met functional setup by
1.9 ps and hold at SS. A clean-checkout `make signoff` of
commit `392f25f` on two other machines failed on seven items that runs
`lane_20` and `top_19` passed; they are listed under Open with what runs
`lane_21` and `top_21` show of them. The top's 1.06 GHz revision is not
built. Bench figures come from commit `73fd7c6` and later; flow figures name
their run in `runs/`, whose table gives the commit of each.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one tile every 4 cycles (`bench_tile_cycles` at most 4.0) | 4.000 | bench run `test=workload` |
| Latency | fixed, at most 96 cycles | 91 for every tile and configuration | every bench run checks every tile |
| Lanes, SRAMs | 8 lanes, 48 SRAMs | 8, 48 | RTL |
| Size | about 193,000 cells | 371,000 synthesized: lane 42,295 (x 8), top 33,017 | runs `lane_02`, `top_13` |
| Outline | lane 230 x 62 um, top 640 x 320 um planned | lane 261.6 x 69.7 um, top 703.7 x 351.0 um, derived from the netlist | `doc/spec.rst`, review rows P1 and P2 |
| core_clk, base | 0.980 ns at SS, 5% OCV; placed against 0.940 ns | lane (run `lane_21`): +3.9 ps placed at 0.940 ns (run `lane_20`'s placement), -0.1 ps after the tree, -127.8 ps on the global route estimate, -222.6 ps on the routed lane's extraction, +0.9 ps and +5.2 ps hold after the ECO stage at 0.940 ns (2,025 threshold swaps, 35 buffers chained on 28 nets to the 304 ps slew target in its two passes); sign-off at 0.980 ns: setup and hold met at SS, TT and FF (+40.9 ps setup, +5.2 ps hold); top (run `top_21`, clock leaves): +0.3 ps placed at 0.940 ns, -93.3 ps and -44.2 ps hold after the tree, -28.9 ps and -51.2 ps hold on the global route estimate, -60.6 ps and -109.4 ps hold on the routed top's extraction, -64.8 ps and -34.3 ps hold after the ECO stage at 0.940 ns (642 threshold swaps); sign-off at 0.980 ns: functional setup met at TT and FF and missed at SS by 24.8 ps (29 endpoints in `u_packer`), hold missed at SS, TT and FF into lane 7's `in_take` (-2.8, -23.2, -32.1 ps), shift-mode setup -95.6 ps on `scan_en` into lane 0 at the 10 ns tester clock | runs `lane_21`, `top_21` |
| core_clk, ECO | 0.943 ns, at most 4% of a level's instances changed | lane: 1.06 GHz revision by ECO on run `lane_19`'s final lane, timed at 0.933 ns with the port budgets at 0.943 ns: -18.6 ps before, +0.1 ps after 140 threshold swaps (145 instances or 0.30% changed, `scripts/eco_changes.py`); sign-off at 0.943 ns +10.1 ps setup, +5.2 ps hold, `[frozen]` passes (ports, logic, clock tree, pins, outline); base lane of run `lane_21`: +3.9 ps at 0.943 ns on its sign-off SS wires (`scripts/period_slack.tcl`, 0 endpoints under 0, 22 under 10 ps); top: -64.6 ps at 0.943 ns on the base revision's sign-off SS wires (run `top_21`, `make period-slack`'s script, 293 endpoints under 0); the top's 1.06 GHz revision is not built | runs `lane_19`, `lane_21`, `top_21`, `signoff/dcc_lane_1g06.toml` |
| ctl_clk | 5 ns | the lane has none; top: 93 registers, skew 4.6 ps at SS on its final database (`scripts/clock_report.py`) | run `top_21` |
| Lane utilization | 48% | 54.3% final (`scripts/check_floorplan.py` fails it against 48 +/- 3%) | run `lane_21` |
| Channels | at most 12 um | 12 um in the top's floorplan | `flow/dcc_top/floorplan.py` |
| SLVT share | at most 28% a level (24% planned) | lane 5.6% after the ECO stage (run `lane_21`), 5.9% in the 1.06 GHz revision (on run `lane_19`); top 1.9% on its final database (run `top_21`) | runs `lane_19`, `lane_21`, `top_21` |
| Static IR drop | 1.5% lane, 1.5% top | lane passes in sign-off (run `lane_21`) with every third M6 strap pair over the source SRAMs; top 3.37% on VDD and 3.60% on VSS, worst inside the lanes, fed over the top's 33 M7 pin shapes of each net (runs `top_19` and `top_21`) | runs `lane_21`, `top_21` sign-off |
| Coverage | 90% lines and branches | 100%, 100% at both levels | `make bench` (sign-off item coverage) |
| Mutants | 85% of 30, 70% of 20 | top draw 29 and 16, lane draw 29 and 18 | `signoff --only mutants`, `doc/verification.rst` |
| DRC, LVS, antennas | clean | lane: the kit's DRC deck, GDS trace and sign-off's rule check pass, 0 router violations, no antenna violation; top: the kit's DRC deck finds no marker on its sampled windows and the GDS matches the database but for 3 shorts in the GDS trace; 16 router markers, all at lane pins on the lanes' edges | runs `lane_21`, `top_21` sign-off |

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
(lane +3.9 ps, run `lane_20`; top +1.9 ps, run `top_13`), the lane's detailed
route (run `lane_21`: 0 router violations in 9 passes), the lane's setup and
hold at 0.980 ns in sign-off (+40.9 ps, +5.2 ps), its static drop and slew
(run `lane_21`, slew 303.95 ps at worst), the lane's shift mode (`scan_en` and the capture cycle at
the 10 ns tester period), and the lane's 1.06 GHz revision's setup at
0.943 ns (+10.1 ps, on run `lane_19`'s lane); at the top (run `top_21`),
functional setup at TT and FF, the DRC deck on its sampled windows,
equivalence, crossings, slew and
load (worst 303.5 ps at SS against 320 ps), and the scan shift and clock
report checks. `make handoff`
ran end to end on runs `lane_19` and `top_19`: the lane's two revisions
and the top's base revision, each with six standalone constraint sets, all
18 of which read back to the project's slack figures.

RTL freeze is declared at commit `075be6c`. An RTL change after it needs a
reason from a report, a review or a failing test, recorded in `runs/`. One
change has been made since, in the top's configuration crossing (commit
`73fd7c6`, `runs/rtl_status_core_reset.rst`): `dcc_cdc`'s core side answers
every round, in a core reset with READY 0, BUSY 0 and TILES 0, and the
configuration copy stays disabled until the first answer after the release;
the bench run `corereset` holds the core in reset for 1,100 cycles with
STATUS and TILES read back to back and fails on the freeze RTL. The lane's
RTL is that of `075be6c`.

How the flow builds the levels and how the checks run, with the file or
run record behind each:

- The top's clock tree ends at clock leaves: every register hangs on a
  leaf cell of its own group of at most 16 registers within 40 um, a copy
  of its clock gate (ICGx4) or a BUFx4f, and the tree builder builds
  nothing below them (`flow/dcc_top/clock_leaves.tcl`,
  `runs/top_18_clock_leaves.rst`). The tree sits behind a measured chain of
  BUFx12f at the clock port, so that the lanes, tapped ahead of it, get
  their clock a lane insertion ahead of the register median; early lanes
  get pad buffers. Leaf cells left on the tree's upper levels get a sink
  buffer.
- The repair after the top's tree covers the nets that the gate copies
  share and the `test_mode` net into their SE pins, with `test_mode`'s case
  analysis lifted for it (`runs/top_19_tree_trials.rst`).
- The top's cells are padded two sites a side in global placement and one
  in every legalization, and logic cells are moved out of the channel
  keep-outs after global placement and after the tree's repair
  (`runs/top_16_route.rst`, `runs/top_17_route.rst`).
- Port buffers are moved to their ports before repair, and the top's own
  scan ports beside their chains' end flops after stitching. The top's
  constraints set the cells' slew limit, 320 ps, on the design, since the
  lanes' timing views carry none (`runs/top_16_route.rst`).
- Global route keeps M7 open over the lanes for the top's long nets into
  the lanes' pins (`runs/top_15_m7_over_lanes.rst`).
- The top's M7 straps run the whole height of the die; the lane grid holds
  only the M6 to M7 vias under them, and the floorplan stage stops on a
  supply net that does not connect (`check_power_grid`, seen to stop on a
  lane grid whose straps met none of the top's). Tree buffers get
  their supplies before repair marks them do not touch
  (`runs/top_16_signoff.rst`). In the lane every third M6 strap pair runs
  over the source SRAMs (`runs/lane_17_power_straps.rst`).
- The top's ctl_clk scan chain (32) has its ports timed against ctl_clk;
  the top's unread register bits and the five constant `wr_bits` outputs
  are listed under `[[allow]]` with their reasons.
- The top's detailed route ends after its sixth pass, converged or not
  (`flow/dcc_top/config.mk`).
- The ECO stage repairs both levels on the routed database in two passes
  on its own extraction: threshold swaps, hold repair, and slew and load
  repair with buffers chained along nets still over its slew target, which
  it estimates from the Steiner tree rather than the routed wire. It repairs
  slew to 304 ps, 5% under the 320 ps limit, since the nets it changes are
  routed after it (`ECO_SLEW_TARGET_PS`; run `lane_21` signed off with a
  worst slew of 303.95 ps at SS, run `lane_20`, repaired to the limit, with
  319.86 ps). Its detailed route tries again in a
  session of its own after `DRT-1231` (`flow/common/eco.mk`,
  `runs/lane_15_eco.rst`). The lane's 1.06 GHz revision is that ECO on the
  final lane in the flow variant `1g06`, with a `[frozen]` table on the
  base revision's database and its own change counts
  (`scripts/eco_changes.py`, seen to fail on the placed lane against the
  final one).
- Flat timing (`scripts/flat_timing.py`) prints the worst endpoints and
  judges paths between registers and memories; port paths are printed but
  not judged, since flat their budgets stand at the mean arrival of every
  register, the lanes' included.
- The mutants target runs once more when the sign-off tool fails to start
  its own bench script (`Text file busy`), on that message only; any other
  failure, or a second one, fails it (`Makefile`, tried on stand-in
  commands that print that message, another one, or pass).
- Each row of `signoff/pending` names the items it covers (for example
  `dcc_top:routing:rules/Short/M6`), so that another failure of the same
  check reads as a failure.

Open, each listed with its figure in `signoff/pending`:

- The clean-checkout `make signoff` of commit `392f25f` on two other
  machines failed on items that passed in runs `lane_20` and `top_19`: at
  the lane, slew 322.4 ps at SS (320 ps allowed) on `u_unpack/_14949_/A` in
  both modes; at the top, functional setup -31.9 ps at SS from `rd_valid`
  to `u_ingress.port_first` (2 endpoints), hold -16.0 ps at SS in both
  modes from `u_ingress.lane_take[4]` to `lanes[4].u_lane/in_take`, 3 M2
  spacing markers where `east_data[312]` and `east_data[408]` meet lanes 7
  and 4 on their west edges, and the record check's setup slack, -328.4 ps
  against the -78.6 ps recorded from run `top_19`. The tree stage of both
  levels removed the scan chains' idle link buffers in an order that
  follows memory addresses, so that one placement gave two tree databases
  on this machine; with the restitch mended (commit `d43ae2e`) each level's
  tree stage wrote the same database twice (`runs/top_20_rebuild.rst`).
  That the reported build parted from ours there was not shown, since its
  logs were not read.
  - The lane's slew is met in run `lane_21`: worst 303.95 ps at SS, no pin
    over 304 ps, and 172.1 ps on `u_unpack/_14949_/A`
    (`runs/lane_21_signoff.txt`). The ECO stage now repairs slew to 304 ps;
    repaired up to the limit, run `lane_20` passed by 0.14 ps, with 18 pins
    within 10 ps of it.
  - The top's four items are open in run `top_21`, the top built on run
    `lane_21`'s views with the mended restitch, as listed misses in
    `signoff/pending`: functional setup at SS -24.8 ps on 29 endpoints, the
    worst `u_packer.read_slot[1]` to `u_packer.rotate_data[428]`; hold at SS
    -2.8 ps in both modes from `u_ingress.lane_take[7]` to
    `lanes[7].u_lane/in_take`, the same path family as the report's; one M2
    spacing marker, `east_data[134]` at lane 5's west edge, among 16 router
    markers at the lanes' pins; and its figures are now the record
    (`runs/signoff.csv`, setup slack -95.6 ps from shift mode). The ECO
    stage ended at -64.8 ps at 0.940 ns with no threshold swap left on the
    failing paths, and its hold repair stopped at -34.3 ps on the read port's
    `port_data[454]` (`RSZ-0064`), so neither setup nor hold into the lanes
    has margin at the top; what limits them was not read further. The
    reported path misses too: `rd_valid` to `u_ingress.port_first` reads
    -6.9 ps at sign-off (one of the 29 endpoints; `east_port_first`
    +15.5 ps), after +19.7 ps at 0.940 ns on the global route estimate. On run
    `top_20`'s global route (run `top_19`'s placement) `u_ingress.port_first`
    and `east_port_first` shared one AND gate of `rd_valid` and `rd_first`
    and stood in the central strip, 316 um from those ports on the west
    edge, though the specification puts the read-port registers in the west
    strip; 545 of the 554 port registers stood 150 to 200 um from their
    ports, and `port_first`'s clock arrived 215 ps before the register at
    the mean arrival, from which the port budget counts. The placement and
    the tree's spread were not changed.
- Lane clocks: port skew 57.9 ps on 104 of 782 port registers (49 ps
  allowed) and clock pin slew 80.8 ps at TT on 45 pins (60 ps allowed), the
  worst `u_src_buffer/tile_offset[3]` (run `lane_21`; the nets of these pins
  were not read). In run `lane_19` (88.0 ps on 73 pins, the same in its
  1.06 GHz revision, whose clock tree the ECO keeps), 60 of the 73 pins lay
  on four `u_decode` leaf nets of 16 registers, each driven by one BUFx24, a
  small load for that driver, with 94 to 103 um of routed wire in a box of
  about 20 x 5 um (the lane routes clock nets on M4 to M6) and 1.74 to
  2.09 kohm from the driver to each clock pin in sign-off's TT extraction.
  The tree builder clusters no register net under 200 sinks, so the lane's
  128-flop gate split leaves every leaf to a bare H-tree, and its latency
  balancer leaves packed gates of beat registers early
  (`runs/lane_17_clock_tree.rst`); a split by leaf width and a delay step
  for early gates cleared both on a trial tree, with a hold figure
  unexplained, and neither is in the flow.
- Lane utilization: 54.3% on the final lane against 48 +/- 3% (run
  `lane_21`; `lane_utilization` in `signoff/pending`).
- Lane `test_mode`: with `test_mode` = 1 the clock gates are open, so the
  bench run `testmode`, which drives traffic in test mode, fails on the
  final netlist while it passes on the synthesized one. Which behaviour the
  specification holds is open.
- Clock gates are not behind an RTL wrapper. The requirements' style rule
  puts SRAMs, clock gates and synchronizers behind wrappers; the SRAMs and
  synchronizers are (`dcc_*_ram.sv`, `dcc_sync.sv`, `dcc_reset_sync.sv`),
  but the clock gates are inferred in synthesis from the register enables
  (Yosys `clockgate` in both levels' `synth.tcl`), as the specification's
  Scan and clock gating says. The RTL therefore keeps enable flops where
  the netlist has gated clocks, which is also why the bench run `testmode`
  passes on RTL (and on the synthesized netlist, whose gates' test enables
  are still tied low) and fails on the final netlist. A wrapper changes the RTL
  of both levels and needs a whole rebuild; it has not been made.
- The top (run `top_21`, `runs/top_21_rebuild.rst`), each in
  `signoff/pending` with its figure and its cause as far as it was read:
  - 16 router markers after the ECO and 3 shorts in the GDS trace, every
    one at a lane pin on a lane's edge: 14 at lane input pins on the west
    edges and 2 at lane 0's east edge. In run `top_19` the router put a via
    stack from M4 to M6 on an M4 pin 84 nm long that reaches into the lane
    abstract's obstruction on M5 and M6; the ECO's routes did not move them.
  - Functional setup at SS, -24.8 ps on 29 endpoints in `u_packer`, and
    hold into lane 7's `in_take` at SS, TT and FF (-2.8, -23.2, -32.1 ps);
    the ECO stage ended at -64.8 ps and hold -34.3 ps at 0.940 ns on its
    own extraction (above). Run `top_19`'s hold miss, from
    `u_ingress.east_first` into `lanes[7].u_lane/in_first`, whose lane view
    asked 198 ps of hold at FF, had 115.8 ps of setup slack on the same net.
  - `scan_en` into the lanes in shift mode, -95.6 ps at SS: the port's
    input delay is 5 ns (its 50% budget), the top's one scan_en net of
    14,049 SE pins and 8 lanes reaches lane 0 through a chain of repair's
    buffers (run `top_19`: 17 in series, 1.79 ns), and the lane view asks
    2.87 ns of setup on its `scan_en` pin, the lane's own scan enable tree.
  - Clock pin slew 89.0 ps at TT on 3,899 pins; in run `top_19` every one
    but one hung below a clock leaf's ICGx4 gate copy driving its 16
    registers.
  - Port skew 165.9 ps at SS (775 of 1,088 port registers over 49 ps), the
    earliest `u_ingress.port_first` at 523.3 ps against a mean of
    689.2 ps; the registers span 619.6 to 858.3 ps (`scripts/clock_report.py`).
    The cause in the tree has not been read.
  - Static drop 3.37% on VDD and 3.60% on VSS, worst inside the lanes,
    fed over the top's 33 M7 pin shapes of each net.
  - `scan_out[32]` is driven straight from a functional register's output
    net with no buffer between.
  - The gate-level bench run `testmode`, as in the lane.
  - The floorplan check fails on one logic cell in a channel: `_35720_`
    (AOI21x1) stands at (51.19, 181.98) um between lanes 2 and 1, 0.65 um
    inside the west column's edge, since the tree stage; the channel
    clearing after the tree's repair left it, and why was not read.
  The top's 1.06 GHz revision has not been built.
- Flat timing (`scripts/flat_timing.py`, run `top_19` after the ECO, on
  both levels' sign-off SPEF; not run on run `top_21`): between registers -12.9 ps setup at SS
  (`u_ingress.east_data[244]` into lane 7's `u_src_buffer/beat[244]`) and
  -58.7 ps hold at SS and -60.0 ps at FF (179 endpoints), all across the
  lane boundary from `u_ingress` into the lanes' `u_src_buffer`, worst
  from `u_ingress.east_first` and `lane_take[4]`. Flat, the lanes'
  registers sit at a median of 849 to 905 ps at SS against 735.4 ps for
  the top's, so the lanes' clock arrives some 110 to 170 ps late for these
  paths, while the tree stage had tapped them to the register median of
  its placement estimate (816.3 ps). Sign-off on the lane views sees only
  the miss into `in_first`. It fails in shift mode, where OpenSTA leaves
  the registers behind clock gates held open by `test_mode` without a
  rising edge.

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
netlist, and the floorplan and scan targets. It took 17 minutes on a fresh
clone with an empty HOME on a busy 15-core machine, with the lane on 4
threads (commit `0a770d5`), and 21 minutes on commit `a39bf95` with
nothing beside it, most of it in the mutants and the lane's placement. It
takes up to 27 GB of memory (sampled every 5 s on that run, in the
mutants), so it cannot run beside the top's detailed route, which takes
31 to 34 GB. Other targets:

| Target | Does |
|---|---|
| `make model` | model tests and `model/dcc_schedule.py` |
| `make bench` | `signoff run --only lock,design,bench,coverage` on both levels |
| `make synth floorplan place cts grt route eco final` | the lane's flow, stage by stage, each redone only when its inputs' content changes; `eco` repairs timing on the routed database |
| `make lane-1g06` | the lane's 1.06 GHz revision, a timing ECO on the final lane in the flow variant `1g06` |
| `make lane-views LANE_VIEW_SOURCE=STAGE` | the lane's LEF and Liberty views, one corner a session |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final` | the top's flow |
| `make top-no-eco` | the routed top as the final stage's input with the ECO left out (the platform's fill step copies the database) |
| `make handoff` | both revisions of both levels in `build/handoff/`, from the last whole build and sign-off runs: GDS, final netlist, SPEF for each corner, the ECO scripts with the settings they read (`eco/`) and standalone constraints for each mode and corner; the base revisions also get LEF and Liberty at SS, TT and FF (the top's written by `flow/dcc_top/views.tcl`, one corner a session). `REVISIONS` lists what is in and says when the top's 1.06 GHz revision is not built; `SHA256SUMS` holds the checksums |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each and the project's checks (hours; on 8 threads, the top's detailed route and ECO on 14, which take 28 to 34 GB); every check runs and keeps its exit status in `build/signoff-runs/checks/`, and the target fails at the end naming each failed check |
| `make lane-signoff`, `make lane-1g06-signoff`, `make top-signoff`, `make flat-timing` | one level's or revision's checks, run the same way; the 1.06 GHz revision's include the ECO change counts (`scripts/eco_changes.py`) |
| `make period-slack` | setup slack of both routed levels at 0.943 ns on sign-off's SS wires (`scripts/period_slack.tcl`) |
| `python3 scripts/clock_report.py` | insertion delay, skew and SLVT share of one level |
| `python3 scripts/flat_timing.py` | flat timing of both levels' netlists, each lane copy with its SPEF |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |
| `python3 scripts/scan_shift.py` | scan shift through every chain of a netlist |
| `scripts/handoff_sdc.tcl`, `scripts/handoff_sdc_check.tcl` | standalone constraints of one revision, mode and corner, and their read-back against the project's constraints (run by `make handoff`) |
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
