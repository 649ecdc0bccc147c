Top: hold at sign-off, and the layout's parasitics against OpenRCX
====================================================================

The top's whole sign-off run on the layouts of f132c6b (R22, ``-j 6``, with
``--record``) failed its slack group on hold at FF in both modes::

   FAIL  slack        34 of 36 items passed, 2884 s
         fail hold/func/FF: -0.018664 ns (at least 0), u_axi_slave.u_read_address.q[6]$_DFF_P_/QN
              to u_regfile.u_access.q[6]$_DFF_P_/D; 6 of 37901 endpoints miss, by 0.04759 ns in all
         fail hold/shift/FF: the same path; 6 of 53896 endpoints miss, by 0.04759 ns in all

The layout's own reading of that path, on its final database at FF, was +25.9 ps.
Every group of the run, which took 5 h 5 min (the exception audits about 2.5 h of it,
one after the other), and its verdict::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    7 of 7 items passed, 79 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  rtl          6 of 6 items passed, 246 s
   PASS  placement    4 of 4 items passed, 517 s
   PASS  gatesim      24 of 24 items passed, 527 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  lvs          7 of 7 items passed, 1735 s
   PASS  crossings    4 of 4 items passed, 1800 s
   PASS  grid         7 of 7 items passed, 2667 s
   PASS  parasitics   3 of 3 items passed, 2882 s
   PASS  electrical   13 of 13 items passed, 2883 s
   FAIL  slack        34 of 36 items passed, 2884 s
   PASS  corners      11 of 11 items passed, 2884 s
   PASS  macros       7 of 7 items passed, 2895 s
   PASS  drc          3 of 3 items passed, 4973 s
   PASS  exceptions   3 of 3 items passed, 15202 s
   FAIL  clocks       15 of 16 items passed, 15203 s
         fail port_skew/func/SS/clk: 0.045604 ns (at most 0.045), u_reset_pipe.port_rst_n$_DFF_P_/CLK
              at 0.7019, mean 0.7475; 1 of 4908 port registers over
   PASS  constrained  19 of 19 items passed, 15204 s
   PASS  sdc          21 of 21 items passed, 15220 s
   PASS  power        4 of 4 items passed, 15625 s
   PASS  ir           2 of 2 items passed, 16740 s
   PASS  routing      5 of 5 items passed, 18302 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL liard_ord (not signed off): 27 passed; failed: slack, clocks; not applicable:
         frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=371.2 period_ns=0.9 setup_slack_ns=0.006607 hold_slack_ns=-0.018664 ...

Static drop: the lowest VDD node in the run's ``ir/VDD.voltage.csv`` is 0.692248 V and
the highest VSS node in ``ir/VSS.voltage.csv`` 7.435 mV, 1.11% and 1.06% of 0.7 V against
the top's 2.0% share, with each partition drawing its own run's 75.64 mW (R18 read
1.18% and 1.14% on 8307c5a's layout, before the decap fill).

Worst paths in the run's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, with the failing hold paths from the summary above):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +6.6 ps, ``u_regfile.u_access.q[5]`` to ``u_axi_slave.u_read_data.q[2]``
       (core clock into the AXI clock)
     - +25.1 ps, within the AXI read data register
   * - func, FF
     - +344.1 ps, the same crossing
     - -18.7 ps, ``u_axi_slave.u_read_address.q[6]`` to ``u_regfile.u_access.q[6]``
   * - shift, SS
     - +5,219 ps, ``scan_en`` to the AXI chain's tail flop
     - +25.1 ps, as in func
   * - shift, FF
     - +5,542 ps, as at SS
     - -18.7 ps, as in func

Both ends of the AXI crossing are bounded by the same cause: ``axi_clk``'s registers
stand early against the core clock's in sign-off's extraction, which costs the core
clock's paths into the AXI clock setup and the AXI clock's paths into the core clock
hold.

Cause
-----

The two readings differ in the capture clock: the register file's register is clocked at
507.1 ps in the layout's reading and at 559.8 ps in sign-off's, with the launching AXI
register at 393.8 and 397.7 ps. Stage by stage, the difference sits on the core clock's
long trunk nets; ``clkbuf_3_0_0_clk``, a 265 um net of about 3.6 kohm and 32 fF, takes
49.3 ps in the layout's reading and 66.9 ps in sign-off's. The total resistance and
capacitance of that net agree within 4% between the two SPEFs, but the layout tool's
extraction distributes them differently from OpenRCX, which sign-off runs. Read with
sign-off's SPEF, the layout tool's own timer gives sign-off's clock arrivals to the
picosecond (397.75 and 559.84 ps, slack -24.3 ps with its own data-path reading), so
the difference is the extraction alone. Setting the via resistances or the extraction's
resistance limit in the layout tool did not move the figure.

The balance of ``axi_clk`` and of the partitions' clock pins against the top's mean
register arrival, and every hold repair, had been made on the layout tool's extraction.
On OpenRCX parasitics the top's mean register arrival lies 45 ps later at SS (747.6
against 702.6 ps), so ``axi_clk``'s registers came out early against the core clock's
and the paths from them into the register file short of hold.

Fix
---

- ``flow/rcx_extract.tcl`` extracts a routed level with OpenRCX in OpenROAD, with the
  platform's RC settings, from its DEF.
- A new stage after detailed routing, ``flow/hold_eco.tcl`` (``5_eco``), reads those
  parasitics, trims the clock chains of ``axi_clk`` and the partitions on them by Vt
  flavour (nothing moves), and puts chains of ``BUFx2`` in front of every endpoint
  under 6 ps of hold at SS or FF, as many as its setup slack allows. The operation,
  reset and scan-enable inputs ask for 26 ps over their budget there, since flat timing
  reads them up to 14.6 ps shorter than the top. The new buffers are routed
  incrementally. The partition sets no margin and comes out byte-identical.
- Flat timing reads OpenRCX parasitics of both levels, and CI's slack check reads
  ``final.rcx.timing.rpt``: the finished level on OpenRCX parasitics and its
  constraints alone, as sign-off times it. On the partition that report reads setup
  +30.0 ps and hold +8.1 ps, against sign-off's +30.5 and +8.1 ps (R20).

Results
-------

.. list-table::
   :header-rows: 1

   * - layouts
     - top, OpenRCX and budgets: setup / hold
     - flat on OpenRCX: SS setup
     - flat on OpenRCX: FF hold
   * - f132c6b (R22's layout)
     - not read; sign-off: hold -18.7 ps on 6 endpoints
     - +6.3 ps
     - -24.3 ps (axi_clk into the register file)
   * - ea72b94: hold stage, no trim
     - not read
     - +6.3 ps
     - -4.1 ps
   * - f51b0ba: trim and hold stage on OpenRCX
     - +19.6 / +5.9 ps
     - +13.0 ps
     - -1.6 ps (1.7 ps in all)

At f51b0ba the hold stage added 129 buffers for 122 endpoints, with no router
violation. The flat FF hold that is left runs from ``rst_n`` into the enable of the
host strip's pulse register of pseudo-channel 5 and one of its flops (-1.6 and -0.1 ps).
Those endpoints have 10.7 and 16.2 ps of setup in the layout's reading, where the reset
input is timed 30 ps over its budget, so the stage gave them no buffer. This stands in
``signoff/pending`` as flat-timing. Flat setup with the router's extraction read +32.4 ps
on f132c6b, and the same layouts read +6.3 ps on OpenRCX parasitics, so every earlier
flat figure in these records rests on the router's extraction and is optimistic.

The clocks group also failed at f132c6b: the reset port register at the foot of the
spine stands 45.6 ps before the port registers' mean at SS against 45 ps allowed. The
mean is again OpenRCX's, 45 ps later than the layout's own; the stage at f51b0ba moves
no such register, so this miss is expected to stand there. A first attempt to pad early
port registers' clock pins in the same stage measured against the wrong mean (the core
clock's for the AXI registers, at both corners) and moved 655 registers; it was not
landed. The next attempt must take the port registers and the mean of each clock as
sign-off defines them.

Not run: a sign-off run on the layout of f51b0ba. The figures above are the project's
own readings.
