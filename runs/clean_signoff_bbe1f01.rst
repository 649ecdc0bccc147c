A clean ``make signoff`` at bbe1f01
===================================

``make signoff`` was run once on a checkout of bbe1f01, with ``build/`` a link to an
empty folder and nothing else running beside it. It started at 01:21:46 on 2026-12-26.
The target rebuilds both levels from synthesis to GDS with their hand-off views, runs
sign-off's whole run of the partition and then of the top, each with ``--record``, and
then the project's own checks (Makefile, target ``signoff``). Since d565b1d, whose
layouts R39 and R40 signed off, the layout inputs have changed in comments only.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
     - result
   * - ``make handoff`` (8 layout threads)
     - 01:41:12
     - 19 min
     - both levels to GDS, with their views
   * - R41: ``signoff run signoff/ord_channel.toml -j 8 --record``
     - 02:47:08
     - 66 min
     - SIGNOFF PASS, 28 groups
   * - R42: ``signoff run signoff/liard_ord.toml -j 8 --record``
     - 05:19:35
     - 2 h 32 min
     - SIGNOFF PASS, 29 groups; levels reads R41's PASS
   * - ``make own-checks``
     - 05:26:49
     - 7 min
     - every check passes

The rebuilt layouts equal those of d565b1d: the final DEF, netlist and the router's SPEF
of both levels are the same byte for byte as in the build that R39 and R40 read, and the
final OpenRCX SPEF differs only in its date line. The GDS files differ in 2,264 bytes
(partition) and 2,568 bytes (top), which were not looked at further; the GDS records
carry the time at which they were written.

R41: the partition
------------------

::

   PASS  coverage     3 of 3 items passed, 875 s
   PASS  routing      6 of 6 items passed, 1756 s
   PASS  gatesim      24 of 24 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 2213 s
   PASS  mutants      2 of 2 items passed, 2378 s
   PASS  ir           2 of 2 items passed, 2626 s
   PASS  exceptions   3 of 3 items passed, 3949 s
   PASS  clocks       10 of 10 items passed, 3951 s
   SIGNOFF PASS ord_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals R39's, so ``runs/signoff.csv`` did not change: setup
+42.1 ps (func SS, ``host_cmd[45]`` into the intake's head data clock gate), hold +7.8 ps
(func FF, into a result buffer flop's scan input), port skew 33.1 ps at SS against 45 ps
(``u_pc_1.u_return_merge.host_rdata_valid``), drop 0.68% (VDD) and 0.70% (VSS) at
``u_pc_1.u_descriptor_ram``, 77.72 mW, 70,048 synthesized cells.

R42: the top
------------

::

   PASS  ir           2 of 2 items passed, 3285 s
   PASS  routing      5 of 5 items passed, 5563 s
   PASS  drc          3 of 3 items passed, 6160 s
   PASS  exceptions   3 of 3 items passed, 9117 s
   PASS  clocks       16 of 16 items passed, 9119 s
   PASS  sdc          21 of 21 items passed, 9135 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS liard_ord: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every recorded figure equals R40's, and ``runs/signoff.csv`` did not change:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func SS
     - +17.8 ps, ``scan_in[0]`` to ``scan_head_flop_0/D``
   * - hold, func FF
     - +5.9 ps, ``u_fence_sequencer.g_pc[6].g_bank[60].u_state.q[1]`` to
       ``g_pc[3].g_bank[4].u_state.q[2]/SI``
   * - port skew, ``clk``, SS / TT / FF
     - 16.5 / 14.7 / 16.4 ps against 45 ps, 4,908 port registers
   * - port skew, ``axi_clk``, SS
     - 4.2 ps against 90 ps, 80 port registers
   * - static drop, VDD / VSS
     - 1.15% / 1.26% against 2.0%, at top-level clock leaf buffers
   * - power
     - 377.3 mW at TT on the workload, 51,704 synthesized cells in the top

The run took 2 h 32 min against R40's 1 h 55 min on the same layouts, with nothing
beside it. Routing ended at 5,563 s (R40: 4,282 s) and the exception audits at 9,117 s
(R40: 6,861 s). The cause of the slower run was not looked into.

Own checks
----------

``make own-checks`` passed every check with the figures of the build of d565b1d:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - flat timing, func SS / FF, OpenRCX parasitics
     - setup +16.3 ps, hold +18.0 ps / setup +205.5 ps, hold +0.8 ps, 0 unconstrained
   * - flat timing, shift SS / FF
     - hold +18.0 ps / +0.8 ps
   * - SLVT share
     - 2.9% of the whole die, 2.3% of the partition's own cells, against 32%
   * - idle power of the whole die's standard cells
     - 13.1% of full load against 15% (each partition copy alone 16.7 to 16.9%)
   * - floorplan and scan check
     - 10 checks passed at each level
   * - scan shift
     - 8 chains (partition) and 40 chains (top) pass
   * - four-state
     - 56 control outputs known after reset, from an all-X start and from a random start

The flat hold of +0.8 ps is the path of the earlier record, ``dram_rdata[1215]`` into
``u_channel_2/u_pc_0.u_return_merge.pin_data[191]``. The whole target took 4 h 05 min.
With R41, R42 and these checks, the design has been signed off by one run of
``make signoff``, as the specification's Verification and sign-off section defines.
