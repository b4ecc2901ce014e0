Limber-DCC integration notes
============================

These notes are for you if you place ``dcc_top`` in the copy engine. The ports
and registers are in the Limber-DCC interface, and the coding and schedule in
the Limber-DCC specification.

Connecting the block
--------------------

The read port on the west edge takes the copy engine's read-return beats
directly. The engine must keep the rules of the read side: consecutive beats
for a tile, the descriptor on the first new beat, CONT = 1 only right after
the tile before, and descriptor beats at least 4 cycles apart. There is no
ready signal, so a beat that the block cannot take is lost, and the block does
not report it.

The write port on the east edge feeds the write sequencer. Each beat carries
``wr_bits`` valid bits from bit 0, and the sequencer adds ``wr_bits`` to its
bit address after every beat. The first beat of each accepted tile comes
exactly 91 cycles after its descriptor beat, so the sequencer can issue the
metadata write for the tile's size codes (``wr_size``) on the same schedule.
Tiles that the block drops (disabled, in reset, or inside the 64-cycle window
after a core reset) produce nothing, so the engine should not send tiles
before it has read STATUS.READY as 1 and set CONTROL.ENABLE.

The register port on the south edge runs on ctl_clk and needs no relation to
core_clk. Write SOURCE and TARGET before ENABLE. A change of configuration
applies to tiles whose descriptor comes 64 or more core cycles after the
write's acknowledge, counted from the ctl_clk edge that raises ``ctl_ack`` to
the descriptor beat at the ``rd_`` ports. To change it between two tiles,
leave that gap.

Clocks and resets
-----------------

core_clk is 1.02 GHz in the base revision and 1.06 GHz after the timing ECO;
ctl_clk is 200 MHz. Both resets are asynchronous active-low inputs with their
own synchronizers inside the block, so you can assert either alone. After
power-up, ctl_clk runs with ``ctl_rst_n`` low for at least three cycles before
``core_rst_n`` rises. Until then the configuration that the core holds is
undefined.

ctl_clk may stop while core_clk runs, once the control domain has been reset.
The core keeps its configuration, and STATUS and TILES are refreshed once
ctl_clk runs again. After a core reset in that time the core drops tiles, or
takes them with the register file's configuration, until ctl_clk runs.

Hold ``test_mode`` and ``scan_en`` at 0 in functional use.

Physical views
--------------

The block is 703.7 x 351.0 um with its long side west to east, and uses M1
to M7. Its supply pins are on M7 straps. Pins are on the edge of their port
group: ``rd_`` west, ``wr_`` east, ``ctl_``, clocks, resets and scan south.
Port timing is budgeted at 50% of the core_clk period on the read port, 40%
on the write port and 45% of the ctl_clk period on the register port, counted
from the mean clock arrival at the port registers, with a BUFx4_ASAP7_75t_R
driver and a 4 fF load. The SRAMs have a typical timing view only, so timing
at the slow and fast corners carries an extra 10% derate on them, and figures
that rest on them are estimates.

Scan
----

The block has 4 N + 4 mux-D chains (36 at 8 lanes): four in each lane and four
in the top. Shift at up to 100 MHz with ``scan_en`` and ``test_mode`` high.
test_mode holds every clock gate open and bypasses the reset synchronizers,
so the tester drives both resets directly.
