Top: whole sign-off run on the layouts of 98bb238
=================================================

R27: ``signoff run signoff/liard_ord.toml -j 8 --record`` on the layouts that 98bb238
builds, started at 14:53 on 2026-12-24 with no other sign-off run beside it. The top's
layout differs from c5b81bb's (R25) only in its fill: decaps of every Vt flavour, which
cut the fill and decap instances from 1,591,957 to 536,609. The partition's report that
it reads is R20's (SIGNOFF PASS); after the rebuild at 98bb238, all 43 of R20's inputs
were checked byte-identical to the head's with ``sha256sum -c`` before the start.

Groups and verdict
------------------

The run ended at 18:01 after 3 h 5 min with SIGNOFF PASS. The groups, in the order
they ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 127 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  placement    4 of 4 items passed, 222 s
   PASS  crossings    4 of 4 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  rtl          6 of 6 items passed, 674 s
   PASS  gatesim      24 of 24 items passed, 887 s
   PASS  parasitics   3 of 3 items passed, 896 s
   PASS  electrical   13 of 13 items passed, 901 s
   PASS  slack        36 of 36 items passed, 909 s
   PASS  corners      11 of 11 items passed, 910 s
   PASS  grid         7 of 7 items passed, 1082 s
   PASS  macros       7 of 7 items passed, 1377 s
   PASS  power        4 of 4 items passed, 1509 s
   PASS  lvs          7 of 7 items passed, 1930 s
   PASS  mutants      2 of 2 items passed, 2225 s
   PASS  ir           2 of 2 items passed, 3630 s
   PASS  routing      5 of 5 items passed, 6691 s
   PASS  drc          3 of 3 items passed, 8094 s
   PASS  exceptions   3 of 3 items passed, 11098 s
   PASS  clocks       16 of 16 items passed, 11100 s
   PASS  constrained  19 of 19 items passed, 11102 s
   PASS  sdc          21 of 21 items passed, 11120 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS liard_ord: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Port skew at the port registers (``clocks``), func mode, clk: 35.6 ps at SS, 28.9 ps at
TT and 27.7 ps at FF against 45 ps, the widest at SS being ``u_reset_pipe.core_ready``
(712 ps against a mean of 747.6 ps); axi_clk 15.1 to 16.1 ps against 90 ps. Clock slew
28.0 ps against 60 ps. The one timing exception has its reason and matches paths.

Against R25 on the same logic and wiring, the smaller fill shortened placement from
1,046 to 222 s, crossings from 2,403 to 227 s, lvs from 4,728 to 1,930 s, and let the
routing check end (6,691 s), which R25 never reached. The exception audits of the two
modes at SS ran side by side here (R25 ran them one after the other); they took
about 2 h 19 min (func) and 2 h 49 min (shift) and set the run's length.

Figures
-------

Timing, from the run's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), the
same to 0.1 ps as R25's, since fill carries no signal wire:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - func, SS
     - +22.0 ps, ``host_cmd_valid[5]`` into the enable of the clock gate of
       pseudo-channel 5's pulse register in the host strip
     - +25.1 ps, within the AXI read data register
   * - func, FF
     - +180.0 ps, ``rst_n`` into the same clock gate of pseudo-channel 3
     - +6.1 ps, ``u_channel_1`` output ``fence_retire_bank[4]`` into
       ``u_fence_sequencer.g_event_bank[2].u_retire_bank.q[4]``
   * - shift, SS
     - +5,176 ps, ``scan_en`` into a mid-spine read data register
     - +25.1 ps, as in func
   * - shift, FF
     - +5,499 ps, as at SS
     - +6.1 ps, as in func

What bounds them is described in ``top_signoff_c5b81bb.rst``: at SS the enable of the
pulse register's clock gate, whose leaf comes 99 ps before the budgets' reference
register, and at FF the partition's clock-to-output on ``fence_retire_bank[4]`` against
a fence sequencer leaf 240 ps deeper than the partition's clock pin.

Static drop, from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``: lowest VDD node
0.692248 V, highest VSS node 7.438 mV, 1.11% and 1.06% of 0.7 V against the top's 2.0%
share, each partition drawing its own run's 75.64 mW.

Placed cells
------------

The 109,146 placed cells without taps, fill and decaps are those of c5b81bb, by kind in
``top_port_skew_window.rst``. Taps are 22,943. Fill and decaps, from the final DEF:

.. list-table::
   :header-rows: 1

   * - kind
     - RVT
     - LVT
     - SLVT
   * - DECAPx10, x6, x4, x2, x1
     - 361,055
     - 82,101
     - 32,732
   * - FILLER, FILLERxp5
     - 46,606
     - 10,308
     - 3,807

The project's own checks on the same layouts (``make own-checks`` at 98bb238) pass:
flat timing on OpenRCX parasitics setup +17.7 ps (func SS) and hold +2.2 ps (FF), SLVT
4.9% of the whole die's cells, idle power 12.9% of full load at TT, the floorplan and
scan check at both levels, scan shift through all 48 chains.
