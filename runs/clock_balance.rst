Flat timing and the top's clock balance
=======================================

The first flat timing run (``make flat-timing``: the top's and the four partitions'
routed netlists and SPEF, one session per mode and corner) failed in every run. Port
budgets count from the mean clock arrival of the registers, and flat, most registers
are the partitions'. The reference register lay inside a partition at 612 ps, and the
top's registers at 797 ps::

   FAIL   func SS, top extracted: setup -54.3 ps (total -10237.8), hold -62.5 ps (total -4198.8)
   FAIL   func FF, top extracted: setup 181.3 ps (total 0.0), hold -64.9 ps (total -68885.4)

Routed and extracted, the top's mean register latency at SS was 744 ps, and the
partitions' registers sat 371 to 390 ps (clock pin) plus 265 ps (their own mean) after
the clock port, 90 to 108 ps earlier. Two causes: the tree builder balances the top's
registers against the latest sink in the partition's view, and the top's tree grew 67
ps in routing against 35 ps for the partitions' pins. ``axi_clk``, padded at the tree
stage to meet ``clk``, was 66 ps early after routing for the same reason.

Fix
---

``flow/clock_balance.tcl`` pads each partition's clock pin with a chain of low-Vt
buffers until the pin's arrival plus the partition's own mean register latency (written
beside its views) meets the top's mean register latency at SS, and pads ``axi_clk``
after its port the same way. It runs at the tree stage on placement estimates and again
at global route on the routes, where it added one or two buffers to each pin and three
to ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - before
     - after
   * - top's mean register latency, SS / FF
     - 744 / 478
     - 748 / 483
   * - partitions' registers against it, SS
     - 90 to 108 early
     - 5 early to 1 late
   * - partitions' registers against it, FF
     - 67 to 85 early
     - 13 to 27 early
   * - ``axi_clk`` against ``clk``, SS / FF
     - 66 / 76 early
     - 4 late / 38 early
   * - top's own timing, setup / hold
     - +0.8 / +0.4
     - +3.3 / +2.3
   * - flat func SS, setup / hold
     - -54.3 / -62.5
     - +13.3 / +13.3
   * - flat func FF, hold (total)
     - -64.9 (-68,885)
     - -18.8 (-1,028), 264 endpoints
   * - flat shift FF, hold
     - -64.9
     - -18.8

What is left
------------

The pads are levelled at SS, and at FF they speed up more than the top's tree, whose
delay is more wire. At FF the partitions' registers are 13 to 27 ps early against the
top's, the lower partitions 10 to 14 ps later than the upper ones. Flat, that leaves
hold misses at FF on the top's input registers (``host_cmd``, ``host_wdata``,
``op_descriptor``, ``op_row_*``, ``scan_in``) and on the lower partitions' input
registers at their DRAM and engine pins. The same host input paths have only 13 ps of
setup at SS, so a shift of the balance alone cannot mend both: the window between the
input budget and the hold that 5% derates on 750 ps of clock latency demand is too
narrow. The candidates are a shorter trunk to the partitions' pins up the spine, so that
the whole tree is less deep, and hold margin at the partitions' input pins. Both are
open.

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass: 8 chains of the partition (3,249 to 3,256 flops), 40 of the top
   * - ``make slvt-ord_channel slvt-liard_ord``
     - pass: 2.8% of the partition's cells, 3.2% of the whole die's 451,137
   * - ``make idle-power``
     - fail: 17.6% of full load for the whole die (29.3 of 167.0 mW at TT); partitions
       23.4 to 23.9%, the top's own cells 7.7%. At idle each partition still spends 4.57
       mW in its clock tree up to its 811 clock gates and 1.48 mW in 1,080 flops whose
       gates stay open; the top spends 4.75 mW in its tree.
