Run top_21: the top built on run lane_21's views
================================================

``make top-synth top-floorplan top-place top-cts top-grt TOP_CORES=8``, then
``make top-route``, ``make top-eco`` and ``make top-final`` (14 threads for
the detailed route and the ECO), with the flow of commit ``a5277a7``: the
flow of run ``top_19`` with the scan restitch that removes idle link buffers
by name (commit ``d43ae2e``) and the ECO stage's slew target of 304 ps,
against the final views of run ``lane_21``. Then ``signoff run
signoff/dcc_top.toml -j 14 --record`` and the project's checks with the
commands of ``make top-checks``.

Stages
------

.. code-block:: text

   stage       top_21                                          top_19 (on lane_19's views)
   place       +0.3 ps at 940 ps, TNS 0.0 ps                   -31.4 ps, TNS -402.6 ps
   tree        -93.3 ps, hold -44.2 ps, 2,706 hold buffers     -86.2 ps, hold -14.7 ps, 900 hold buffers
               14 chain stages, 21 pads, register median       13 stages, 15 pads, 816.3 ps,
               831.8 ps, lanes -7.7 to +8.3 ps from it         lanes -8.6 to +27.2 ps
   global      1,476,412 um, no overflow; estimate -28.9 ps,   1,476,228 um; -40.7 ps, hold -36.2 ps
               hold -51.2 ps
   route       6 passes in 50 min 13 s, 22 violations          6 passes in 44 min 35 s, 21
   ECO         -60.6 / -109.4 ps before; -64.8 / -34.3 ps      -69.0 / -55.8 ps; -38.4 / -28.1 ps
               after, at 940 ps on its own extraction;
               554 + 88 threshold swaps, 55 buffers chained,
               40 hold buffers, 16 violations left             693 swaps, 15 left

The tree stage taps the lanes' clock for run ``lane_21``'s insertion
delay (372.6 to 505.8 ps in its view): one chain stage and six pad buffers
more than run ``top_19``, and the hold repair after the tree added three
times the buffers. The ECO's first pass ended at -43.7 ps after its route;
its second swapped 88 more cells, found no swap left on the 274 cells of the
failing paths, and read -64.8 ps after its own route of 36 nets. Its hold
repair stopped at -34.3 ps (``RSZ-0064``) on ``u_ingress.port_data[454]``,
an input from the read port. Both passes routed on their first try.

The global route estimate was read in a separate session (the stage's
database with its SDC, global route parasitics): the read port's
``u_ingress.port_first`` and ``east_port_first`` stand in the central strip
at x = 316 um, 316 um from ``rd_valid`` and ``rd_first``, and share one AND
gate; ``port_first`` read +19.7 ps at 940 ps (run ``top_20``'s global route,
on run ``top_19``'s placement, -3.6 ps) and misses by 6.9 ps at sign-off, its clock 215 ps ahead of the
register at the mean arrival in run ``top_20``. The specification puts the
read-port registers in the west strip; 545 of the 554 port registers of run
``top_20``'s placement stood 150 to 200 um from their ports.

Sign-off
--------

``signoff run signoff/dcc_top.toml -j 14 --record`` ends ``SIGNOFF FAIL``
with 21 groups passing (``runs/top_21_signoff.txt``): setup at TT and FF in
functional mode, equivalence, crossings, bench, coverage, mutants, grid,
macros, power, sdc, exceptions, slew and load (worst 303.5 ps at SS) and the
DRC deck (no marker on its windows) pass. It fails or stays open on:

.. code-block:: text

   setup/func/SS      -24.8 ps, 29 endpoints, u_packer.read_slot[1] to u_packer.rotate_data[428]
   hold/*/SS          -2.8 ps, 1 endpoint, u_ingress.lane_take[7] to lanes[7].u_lane/in_take
   hold/*/TT          -23.2 ps, 8 endpoints, the same worst path
   hold/*/FF          -32.1 ps, 28 endpoints, the same worst path
   setup/shift/SS     -95.6 ps, scan_en to lanes[0].u_lane/scan_en (top_19: -78.6 ps)
   routing            16 markers at lane pins: Short/M6 12, Short/M5 1, Short/M4 1,
                      Metal_Spacing/M4 1, Metal_Spacing/M2 1; 3 shorts between nets
   lvs shorts         3, the router's shorts
   ir                 3.60% on VSS, 3.37% on VDD (top_19's figures)
   port skew          165.9 ps at SS on 775 of 1,088 port registers (u_ingress.port_first)
   clock slew         89.0 ps at TT on 3,899 pins
   port_buffers       scan_out[32] unbuffered
   gatesim            testmode, as in the lane
   levels             the lane's sign-off is open

Three of these failed under no pending row in the run (setup/func/SS,
hold/*/SS, the two Metal_Spacing rules); they are rows of
``signoff/pending`` now, with these figures. The project's checks:
``scripts/check_floorplan.py`` fails its channel check on one logic cell,
``_35720_`` (AOI21x1) at (51.19, 181.98) um between lanes 2 and 1, 0.65 um
inside the west column's edge, where it stands since the tree stage;
``scripts/clock_report.py`` (core_clk skew 238.7 ps at SS, SLVT 1.9%) and
``scripts/scan_shift.py`` (36 chains) pass; ``scripts/period_slack.tcl`` reads
-64.6 ps at 0.943 ns on sign-off's SS wires (293 endpoints under 0). Flat
timing was not run.

Against the clean-checkout report
---------------------------------

The lane's slew item is met in run ``lane_21`` (``runs/lane_21_signoff.txt``).
The top's four items fail in this run as in the report, on other paths of
the same kinds: functional setup at SS (worst here in the packer, and
``rd_valid`` to ``port_first`` at -6.9 ps among the 29 endpoints; -31.9 ps there), hold at SS into a lane's ``in_take``, an M2 spacing marker at
a lane's west-edge pin, and the record, now rewritten from this run. The
two top builds on lane views of different runs, with and without the mended
restitch, differ by tens of picoseconds on these paths, so the top holds no
margin on them; where that margin goes was not read further.
