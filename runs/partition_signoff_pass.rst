Partition: whole sign-off run with --record
===========================================

``signoff run signoff/ord_channel.toml -j 7 --record`` on the partition as built at
commit c3754a8 (RTL frozen at ec050c5, with the idle clock gates, the denser straps
over the memories and the low-Vt clock tree), started at 07:32 and ended after
53 minutes, 35 of them in the exception audits of the two SS sessions. Verdict:
SIGNOFF PASS, 27 checks passed and none open, with the figures written to
``runs/signoff.csv``.

::

   PASS  ir           2 of 2 items passed, 1931 s
   PASS  exceptions   3 of 3 items passed, 3146 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ord_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against the first whole run (``partition_whole_signoff.rst``), the static drop and the
gate-level runs from a random start now pass, and no pending row is left.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - setup slack, worst mode and corner
     - +50.3 ps
     - +39.8 ps (func, SS)
   * - hold slack, worst mode and corner
     - +3.1 ps
     - +2.6 ps (FF)
   * - static IR drop (limit 1.0%)
     - 2.11%
     - 0.97% (6.8 mV)
   * - clock skew
     - 42.5 ps
     - 56.4 ps
   * - placed cells
     - 89,418
     - 88,646
   * - power, workload window, with memories
     - 76.7 mW
     - 76.0 mW (memories 51.9 mW)
   * - gate-level runs
     - open (assertion from a random start)
     - 24 of 24

Not judged by this run, as the command states: antenna rules (the kit has none), the
memories' insides (black boxes taken as their LEF pins in DRC and LVS), and glitch
power. The timing of paths that touch the memories rests on their typical-only views,
so those figures are estimates. Hold at FF has 2.6 ps of margin, and the static drop
has 0.03 points, both thin.
