Runs lane_20 and top_20: the checkout rebuilt on a new machine
==============================================================

A clean-checkout ``make signoff`` of commit ``392f25f`` on two other machines
failed on seven items that were not in ``signoff/pending``:

.. code-block:: text

   dcc_lane  electrical  slew/func/SS, slew/shift/SS   u_unpack/_14949_/A 322.4 ps (320 allowed)
   dcc_top   slack       setup/func/SS                 -31.9 ps, rd_valid to u_ingress.port_first, 2 endpoints
   dcc_top   slack       hold/func/SS, hold/shift/SS   -16.0 ps, u_ingress.lane_take[4] to lanes[4].u_lane/in_take
   dcc_top   routing     rules/Metal_Spacing/M2        3, east_data[312] at lanes[7], east_data[408] at lanes[4]
   dcc_top   record      setup_slack_ns                -328.4 ps against -78.6 ps recorded (run top_19)

This machine's build folder was empty, so both levels were built again
from the checkout, with the commands of ``make signoff``.

Lane (run lane_20)
------------------

``make lane-final-views LANE_CORES=8`` on commit ``89ae6b3`` (the lane's flow
as in run ``lane_19``), then ``signoff run signoff/dcc_lane.toml`` as
``make lane-checks`` runs it. Every figure is run ``lane_19``'s: placed
+3.9 ps, tree -0.1 ps and +5.0 ps hold, route passes 24,140 4,781 3,946 320
42 40 23 1 1 0, ECO -11.6 ps and +3.6 ps hold at 0.940 ns (2,120 threshold
swaps, 33 buffers chained on 26 nets, first pass on its third try after
DRT-1231). Sign-off ends ``SIGNOFF OPEN`` with 26 groups passing, and its
record check passes against run ``lane_19``'s figures
(``runs/lane_20_signoff.txt``). Slew passes at SS with 0.14 ps to spare
(``place8290/A`` at 319.86 ps), and 18 pins are within 10 ps of the limit;
``u_unpack/_14949_/A``, the reported build's pin, reads 194.4 ps here. The
ECO stage repairs slew up to the limit on its own extraction.

Top (run top_20)
----------------

``make top-synth top-floorplan top-place top-cts top-grt top-route`` on
commit ``89ae6b3``, on run ``lane_20``'s views, 8 threads (14 for the
route):

.. code-block:: text

   stage       top_20                                      top_19
   place       -31.4 ps, TNS -402.6 ps                     -31.4 ps, TNS -402.6 ps
   tree        -86.2 ps, hold -14.7 ps, 900 hold buffers   -86.2 ps, hold -14.7 ps, 900 hold buffers
               register median 816.3 ps after repair,      816.3 ps,
               lanes -8.6 to +27.2 ps from it              -8.6 to +27.2 ps
   global      1,476,164 um, no overflow                   1,476,228 um, no overflow
   route       first pass 14,237 violations                14,943

The route was stopped in its second pass, since the layout was no longer
run ``top_19``'s. Three runs of single stages, each in a build folder of its
own, found where it parts:

- Placement on 4 threads (the Makefile's default before commit ``89ae6b3``)
  wrote the same ``3_place.odb`` as run ``top_20`` on 8, byte for byte.
- Global route run again on run ``top_20``'s tree database wrote the same
  ``5_1_grt.odb``, byte for byte (1,476,164 um).
- The tree stage run again from the same ``3_place.odb`` on the same machine
  wrote another ``4_cts.odb``. Its log is run ``top_20``'s up to the scan
  restitch, where chain 33 had 8 idle link buffers removed against 7; the
  repair's iterations differ from there on, while the figures at the end of
  the stage are equal to 0.1 ps.

The cause is ``scan_remove_idle`` in ``flow/common/scan_restitch.tcl``: it
went over the buffers in the order of ``lsort -unique`` on their database
handles, which sorts by memory address, and a buffer that fed a removed one
was removed only when it came later in that order. The lane's tree stage
calls the same procedure (four chains; 10, 12, 6 and 2 buffers removed in
run ``lane_20``), so the lane can part the same way, though runs
``lane_18``, ``lane_19`` and ``lane_20`` gave equal figures. That the
reported build parted so was not shown, since its logs were not read. Commit
``d43ae2e`` takes the buffers by name and goes over them again until a pass
removes none. The tree stage run twice on that commit, from the same
``3_place.odb`` in two build folders side by side (6 threads each), wrote
the same ``4_cts.odb`` byte for byte; chain 33 now has 30 idle link buffers
removed, and the figures at the end of the stage are those above (-86.2 ps,
hold -14.7 ps, 900 hold buffers, median 816.3 ps). The lane's tree stage,
run twice the same way from run ``lane_20``'s ``3_place.odb`` (placed again
in each folder, the same file byte for byte), also wrote one ``4_cts.odb``
twice, but not run ``lane_20``'s: chain 1 now has 13 idle link buffers
removed against 12, so run ``lane_20`` kept one idle buffer that the address
order left. Its figures at the end of the stage are run ``lane_20``'s (-0.1
ps, hold +5.0 ps, 1,527 hold buffers). Neither level has been built further
on it.

Other candidates tried: the lane's floorplan script writes the same file
under each of this machine's three Pythons (``python3`` 3.11,
``/usr/bin/python3`` 3.13, ``$PYTHON_EXE``).

Pending rows for the reported items
-----------------------------------

A row ``dcc_lane:electrical:slew/*/SS`` was tried with
``signoff run signoff/dcc_lane.toml --only electrical`` on run ``lane_20``:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 357 s
           fail pending/slew/*/SS: nothing fails under the pending row dcc_lane:electrical:slew/*/SS: remove the row

So the reported items, which passed in runs ``lane_20`` and ``top_19``, cannot stand in
``signoff/pending``; the README lists them under Open with their figures.
