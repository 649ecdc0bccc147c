Partition: whole sign-off run on the pad grid, with the spare gates
==================================================================

``signoff run signoff/ord_channel.toml -j 6 --record`` on the partition as built at
commit 2b59cf3 (the same layout at 8307c5a, whose flow changes move only the layout
tool's own commands into its hook). The layout holds the spare gates of
``partition_spare_cells.rst``, the M6 supply pads and denser M5 straps of
``supply_pads.rst``, decap fill and a hold margin of 10 ps. The run started at 17:48 and
ended after 76 minutes, most of them in the exception audits of the two SS sessions.
Verdict: SIGNOFF PASS, 28 checks passed, none open, the figures written to
``runs/signoff.csv``::

   PASS  ir           2 of 2 items passed, 3002 s
        note: static, with ideal supplies: VDD over its 984 pin shapes on M6; VSS over its 1008 pin shapes on M6
   PASS  mutants      2 of 2 items passed, 3100 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ord_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before it, at b7fa406 with pads every 10.88 um, failed static drop alone at
1.04% (VDD) and is the reason for the finer pads.

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (c3754a8)
     - this run
   * - setup slack, worst mode and corner
     - +39.8 ps
     - +30.5 ps (func, SS)
   * - hold slack, worst mode and corner
     - +2.6 ps
     - +8.1 ps (func and shift, FF)
   * - static IR drop (share 1.0%)
     - 0.97% VDD, 0.89% VSS
     - 0.68% VDD, 0.70% VSS (4.9 mV)
   * - power at the workload
     - 76.0 mW
     - 75.6 mW (51.9 mW of it the memories' assumed figures)
   * - placed cells (no fill, decap or tap)
     - 88,646
     - 92,507
   * - utilisation
     - 73.0%
     - 73.6%

The 3,861 more placed cells are the 240 spare gates with their 20 tie cells and the hold
buffers of the larger margin.

Worst paths
-----------

From the run's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - start point
     - end point
     - slack
     - what sets it
   * - func SS setup
     - ``host_cmd[47]``
     - ``u_pc_0.u_intake.u_head_data_gate.u_icg/ENA``
     - +30.5 ps
     - the 450 ps host budget, a hold delay cell at the port (HB2, 64 ps), then four
       gates to the clock gate's enable, which is checked against the gate's early clock
   * - func SS hold
     - ``u_pc_0.u_result_buffer.pin_entry[5]``
     - ``u_pc_0.u_range_table.beat_valid_0[23]``
     - +23.1 ps
     - a short path between two leaves of the tree
   * - func FF setup
     - ``op_valid[1]``
     - ``u_op_gate.u_icg/ENA``
     - +173.4 ps
     - the operation port's budget into a clock gate
   * - func FF hold
     - ``u_pc_0.u_intake.g_slot[4].wdata_q[251]``
     - ``u_pc_0.u_intake.g_slot[1].wdata_q[251]`` (SI)
     - +8.1 ps
     - a scan hop, QN straight to SI, between two intake slots whose gated leaves differ
       by 24 ps; the repair margin of 10 ps leaves this
   * - shift SS setup
     - ``scan_en``
     - ``u_pc_0.u_result_buffer.g_bank[1].buffer_data[228]/SE``
     - +4,640.7 ps
     - the scan enable's buffer tree (13 stages) against the 10 ns shift period
   * - shift SS hold
     - as func SS hold
     -
     - +23.1 ps
     -
   * - shift FF setup
     - ``scan_en``
     - ``u_pc_1.u_intake.g_slot[1].u_data_gate.u_icg``
     - +4,979.7 ps
     - as at SS
   * - shift FF hold
     - as func FF hold
     -
     - +8.1 ps
     - the same scan hop

Not judged here: flat timing with the top, which the project's own check reads (see
``supply_pads.rst`` and the README); the layout picture is ``ord_channel_routed.png``.

Second run on a clean rebuild (R20)
-----------------------------------

The build folder was emptied and both levels rebuilt from the files of bc5e837. The
partition's DEF, netlist, SPEF, GDS and views came out byte-identical to those above, and
a second whole run with ``--record`` gave the same verdict and figures (SIGNOFF PASS,
28 checks, 4,582 s at ``-j 6``)::

   PASS  slack        36 of 36 items passed, 999 s
   PASS  ir           2 of 2 items passed, 2157 s
   PASS  exceptions   3 of 3 items passed, 4577 s
   SIGNOFF PASS ord_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=75.641 period_ns=0.9 setup_slack_ns=0.030457 hold_slack_ns=0.008122 ...

The commits after it (f132c6b and on) change only the top's flow and the late change's
files, and rebuild the same partition layout.
