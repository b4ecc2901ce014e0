Lane run 4: the taller band
===========================

The fourth pass placed the lane in the outline that run 3 derived, 261.6 x
69.7 um with a 20.6 um band beside the source pair, and global route kept 10%
of M6 in reserve. Overflow fell twentyfold and moved from the western SRAM to
the eastern one. It decided the M6 and M4 reserves of run 5.

Placement and clock tree
------------------------

.. code-block:: text

   Figures: 43485 cells, SLVT 0.0%, cell area 6528 um2, utilization 47.6%
   Figures: setup -2.9 ps, TNS -3.6 ps, hold -7.0 ps
   [INFO RSZ-0032] Inserted 3416 hold buffers.
   worst slack max -4.8
   tns max -15.2

Register clocks now arrive between 431 and 531 ps at the slow corner (median
478 ps), against 511 to 611 ps in run 2, and hold repair needed 3,416 buffers.
Repair after the tree took 90 minutes (5,384 s), most of it on setup paths
into ``u_unpack/base`` and ``u_unpack/chunk``. The four endpoints still
failing end in ``u_compact`` (``read_data[0]`` at -4.8 ps).

Global route
------------

The router was stopped in its second round. Its report after 25 iterations:

.. image:: lane_04_overflow.png

==========================  ==========  ==========
Region                      Run 3       Run 4
==========================  ==========  ==========
Cells over capacity         10,491      1,617
Overflow                    31,969      1,779
over the eastern SRAM       most        1,299
in the band                 most        291
==========================  ==========  ==========

Almost every overflowing cell over the eastern SRAM has a capacity of 8 M6
tracks and a demand of 9. About 740 wires cross that SRAM, as many as M6 has
tracks over its height. They are the unpack window's registers and muxes,
which the 10 um gap between the SRAMs cannot hold (``dcc_unpack`` is 1,443 um2
of logic with 1,536 flops, against 686 um2 of gap), so the placer spreads them
east of the pair.
Run 5 keeps no M6 in reserve and 20% of M4, since M6 over the pair has no
pins, straps or vias.

The placement databases of this run were written again, byte for byte, when
a later RTL edit that left the netlist unchanged made the flow redo synthesis
and placement (the stage logs give the same sha1 for every database). Its
clock tree database therefore stands for that placement, and run 5 only
repeats global route.
