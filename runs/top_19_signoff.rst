Top run 19: final stage and sign-off after the ECO
==================================================

Run ``top_19``'s route and ECO (``runs/top_19_route.rst``) went through
``make top-final`` and one whole ``signoff run signoff/dcc_top.toml --record
-j 14`` (44 min 42 s); its summary lines are in ``runs/top_19_signoff.txt``.
It is the first top sign-off on the RTL with status through a core reset,
on the clock leaves, and after the ECO. The verdict is ``SIGNOFF FAIL`` with
20 groups passing; the failed groups fail on the items below and on pending
rows under which nothing fails any more, which are removed.

Figures against run top_17
--------------------------

.. code-block:: text

                                    top_17 (no ECO)        top_19 (ECO)
   router violations                699                    15
   DRC deck markers (512 windows)   64                     0
   shorts in the GDS trace          31                     5
   setup at SS, func, 980 ps        -22.0 ps               +1.9 ps
   hold at SS / TT / FF             -36.5 / -26.3 / -26.7  +14.1 / -13.9 / -28.1 ps
   setup at SS, shift, 10 ns        not timed on scan_en   -78.6 ps (scan_en)
   pins over the slew limit at SS   471                    0
   port skew at SS                  109.3 ps               160.9 ps (49 allowed)
   clock pin slew at TT             79.2 ps                103.8 ps on 3,639 pins (60 allowed)
   static drop VDD / VSS            3.37% / 3.60%          3.37% / 3.60% (1.5% allowed)
   setup at 943 ps on SS wires      -59.0 ps               +3.4 ps (0 endpoints under 0)
   SLVT share                       2.4%                   1.8%
   power on the workload            not compared           424 mW (393 mW of it the lanes)

What is open
------------

- Router violations and shorts. All 15 markers and the 5 shorts stand at
  seven lane input pins on the lanes' west edges (``runs/top_19_route.rst``).
- Hold into ``lanes[7].u_lane/in_first``:

  .. code-block:: text

     fail hold/func/FF: -0.028079 ns (at least 0), u_ingress.east_first$_DFF_P_/QN
       to lanes[7].u_lane/in_first; 3 of 33663 endpoints miss, by 0.0387 ns in all

  A probe on the first ECO pass's database and extraction read the path:
  ``u_ingress.east_first`` through an INVx6 and a BUFx16f (47.5 fF, the
  net also feeds ``lanes[4]``) reaches the pin at 412.8 ps at FF, and the
  lane view asks 198.0 ps of hold behind a clock that reaches the lane at
  258.5 ps. The same net has 115.8 ps of setup slack into ``lanes[4]``.
  The ECO's hold repair stopped at -28.0 ps on it in both passes
  (``RSZ-0064``); why it does not buffer that pin has not been read.
- ``scan_en`` in shift mode:

  .. code-block:: text

     fail setup/shift/SS: -0.078589 ns (at least 0), scan_en to lanes[0].u_lane/scan_en

  The port's input delay is 5 ns after the reference register's clock
  (720 ps), and the path then runs through the port buffer and 16 more
  buffers in series (``wire*`` and ``load_slew*``) that repair put on the
  one net of 14,049 SE pins and 8 lane pins, reaching lane 0 at 7.516 ns.
  The lane view asks 2.875 ns of setup on ``scan_en``, its own scan enable
  tree, against a lane clock at 10.337 ns. A branch of its own from the
  port to the eight lanes would take most of the 1.79 ns of the chain
  away; it has not been built.
- Clock pin slew at TT: a probe on the sign-off database and TT SPEF with
  the sign-off constraints found 3,640 clock pins over 60 ps, 3,639 of
  them below ICGx4 gate copies, the clock leaves' gates, each driving 16
  registers. The library has ICGx5 and DC gates up to ICGx8DC, and the
  leaf's size is ``TOP_CLOCK_LEAF_LIMIT``; neither was tried.
- Port skew at SS: 160.9 ps, the earliest port register
  ``u_ingress.east_port_first`` at 509.2 ps against a mean of 670.1 ps;
  the registers span 606.6 to 835.2 ps on the final database
  (``scripts/clock_report.py``). Not read further.
- Static drop: unchanged, since the grid is that of run ``top_17``.
- ``scan_out[32]`` (the ctl_clk chain's end) is driven straight from the QN
  net of ``u_regs.ctl_rdata[12]``, which also feeds logic.
- The gate-level bench run ``testmode`` fails as in the lane.
- ``levels``: the lane's own sign-off is open.

The project's checks on the final database: ``scripts/check_floorplan.py``
passes (channels included), ``scripts/clock_report.py`` passes at SS and FF
(SLVT 1.8%), ``scripts/scan_shift.py`` shifts all 36 chains (76,305 flops),
and the period slack script reads +3.4 ps at 943 ps on sign-off's SS SPEF.
Flat timing (``scripts/flat_timing.py``, both netlists with both levels'
sign-off SPEF) fails: between registers -12.9 ps setup at SS and -58.7 ps
hold at SS, -60.0 ps at FF (179 endpoints), all from ``u_ingress`` into
the lanes' ``u_src_buffer``:

.. code-block:: text

     fast func hold between registers: WNS -60.0 ps, TNS -1930.3 ps over 179 endpoints
          -60.0  u_ingress.east_first$_DFF_P_/QN -> lanes[7].u_lane/u_src_buffer/beat_index[0]$_DFFE_PP_/D
     slow func core_clk late rise arrival (ps): clock input, register median, difference
       top registers                  735.4           (13960 of 13960 registers)
       lanes[0].u_lane       391.6    848.9    457.3  (7788 of 7788 registers)
       lanes[1].u_lane       447.4    904.6    457.2  (7788 of 7788 registers)

The lanes' registers sit 110 to 170 ps after the top's median, which the
tree stage put at 816.3 ps on placement estimates when it tapped them. The
view-based sign-off sees only the miss into ``in_first``. Shift mode fails
flat as before (registers behind gates held open by ``test_mode`` get no
rising edge in OpenSTA).

Not done
--------

The top's 1.06 GHz revision was not built. ``make handoff`` was not run.
None of the open items above was worked on in this run.
