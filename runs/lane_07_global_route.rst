Lane run 7: global route without the clock rule
===============================================

The seventh pass repeated global route on the clock tree of run 4, with the
non-default rule taken off all 307 clock nets before routing, 18% of M3 and
M5 in reserve instead of 25%, and 50 overflow iterations. Overflow fell from
168 to 64 and stayed above zero, so the stage stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              341577        202332           59.23%             1 /  0 /  3
   M4              378829        187726           49.55%             1 /  0 /  8
   M5              409918         69042           16.84%             0 /  5 / 52
   M6              448288        163588           36.49%             1 /  0 /  1
   Total          2100997        874096           41.60%             3 /  5 / 64
   [WARNING GRT-0704] Try reduce the layer adjustment from 18% to 10%
   [ERROR GRT-0116] Global routing finished with congestion.

The whole M6 rows over the SRAMs no longer overflow. The last congestion
report lists the cells left in the band below the eastern SRAM (x = 65 um,
y = 6 to 17 um), each one track over, on nets of the beat, the read data and
the window. The window's cells sit east of the pair in this placement (62% of
them beyond x = 100 um), so all of that traffic passes the eastern SRAM.

Run 8 placed the window between the SRAMs instead (``lane_08``), and the
reserves and the clock rule of this run stay in the flow. Not run: detailed
route on this database.
