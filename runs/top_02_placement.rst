Top run 2: placement on the lane's own views
============================================

The second top run placed the top in the outline derived from the lane's
abstract (703.7 x 351.0 um for 261.6 x 69.7 um lanes) with eleven copies of
the core reset's last stage, against timing views written by
``flow/dcc_lane/views.tcl`` from the clock tree database of run
``lane_04``, one corner a session. The views carry the lane's clock
insertion (352 ps at the slow corner), which the top's timing credits at
each lane's clock pin. Timing is at the slow corner with ideal clocks at
the top and placement parasitics.

.. code-block:: text

   [INFO RSZ-0094] Found 779 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -289.9
   tns max -119352.3

.. image:: top_02_place.png

The failing endpoints, grouped by start and end register:

=========================================================  ==========  ========
Start and end                                               Worst (ps)  Paths
=========================================================  ==========  ========
write-side reset copy to ``u_packer`` ``wr_data``, others   -427.7      most
``u_ingress.west_data`` to ``lanes[*]`` ``in_data``          -287.1      17
``u_ingress.port_first`` to ``u_ingress.lane_take``          -235.8      8
``u_ingress.west_first`` to ``lanes[*]`` ``in_first``        -215.3      4
``u_ingress.east_data`` to ``lanes[*]`` ``in_data``          -139.4      144
``u_packer.read_chunk`` to ``u_packer.rotate_data``          -118.7      383
``u_collect.return_data`` to ``u_collect.slot_words``        -12.5       1,362
=========================================================  ==========  ========

The write-side reset copy serves collect, whose slots stand along the whole
east strip, and the packer at its south end. The placer put the copy near
collect's middle, and the packer's clear reached its 512 ``wr_data``
registers through about 300 um of buffered wire. The broadcast paths fail on
one net: after setup repair, an INVx6 drives ``in_data[404]`` of four lanes
over 280 um with no buffer (102.5 fF, 2,177 ps of slew, 724 ps of wire).
Setup repair runs after the design repair of the placement stage and can
leave such nets behind.

Run 3 gives collect and the packer a reset copy each (twelve copies in all)
and repairs slew and capacitance again after setup repair. Not run: the
clock tree, global route and the top's hold, which mean nothing with ideal
clocks.
