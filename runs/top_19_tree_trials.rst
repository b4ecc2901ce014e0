Top clock tree on the changed RTL: trials top_19e1 and top_19e2
==============================================================

Both trials build the top from synthesis on the RTL of commit ``73fd7c6``
(status through a core reset) with the clock leaf flow of run ``top_18``,
against views of run ``lane_19``: its placement (3_place) for synthesis and
placement, its tree stage (4_cts) for the tree. They ran in
``build/flow/dcc_top_x`` and ``dcc_top_y`` on 6 threads beside the lane's
build. Figures marked "fresh session" come from a probe that loads the tree
database and its written constraints in a new OpenROAD session, with
placement estimates, as sign-off would read them; the others are the tree
stage's own log.

Findings
--------

- The port budgets' reference pin stands at the register mean. The
  sign-off helper measures 13,960 top registers (the lanes are macros and
  left out): mean 954.4 ps at SS and 717.0 ps at FF against a median of
  970.4 and 733.3 ps (top_19e1). Run ``top_18``'s 330 ps between reference
  and median is not seen on these views. Its 478.1 ps is near this trial's
  FF figures and its 812 ps near the SS median, so the two may have been
  read at different corners; run ``top_18``'s database is gone and this was
  not checked. Here the read port's hold misses come from the registers'
  own spread, not from the reference.
- The tree's spread is wide. Registers span 785.7 to 1,037.8 ps at SS from
  the 5th to the 95th percentile, and the latest ones hang below buffers
  that the tree builder's net repair put on 14 long wires after balancing
  (33 buffers, ``RSZ-0048``): one branch to ``u_collect.return_data``
  carries 232 ps of them (``wire58490``, ``wire58489``,
  ``max_length58488``). Buffers every 60 um instead of 100 um (top_19e2)
  gave the same 14 long wires and the same spread (774.2 to 1,035.9 ps).
  Clock pins of leaf buffers below them read 440 to 726 ps of slew on
  placement estimates.
- The tree stage's own hold figure does not match a fresh session. The stage
  reports -30.8 ps (top_19e1) and -32.0 ps (top_19e2) after hold repair; a
  fresh session on the same database reads -226.0 and -192.1 ps, from the
  lanes' ``out_data`` into ``u_collect.return_data`` at FF, where the
  capture register's clock arrives 275 ps after the lane's pin plus its
  clock-to-output. Why the stage does not see these paths has not been read.
- The test_mode net was not repaired after the tree. The clock gates' copies
  add their SE pins to the test_mode net after placement's repair, and the
  repair after the tree leaves that net alone under its case analysis: a
  fresh session on top_19e1 read 1,152 SE pins over the slew limit, up to
  4.1 ns. The repair after the tree now lifts the case analysis as the one
  after placement does; top_19e2, with that change, has none over.

.. code-block:: text

   trial      change                        setup    TNS        hold (stage / fresh)   SE pins over   spread q05-q95 (SS)
   top_19e1   flow of top_18                -112.8   -3,051.5   -30.8 / -226.0         1,152          785.7 to 1,037.8
   top_19e2   test_mode repair, 60 um       -110.4   -9,239.1   -32.0 / -192.1         0              774.2 to 1,035.9

Not done
--------

The detailed route, which run ``top_18`` was to try, was not run: the top
was not built on the final lane views in this pass. The 60 um buffer
distance is not in the flow. The flow's own hold figure at the tree stage
cannot be trusted until the missing lane paths are explained; the next tree
change should be judged in a fresh session.
