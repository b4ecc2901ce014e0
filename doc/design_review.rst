Limber-DCC design review
========================

The plan was reviewed before design work by reading it against the
specification, in three passes: ordinary operation; limits, errors and mode
changes; and the budgets. A second reading of the plan added four cases (S1 to
S4). The first placements changed the plan in three places (P1 to P3), which
were worked through in the same way. Each row gives the failing case, its severity, the fix now in the
Limber-DCC specification and the test or run that covers it. Bench runs
are named by their plusargs (``tb/dcc_top_tb.sv``); runs of the flow are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-byte RGBA8 block of 16 random colors has all 32 planes occupied
       and must go raw, but the encode array held only delta codes read by
       plane, and a raw 128-byte block starting at bit 600 needs two beats to
       write one column.
     - serious
     - Both transpose arrays have row access. Raw blocks are written and read
       by row; the encode side rebuilds raw elements with the decode side's
       suffix XOR and prefix add.
     - bench runs ``test=raw`` (incompressible tiles, every block size and
       format, both ways) and ``test=planes`` (the raw threshold); the
       model's size thresholds in ``tests/test_model.py``
   * - R2
     - With the estimated cell counts, the lane count nearest 193,000 cells
       is 6 or 7, which gives 42 or 36 SRAMs and 4.57 or 5.33 cycles a tile.
     - serious
     - N_LANES is 8, the only count with 48 SRAMs and the 4-cycle rate. The
       planned size follows the first synthesis.
     - first-synthesis cell counts in ``runs/``; ``FIGURE tile_cycles`` of
       ``test=workload``
   * - R3
     - The packer starts each tile at any bit, so a raw tile after a 1,000-bit
       tile spans five beats and the block could not read its own output at
       the full rate.
     - serious
     - The descriptor carries the start offset and CONT; a tile that starts
       in the previous tile's last beat takes that beat too, so it brings at
       most four new beats.
     - bench run ``test=roundtrip`` (the written stream fed back at the full
       rate)
   * - R4
     - An ECO configuration that adds a 0.943 ns core_clk entry after the
       locked 0.980 ns one is never read, so a database at 0.960 ns would
       pass.
     - serious
     - The ECO revision's design file sets target_ns 0.943 and its
       configuration adds a goal on period_ns at most 0.943.
     - the ECO configuration's first sign-off run (not written yet)
   * - R5
     - After one domain's reset alone the configuration seen by the core
       depended on history, and a register write during a tile could make its
       size codes disagree with its chunks.
     - serious
     - The configuration is latched with each tile. The crossing resends the
       whole register set on a loop without pause. The core takes tiles only
       from the 64th cycle after its reset ends.
     - bench runs ``test=corereset``, ``test=ctlreset`` and
       ``test=cfgwrite``
   * - R6
     - A base closed at 0.980 ns leaves every endpoint with under 37 ps of
       slack failing at 0.943 ns, 2,000 to 4,000 instances against a cap of
       about 880 a lane.
     - serious
     - The base is placed, clocked and repaired against 0.940 ns, and its SLVT
       share is held at 24% or less.
     - flow settings (``flow/dcc_lane/config.mk``,
       ``flow/dcc_top/config.mk``); the routed lane of runs ``lane_14`` and
       ``lane_15`` meets setup at 0.980 ns at every corner in sign-off after
       1,832 threshold swaps on its extracted wires, with an SLVT share of 5.7%
       (``scripts/clock_report.py``); at 0.943 ns, with the port budgets
       scaled to it, the same lane meets setup at SS by +6.7 ps, since no
       endpoint has under 37 ps at 0.980 ns (``make period-slack``,
       ``runs/lane_14_period_943.txt``); run ``lane_17`` meets 0.980 ns in
       sign-off by +42.1 ps after 2,100 swaps, and its 1.06 GHz revision
       meets 0.943 ns by +10.2 ps after 111 more (0.23% of the
       instances, SLVT 5.8%, ``signoff/dcc_lane_1g06.toml``); run
       ``lane_19`` meets 0.980 ns by +28.4 ps after 2,120 swaps, reads
       -8.6 ps at one endpoint at 0.943 ns on sign-off's SS wires (195
       under 37 ps, ``make period-slack``'s script), and its 1.06 GHz
       revision meets 0.943 ns by +10.1 ps after 140 more (0.30% of the
       instances, SLVT 5.9%); the routed top
       of run ``top_16``, without its ECO, reads -48.0 ps at 0.943 ns on
       sign-off's SS wires (267 endpoints under 0 ps, 616 under 37 ps, SLVT
       2.7%, ``make period-slack``'s script, ``runs/top_16_signoff.rst``)
       against -38.7 ps at 0.980 ns in its sign-off; the top of run
       ``top_17``, rebuilt on the fixed grid and also without its ECO,
       reads -59.0 ps at 0.943 ns (444 endpoints under 0 ps, 560 under
       37 ps, SLVT 2.4%) against -22.0 ps at 0.980 ns in its sign-off
       (``runs/top_17_signoff.rst``); the top of run ``top_19``, after its
       ECO, meets 0.980 ns by +1.9 ps in its sign-off and reads +3.4 ps at
       0.943 ns on sign-off's SS wires (0 endpoints under 0 ps, 83 under
       37 ps, SLVT 1.8%, ``runs/top_19_signoff.rst``); its 1.06 GHz
       revision is not built
   * - R7
     - With permuted reads, a change from 1 to 8 samples reads positions 0 to
       6 only after element 56 is written, and 2 reads a cycle then take 28
       cycles after the last write.
     - serious
     - Writes are permuted, 2 a cycle under the bit mask; reads are aligned,
       4 a cycle; bank parity(t) is conflict-free for every pair of sample
       counts; a 16-element staging buffer sits behind the decode array.
     - ``model/dcc_schedule.py`` over all 256 source and target
       configurations; bench run ``test=configs`` (all 16 sample-count
       pairs, 1 to 8 and 8 to 1 among them)
   * - R8
     - Two fakeram7_64x256 (33.25 x 46.8 um, all pins on the west edge) cannot
       stack in the lane's height, and 512 data wires must cross one of them.
     - serious
     - Both R0 in a row; a buffer gap before the western one; a 10 um gap
       behind it for the eastern one's pins and the unpack window; only
       every third M6 strap pair over the pair (none before run
       ``lane_17``, which left the eastern SRAM at 5.69% of drop).
     - the lane's floorplan and global route; runs ``lane_03`` (overflow
       across the pair, which set a taller outline), ``lane_08`` (the window
       between the SRAMs, P1), ``lane_10`` (no overflow; its congestion
       map of the source-SRAM region is in ``runs/``) and ``lane_11`` (the
       tile regfiles staggered, after run 10's detailed route stalled over
       them; congestion map of the whole lane in ``runs/``), ``lane_12``
       (congestion maps of the stock and the resistance-aware global route),
       ``lane_13``, ``lane_14``, ``lane_15`` and ``lane_17`` (routed
       pictures)
   * - R9
     - A 4-beat tile is written in cycles 3 to 6 of the single-port source
       buffer, so the first read returns in cycle 8, and shipping, collect and
       packing take 18 to 19 cycles without overlap.
     - serious
     - Beats 0 to 2 load the unpack window directly; the schedule is counted
       cycle by cycle at L = 91.
     - the bench's exact latency check on every tile; ``model/dcc_schedule.py``
   * - m1
     - The locked cell counts allow three times the estimate.
     - minor
     - None: ``cells`` is a ceiling at twice each level's estimate, since
       synthesis settings alone move the count by half. The measured size is
       reported against 193,000.
     - the README's table
   * - m2
     - Cells, scan and hold buffers come to 50 to 57% of a 230 x 58 um lane.
     - minor
     - Lanes about 230 x 62 um; the top about 640 x 320 um. The first
       synthesis was twice the estimate, so the outlines now follow from the
       netlist (P2).
     - ``scripts/check_floorplan.py``: 47.8% on the placed lane and 54.6% on
       the final lane of run ``lane_11``, which it fails against 48 +/- 3%;
       the tree and 650 hold buffers make the difference; 54.4% on the final
       lane of run ``lane_13``, with 86 hold buffers; 54.6% on the final lanes
       of runs ``lane_14`` and ``lane_15``; 54.3% on the final lane of run
       ``lane_17`` and 54.4% on that of run ``lane_19``
   * - m3
     - If the top clocks lane pins like its own registers, the broadcast
       endpoints run late by the lane's insertion delay.
     - minor
     - The top's tree reaches each lane's clock pin early by the lane's
       insertion delay.
     - flat timing across the hierarchy, hold at FF (``scripts/flat_timing.py``
       on run ``top_16`` without its ECO): -25.3 ps across the lane boundary
       at FF on 263 endpoints and -26.8 ps at SS, from ``u_ingress`` into lane
       3 and from lane 1's output registers into ``u_collect``; in that
       session each lane's registers sit 464.5 to 470.0 ps behind its clock
       pin at SS against the view's 373.9 ps (``runs/top_16_signoff.rst``);
       the top's tree stage taps each lane at the register
       median less the lane's insertion, with a branch delay fitted on a
       first set of branches; after the tree of run ``top_13`` the eight lane
       clock pins arrive 374.6 to 402.0 ps at SS, 325.2 to 352.6 ps before
       the top's register median, against the lane's insertion of 364.2 ps in
       its slow view (``scripts/clock_report.py``, ``runs/top_13_tree.rst``);
       after the tree of run ``top_16``, on the views of run ``lane_17``
       (insertion 373.9 ps at SS), 425.0 to 442.4 ps, 337.6 to 355.0 ps
       before the register median of 780.0 ps (``runs/top_16_route.rst``);
       on run ``top_17`` (``runs/top_17_signoff.rst``) flat hold across the
       lane boundary is -23.6 ps at FF on 200 endpoints (lane 7's output
       registers into ``u_collect``) and -10.8 ps at SS, and each lane's
       registers sit 466.3 to 469.5 ps behind its clock pin at SS, so that
       their median is 48 to 104 ps after the top's (713.7 ps); on run
       ``top_19`` after its ECO (``runs/top_19_signoff.rst``) the lanes'
       register medians stand at 849 to 905 ps at SS against the top's
       735.4 ps, and flat hold across the lane boundary is -58.7 ps at SS
       and -60.0 ps at FF (179 endpoints, ``u_ingress`` into the lanes'
       ``u_src_buffer``)
   * - m4
     - Scan ports fixed at 36 chains leave ports unread at 6 or 7 lanes.
     - minor
     - 4 N + 4 chains.
     - the RTL's port widths
   * - m5
     - The packer's merge has about 45 ps of slack at 0.943 ns.
     - minor
     - Chunk lengths are registered ahead; duplicated offset registers drive
       the merge selects.
     - top placement timing in ``runs/``
   * - m6
     - Collect slots are safe only if a lane ships 16 words in 16 cycles and
       the packer takes the tile 13 to 15 cycles after word 0.
     - minor
     - Fixed in the schedule: words land in the slot in top cycles 76 to 91,
       chunks are read in 88 to 91, the next tile in the slot lands from 92.
     - ``model/dcc_schedule.py``; every bench run
   * - S1
     - A flat 128-byte tile is 128 bits, so one beat holds four tiles; tiles
       1 to 3 bring no new beat and their descriptors have no place.
     - serious
     - A tile that lies wholly inside a beat already sent is sent with
       CONT = 0 and that beat repeated.
     - bench run ``test=flat`` (four flat tiles to a beat, the beat
       repeated)
   * - S2
     - The descriptor did not say whether the offset refers to the previous
       beat or the new one, so a copy starting mid-surface at the same offset
       as a continuing tile was ambiguous.
     - serious
     - Descriptor bit 25 (CONT) says which beat the tile starts in.
     - bench run ``test=configs`` (every copy starts mid-surface with
       CONT = 0 and a non-zero offset) and ``test=flat`` (CONT = 1 tiles)
   * - S3
     - The packer did not receive the block size with which a tile in flight
       was encoded, so a target block size written during a tile shifted
       every later write address.
     - serious
     - The lane returns the tile's latched target block size on
       ``out_block_size`` with its size codes; collect and packer use it.
     - bench run ``test=cfgwrite`` (target block size changed with tiles
       in flight)
   * - S4
     - An asynchronous reset edge reaching synchronous-reset registers
       directly can reset some of them a cycle before others, so the write
       port could show a false beat.
     - serious
     - Each reset synchronizer's output passes two plain flip-flops before it
       reaches any synchronous reset, so assertion is synchronous too; the
       write port goes idle on the third edge.
     - bench run ``test=corereset`` (the exact cycle of ``wr_valid``
       falling); ``scripts/reset_xcheck.sh`` (four-state reset simulation)
   * - P1
     - The unpack window synthesizes to 1,706 um2 with 1,536 window flops,
       and the plan's 10 um gap between the source SRAMs offers 686 um2. The
       placer spreads the window east of the pair, and about 740 wires then
       cross the eastern SRAM on 731 M6 tracks (run ``lane_05``, overflow
       168).
     - serious
     - The gap is sized for the window at 60% density (46.6 um); the band
       below the gap is open to it. The lane's outline is unchanged.
     - the lane's global route, runs ``lane_08`` (no overflow left at the
       eastern SRAM) and ``lane_10`` (none anywhere)
   * - P2
     - The lane's first placements need 261.6 x 69.7 um at 48%
       utilization, so eight lanes do not fit 640 x 320 um with 12 um
       channels.
     - serious
     - The top's outline follows from the lane's abstract: 703.7 x 351.0 um
       with the planned strips and channels.
     - ``flow/dcc_top/floorplan.py``; the top's placement, run ``top_02``
   * - P3
     - The synchronized core reset fans out from one register to the eight
       lanes and to registers in every strip in one cycle; the top's
       placement missed the lanes' reset pins by 458.5 ps (run ``top_01``).
     - serious
     - The synchronizer's last stage has a copy for each lane and for each
       group of the top's registers. The reset timing at the ports is
       unchanged.
     - bench run ``test=corereset``; ``scripts/reset_xcheck.sh``; the top's
       placement, run ``top_02``
