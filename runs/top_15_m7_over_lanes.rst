Top run 15: M7 over the lanes
=============================

Run ``top_15`` takes run ``top_13``'s clock tree database (RTL of commit
``075be6c``, views of run ``lane_14``'s final lane) and routes it with the
global route settings of commit ``98288b5``, on 14 threads.

Why the long nets into the lanes missed
---------------------------------------

On run ``top_13``'s global route the source configuration into lane 0
(``u_ingress.west_source[3]``, driver at x 188.5 um in the south strip, the
four lanes' ``cfg_source[3]`` pins at x 186.6 um on the lanes' south edges)
had these guides, read from ``5_1_grt.odb``:

.. code-block:: text

   guides by layer: M6 554.0 um, M7 246.2 um, M5 9.1 um   (247 um of height)
   M6 49.59 27.36 186.96 27.93      west along the south strip
   M7 49.59 27.36 50.16 272.46      north beside the west edge of the lanes
   M6 49.59 271.89 186.96 272.46    east again in the channel to the pin

``core_reset_n[0]`` (-129.0 ps) took the same way round: 253.1 um of M6 and
87.2 um of M7 for 88 um of height. The gcell grid stored in the database
shows why: at y = 150 um every gcell over the lanes reads its full M7
capacity as used (9 of 9), against 1 or 2 of 9 in the strips, and no net has
a guide on any layer over the inside of lane 1. The lanes' abstract
obstructs M1 to M6 and nothing on M7; the global router takes a layer that
is the top of its range and lies on a macro's obstruction as closed over the
macro, so with M7 as the top layer it closed M7 over all eight lanes, and
every net between lane rows went round the lanes' west or east edges.

The trial
---------

In a session of its own on run ``top_13``'s tree database, with M8 added to
the global router's range at no capacity
(``set_global_routing_layer_adjustment M8 1.0``):

.. code-block:: text

                 M7 resources   over the lanes at y 150   wire         overflow
   top_13        2,586,889      9 of 9 used               1,464,827    0
   trial         4,287,508      6 of 9 used               1,439,250    0
   M8            0 resources, 0 guides

   global route estimate, 940 ps   worst setup   TNS        worst hold
   top_13                           -189.2        -6,156.7   -28.4
   trial                             -19.2          -621.5   -31.7

The worst setup path is now ``u_ingress.take_first`` to
``u_ingress.tile_count[31]`` (-19.2 ps), then read port inputs into
``u_ingress.port_data`` (up to -13.6 ps); no ``cfg_`` or ``core_rst_n`` pin
is among the 40 worst. Setup is timed at 940 ps with the port budgets at
980 ps, so these paths have the flow's 40 ps margin still to come. Hold
misses by up to 31.7 ps on scan inputs in the east strip
(``u_packer.wr_data[369]`` to ``u_packer.merge_data[436]/SI``) and by up to
17.7 ps from lane 2's ``out_data`` into ``u_collect.return_data``; the ECO
stage is for these.

The flow
--------

``flow/dcc_top/global_route.tcl`` now sets the signal layers to M2-M8 with
M8 at no capacity, and ``flow/dcc_top/detail_route.tcl`` sets M2-M7 back
before the detailed route (the router takes its layers from
``set_routing_layers``; ``-top_routing_layer`` stops on DRT-0509 in this
version). The ECO scripts are now ``flow/common/eco.tcl`` and
``eco_extract.tcl``, for both levels, and the top has the two-pass ECO stage
(``make top-eco``); it has not run on the top yet.

Run top_15
----------

.. code-block:: text

   global route   no overflow, 1,439,250 um, 16 min 31 s on 14 threads
   detailed route first pass on 14 threads, 23.7 GB at most:
                  10%    242 violations    1 min 50 s
                  30%  6,809                9 min 36 s
                  60% 12,504               29 min 23 s
                  80% 16,845               58 min 57 s
                  90% 17,217             1 h 03 min 36 s

The first pass had not ended about 40 minutes after its 90% mark, and the
route was stopped there (run ``top_11``: 26,006 violations at the end of its
first pass, after 2 h 10 min on 12 threads). Where its violations lie was
not read: the router writes its report at the end of a pass.

Not done: the rest of the detailed route, the ECO, GDS and sign-off of the
top.
