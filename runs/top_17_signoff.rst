Top run 17: final stage and sign-off on the fixed grid
=====================================================

Run ``top_17``'s route of six passes (``runs/top_17_route.rst``) went to
the final stage without the ECO (``make top-no-eco top-final``) and then
through one whole ``signoff run signoff/dcc_top.toml -j 12``. Its summary
lines are in ``runs/top_17_signoff.txt``. The ECO stage has still not run
on the top, so slack, slew and the router's violations are those of the
route alone.

What the rebuild closed
-----------------------

The two faults found in run ``top_16`` are gone. The flow's drop analysis
in the final stage now runs (``[INFO PSM-0040] All shapes on net VDD are
connected.``), sign-off's ``grid`` and ``macros`` groups pass apart from
their stale pending rows, which are removed, and the GDS trace no longer
finds the lanes' supplies open.

Figures against run top_16
--------------------------

.. code-block:: text

                                   top_16 (old grid, BUFx24 tree)   top_17
   router violations                725                              699
   setup at SS, 980 ps              -38.7 ps (108 endpoints)         -22.0 ps (57 endpoints)
   hold at SS / FF                  -38.2 / -35.8 ps                 -36.5 / -26.7 ps
   port skew at SS                  106.2 ps                         109.3 ps (49 allowed)
   clock pin slew at TT             78.9 ps                          79.2 ps (60 allowed)
   pins over the slew limit at SS   535                              471
   static drop VDD / VSS            not analysed                     3.37% / 3.60% (1.5% allowed)
   shorts in the GDS trace          43, lanes' supplies open         31
   setup at 943 ps on SS wires      -48.0 ps                         -59.0 ps (444 endpoints under 0)

The worst setup path no longer starts at a port. It runs from
``u_packer.read_chunk[1]`` to ``u_packer.rotate_data[174]``, the packer's
chunk select fanning out to the rotate registers. The hold misses are scan
shift paths into SI pins (``u_collect.slot_word[12]`` to
``u_collect.slot_words[7482]``) and register-to-register paths between the
ingress, the crossings block and the collect block, which the ECO's hold
repair is for. The slew misses are the scan enable nets of the collect
block's clock gates (``_47982_/SE`` at 1.51 ns).

The port registers are now early by about 110 ps against the register mean
at SS (``u_ingress.port_data[288]`` at 548.0 ps against 657.3 ps), while
``scripts/clock_report.py`` on the same database, with placement wire
estimates, puts them 38.3 ps early on average. The routed clock wires of
the ungated region trees, which carry the port registers, are therefore
slower to reach the registers than the estimate says, relative to the
gated trees. A delay at the input of each region buffer, sized on the
extracted wires, is the fix that these figures point to. It has not been
tried.

The drop is new information. Each lane draws its current through the top's
M7 straps from the top's 33 pin shapes of each net, and the worst points
(25.2 mV on VSS in lane 3, 23.6 mV on VDD in lane 7) lie inside the lanes.
The lane alone passes its own drop check with its pins as the sources.

Project checks
--------------

.. code-block:: text

   scripts/scan_shift.py       SCAN SHIFT PASS: 36 chains, 76305 flops
   scripts/check_floorplan.py  FAIL channels (18 logic cells; fixed in the flow since, commit 03f73c4)
   scripts/clock_report.py     core_clk insertion 613.6 to 817.5 ps, skew 203.9 ps; SLVT 2.4%
   scripts/flat_timing.py      FAIL, see below

Flat timing (both levels' final netlists, sign-off's SPEF for each, every
lane copy) judges paths between registers and memories since commit
``7cfcb4e``:

.. code-block:: text

   slow func setup between registers: WNS -22.0 ps, TNS -195.0 ps over 20 endpoints
   slow func hold between registers: WNS -36.5 ps, TNS -1333.6 ps over 106 endpoints
   slow func setup across the lane boundary: WNS -9.9 ps, TNS -19.1 ps over 2 endpoints
   slow func hold across the lane boundary: WNS -10.8 ps, TNS -40.6 ps over 6 endpoints
   fast func hold between registers: WNS -23.8 ps, TNS -3041.1 ps over 412 endpoints
   fast func hold across the lane boundary: WNS -23.6 ps, TNS -1658.7 ps over 200 endpoints
   slow func setup, ports included (not judged): WNS -92.8 ps

The port paths read 70 ps worse flat than in sign-off because the port
budgets stand at the mean clock arrival of every register the constraints
see, which flat includes the lanes' registers. In shift mode the flat
session again finds 73,850 core_clk registers without a rising edge, since
OpenSTA passes no edge through a clock gate whose SE is held at 1; that
check fails, as before.
