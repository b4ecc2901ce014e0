Top run 3: reset copies for collect and the packer
==================================================

The third top run gave collect and the packer a reset copy each and repaired
slew and capacitance again after setup repair, on the same lane views as run
``top_02``. Setup at the slow corner with ideal clocks, placement
parasitics:

.. code-block:: text

   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 24 nets.
   worst slack max -74.1
   tns max -378.4

After legalization the worst slack was -91.0 ps and TNS -560.1 ps. Only the
read port's descriptor flag still misses by more than a few picoseconds:

=========================================================  ==========  =====
Start and end                                               Worst (ps)  Paths
=========================================================  ==========  =====
``u_ingress.port_first`` to ``u_ingress.lane_take``          -91.0       8
``u_ingress.port_first`` to a broadcast clock gate           -76.6       1
``u_ingress.port_first`` to ``u_ingress.take_first``         -60.1       1
``u_ingress.west_first`` to ``lanes[*]`` ``in_first``        -51.3       4
reset copy to ``u_packer.tile_done``                         -7.3        1
``u_collect.return_size_valid`` to ``u_collect.slot_size``   -5.5        60
``u_ingress.west_data`` to ``lanes[*]`` ``in_data``          +3.9        6
=========================================================  ==========  =====

``port_first`` stands by the read port on the west edge, and the take flags
and the clock gate of the east column stand in the central strip, 300 um
away, behind the accept logic. Run 4 decides the east column's take flags
from copies of the descriptor flag, the CONT bit and the ready flag that the
placer can put in the central strip; the read port's input budget leaves
time for the wire to them. The broadcast and reset paths that failed in run
``top_02`` now pass or miss by less than 8 ps.
