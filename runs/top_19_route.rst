Top run 19: the clock leaves routed
===================================

Run ``top_19`` builds the top from synthesis on commit ``5fb8b5b`` (the
RTL with status through a core reset, the clock leaf flow and the
test_mode repair after the tree) against the views of run ``lane_19``'s
final lane. Placement, tree and global route ran on 8 threads, the
detailed route and the ECO on 14 with nothing else large beside them.
Placement, tree and global route figures are in ``runs/runs.csv``.

Detailed route
--------------

The route converged where run ``top_17``'s did not. With every register on
a leaf cell of its own group and no clock buffer below a gate, the
collect block's bin that held 653 of run ``top_17``'s 699 violations is
gone, and the route ended after its sixth pass with 21 violations, in
45 minutes instead of 4 hours:

.. code-block:: text

   pass   top_19 violations   time of the pass   top_17 violations   time of the pass
   0      14,943              17 min 24 s        24,680              32 min 28 s
   1       1,702              18 min 37 s         4,600              49 min 51 s
   2         892               3 min 58 s         3,381              37 min 44 s
   3          50               1 min 39 s         1,050              50 min 16 s
   4          27                    22 s            729              34 min 49 s
   5          21                    20 s            699              37 min 2 s
   whole route                 44 min 35 s                           4 h 4 min
   peak memory                 27.6 GB                               31.4 GB

The 21 left all stand where a top net meets a lane's pin on the lane's
edge (``5_route_drc.rpt``):

.. code-block:: text

   violation type: Short   srcs: inst:lanes\[7\].u_lane net:east_data\[336\]
     bbox = (360.3720, 64.6080) - (360.5150, 64.6320) on Layer M4
   violation type: Short   srcs: inst:lanes\[7\].u_lane net:east_data\[336\]
     bbox = (360.4800, 64.5970) - (360.5040, 64.6830) on Layer M5
   violation type: Short   srcs: inst:lanes\[7\].u_lane net:east_data\[336\]
     bbox = (360.4690, 64.6400) - (360.5550, 64.6720) on Layer M6

Each is a via stack from M4 to M6 that the router put on a lane input pin
(an M4 rectangle 84 nm long at the lane's west edge) and that reaches into
the lane's obstruction on M5 and M6, which the lane's abstract draws over
its whole area (``write_abstract_lef -bloat_occupied_layers``). Seven pins
carry them: ``east_data[11]``, ``[101]``, ``[254]``, ``[280]``, ``[336]``
and ``east_desc[30]`` at the east column's lanes 4 and 7, and
``u_ingress.west_data[13]`` at lane 3. 17 are shorts (4 on M4, 5 on M5,
8 on M6), one an M6 spacing and three M6 end-of-line keep-outs beside
them. The lane's pins and abstract are unchanged since run ``top_17``,
whose route had 37 markers over the lanes among its 699.

ECO
---

The ECO (``flow/common/eco.tcl``, two passes) ran on the routed top at
940 ps, each pass on its own extraction:

.. code-block:: text

   pass   before repair              repair                                   after route
   1      -69.0 ps, hold -55.8 ps    637 threshold swaps; 61 buffers chained   -39.7 ps, hold -28.0 ps
                                     on 8 slew nets; hold buffers; 879 new    16 router violations
                                     or resized cells, 821 nets routed again
   2      -39.7 ps, hold -28.0 ps    56 threshold swaps; 28 new or resized    -38.4 ps, hold -28.1 ps
                                     cells                                    15 router violations

The 15 left are the lane-edge markers above, on the same seven pins (the
ECO's routes moved none of them), with three shorts between those nets and
their neighbours. Setup is timed at the flow's 940 ps; sign-off's period
is 980 ps.

The first pass's detailed route stopped once on a pin without an access
point (``DRT-1231`` at ``u_collect.slot_words[4151]``, net ``net56450``)
and routed on its second try with that net taken up, as the lane's first
pass does. The threshold rounds stopped with 157 cells on failing paths
and none left to change. Hold repair left ``lanes[7].u_lane/in_first`` at
-27.4 ps (``RSZ-0064``); why it stopped there has not been read.
