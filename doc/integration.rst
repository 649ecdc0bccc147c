=====================
Liard-ORD integration
=====================

The top ``liard_ord`` is assembled from four instances of the hardened
partition ``ord_channel`` around a spine of its own logic. Each instance orders
one channel, which is two pseudo-channels.

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 40

   * - instance
     - position
     - orientation
     - pseudo-channels (slice 0, slice 1)
   * - ``u_channel_0``
     - lower right
     - R0
     - 0, 1
   * - ``u_channel_1``
     - lower left
     - MY
     - 2, 3
   * - ``u_channel_2``
     - upper right
     - R0
     - 4, 5
   * - ``u_channel_3``
     - upper left
     - MY
     - 6, 7

Channel c's slice p is the top's pseudo-channel 2c + p, so a field of W bits
per pseudo-channel connects the partition's bits ``[W*p +: W]`` to the top's
bits ``[W*(2c+p) +: W]``. ``op_valid`` of channel c is the dispatch's one-hot
for pseudo-channels 2c and 2c+1, and the other ``op_`` fields are shared by
both slices. Scan chains 8c to 8c+7 of the top run through channel c. Every top chain
starts and ends in a scan flop placed beside its port at the foot of the spine,
so the long wires between the foot and the partitions are timed as flop to flop
in functional mode and need no exception.

The ``dram_`` and ``eng_`` ports run straight from the die's side edge to the
partition pins opposite, across the side gap, with no register in the top.
The ``host_`` bits are registered in the host strip and at mid-spine in both
directions. The ``op_``, ``fence_``, ``status_`` and ``config_`` signals and
``rst_n`` run between the logic at the foot of the spine and the partition
pins with no register in between, which keeps the operation credit loop within
``OP_QUEUE_DEPTH`` (the plan, section Operation queue). The top's signals stay
in the spine, the host strip, the channel between the pairs and the side gaps.

Port budgets
============

The partition's port budgets are one set for all four placements. They are
derived in the plan, section Port budgets, together with the conditions that
the top's layout must keep, and are included here from there.

.. include:: plan.rst
   :start-after: .. budgets-table-start
   :end-before: .. budgets-table-end

Partition views
===============

The partition is handed to the top as the following views, built by the
Makefile from the partition's own database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - use
   * - LEF
     - abstract with the outline, pins, blockages on M1 to M6 and the supply
       pins on the M6 straps
   * - Liberty
     - timing model, one per corner (SS 0.63 V 100 C and FF 0.77 V 0 C),
       including the clock insertion delay to the port registers
   * - netlist
     - the routed partition's Verilog netlist, for the flat timing and the
       top's simulation of netlists
   * - SPEF
     - the partition's extracted parasitics, for flat timing
   * - GDS
     - the partition's layout, merged into the top's GDS
   * - SDC
     - the partition's constraints with the budgets above

Clock and supply
================

``clk`` enters each partition at a single pin at the middle of its spine-side
edge. The top's clock tree runs up the spine to these four pins, and the
partition's registers must see the same mean clock arrival as the top's, since
both levels' port budgets count from that mean. The tree builder balances the
top's registers against the latest sink in the partition's view, which left them
about 100 ps behind the partitions' registers once routed, so the flow levels the
two itself. The partition writes its mean register latency behind the clock pin
(``ord_channel_SS.latency``, 256 ps at SS) beside its views, and the top pads each
partition's clock pin with low-Vt buffers until the pin's arrival plus that
latency meets the top's mean register latency at SS. ``axi_clk``, which is
``clk`` divided outside, is padded after its port the same way. Both are done at
the tree stage and again at global route, where the routes give better delays.
After routing the levels agree within 5 ps at SS. At FF the pads speed up more
than the top's wire-heavy tree and the partitions' registers come 13 to 27 ps
early, which the top's input paths cover with 16 ps of extra hold margin in the
layout. The partition has no ``axi_clk`` pin.

The views are written one corner a session, from a copy of the constraints
without driving cells and without derates, because the top applies both again.

The partition's supply pins are its M6 straps. The top's grid on M7 to M9 runs
over the partitions and joins these straps with vias from M7, and it is fed
from the bump positions on M9. Sign-off models each bump as a 16 um pad over an
M9 strap of its net, every 50 um for each supply in the same rows, with VSS's bumps
half a pitch along the row from VDD's, and feeds the strap at points 2 um apart under the pad
(``scripts/bump_sources.py`` writes them into the top's sign-off configuration).
The top's share of the static IR drop (2.0%) ends at these pins, and the partition's (1.0%) starts there.
