First synthesis and the sizing parameter
========================================

The partition was synthesized at full size with the flow's synthesis script
(``make synth-ord_channel``, RTL at commit f2dd45c with ``TRACKED_OPS`` changed
by hand for the trials). The specification plans 32 tracked operations per
pseudo-channel, accepts 12 to 36, and estimates 68,000 cells a partition, so we set
the parameter to the value whose cell count comes nearest that estimate.

.. list-table::
   :header-rows: 1

   * - TRACKED_OPS
     - cells
     - cell area (um2)
     - worst slack, synthesis estimate (ps)
   * - 32
     - 85,808
     - 24,395
     - -309
   * - 24
     - 67,713
     - 21,631
     - -128
   * - 20
     - 59,881
     - 20,414
     - -250

``TRACKED_OPS`` is 24 from commit f2dd45c on. The count also keeps the partition
well inside what the sign-off command fits on this machine in one level (about
110,000 synthesized cells).

The worst paths of the trials were not the size's own. At 24 it ran from the wait
queue's ``valid`` flops into an inferred clock gate's enable, whose setup is early
(``u_pc_1.u_wait_queue.valid[0]`` to ``clockgate$_299/ENA``). At 20 it was the
match stage (``u_intake.head_cmd`` to ``u_match.match_result_0``), which synthesis
mapped differently for a non-power-of-two entry count. Both are RTL structure and
are being fixed there. The first placement (``first_placement.rst``) met timing
in the partition after the repair of placement.

Not run: synthesis at 12, 16, 28 and 36, since the trend was clear.
