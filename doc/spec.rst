Limber-DCC specification
========================

Limber-DCC is the delta color compression (DCC) transcoder of a GPU copy
engine. It reads tiles of a compressed color surface and writes them again
under another block size, MSAA sample count or 32-bit format. It never changes
a pixel's bits, so a transcode followed by the reverse transcode gives the
original coded tiles back. The block is built in ASAP7 as a top level,
``dcc_top``, that holds eight identical hardened lanes, ``dcc_lane``. This
document is the plan of record: the coding, the stream format, the cycle-exact
schedule, the floorplan, the clocks and the power grid. The ports and registers
are specified in the Limber-DCC interface.

Coding
------

Tiles and elements
~~~~~~~~~~~~~~~~~~

A tile is 256 bytes of uncompressed color: 64 elements of 32 bits. Elements are
numbered in memory order, which is sample-plane major: all pixels' sample 0,
then all pixels' sample 1, and so on.

The sample count S (1, 2, 4 or 8, written as s = log2 S) sets the coding order.
Coding order places the S samples of a pixel next to each other, so coding
position c holds memory position

.. math::

   m = (c \bmod S) \cdot (64 / S) + \lfloor c / S \rfloor

With 6-bit indices this is a rotation: m is c rotated right by s bits. A
transcode from sample count 2^a to 2^b therefore moves the element at source
coding position c to target coding position t = rotl6(c, b - a), a rotation
of the 6-bit index left by (b - a) mod 6 bits.

The format sets the channels of an element. Channels are contiguous bit fields
of the 32-bit word, so the coding below works on whole words with the carry and
the XOR stopped at channel boundaries.

========  =========================  =======================
Format    Channel fields             Channel top bits (H)
========  =========================  =======================
RGBA8     [7:0] [15:8] [23:16] [31:24]  7, 15, 23, 31
RGB10A2   [9:0] [19:10] [29:20] [31:30] 9, 19, 29, 31
========  =========================  =======================

Blocks
~~~~~~

A tile is cut into blocks of E elements in coding order: E = 16 for 64-byte
blocks (four blocks a tile) and E = 32 for 128-byte blocks (two blocks a tile).
Each block is coded on its own, following the lossless bit-plane scheme of
"BiPAC" (the low-power 16-bit RISC with a lossless compression accelerator,
Section III.B, Algorithm 1), with one base per channel:

1. Element 0 is the base.
2. For i = 1 to E - 1, the delta d_i = e_i - e_(i-1), taken per channel modulo
   2^w. On whole words this is ``((a | H) - (b & ~H)) ^ ((a ^ ~b) & H)``.
3. Each delta bit is XORed with its upper neighbor inside its channel, and the
   channel's top bit is kept: ``x_i = d_i ^ ((d_i >> 1) & ~H)``. Small deltas of
   either sign then have leading zeros.
4. Bit plane p (p = 0 to 31) holds bit p of x_1 to x_(E-1), so E - 1 bits. The
   occupancy mask has bit p set when plane p is not all zero, and k is the
   number of set bits.

Decoding reverses the steps: a suffix XOR inside each channel gives d_i back,
and a prefix sum from the base, again per channel
(``((a & ~H) + (b & ~H)) ^ ((a ^ b) & H)``), gives the elements.

Block layout and size code
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 0 of a block is its first bit on the stream. A coded block is:

=============  ==============================================================
Bits           Field
=============  ==============================================================
[31:0]         the base, element 0, unchanged
[63:32]        the occupancy mask, bit p for plane p
then           each plane p with its mask bit set, in ascending p, E - 1 bits
               each; bit i - 1 of a plane belongs to element i
then           zero padding up to the length that the size code gives
=============  ==============================================================

A raw block holds the E elements in coding order, element i in bits
[32 i + 31 : 32 i], and is 32 E bits long.

Each block has a 4-bit size code s. The length quantum Q is 32 bits for
64-byte blocks and 64 bits for 128-byte blocks, so that 16 codes span the raw
size. Code 15 is a raw block. Codes 0 to 14 are coded blocks of length
(s + 1) Q bits. A block is coded with

.. math::

   s = \lceil (64 + k (E - 1)) / Q \rceil - 1

when that is at most 14, and sent raw (s = 15) otherwise. The padded coded
block is then always shorter than the raw one. The thresholds follow: a
64-byte block goes raw from k = 28 planes (64 + 28 x 15 = 484 > 480), and a
128-byte block from k = 29 (64 + 29 x 31 = 963 > 960). Code 0 cannot occur for
64-byte blocks, since a coded block is at least 64 bits.

A reader finds each block by its size code alone. The decoder trusts the size
codes for block boundaries and the mask for the planes, and expects each code
to be the one that the coding above gives. For a block whose code is not that
one (its mask needs more bits than the code gives, or the code pads more than
the coding does), the output tile is undefined, and later tiles are not
affected.

Chunks and the tile stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile is written as four chunks of at most 512 bits. A 64-byte block is one
chunk. A 128-byte block of length L is two chunks, the first min(L, 512) bits
and the rest, which may be empty. A tile's stream is its blocks back to back,
with no gap, and a surface is its tiles back to back. Tile length is at most
2,048 bits.

Stream format
-------------

Input and output use one stream format, so the block reads back what it wrote.
A stream is carried in 512-bit beats, least significant bit first: stream bit
i of a beat is ``data[i]``.

Read side
~~~~~~~~~

The copy engine sends each tile as consecutive beats, one a cycle, with the
descriptor on the first new beat (``rd_first``). The descriptor gives the
tile's source size codes, the bit offset o at which the tile starts, and
whether it starts in that beat or in the one before:

- With CONT = 0 the tile starts at bit o of the descriptor's beat. The tile
  then takes ceil((o + T) / 512) beats, where T is its length, so 1 to 5.
- With CONT = 1 the tile starts at bit o of the beat of the cycle before,
  which must be valid and is the last beat of the tile before. The tile then
  brings ceil((o + T) / 512) - 1 new beats, 1 to 4, and o + T must exceed 512.

A tile that lies wholly inside a beat already sent is sent with CONT = 0 and
that beat repeated. Descriptor beats are at least 4 cycles apart (ceil(32 / N)
for N lanes) and never inside the beats of the tile before. A copy that starts
in the middle of a surface, or the first tile after a reset or an enable,
uses CONT = 0.

Write side
~~~~~~~~~~

Each accepted tile k, whose descriptor beat is at the port in cycle t_k, has
four chunk cycles t_k + L + c (c = 0 to 3), where the fixed latency is
L = 91 cycles. Because descriptor beats are at least 4 cycles apart, chunk
cycles of different tiles never meet. The write port holds a residual R of
r < 512 bits. In each cycle:

- In chunk cycle 0 of a tile, the write port always sends a beat: R followed
  by chunk 0, cut at 512 bits. ``wr_bits`` gives the beat's length, which is
  512 unless R and chunk 0 together are shorter. The rest becomes R. In this
  cycle ``wr_size_valid`` is high and ``wr_size`` holds the tile's four target
  size codes (codes 2 and 3 are zero for 128-byte blocks).
- In chunk cycles 1 to 3, chunk c is appended to R, and a full 512-bit beat is
  sent if R then reaches 512 bits.
- In any other cycle, a non-empty R is sent as a short beat and emptied.

Bits of ``wr_data`` above ``wr_bits`` are zero. The write sequencer adds
``wr_bits`` to its bit address after each beat, so the surface in memory is
dense. The first beat that carries tile k leaves exactly L cycles after its
descriptor beat, for every configuration.

Architecture
------------

Lanes and rates
~~~~~~~~~~~~~~~

The lane count N_LANES is 8. The RTL accepts 6 to 8, and the scan ports scale
as 4 N + 4 chains. Tile k, counted over accepted tiles since the core reset,
goes to lane k mod N. A lane takes one tile every 32 cycles at most, so at 8
lanes the block takes one tile every 4 cycles. Only 8 lanes give the 48 SRAMs
and the 4-cycle rate, so the block is built at 8.

The planned size follows the first synthesis: 42,295 cells a lane (7,782 of
them flip-flops, with its six SRAMs) and 33,080 of the top's own (8,192
flip-flops in the collect slots alone), so about 371,000 cells in all,
against an early estimate of 193,000. Placement, the clock tree and hold
repair add to this.

Each lane has five processing units and two buffers in a fixed pipeline. Each
unit works on one tile at a time in fixed cycles counted from the tile's
descriptor, so a lane needs no flow control. The configuration (source and
target block size, sample count and format) is latched with the tile when the
lane takes it and travels with it through the pipeline.

=====================  ===================================================
Unit                   Function and storage
=====================  ===================================================
``dcc_src_buffer``     two fakeram7_64x256 side by side as 64 x 512, single
                       port; every taken beat is written on arrival at
                       address {tile slot, beat index}; beats 3 and 4 of a
                       tile are read back when the unpack window needs them
``dcc_unpack``         1,024-bit window (two beats) with a one-beat prefetch;
                       parses headers and writes planes or rows into the
                       decode array
``dcc_decode``         32 x 32-bit transpose array, written by plane (coded)
                       or by row (raw), read 4 rows a cycle; suffix XOR and
                       prefix add rebuild the elements; 16-element staging
                       buffer feeds the tile buffer 2 elements a cycle
``dcc_tile_buffer``    two fakeregfile_64x64; each element is written alone
                       under the bit mask into its target-order place,
                       2 a cycle; reads are aligned, 4 elements a cycle
``dcc_encode``         two banks of 32 x 32 bits, written by row with delta
                       and XOR coding; masks and sizes accumulate as rows
                       arrive
``dcc_compact``        reads planes (coded) or rows (raw) from the encode
                       banks and packs each block densely, 128 bits a cycle
``dcc_out_buffer``     two fakeregfile_128x64 side by side as 128 x 128;
                       ships a tile's 16 words in 16 consecutive cycles
=====================  ===================================================

The top holds the lanes and five units:

=================  =======================================================
Unit               Function
=================  =======================================================
``dcc_ingress``    registers the read port, accepts or drops each tile,
                   assigns lanes and drives each lane's ``in_take``;
                   broadcasts the beat to every lane in three stages
``dcc_collect``    gathers the lanes' 128-bit words into four tile slots
                   of 16 words (slot k mod 4)
``dcc_packer``     appends each chunk's valid bits to the residual at the
                   running bit offset and drives the write port
``dcc_regs``       register file on ctl_clk behind the request and
                   acknowledge port
``dcc_cdc``        configuration to core_clk as a qualified crossing, and
                   status back, on one handshake loop
=================  =======================================================

Lane schedule
~~~~~~~~~~~~~

Cycles below are lane cycles: cycle 0 is the cycle in which the tile's
descriptor beat is at the lane's ``in_`` ports, three cycles after it is at
the top's ``rd_`` ports. Beat i of the tile's sequence (beat 0 is the one in
which the tile starts) is at the lane ports in cycle i - CONT.

Within a tile the source block size sets E_s, and the target block size E_t.
Each unit's cycles are the same for every configuration, or, where they
differ with E, keep within the same window, so that tiles of any
configurations can follow each other 32 cycles apart.

==========================  ==============================================
Cycle                       Step
==========================  ==============================================
i + 1 - CONT                beat i written to the source buffer; beats 0,
                            1 and 2 also load the window registers
4 + 16 b (E_s = 32),        header of source block b (base and mask
4 + 8 b (E_s = 16)          registers, pointer set to the block start)
next E_s / 4 cycles         unpack cycles of block b: 4 planes (E_s = 32)
                            or 8 planes (E_s = 16), or 4 raw rows, a cycle
next E_s / 4 cycles         decode array read, 4 rows a cycle
17 + q (q = 0 to 31)        tile buffer write of source positions 2q and
                            2q + 1
45 + r (r = 0 to 15)        tile buffer read of target group r (target
                            positions 4r to 4r + 3)
47 + r                      encode: group r coded and written as rows
56 + 9 b (E_t = 32),        compactor read cycles of target block b, E_t / 4
52 + 5 b (E_t = 16)         of them, then one flush cycle
read cycle + 3              output buffer write of the word that a read or
                            flush cycle completes
69 + w (w = 0 to 15)        output buffer read of word w
70                          ``out_size_valid``, ``out_size``,
                            ``out_block_size`` at the lane ports
71 + w                      ``out_valid`` and word w at the lane ports
==========================  ==============================================

Source buffer and unpack window
  The window holds beats w and w + 1 (``low``, ``high``) and the prefetch
  holds beat w + 2. Beats 0, 1 and 2 load them straight from the input
  register as they arrive, so the unpack starts in cycle 4. The pointer moves
  at most 127 bits a cycle (a header and its padding skip, 128 for raw rows),
  so after the window shifts by a beat the next shift is at least 4 cycles
  away. On a shift the prefetch wants beat w + 3: it takes it from the input
  register if it arrives in that cycle, and otherwise reads it from the source
  buffer in that cycle, or in the next one if the cycle is a write cycle. Beats
  past the tile's last are never read. The last read of a tile comes at least
  five unpack cycles before its last unpack cycle, so by cycle 25, and the next
  tile's first write is in cycle 31 at the earliest: reads and writes never
  share a cycle.

Decode array
  Coded blocks are written by plane: plane p of the block goes to column p,
  bit i - 1 of the plane to row i. Absent planes are written as zero. Raw
  blocks are written by row, element i to row i. Reads take 4 rows a cycle; for
  a coded block row 0 counts as a zero delta and the running sum starts at the
  base. The suffix XOR and prefix add take two pipeline stages, so elements
  leave three cycles after their read cycle.

Tile buffer bank rule
  The element at source coding position c goes to target position
  t = rotl6(c, s_t - s_s), in bank parity(t) (the XOR of the six bits of t), at
  word address {tile slot[1:0], t[5:2]} and half t[1]. The two elements of a
  write pair (2q and 2q + 1) differ in one bit of c and so in one bit of t,
  which puts them in different banks for every pair of sample counts. Each
  aligned group of four target positions has two elements in each bank, one in
  each half of one word, so a read is one word from each bank. At most 18
  elements wait for their write (after cycle 23 of a 128-byte source tile): the
  four newest in the decode's result register, which also feeds the write pair
  directly, and the rest in the 16-element staging buffer.

Tile buffer reads before the last write
  Group r is read in cycle 45 + r, and the last write to a position of group r
  is at most in cycle 44 + r for every pair of sample counts (the tightest are
  groups 1 and 3). Reads therefore start four cycles before the last write
  without reading a place before it is written. The slot is the lane's tile
  count modulo 4, so the next tile's writes go to another slot.

Encode banks
  A 128-byte target block b uses bank b. A 64-byte target block b uses bank
  b >> 1, rows 16 (b & 1) to 16 (b & 1) + 15. Row 0 of a block holds the base
  unchanged, rows 1 to E - 1 the XOR-coded deltas. The mask is the OR of rows
  1 to E - 1. A whole tile fits the two banks, so the compactor has until the
  next tile's rows (32 cycles later) to read them.

Compactor
  The size code is formed in the cycle after a block's last row. For a coded
  block the packing register starts with the 64-bit header, and each read
  cycle appends the cycle's present planes, in ascending order, to it. Each
  full 128-bit word is written to the output buffer; the flush cycle writes the
  last, partly filled word with zeros above the data. A raw block is read 4
  rows a cycle and rebuilt with the same suffix XOR and prefix add as the decode
  side, one word a cycle. Both paths are three cycles deep, and at most one
  word is written a cycle. Words past a block's length are not written; the
  packer masks them.

Output buffer and shipping
  Word w of a tile is bits [128 (w mod 4) + 127 : 128 (w mod 4)] of chunk
  w div 4. A 128-byte block b fills words 8b to 8b + 7, a 64-byte block b
  words 4b to 4b + 3. The address is {lane tile count[2:0], w}. The latest
  write of word 8 (a short second block of a 128-byte tile) is in cycle 76,
  so shipping starts with the read of word 0 in cycle 69.

Top schedule
~~~~~~~~~~~~

Cycles below are top cycles from the descriptor beat at the ``rd_`` ports.

=========  =================================================================
Cycle      Step
=========  =================================================================
0          beat at ``rd_``
1          port register; the tile is accepted if the core is enabled and
           ready
2          lane choice and ``in_take``; a beat takes the next tile's lane
           too when the next beat is an accepted CONT = 1 descriptor
3          broadcast register in the west strip (west column) and in the
           central strip (east column); the lane's cycle 0
73         size codes at the lane ports; in the return register in 74
74 + w     word w at the lane ports; in the return register in 75 + w and
           in its slot in 76 + w
88 + c     packer reads chunk c from the slot (word 15 arrives in cycle 91)
91 + c     beat of chunk c at the ``wr_`` ports
=========  =================================================================

Latency budget
~~~~~~~~~~~~~~

The steps of one tile, in top cycles from its descriptor beat, for the
slowest configuration (128-byte target blocks):

==============================================  =========
Step                                            Top cycle
==============================================  =========
descriptor beat at the ``rd_`` ports            0
descriptor at the lane ports                    3
first header in the unpack window               7
first tile buffer write                         20
last tile buffer write                          51
last tile buffer read                           63
last encode rows written                        65
flush cycle of the last block                   76
last output buffer write                        79
size codes at the lane ports                    73
word 0 at the lane ports                        74
chunk 0 read by the packer                      88
word 15 in its slot, chunk 3 read               91
first write beat at the ``wr_`` ports           91
==============================================  =========

L = 91 leaves 5 of the 96 cycles that the specification allows. The
testbench checks the latency of every tile at the ports.

Packer
~~~~~~

The packer reads one chunk a cycle, masks it to its length, shifts it to the
residual's length r and merges the two into a 1,024-bit window, of which the
low 512 bits are the beat. The running offset r is a one-cycle loop through the
offset add, the residual select and its fan-out to the 1,024 merge selects.
Chunk lengths come from the size codes, which reach the top 14 cycles ahead of
the first chunk, so each length is registered before its chunk. Duplicated
offset registers drive the merge selects, and the placement keeps the packer
compact in the east strip.

Chunk lengths, for size code s:

===================  =====================================  ==============
Target block         Chunk 2b                               Chunk 2b + 1
===================  =====================================  ==============
64 bytes (chunk b)   (s + 1) x 32                           (none)
128 bytes            min((s + 1) x 64, 512)                 (s + 1) x 64 - that
===================  =====================================  ==============

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``dcc_cdc`` runs one four-phase handshake loop without pause. The control side
loads a holding register with the whole register set and toggles its request;
the core side sees the synchronized request change, loads its configuration
copy from the holding register, loads a status holding register and toggles
its acknowledge; the control side sees the acknowledge arrive, loads the
status registers and starts again. The request resets to zero with the
control domain, and the loop restarts by itself after a control reset, since
the core side answers any difference between request and acknowledge. The
core side answers in reset too. Its acknowledge then takes the synchronized
request and its status holding register takes READY 0, BUSY 0 and TILES 0, so
the status registers follow the core through a core reset, while the
configuration copy keeps its disabled default until the first answer after
the release. Each holding register is loaded with its own side's toggle and
not again until the other side has answered, so every captured word is stable
for at least two cycles of the capturing clock.

A round takes at most three ctl_clk cycles on the control side and three
core_clk cycles on the core side, under 20 ns at the functional clocks. A
register write therefore reaches the core's copy within two rounds, under 64
core cycles. A tile whose descriptor arrives 64 or more core cycles after the
write's acknowledge uses the new value. A tile closer to it may use either
value, and always one whole configuration.

Resets
~~~~~~

Each domain has its own reset, ``core_rst_n`` and ``ctl_rst_n``, asserted
asynchronously at the port. A two-stage synchronizer with asynchronous clear
gives a release synchronous to its clock; two plain flip-flops follow, so that
the functional registers, which have synchronous resets, see both assertion
and release on clock edges. A functional register is therefore in reset from
the third clock edge after the reset falls, and leaves reset on the fifth
clock edge after it rises. test_mode bypasses the four stages. After
power-up, ctl_clk runs with ``ctl_rst_n`` low for at least three cycles before
``core_rst_n`` rises. Until then the configuration that the core holds is
undefined.

A core reset drops every tile in flight and holds the write port idle
(``wr_valid`` low). The register file keeps its contents. The core's copy of
the configuration returns to its default, which is disabled, and the loop
sends the register set again. The core's window after the reset ends with the
cycle before the one that begins 64 core_clk edges after the fifth edge after
``core_rst_n`` rises, the edge on which its functional registers leave reset.
The core takes a tile only after the window, and only if the configuration
then held is enabled. The first transfer lands within 40 core cycles of the
release while ctl_clk runs and the control domain is out of reset, so the
window is the same every time.

A control reset returns the registers to their defaults, which disable the
block. The core keeps taking tiles during the reset and writes each in full
with the configuration that it holds, until the reset's register set with
ENABLE 0 lands within 64 core cycles of the release. The configuration held
through a control reset is a register set from before it. A write
acknowledged less than 64 core cycles before ``ctl_rst_n`` falls may be
missing from it. ``ctl_ack`` is low from the third ctl_clk edge after
``ctl_rst_n`` falls to the fifth after it rises. A request acknowledged before
the third edge is lost with the registers. ``wr_valid`` is low while the core
domain is in reset, and the read port takes no tile then.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is mux-D with ASAP7's SDFH flops. Each lane has four chains, and the top
four of its own, 36 in all at 8 lanes. test_mode holds every clock gate open
and bypasses the reset synchronizers. ASAP7 scan flops have no asynchronous
reset, so functional registers use synchronous resets, and only the first two
stages of each reset synchronizer are non-scan flops with asynchronous clear.
Clock gates are inferred in synthesis from the register enables (ICGx1 cells),
and their test enable is tied to test_mode.

Clocks and constraints
----------------------

==========  ====================================  ==========
Clock       Functional                            Shift
==========  ====================================  ==========
core_clk    0.980 ns (1.02 GHz); 0.943 ns after   10 ns
            the timing ECO
ctl_clk     5 ns, asynchronous to core_clk        10 ns
==========  ====================================  ==========

Uncertainty is 25 ps for setup and 8 ps for hold in both modes. Timing is
signed off at SS (0.63 V, 100 C) with 5% on-chip variation on cells and nets,
and 10% on the SRAMs, which have a typical view only. Hold is signed off at SS
and FF. Every port is driven by BUFx4_ASAP7_75t_R and loaded with 4 fF. Port
budgets are counted from the mean clock arrival at the registers.

===========  ===============================================  ============
Port group   Budget                                           Mode
===========  ===============================================  ============
``rd_*``     input delay 50% of the core_clk period            func
``wr_*``     output delay 40% of the core_clk period           func
``ctl_*``    45% of the ctl_clk period, in and out            func
scan         inputs 50%, outputs 40% of 10 ns                 shift
===========  ===============================================  ============

The RTL is pipelined for 0.943 ns from the start, because the ECO may add no
stage. The base revision is signed off at 0.980 ns, but is placed, clocked and
repaired against 0.940 ns (a setup margin of 40 ps), and its SLVT share is held
to 24% at most, so that the 1.06 GHz ECO stays within 4% of the instances.
The base's slack at 0.943 ns is recorded for each level.

Crossings between core_clk and ctl_clk are the configuration and status
holding registers and the handshake toggles. Their data paths are bounded by
``set_max_delay -ignore_clock_latency`` of one core_clk period with
``set_false_path -hold``, and the toggles pass two-stage synchronizers.

Floorplan
---------

Top
~~~

The top is 703.7 x 351.0 um, long side west to east. The lanes stand in two
columns of four, all R0, with plain channels of 12 um between the lanes of a
column. No instance at any level is mirrored east-west, so macros are R0 or MX.
The outline follows from the lane's abstract (``flow/dcc_top/floorplan.py``):
a 48 um west strip, two lane columns with a 48 um central strip between them,
an 80 um east strip, a 26 um south strip and a 6 um band above the columns,
inside a 2.16 um core margin. With the plan's 230 x 62 um lane it was
640 x 320 um; the lane's first placements set 261.6 x 69.7 um.

- A west strip holds the read-port registers and the vertical broadcast spine;
  the west column's inputs face it.
- A central strip holds the broadcast stage for the east column and the return
  stage for the west column.
- An east strip holds ``dcc_collect``, ``dcc_packer`` and the write port.
- A south strip holds ``dcc_regs``, ``dcc_cdc``, the reset synchronizers and
  the clock entry.

The core reset synchronizer's last stage has one copy for each lane and one
each for the read side, the crossing, collect and the packer, so that every copy
can stand beside the registers it resets. A single register would have to
reach every lane and both east and west strips in one cycle.

The broadcast to the east column crosses the west column through its channels,
and the west column's returns cross the east column through its channels,
mostly on M4 and M6. The top's clock tree reaches each lane's clock pin early
by the lane's insertion delay, taken from the lane's timing view.

Lane
~~~~

Each lane is 261.6 x 69.7 um, with data flowing west to east, ``in_`` pins
on the west edge, ``out_`` pins on the east edge and ``cfg_``, scan, clock and
reset pins on the south edge. Every macro pin is on the macro's west edge, on
M4.

- The two source SRAMs (33.25 x 46.8 um each) stand R0 in a row at the west
  end. The western one faces the ``in_`` pins across a gap for its hold
  buffers. The gap behind it holds the eastern one's pins and the unpack
  window, which reads both SRAMs and the input beat; it is sized for the
  window's cells at 60% density over the core height (46.6 um for
  1,775 um2). M6 over the pair carries the western SRAM's read data and the
  beat east, so only every third M6 strap pair runs over it (16.2 um apart);
  the SRAMs take their supply from those and by M5 from the straps south of
  them. The band below each SRAM is held to 40% logic for the
  wires that cross the pair, and the band below the gap is open to the
  window.
- The tile buffer regfiles (8.36 x 28 um) stand where the decode logic
  ends, the northern one against the north edge and the southern one against
  the south edge 10 um further east, so that at any x only one of them blocks
  the rows that carry the decode and encode traffic east. M6 over each keeps
  a quarter of its tracks in reserve for the vias of its straps and pins.
  The output regfiles (8.36 x 33.6 um) stand at the east end next to the
  ``out_`` pins, staggered the same way.

Standard-cell utilization (cell area over the core area less the macros) is
48% in the lane. The outline is derived from the first placement.

Power
-----

Lanes use M1 and M2 rails with M5 and M6 straps, and their supply pins are on
M6. The top adds M7 straps over everything, joined to the lane pins by M6 to M7
vias. Signal and supply routing stay at or below M6 in the lane and M7 in the
top. The static drop limit of 3% is shared, 1.5% in the lane and 1.5% in the
top, since the drops add. The SRAMs count 2.0 mW each (64x256) and 1.2 mW each
(the regfiles).
