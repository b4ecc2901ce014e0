Status through a core reset (RTL change after freeze)
=====================================================

Reason
------

STATUS and TILES kept their values from before a core reset for the whole of
the reset. In ``dcc_cdc`` the core side forced its acknowledge toggle to 0 and
stopped answering while the core was in reset, and it loaded the status
holding register only out of reset. The control side's round therefore never
finished during a core reset, and its status registers kept the last values
loaded before it. Software that resets the core and then reads READY got a
stale 1, and its tiles were dropped inside the core's window.

The rule broken is in the interface's Cases where requests meet: a read of
TILES or STATUS returns a value that the core held at most 40 core cycles
before the acknowledge. In reset the core holds READY 0, BUSY 0 and TILES 0.

Test
----

The bench run ``corereset`` gained a third part. After 40 tiles at one every
4 cycles it holds ``core_rst_n`` low for 1,100 core cycles (1.08 us at
0.98 ns) with about 22 tiles in flight, and reads STATUS and TILES back to
back from mid-stream until 20 cycles after the window that follows the
release. Each read is checked against the values that the bench's model of
the core held in the 41 core cycles up to the ctl_clk edge that starts the
acknowledge.

On the RTL of the freeze commit ``075be6c`` (Icarus):

.. code-block:: text

   cycle 788: core reset asserted
   ERROR corereset: control cycle 165 (core cycle 840): read of TILES got 49, core held 0 in cycles 800 to 840
   ERROR corereset: control cycle 167 (core cycle 850): read of STATUS got 00000003, core held READY 0 BUSY 0 in cycles 810 to 850
   ERROR corereset: control cycle 169 (core cycle 860): read of TILES got 49, core held 0 in cycles 820 to 860

Change
------

The core side now answers every round, in reset too. In reset its
acknowledge takes the synchronized request, which answers a pending round
and leaves a finished one alone, and the status holding register is loaded
with READY 0, BUSY 0 and TILES 0 on each answer. The holding register still
changes only with an answer, so a captured word stays stable while the
control side samples it. The configuration copy keeps its disabled default
until the first answer after the release, as before.

.. code-block:: text

   run corereset               freeze RTL (075be6c)          changed RTL
   long-reset reads checked    stopped at 8 errors            123 (110 where only reset values were held)
   result                      BENCH FAIL                     BENCH PASS, 0 errors

The other eleven bench runs pass on the changed RTL in Icarus.

Not yet run on this change
--------------------------

The top has not been synthesized, laid out or signed off on it: equivalence,
gate-level bench runs, crossing checks and timing of the changed registers
wait for the next top build. BUSY is checked only from the reset's effect to
the end of the window, where the bench knows its value to the cycle; the
bench's edges for TILES (two cycles after a descriptor) and READY (64 cycles
after the registers leave reset) come from the documents and are modelled to
about a cycle, and the oldest TILES value read in this run was 30 to 33
cycles old. One reset length and one clock ratio (0.98 ns and 5 ns) are run.
