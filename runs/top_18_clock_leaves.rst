Top run 18: clock leaves in place of split gates with subtrees
=============================================================

Why
---

Run ``top_17`` left 653 of its 699 router violations in one 20 um bin of
the collect block, beside 41 clock gate copies and 157 BUFx12f tree
buffers (``runs/top_17_route.rst``). The collect block's slot registers
stand bit-sliced: the 128 registers of one gate (one 128-bit slot word)
spread over the whole block, interleaved with those of the other 63 gates,
because each bit's 64 registers feed one read multiplexer. Split into
copies of 32 flops, each with a subtree of its own, the copies of every
gate and their subtree roots met at the same few centres. The top's port
registers, on three ungated region trees, also reached their clock
109.3 ps before the register mean in run ``top_17``'s sign-off.

The change (commit ``c9d2382``)
------------------------------

- ``flow/dcc_top/clock_leaves.tcl``: every top register hangs on a leaf
  cell of its own group of at most 16 registers within 40 um: a copy of
  its clock gate (ICGx4) or, for ungated registers, a BUFx4f. The tree
  builder is given only the clock ports' nets (``-clk_nets``), so it builds
  one tree to the leaf cells and nothing below them. No clock buffer stands
  below a gate, and gated and ungated registers are one leaf cell deep.
- ``flow/dcc_top/cts_repair.tcl``: the tree is now shallow (register
  median about 600 ps at SS against 726 ps in run ``top_17``), and a lane,
  whose own insertion is about 360 ps, needs its clock about 240 ps after
  the port, up to 550 um away. The top's tree is moved behind a chain of
  BUFx12f at the port, one stage at a time, measured, until a branch from
  the port can reach the farthest lane in time (13 stages, +198 ps); the
  lanes' branches are BUFx12f, tapped 15 ps early, and a lane more than
  5 ps early gets pad buffers at its pin, each measured.
- ``repair_design`` runs after the tree, since the gate copies share their
  gate's enable and test enable nets; run ``top_17``'s last such repair was
  after placement, and it left 471 test enable pins over the slew limit.

Trials
------

The trials ran on a trial placement of the top (``build/flow/dcc_top_x``),
built from synthesis with the flow of commit ``2930ad5`` against views of
the lane of this session's rebuild, written from its placement (3_place),
and the tree stage only, against views of its tree stage (4_cts). Their
lane views are not those of a routed lane, so only the comparison between
trials holds. Figures are from the tree stage's log and from a probe that
reads the tree database on placement estimates at SS with clock wires on
M5.

.. code-block:: text

   trial   leaves                          lanes from median   setup    TNS        hold   hold buffers
   e1      8 registers, ICGx2, no chain     -10.9 to +148.8    -143.5   -33,670.1  -0.9     739
   e2      8 within 15 um, ICGx2           -24.5 to +108.8    repair did not settle (-125 to -181 ps at
                                                              gate enables, 4,054 gate copies); stopped
   e3      16 within 40 um, ICGx4, chain    -40.9 to +37.6     -99.6    -1,210.2   -4.9   2,023
   e4      8 within 25 um, ICGx2, chain     -39.9 to +41.6    -135.3   -58,568.9  -149.4  3,405
   e5      as e3, taps 15 ps early, pads     -8.5 to +29.4     -95.0    -1,413.1   -0.9   1,821
   e6      as e5, sink buffers (below)       -8.5 to +29.4     -80.2    -1,270.3   -0.9   1,815

   run top_17 (old tree, final lane views): lanes -12.9 to +5.9, -55.6, -1,872.0, +3.4, 1,625

- e1 (no limit on a group's span): eight ``return_data`` registers of one
  gate, spread along the collect block, took 298.7 ps of clock pin slew at
  SS, and the tree, about 600 ps deep, left the west column's lanes up to
  148.8 ps late: they lie 300 to 550 um from the tree's early buffers.
- e2 and e4: small groups give each gate many copies (gate ``_48021_``
  reached 67), whose shared enable then spans the block; the worst setup
  endpoints were the copies' ENA pins.
- e3, e5 and e6 (the committed settings): 1,249 gate copies and 150 leaf
  buffers under 188 BUFx6f and 74 to 91 BUFx12f. Of e3's 37 endpoints
  under zero, 31 end at gate copies' enables (the worst,
  ``u_ingress.port_first`` to ``_48020__leaf3/ENA``, -99.6 ps) and 6
  between registers (-11.7 ps at worst).
- Densest 20 um bins of the east strip after the tree (e5): 812 to 950
  cells each, none with more than 57 BUFx16f, 34 BUFx12f or 63 BUFx4f;
  run ``top_17``'s router bin held 157 BUFx12f and 41 gate copies among
  938 cells.
- e5 on the probe: core_clk register arrivals q05 690, median 810,
  q95 850 ps (trial e3: the same); 388 of 1,233 core_clk port registers
  (registers on a path from an input or to an output, found by a walk
  through the netlist) more than 49 ps from the mean of core_clk's
  registers, 795.7 ps, their median 796.4 ps; worst clock pin slew
  116.7 ps at SS. The tree's spread, not an offset of the port
  registers, now sets the port skew. Whether it meets sign-off's window
  on extracted wires is not known.
- e6: the tree builder left 9 leaf cells on nets of its upper levels,
  without the sink buffer of the others; in e5 the earliest register hung
  on one of them (a gate copy of the west strip on a fourth-level net,
  626.3 ps against a median of 810.6 ps). Each now gets a sink buffer of
  its own (``cts_repair.tcl``, commit of this record). The latest registers
  (852 to 864 ps, the packer's east end) hang below four BUFx16f and
  BUFx12f that the tree's own net repair put on one long branch; that is
  not changed.
- Global route of e3 (6 threads): no overflow, 1,471,798 um (run
  ``top_17``: 1,492,747 um).

Run ``top_18`` (lane_18's final views, commit ``2a4bec1``): placed at
0.0 ps, its first tree stage ended at -133.8 ps setup (TNS -1,028.5 ps)
and -43.2 ps hold, with lanes -5.4 to +13.0 ps from the register median
(12 chain stages, 22 pad buffers). The worst hold paths run from the read
port into its registers (``rd_data[216]`` into
``u_ingress.port_data[216]``, -45.4 ps), whose input delay counts from the
constraints' reference pin at the clock's mean arrival, 478.1 ps, while
the registers arrive at about 601 ps; hold repair stopped after 60
buffers (RSZ-0064). Reading the constraints again after the chain
(commit ``713a615``) did not change it: the stage run again ended at
-132.4 ps, TNS -1,103.7 ps and -43.8 ps hold (61 hold buffers; worst
-44.9 ps on the same kind of path). Why the reference stands some 330 ps
ahead of the register median has not been read. Global route of that
stage: no overflow, 1,475,756 um in 15 min on 14 threads (run
``top_17``: 1,492,747 um); the detailed route has not started. The trials e3 to e6
carry the same kind of port paths.

Not known yet: whether the detailed route converges (judged only by a
detailed route), the figures on a routed lane's views, and the clock pin
slew at TT. The lanes' spread from the median (e5 +29.4 ps at worst)
comes from the branch delay fit on long branches; it is wider than run
``top_17``'s.
