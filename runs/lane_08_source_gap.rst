Lane run 8: the unpack window between the source SRAMs
======================================================

Runs 4 to 7 showed the unpack window spread east of the source pair, so that
the beat, both SRAMs' read data and the window's own nets crossed the eastern
SRAM. The window synthesizes to 1,706 um2, and the 10 um gap between the
SRAMs offered 686 um2. Run 8 sized the gap for the window at 60% density
(46.6 um, ``flow/dcc_lane/floorplan.py``), left the band below the gap open
to it, and kept the lane's outline of 261.6 x 69.7 um.

Placement and clock tree
------------------------

The placer now puts 84% of the window's cells between x = 40 and 100 um,
against 30% in run 4. Placement met the 940 ps target, and repair after the
tree took 444 s instead of 5,384 s, because the paths into the window's
``base`` and ``chunk`` registers are short now.

.. code-block:: text

   Figures: 42786 cells, SLVT 0.1%, cell area 6463 um2, utilization 47.1%
   Figures: setup 0.3 ps, TNS 0.0 ps, hold -6.8 ps
   [INFO RSZ-0032] Inserted 3940 hold buffers.
   worst slack max -2.1
   worst slack min 2.0

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              521875        227458           43.58%             0 /  2 / 29
   M4              377808        162642           43.05%             1 /  1 /  6
   M5              409482         58264           14.23%             0 /  5 / 111
   M6              454463        105907           23.30%             1 /  0 / 12
   Total          2104235        741765           35.25%             2 /  8 / 158
   [INFO GRT-0018] Total wirelength: 525999 um

.. image:: lane_08_overflow.png

Nothing overflows over or beside the eastern SRAM any more, and the total
wirelength fell from 609 mm (run 7) to 526 mm. What is left lies in the
10.1 um west gap and at the corners of the western SRAM's pin edge, mostly on
M5. There the lane's 546 ``in_`` pins on the die's edge and the SRAM's 520
signal pins face each other in different orders, and about half of their
nets run vertically in the gap, which was sized for its cells alone.

Run 9 sizes the west gap for those vertical runs as well (15.7 um) and moves
the pair east by 5.6 um. Not run: detailed route on this database.

======================  =========  =========  =========
Figure                  Run 4      Run 7      Run 8
======================  =========  =========  =========
Setup after the tree    -4.8 ps    (run 4)    -2.1 ps
Repair after the tree   5,384 s    (run 4)    444 s
Global route overflow   1,779      64         158
Overflow location       east SRAM  east SRAM  west gap
======================  =========  =========  =========
