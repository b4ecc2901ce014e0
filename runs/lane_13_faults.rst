Lane run 13: the two faults behind its functional and layout misses
===================================================================

Run ``lane_13``'s final lane failed equivalence on two registers and failed
the kit's DRC deck, sign-off's rule check and GDS trace (``lane_13_signoff.txt``).
Both causes were found on its own databases; the fixes are in the flow of the
commit that adds this record, and are tested by run ``lane_14``.

Equivalence: the scan reordering moved a functional buffer
----------------------------------------------------------

Each stage's database of run ``lane_13`` was given to
``signoff run --only equiv`` as the final database, in a scratch clone of the
repository:

.. code-block:: text

   2_floorplan.odb   equiv: every register proved (only the listed pending row then fails)
   3_place.odb       equiv: every register proved
   4_cts.odb         equiv: 2 of 7782 registers' next states differ:
                     u_tile_buffer.bank_element[2], u_tile_buffer.bank_element[34]

So the clock tree stage made the difference. The fan-in cones of the two
registers' D pins were written from ``3_place.odb`` and ``4_cts.odb``
(295 pins each) and compared with the threshold suffixes taken off. One pin
differs:

.. code-block:: text

   3_place:  place9583/A <- u_decode/staging[258]$_DFFE_PP_/QN
   4_cts:    place9583/A <- u_decode/staging[298]$_DFFE_PP_/QN

``place9583`` is a buffer that placement's repair put on a flop's output; it
drives functional loads and the buffer of a ``scan_out`` port. The scan
reordering after the tree (``flow/common/scan_restitch.tcl``) found the pin
that the last flop of a chain drives by walking back from the port through
buffers, passed ``place9583`` as if it served the port alone, and joined the
new last flop to its input. The walk now passes a buffer only while the net it
drives serves the scan output alone, and the chain check accepts a last flop
that reaches that pin through buffers.

Layout: extraction in the ECO session took the patches off the wires
--------------------------------------------------------------------

The ECO stage's final DEF (with the swaps) was half the size of the DEF of the
same route finished without it (21.6 MB of ``NETS`` against 55.9 MB), and its
wires carried almost no ``RECT`` patches. Run ``lane_13``'s ``5_route.odb``
was then read and written as DEF before and after ``extract_parasitics`` in
one session:

.. code-block:: text

   RECT shapes in NETS   before extraction 98,164   after 719

OpenRCX encodes the routed wires again as it extracts them, and that drops
the patches that detailed route adds for minimum area and via enclosure. The
ECO stage had extracted the wires and then written its database, so the
final lane lost them: the deck's counts against the route finished without
the ECO:

.. code-block:: text

   rule          with ECO   without
   V1.M2.EN.2      10,808         0
   M3.S.6           1,223         0
   M2.S.6             214         0
   M4.S.3, S.4    397, 350      8, 8
   V1.S.3              12         0

The same loss explains the earlier ECO try whose detailed route found
1,547,588 violations in its first pass: it routed on wires without patches.
The ECO now reads its parasitics from an extraction run in a session of its
own that writes no database (``flow/dcc_lane/eco_extract.tcl``), and extracts
again for its closing report only after it has written its database.

ECO trial on run lane_13's route
--------------------------------

The new ECO stage was run on ``lane_13``'s routed database (4 threads),
before ``lane_14`` reached routing:

.. code-block:: text

   before repair          worst slack max -111.5   min -7.5    tns max -10733.9
   three swap rounds      2,005 threshold swaps    max +0.4    SLVT 5.3%
   slew and load repair   Found 118 slew violations; Resized 44; Inserted 79 buffers
                          max +0.4   min -23.3
   hold repair            36 endpoints; Inserted 35 hold buffers
   routed again           158 new or resized cells, wires of 246 nets taken up
   detailed route         0 violations after 6 passes (3,486 in the first), 4 threads
   after the first pass   worst slack max -18.7   min +3.6   tns max -94.6

The buffers, resized cells and new wires moved setup again, so the stage now
runs a second pass of threshold swaps alone on the first pass's route, with
its own extraction:

.. code-block:: text

   second pass            72 threshold swaps (SLVT 5.4%)   max 0.0   min +3.6   tns max 0.0

That database, finished and streamed, then had
``signoff run --only drc,lvs,routing,equiv,slack`` in a scratch clone:

.. code-block:: text

   PASS  drc       3 of 3 items passed
   PASS  lvs       7 of 7 items passed
   PASS  routing   6 of 6 items passed
   OPEN  slack     35 of 36 items passed: output_setup/func/SS -0.17 ps,
                   u_decode/staging[298] to scan_out[1]; hold met at SS, TT and FF
   FAIL  equiv     the same two registers (lane_13's scan reordering, above)

So the ECO stage with hold and slew repair now leaves a clean layout. The
one setup miss is on the scan output path that run ``lane_13``'s faulty
reordering built.

Run lane_14: both fixes on a new route
--------------------------------------

Run ``lane_14`` takes run ``lane_12``'s placement through the clock tree
stage again with the mended reordering (commit ``49892bb``), routes it, and
runs the two-pass ECO stage of commit ``48af3f4``:

.. code-block:: text

   after the tree     Scan order: 7782 flops in 4 chains ordered by clock leaf
                      [INFO RSZ-0038] Inserted 53 buffers in 19 nets.   (slew, after reordering)
                      worst slack max -2.3   worst slack min 4.2   23 hold buffers
                      signoff --only equiv on 4_cts.odb: every register proved
   global route       0 overflow; setup -88.5 ps, TNS -2,727.0 ps
   detailed route     0 violations in 17 passes (1 h 44 min, 8 threads)
   ECO, first pass    -175.7 ps before; 1,832 threshold swaps; 98 slew nets (62 buffers,
                      33 resized); 22 hold buffers; 182 nets routed again, 0 violations
                      in 7 passes (33 min); worst slack max +3.7, min -6.1
   ECO, second pass   no failing path at 0.940 ns, no swap

The whole sign-off run (``lane_14_signoff.txt``) has no failing item: 22
pass, equivalence, the DRC deck, GDS trace and rule check among them, with
23 of 24 gate-level runs passing; open are hold -6.1 ps at FF on one scan
path, slew on 52 pins, port skew 58.2 ps, clock slew 79.6 ps at TT, IR drop
5.69%, and the gate-level run ``testmode``.
