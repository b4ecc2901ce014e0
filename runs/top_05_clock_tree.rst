Top run 5: the top's clock tree with the lanes tapped early
===========================================================

Run ``top_03``'s clock tree stage put the eight lanes' clock pins and the 95
clock gates on one macro tree, which the tree builder clocked early by the
lanes' insertion delay (352 ps in the lane's slow view). The gates were then
clocked hundreds of picoseconds before the registers that drive their
enables, and repair started at -968.2 ps on 2,277 endpoints.

Run 5 repeated the stage on the same placement with three changes in
``flow/dcc_top/cts_setup.tcl`` and ``flow/dcc_top/cts_repair.tcl``:

- the lanes' clock pins are taken off the clock net before the tree is built,
  and tapped back onto it afterwards, each at the tree buffer whose arrival
  plus a new branch comes closest to the register median less the lane's
  insertion delay, read from the lane's Liberty view;
- clock gates with more than 32 flops are split, one copy for each group of
  up to 32 flops along their strip (80 gates, 310 copies);
- the tree's 2,493 buffers are kept out of timing repair, which in a first
  try swapped the root and 15 other tree buffers to faster cells and pulled
  whole gate groups 200 ps early.

.. code-block:: text

   Lane clock: clock tree paths of core_clk 352.02295 to 471.56512 ps
   Lane clock: register median 949.8, insertion 352.0, target 597.8
   Lane clock: register median 954.4, lanes -30.0 to +4.7 from it
   worst slack max -453.6
   worst slack min -66.4
   tns max -21505.1

===============================  ================  ==============
Figure                           Run 3             Run 5
===============================  ================  ==============
Setup at the start of repair     -968.2 ps         -2,113.6 ps
Setup after repair               stopped           -453.6 ps
Setup TNS after repair           stopped           -21,505.1 ps
Hold after repair                not reached       -66.4 ps
===============================  ================  ==============

The start of repair reads worse because the split gates' enable nets are
unbuffered until repair runs. What still fails:

- 36 gate enables (to -453.6 ps) and 24 registers fed from
  ``u_ingress.port_first`` through logic in the central strip and back,
  about 580 um. This placement predates the east column's copies of the
  descriptor flags (run ``top_04``), which take that logic to the central
  strip.
- 57 gate enables from ``u_collect.return_valid`` (to -118.8 ps).
- Paths that lose to the tree's latency and spread: the register median is
  954 ps, so the 5% derates alone cost about 90 ps, and registers spread
  over about 280 ps inside the ungated tree (``rd_valid`` -111.7 ps,
  ``return_data`` to ``slot_words`` -71.0 ps, lane input ``in_data[329]``
  -54.6 ps).
- Hold at the read port's ``port_data`` registers (to -60.1 ps on
  re-timing), whose capture clocks fall on different sides of the budget's
  mean arrival at the slow and fast corners.

Not run: the fast corner's lane arrivals, and any stage after the tree.
