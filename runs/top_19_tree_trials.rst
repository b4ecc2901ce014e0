Top clock tree on the changed RTL: trials top_19e1 and top_19e2
==============================================================

Both trials build the top from synthesis on the RTL of commit ``73fd7c6``
(status through a core reset) with the clock leaf flow of run ``top_18``,
against views of run ``lane_19``: its placement (3_place) for synthesis and
placement, its tree stage (4_cts) for the tree. They ran in
``build/flow/dcc_top_x`` and ``dcc_top_y`` on 6 threads beside the lane's
build. Figures marked "fresh session" come from a probe that loads the tree
database and its written constraints in a new OpenROAD session, with
placement estimates; the others are the tree stage's own log.

The first probe read the platform's wire models and left clock wires at
the platform's clock resistance (51 ohm/um), where the tree stage
estimates them on M5 (19 ohm/um, ``set_wire_rc -clock -layer M5``); the
top routes its clocks on M4 to M7. Its spread, hold and clock slew
figures were therefore too late and too slow on every long clock wire.
The probe was run again on top_19e2 with the M5 setting; the figures of
both probes are given below, and only the second stand.

Findings
--------

- The port budgets' reference pin stands at the register mean. The
  sign-off helper measures 13,960 top registers (the lanes are macros and
  left out): on top_19e2 with the M5 setting, mean 740.7 ps at SS and
  502.7 ps at FF against a median of 747.6 and 506.8 ps (the first probe,
  on top_19e1: 954.4 and 717.0 against 970.4 and 733.3 ps). Run
  ``top_18``'s 330 ps between reference and median is not seen on these
  views. Its 478.1 ps is near this trial's FF mean and its 812 ps above the
  SS median, so the two may have been read at different corners; run
  ``top_18``'s database is gone and this was not checked. Here the read
  port's hold misses come from the registers' own spread, not from the
  reference.
- The tree's spread. With clock wires on M5 (top_19e2, second probe) the
  registers span 627.9 to 802.1 ps at SS from the 5th to the 95th
  percentile (mean 740.7, median 747.6 ps; 414.8 to 551.8 ps at FF); the
  earliest are the crossing's and the reset synchronizers' registers
  (``u_cdc`` median 610.5 ps, ``u_core_reset`` 616.1 ps). The first probe
  read 774.2 to 1,035.9 ps. The latest registers hang below buffers that
  the tree builder's net repair put on 14 long wires after balancing
  (33 buffers, ``RSZ-0048``): one branch to ``u_collect.return_data``
  carries ``wire58490``, ``wire58489`` and ``max_length58488``. Buffers
  every 60 um instead of 100 um (top_19e2) gave the same 14 long wires.
  The first probe read 440 to 726 ps of slew on clock pins of leaf
  buffers below them; that was not measured again with the M5 setting.
- The tree stage's hold figure stands. The stage reports -30.8 ps
  (top_19e1) and -32.0 ps (top_19e2) after hold repair. The first probe
  read -226.0 and -192.1 ps, from the lanes' ``out_data`` into
  ``u_collect.return_data`` at FF; with the M5 setting that path has
  +50.0 ps, and the worst hold is -32.0 ps at
  ``u_ingress.port_data[161]``, as the stage reported. The difference was
  the probe's clock wire model, not a path that the stage misses.
- The test_mode net was not repaired after the tree. The clock gates' copies
  add their SE pins to the test_mode net after placement's repair, and the
  repair after the tree leaves that net alone under its case analysis: a
  fresh session on top_19e1 read 1,152 SE pins over the slew limit, up to
  4.1 ns. The repair after the tree now lifts the case analysis as the one
  after placement does; top_19e2, with that change, has none over.

.. code-block:: text

   trial      change                        setup    TNS        hold (stage / fresh)   SE pins over   spread q05-q95 (SS)
   top_19e1   flow of top_18                -112.8   -3,051.5   -30.8 / not probed     1,152          not probed with M5
   top_19e2   test_mode repair, 60 um       -110.4   -9,239.1   -32.0 / -32.0          0              627.9 to 802.1

   The first probe, with the platform's clock wire resistance, read hold
   -226.0 / -192.1 ps and a spread of 785.7 to 1,037.8 / 774.2 to 1,035.9 ps.

Not done
--------

The detailed route, which run ``top_18`` was to try, was not run in these
trials; run ``top_19`` builds the top on the final lane's views. The 60 um
buffer distance is not in the flow.
