Limber-DCC interface
====================

This document gives what you see at the ports and registers of ``dcc_top``
and at the ports of its hardened lane, ``dcc_lane``. The coding, the stream
format and the schedule behind it are in the Limber-DCC specification. All
ports except the ``ctl_`` group are on core_clk. Every output is driven from a
register.

Top-level ports
---------------

Read port (west edge)
~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ============================================
Port                Dir  Width  Meaning
==================  ===  =====  ============================================
``rd_valid``        in   1      a beat is on ``rd_data``
``rd_first``        in   1      the beat is a tile's first new beat and
                                ``rd_desc`` is valid; only with ``rd_valid``
``rd_data``         in   512    the beat, stream bit i on bit i
``rd_desc``         in   32     the tile descriptor, below
==================  ===  =====  ============================================

=========  =======  ========================================================
Bits       Field    Meaning
=========  =======  ========================================================
[3:0]      SIZE0    source size code of block 0
[7:4]      SIZE1    source size code of block 1
[11:8]     SIZE2    source size code of block 2 (ignored for 128-byte blocks)
[15:12]    SIZE3    source size code of block 3 (ignored for 128-byte blocks)
[24:16]    OFFSET   bit at which the tile starts, 0 to 511
[25]       CONT     1: the tile starts in the beat of the cycle before;
                    0: it starts in this beat
[31:26]    (none)   reserved, ignored
=========  =======  ========================================================

A tile of length T bits with CONT = 0 occupies ceil((OFFSET + T) / 512) beats
starting with the descriptor's beat, one a cycle. With CONT = 1 the beat of
the cycle before is its first, and ceil((OFFSET + T) / 512) - 1 new beats
follow from the descriptor's. The sender keeps these rules:

- ``rd_valid`` is high in every cycle of a tile's new beats.
- A CONT = 1 descriptor comes in the cycle right after a valid beat, which is
  the last beat of the tile before, and OFFSET + T exceeds 512.
- A tile that lies wholly inside a beat already sent is sent with CONT = 0
  and that beat repeated.
- Descriptor beats are at least 4 cycles apart (ceil(32 / N) at N lanes), and
  a descriptor never comes during the new beats of the tile before.

The port has no ready signal. A tile is accepted or dropped whole in the cycle
after its descriptor beat:

=====================================  =====================================
Outcome                                Condition at the descriptor beat
=====================================  =====================================
dropped                                the core is in reset or in its window,
                                       which ends with the cycle before the
                                       one that begins 64 core_clk edges
                                       after the fifth edge after
                                       ``core_rst_n`` rises
dropped                                the configuration held by the core is
                                       not enabled
accepted, tile number k, lane k mod N  otherwise
=====================================  =====================================

A dropped tile gives no write beat and no size code and is not counted. Its
beats are taken by no lane, except a last beat that an accepted CONT = 1 tile
starts in. Beats outside any tile are ignored.

Write port (east edge)
~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ===========================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===========================================
``wr_valid``         out  1      a beat is on ``wr_data``
``wr_data``          out  512    the beat; bits at and above ``wr_bits`` are 0
``wr_bits``          out  10     the beat's length in bits, whole 32-bit
                                 words from 32 to 512, so bits 4 to 0 are 0
``wr_size_valid``    out  1      ``wr_size`` holds a tile's size codes
``wr_size``          out  16     target size codes of blocks 0 to 3, 4 bits
                                 each from bit 0; codes 2 and 3 are 0 for
                                 128-byte blocks
===================  ===  =====  ===========================================

Beats follow the emission rule of the specification. The first beat that
carries accepted tile k is in cycle t_k + 91, where t_k is its descriptor
beat's cycle, with ``wr_size_valid`` in the same cycle. The port has no
backpressure. When ``wr_valid`` is low, ``wr_data`` and ``wr_bits`` are 0;
when ``wr_size_valid`` is low, ``wr_size`` is 0.

Register port (south edge, ctl_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ==============================================
Port             Dir  Width  Meaning
===============  ===  =====  ==============================================
``ctl_req``      in   1      a request is presented
``ctl_we``       in   1      1: write, 0: read
``ctl_addr``     in   12     byte address; bits [1:0] are ignored
``ctl_wdata``    in   32     write data
``ctl_ack``      out  1      the request completes in this cycle
``ctl_rdata``    out  32     read data, valid while ``ctl_ack`` is high,
                             else 0
===============  ===  =====  ==============================================

The requester raises ``ctl_req`` with ``ctl_we``, ``ctl_addr`` and
``ctl_wdata`` and holds them until it sees ``ctl_ack``. ``ctl_ack`` rises in
the cycle after ``ctl_req`` is first seen high and lasts one cycle; the
transfer takes place at the end of that cycle (a write's new value is read
from the next cycle on). The requester drops ``ctl_req`` or presents the next
request in the cycle after ``ctl_ack``, so each transfer takes two cycles.
During a control reset ``ctl_ack`` is low and no request is accepted
(Specification, Resets). Requests are accepted from the fifth ctl_clk edge
after ``ctl_rst_n`` rises. A request held through the release is acknowledged
in the cycle that begins at that edge.

Clocks, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ==============================================
Port              Dir  Width  Meaning
================  ===  =====  ==============================================
``core_clk``      in   1      datapath clock
``ctl_clk``       in   1      register port clock, asynchronous to core_clk
``core_rst_n``    in   1      core domain reset, active low, asynchronous
``ctl_rst_n``     in   1      control domain reset, active low, asynchronous
``scan_en``       in   1      scan shift enable
``test_mode``     in   1      holds clock gates open, bypasses the reset
                              synchronizers; 0 in functional use
``scan_in``       in   36     chain inputs (4 N + 4)
``scan_out``      out  36     chain outputs (4 N + 4)
================  ===  =====  ==============================================

Registers
---------

All registers are 32 bits. Reserved bits read 0 and ignore writes. An address
that is not listed reads 0, ignores writes and is still acknowledged.

=======  ==========  ====  ========  =======================================
Address  Name        Type  Reset     Fields
=======  ==========  ====  ========  =======================================
0x000    CONTROL     RW    0         [0] ENABLE: accept tiles
0x004    SOURCE      RW    0         [0] BLOCK (0: 64 bytes, 1: 128 bytes),
                                     [2:1] SAMPLES (log2 of 1, 2, 4, 8),
                                     [3] FORMAT (0: RGBA8, 1: RGB10A2)
0x008    TARGET      RW    0         the same fields, for the output
0x00C    STATUS      RO    0         [0] READY: the core is out of reset and
                                     past its 64-cycle window;
                                     [1] BUSY: an accepted tile has not yet
                                     been written in full, from the cycle
                                     after its descriptor beat to its last
                                     write beat
0x010    TILES       RO    0         accepted tiles since the core reset,
                                     modulo 2^32
=======  ==========  ====  ========  =======================================

STATUS and TILES are copies that the handshake loop refreshes about every
20 ns. After a control reset they may read 0 until 12 ctl_clk cycles after
``ctl_rst_n`` rises. Later reads follow the rule in Cases where requests meet.

Cases where requests meet
-------------------------

====================================================  ========================
Case                                                  Outcome
====================================================  ========================
a register write while tiles are in flight            tiles in flight keep the
                                                      configuration latched
                                                      when their lane took
                                                      them
a write, then a tile 64 or more core cycles later     the tile uses the new
                                                      value
a write, then a tile less than 64 core cycles later   old or new value, order
                                                      free; one whole
                                                      configuration
ENABLE cleared while tiles are in flight              those tiles are written
                                                      in full
a read of TILES or STATUS while they change           a value that the core
                                                      held at most 40 core
                                                      cycles before the
                                                      acknowledge, order free.
                                                      A read never returns an
                                                      older value than an
                                                      earlier read, except
                                                      across a reset.
a write and a read of one register, back to back      the read returns the
                                                      written value
descriptors at the minimum spacing of 4 cycles        all accepted tiles
                                                      written, each at
                                                      t_k + 91
a beat shared by two tiles (CONT = 1)                 both lanes take it
a tile in the 64-cycle window after a core reset      dropped
a tile in the first cycle after the window            accepted if enabled
a request held through the release of ``ctl_rst_n``   requests are accepted
                                                      from the fifth ctl_clk
                                                      edge after
                                                      ``ctl_rst_n`` rises, and
                                                      this one is acknowledged
                                                      in the cycle that begins
                                                      at that edge
====================================================  ========================

The 64 core cycles after a write are counted from the ctl_clk edge that raises
``ctl_ack`` to the descriptor beat at the ``rd_`` ports.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ==============================================
Reset                         Outcome
============================  ==============================================
``core_rst_n`` alone          tiles in flight are dropped; ``wr_valid``,
                              ``wr_size_valid`` are low from the third
                              core_clk edge after the reset falls and stay
                              low until the next accepted tile's chunk
                              cycles; registers keep their values; STATUS
                              reads READY 0 and BUSY 0, and TILES reads 0,
                              from at most 40 core cycles after the reset
                              takes effect until the core's window after the
                              release ends; the core takes no tile in its
                              window, then takes tiles again with the
                              register file's configuration
``ctl_rst_n`` alone           registers return to their reset values (so
                              ENABLE is 0); the core finishes the tiles it
                              has taken and takes none after the
                              configuration with ENABLE = 0 lands, within 64
                              core cycles of the reset's release; ``ctl_ack``
                              is low during the reset
============================  ==============================================

Lane ports
----------

The lane is a hardened partition. Its ports keep these prefixes: ``in_``
(west), ``out_`` (east), and ``cfg_``, ``scan_``, the clock and the reset
(south).

==================  ===  =====  ============================================
Port                Dir  Width  Meaning
==================  ===  =====  ============================================
``core_clk``        in   1      clock
``core_rst_n``      in   1      synchronous reset, active low, from the top's
                                synchronizer
``in_take``         in   1      this lane takes the beat
``in_first``        in   1      the beat is the tile's descriptor beat
``in_data``         in   512    the beat
``in_desc``         in   32     the descriptor, valid with ``in_first``
``cfg_source``      in   4      SOURCE[3:0] as held by the core
``cfg_target``      in   4      TARGET[3:0] as held by the core
``out_valid``       out  1      a word of the current tile is on
                                ``out_data``
``out_data``        out  128    word w of the tile in the w-th cycle of
                                ``out_valid``
``out_size_valid``  out  1      ``out_size`` and ``out_block_size`` hold the
                                tile's target size codes, one cycle before
                                its first word
``out_size``        out  16     target size codes of blocks 0 to 3
``out_block_size``  out  1      the tile's target block size (1: 128 bytes)
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      holds the lane's clock gates open
``scan_in``         in   4      chain inputs
``scan_out``        out  4      chain outputs
==================  ===  =====  ============================================

A lane takes a tile when ``in_take`` and ``in_first`` are high together, and
latches ``cfg_source`` and ``cfg_target`` with it. A beat with ``in_take`` and
not ``in_first`` in the cycle before is the tile's shared first beat (CONT =
1). The lane ships the tile's size codes in lane cycle 70 and its 16 words in
lane cycles 71 to 86, counted from the descriptor beat at its ports. A lane
takes one tile in 32 cycles at most.
