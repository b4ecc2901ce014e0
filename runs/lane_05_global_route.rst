Lane run 5: global route without an M6 reserve
==============================================

The fifth pass repeated only global route, on the clock tree database of run
4, with no M6 kept in reserve and 20% of M4. Overflow fell tenfold again but
did not reach zero, and the router was stopped in its second round.

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M4         Horizontal     502826        378829          24.66%
   M6         Horizontal     448288        448288           0.00%
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_unpack\/_12771_

.. image:: lane_05_overflow.png

=====================  =======  =======
Figure                 Run 4    Run 5
=====================  =======  =======
Cells over capacity    1,617    165
Overflow               1,779    168
=====================  =======  =======

The figures are those of the 25th iteration of the first round. The rounds
after it drop the non-default rule of one clock net at a time and stayed near
150.

The rest of the overflow is of three kinds. Over both SRAMs, whole M6 rows
overflow where a clock net with double spacing crosses the pair (such as
``clknet_leaf_2_core_clk`` at y = 53 um), because over an SRAM a gcell holds
eight M6 tracks and no other horizontal layer. Beside the western SRAM's pin
edge and in the west gap, M3 and M5 run short where 546 input pins and 521
SRAM pins meet. A few band cells are one track over.

The cause underneath is the unpack unit. ``dcc_unpack`` synthesizes to
1,443 um2 with its 1,536 window flops, which takes about 2,400 um2 of core at
60% density, while the specification's 10 um gap between the SRAMs offers
686 um2. The placer therefore spreads the window over the eastern SRAM, and
about 740 wires cross it on 731 M6 tracks. These were not run and are the candidates for the next
pass:

- a placement region that keeps ``dcc_unpack`` west of the eastern SRAM's east
  edge, in the gaps and the band,
- a wider gap between the source SRAMs, which changes the specification's
  floorplan and needs its review,
- clock trunks without the non-default rule where they cross the pair.

Not run: detailed route, and the flow's own global route report and pictures,
which follow a route without overflow. The map above is drawn by
``scripts/lane_congestion.py`` from the router's congestion report.
