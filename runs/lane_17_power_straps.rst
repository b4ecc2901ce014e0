Lane run 17: M6 straps over the source pair, smaller clock leaves
=================================================================

The machine that held the earlier runs' databases was replaced, so the lane
was built again from the checkout. Run ``lane_16`` is that rebuild with the
flow of commit ``37c832b``; run ``lane_17`` adds the changes below (commit
``0a770d5``) and is the lane that the sign-off runs of this pass read.

Rebuild of the earlier flow (run lane_16)
-----------------------------------------

Synthesis, placement and the clock tree gave the figures of runs ``lane_12``
and ``lane_14`` again: +2.8 ps and 47.8% utilization after placement, -2.3 ps
and +4.2 ps hold after the tree, 53 buffers in 19 nets after the scan
reordering and 23 hold buffers. The global route differed slightly from run
``lane_14``'s (609,349 um of wire against 607,967 um, -67.3 ps against
-88.5 ps on its estimate). The detailed route converged in 12 passes
(23,343; 4,976; 4,267; 291; 86; 31; 28; 1; 1; 1; 1; 0) in 46 min on 8
threads.

Its extracted wires show where the clock pin slew comes from. The worst
clock pins at SS are staging registers in ``u_decode`` at 84.2 ps, on a
leaf where one BUFx24 (29.2 ps at its output) drives 16 registers in a
21.4 x 4.3 um box through 19.9 fF of wire and vias. Sign-off holds clock pins
to 60 ps at TT, and run ``lane_15`` read 79.7 ps there on the same
registers.

Static drop
-----------

Run ``lane_15`` dropped 5.69% at the eastern source SRAM, which had no M6
strap over it and drew its supply by M5 from the straps south of the pair.
Every third M6 strap pair now runs over the pair (at y = 27.9, 44.1 and
60.3 um, 16.2 um apart), and the rest of M6 there stays free for the western
SRAM's read data. OpenROAD's own drop analysis on the placed lane, fed from
the M6 straps at the slow corner with default activity, is not sign-off's
figure but compares the two grids:

.. code-block:: text

                     VDD worst drop     VSS worst drop
   lane_16 (no M6)   70.5 mV (10.07%)   71.3 mV (10.19%)
   lane_17           6.4 mV (0.91%)     6.3 mV (0.90%)

Clock leaves
------------

Leaves now hold at most 10 registers within 15 um (16 within 20 um before).
After the tree: -0.1 ps setup and +5.0 ps hold, with 1,527 hold buffers
against 23 in run ``lane_16``. Why the smaller leaves need so many more hold
buffers was not read; the lane after global route has 47,550 cells against
47,840.

Global and detailed route
-------------------------

.. code-block:: text

   Layer   Usage (lane_16)   Usage (lane_17)   Overflow
   M2      57.52%            57.12%            0
   M4      47.48%            45.94%            0
   M6      18.95%            19.62%            0
   wire    609,349 um        606,867 um
   estimate at 940 ps   -67.3 ps (TNS -2,755.0)   -127.8 ps (TNS -6,074.7)

The detailed route converged in 8 passes (23,502; 4,820; 3,993; 359; 34;
15; 15; 0) in 46 min 33 s on 8 threads, with no antenna violation.

ECO stage
---------

The ECO now chains buffers along nets that repair leaves over the slew
limit (``flow/common/eco.tcl``). On run ``lane_16``'s route a second repair
with a wire length limit had left 15 of 21 such nets, the worst
``u_unpack/_24027_/SE`` at 493.5 ps. Both tries of run ``lane_16``'s first
pass stopped in detailed route on DRT-1231 at an untouched pin
(``u_decode/array[181]$_DFFE_PP_/SE``), with and without the access points
found again, and a second route in the same session, with that net taken
up, ended at 2,052 violations that 30 passes did not reduce. The pass now
lists such a net and stops, and its next try, in a session of its own,
takes it up with the rest (``flow/common/eco.mk``). Run ``lane_17``'s first
pass stopped so at ``u_encode/counted_planes[7]$_DFFE_PP_/SE``
(``net10229``); its second try routed in 7 passes (2,918; 171; 105; 6; 1; 1;
0).

.. code-block:: text

                            setup (940 ps)   TNS         hold
   extracted route          -210.2 ps        -11,857.5   -6.3 ps
   first pass               -6.1 ps          -20.9       -3.9 ps
     2,075 threshold swaps, 3 upsized cells, 62 slew buffers in 101 nets,
     22 buffers chained on 16 nets, 11 hold buffers, 187 nets routed again
   second pass              +2.1 ps          0.0         +5.6 ps
     25 threshold swaps, 5 slew buffers, 4 chained on 4 nets, 7 hold
     buffers, 19 nets routed again (6 router passes to 0)
