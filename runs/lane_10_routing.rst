Lane run 10: hold repair with delay cells, global route without overflow
========================================================================

Run 9 widened the west gap to 15.7 um and placed the lane at +5.1 ps
(940 ps, 47.7% utilization). Its clock tree stage then inserted 4,097 hold
buffers, 2,996 of them within 20 um of the west edge, as chains of about five
BUFx2 between each ``in_`` pin and its beat register: the lane's input
budgets count from the mean clock arrival, and the beat registers are
clocked up to 45 ps after it. Global route overflowed among those chains
(724 at the tenth iteration) and was stopped.

The platform bars every ``xp`` cell, the HB delay cells among them. Run 10
repeated the clock tree stage on the same placement with the HB cells free
for hold repair (``flow/dcc_lane/cts_repair.tcl``):

.. code-block:: text

   [INFO RSZ-0032] Inserted 1572 hold buffers.
   worst slack max -0.8
   worst slack min 2.9
   tns max -0.9

Global route
------------

Global route reached no overflow by its tenth iteration:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              342406        205827           60.11%             0 /  0 /  0
   M3              522201        207968           39.83%             0 /  0 /  0
   M4              379607        178249           46.96%             0 /  0 /  0
   M5              409639         65906           16.09%             0 /  0 /  0
   M6              454368        184680           40.65%             0 /  0 /  0
   Total          2108221        842630           39.97%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

The routing congestion of the source-SRAM region (west edge to the eastern
SRAM; red is the highest usage, none over capacity):

.. image:: lane_10_congestion_source.png

On the global route estimate setup read -45.9 ps at 940 ps with the stock
repair after global route, which had not moved after 340 passes (20
minutes), so that repair is now left out. Without it the stage reports:

.. code-block:: text

   Figures: 47442 cells, SLVT 1.6%, cell area 7403 um2, utilization 53.9%
   Figures: setup -192.1 ps, TNS -35592.9 ps, hold -59.9 ps

The worst paths run from the beat registers in the west gap, clocked at
568 ps on the global route estimate against 430 ps at the window registers,
into ``u_unpack`` ``base`` and ``chunk``. After the tree, on the placement
estimate with clock wires on M5, the same registers were within 95 ps of
each other. The routed and extracted database decides which estimate holds.

Detailed route
--------------

Detailed route ran on 8 threads from the global route database. Its passes
took 27 to 30 minutes at first and about 5 minutes from the fifth on:

===========  ===========
Pass         Violations
===========  ===========
0            22,858
1            4,556
2            4,023
3            521
4            284
5            255
6            248
7            244
===========  ===========

The count stopped falling near 250, and the route was stopped in its eighth
pass, so there is no routed database, DRC report or GDS of this run yet.
Not read: where the last 244 violations stand (the router writes its report
only at the end). Not run: filler cells, the final report, GDS, the views
of the routed lane and the sign-off run.
