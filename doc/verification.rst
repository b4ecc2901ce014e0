Limber-DCC verification
=======================

The design is verified at the ports of ``dcc_top`` by a self-checking
testbench, against a bit-exact reference model that was written from the
specification apart from the RTL. The lanes are tested where they stand, in the
top's bench.

Reference model
---------------

``model/dcc_model.py`` codes, decodes and transcodes tiles, and predicts the
top's ports cycle by cycle: acceptance, lane choice, shared beats, the write
port's emission rule and the fixed latency of 91 cycles. ``tests/test_model.py``
holds its own tests (29), among them values derived by hand from the
specification: a flat block is 64 bits, with size code 1 (64-byte) or 0
(128-byte); the raw thresholds at 28 and 29 planes; the XOR code of -2; an
RGB10A2 borrow; the sample-order rotation.

``model/dcc_schedule.py`` walks the lane schedule of the specification for all
256 source and target configurations, over 2,048 random and extreme tiles
(1 to 5 new beats, CONT 0 and 1), and checks that each SRAM port is used once
a cycle at most, that nothing is read before it is written or overwritten
before it is read, and that the write port sends one beat a cycle. Moving the
tile buffer's first read one cycle earlier (``--set tile_read=44``) or the
ship start one cycle earlier (``--set ship=68``) makes it fail.

Testbench
---------

``tb/dcc_top_tb.sv`` reads its stimulus and expected values from
``tests/cases/``, which ``tests/gen_cases.py`` writes from the model with fixed
seeds. It checks every write beat (data and ``wr_bits``), every ``wr_size``,
the exact latency of every tile, that nothing is written where nothing is
expected, and every register read and acknowledge.

=================  ==========================================================
Run                Covers
=================  ==========================================================
``registers``      reset values, every field and reserved bit, read-only and
                   unmapped addresses, back-to-back requests, TILES and STATUS
``configs``        64 source and target pairs: all 16 sample-count pairs with
                   the four block-size pairs, every configuration on each side;
                   every copy starts mid-surface (CONT = 0, OFFSET > 0)
``raw``            incompressible tiles in every block size and format, both
                   ways; 5-beat tiles
``flat``           128-bit tiles four to a beat with the beat repeated;
                   CONT = 1 tiles inside a long tile's last beat; 1-beat tiles
``planes``         single planes and plane groups, the raw threshold
``spacing``        bursts at 4 cycles, then gaps of 1 to 30 cycles
``cfgwrite``       TARGET block size and ENABLE changed under traffic
``corereset``      core reset in mid-traffic; the 64-cycle window (a tile one
                   cycle inside it dropped, one in the first cycle after it
                   taken); STATUS and TILES read back to back through a
                   1,100-cycle core reset with tiles in flight and on past
                   the window, each read against the values the core held
                   in its last 40 cycles (BUSY only from the reset to the
                   end of the window)
``ctlreset``       control reset in mid-traffic; a request in the first cycle
                   after it; in-flight tiles finish
``testmode``       both resets with the synchronizers bypassed
``roundtrip``      the written stream captured and fed back under the reverse
                   configuration, compared bit for bit with the original
``workload``       320 mixed tiles at one every 4 cycles; prints
                   ``FIGURE tile_cycles``
=================  ==========================================================

The twelve runs take about 2 s of simulation together, and 57 s with
Verilator's build, in ``signoff run signoff/dcc_top.toml --only bench``.

Coverage and mutants
--------------------

With the twelve runs, ``signoff run --only coverage`` on the top read 100% of
lines (1,090) and of branches (509) with the RTL of the east column's enable
copy. ``signoff run --only mutants`` drew its mutants over the
top's RTL and, separately, over the lane's:

=======  ====================  ====================
Level    All modules           Control logic
=======  ====================  ====================
top      29 of 30 caught       16 of 20 caught
lane     29 of 30 caught       18 of 20 caught
=======  ====================  ====================

Each survivor was traced to the gate that the mutant changes, and none changes
an output of ``dcc_top`` under a legal input. The numbers are those of each
level's draw (top, then lane).

===========================================  ===============================
Survivor                                     Why no output changes
===========================================  ===============================
1: decode array write condition stuck at 1   the one array bit it writes
                                             early is written again by the
                                             block's own row or plane write
                                             before its row is read
94: unpack ``active`` stuck at 1 in the      differs only while the unit is
pre-header condition                         idle, where its cycle count is
                                             never 17, and ``tile_start``
                                             reloads what it touches
101: reset value of the tile buffer's        nothing reads ``read_cycle``
``read_cycle``                               until the read start loads it
108: even-write condition of a tile buffer   the odd write of the same pair
bank address stuck at 1                      always goes to the other bank
                                             and rewrites the address in the
                                             same cycle
109: collect ``slot_valid[3]`` stuck at 1    differs only when the slot's
in the word match                            word count is 1 outside a
                                             burst, which cannot happen
lane 18: the lane draw's copy of top         as top survivor 1
survivor 1
lane 104: unpack cycle bound stuck at 1 in   differs only in the cycle after
the window shift                             ``tile_start``, which has just
                                             cleared cursor bit 9
lane 109: unpack cycle bound stuck at 1 in   the counting cycles are 3, 11,
the 64-byte counting cycle                   19 and 27, and the cycle count
                                             never passes 32 while active
===========================================  ===============================

These rest on reading the netlist that the mutant check writes, and for the
top's five on simulation of the mutants together under about 3,750 extra tiles with
core resets at every delay from 0 to 99 cycles after a descriptor. No formal
proof was run for them.

Other checks of the project
---------------------------

``scripts/reset_xcheck.sh`` runs the whole top in Icarus from an unknown state
and fails on any unknown control output from the third edge after reset. Icarus
takes the else branch of an ``if`` on an unknown condition, so a missing reset
whose only effect passes through such a branch is not seen; the random starts
of signoff's gate-level check cover that case.

``scripts/check_floorplan.py`` holds a level's database to the floorplan and
scan targets: routing layers of pins, straps and routed wires, supply layer,
pin sides, macros and their orientation and keep-outs, utilization, scan
ports and chains. It fails, as it must, on the settings of
``tests/cases/floorplan_bad_layers.mk`` (in CI), and on a routed lane to which
``tests/cases/routed_wire_above.py`` adds a wire on M7 (run by hand on run
``lane_11``'s final database: ``FAIL layers: routed_wire_above_bad wire on
M7``). On that final database it passes every item but utilization (54.6%
against 48 +/- 3%).

``scripts/eco_changes.py`` compares a level's database before and after an
ECO round and counts the instances added, removed, swapped in threshold,
resized and moved. It fails when more than 4% of the instances changed or
the SLVT share is over 28%. On the lane's 1.06 GHz revision of run
``lane_17`` it counts 111 threshold swaps (0.23%), and it fails, as it must,
on the placed lane against the final one (33.82%), which
``make lane-1g06-signoff`` runs as well.

``scripts/clock_report.py`` reads one level's database after the clock tree
at one corner and prints the insertion delay and skew of every clock, the
macro clock pins against the register median and the spread of the port
registers. It fails on an SLVT share over 28%, on a clock without a tree and
on a register clock pin under no clock. It failed, as it must, on the lane's
placement (no tree) and with the limit file
``tests/cases/clock_report_bad_limits.toml`` (SLVT at 1%).

``scripts/period_slack.tcl`` (``make period-slack``) times a routed level
on sign-off's SS wires at another period, 0.943 ns for the ECO revision, with
the port budgets scaled to it, and counts the endpoints under 0, 10, 20 and
37 ps of slack. It stops with an error on a missing database or SPEF file
(seen on a lane run with a SPEF path that does not exist: ``period_slack: no
file``). It judges nothing; its figures go to the design review's row R6.

``scripts/flat_timing.py`` times the top's final netlist with the lane's
netlist linked into every lane copy, each copy with its own SPEF, one corner
and mode a session, and reports the paths across the lane boundary and the
clock arrival at each lane against its registers. It fails on a lane left as
a black box, on nets without parasitics and on unconstrained endpoints; it
failed on scratch netlists with a renamed lane module, on a lane SPEF short
of every 50th net and on a missing corner. It has run only on placement
estimates so far, since neither level is routed. In shift mode OpenSTA
passes no rising edge through a clock gate whose test enable is held at 1,
so most registers go untimed there and the check fails; that is open.
