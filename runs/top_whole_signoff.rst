Top: first whole sign-off run
=============================

``signoff run signoff/liard_ord.toml -j 8 --record`` on the top as built at 3382f5a
(the run before it, stopped after 15 minutes, had shown the partitions' rewired scan
inputs in equivalence, 44 unread AXI4-Lite inputs in structure and a partition
assertion from a random start, all mended before this one). It started at 03:15 and
had not ended when this record was written: its exception audits take one session per
mode and corner, each going through the top's 11,661 ports, and the shift SS audit
alone had run 40 minutes. Sign-off reads the partitions by their views.

Checks that ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, bench, coverage, gatesim, crossings, placement, mutants, grid, macros, power, parasitics, slack, corners
     - pass (slack 36 of 36 items, by the partitions' views; coverage 100% of lines and branches; mutants 30/30 and 20/20)
   * - lvs
     - fail: the partitions placed MY are not at their place in the GDS
   * - drc
     - fail, 70 of 72 items, front-end rules at the die's left edge
   * - ir
     - fail on VSS, 2.19% against 2.0% (VDD passes)
   * - electrical
     - fail: ``scan_out[39]`` has no buffer

::

   fail gds/cells: 4 cells differ between the GDS and the database: u_channel_1 (ord_channel) is not at its place in the GDS, ...
        only the GDS has a ord_channel at 18.360 87.360 um, only the GDS has a ord_channel at 18.360 365.760 um
   fail drop/VSS: 2.1944 % (at most 2), 15.4 mV at clkbuf_leaf_73_clk (85.104, 12.42)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[39]

Causes and fixes
----------------

- The GDS merge read the partition's LEF cell as empty, so it mirrored the two
  left-hand partitions about their DEF point without the shift for their width, and
  they lay at x -115.6 to 18.4 um. Every DRC item that failed lies where they overlapped
  the top's own cells at the die's left edge. The merge now moves each block instance
  into its DEF box (9fb303c, 2a2cf28); the mended GDS has them at 18.36 to 152.28 um.
- VSS's bump rows started at 50 um from the die's bottom edge, VDD's at 25 um, and the
  worst drop sat 12 um up in the host strip. Both supplies now have rows from 25 um,
  VSS half a pitch along the row from VDD.
- The top's scan chains end in a port flop that drove its port straight, since the
  ports' buffers go in before the chains are stitched. The flop now drives its port
  through a buffer (2a2cf28). A trial build of that commit routes clean with setup
  +16.8 ps and hold +2.5 ps, and flat timing passes (+9.6 ps setup, +2.5 ps hold at the
  worst).

On the mended GDS, ``signoff run signoff/liard_ord.toml --only lvs,drc,ir`` passed LVS
(7 of 7 items, 27 minutes) and static drop with the mended bump rows (VDD 1.63%, VSS
1.53%, against 2.0%, 64 minutes); its DRC had not ended when this record was written. Equivalence, the RTL comparison, routing and the timing groups
that follow the audits (clocks, SDC, constrained, exceptions) are not judged yet.

Later finding: the static drop of 1.63% (VDD) and 1.53% (VSS) on the mended bumps
counted the partitions at no power, since no partition run had recorded one yet. With
the partition's signed-off 76.0 mW in each copy the top reads 3.59% and 3.37%
(``top_signoff_partition_power.rst``). This run's main process was also ended by the
kernel for want of memory at 05:21, while a second sign-off run went beside it, which
is why its later checks never reported.
