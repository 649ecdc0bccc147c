Clock tree and routing of the partition
=======================================

``make cts-ord_channel groute-ord_channel route-ord_channel final-ord_channel``
(2 minutes 55 seconds from synthesis at 8 threads). Setup at SS and hold at SS and
FF, with the constraints read again once the tree is built.

Tree
----

The first tree clocked the memories' leaves 180 ps late, because a memory clock pin
is 25 fF, as much as a leaf of registers, and clocked the clock gates 170 to 240 ps
ahead of their registers, because only the smallest gate was allowed, so hold
missed by up to 245 ps::

   CTS-0901 Latency 397.0 - 416.8 ps, skew 19.8 ps
   -593.24 target latency u_pc_0.u_descriptor_ram.u_macro/wclk (hold skew -245 ps)

Each memory now gets its own buffer beside its pin edge, fed from the parent net of
the nearest ungated register leaf, and the tree and repairs may use ICGx2 to ICGx8
and the hold delay cells.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - memories on own buffers, larger gates
   * - latency, skew (ps)
     - 397-417, 19.8
     - 362-381, 19.5
   * - setup WNS before / after repair (ps)
     - -149.0 / -17.7
     - -62.1 / +1.2
   * - hold WNS after repair (ps)
     - -36.7
     - +6.1
   * - design area (um2), utilization
     - 26,395, 75%
     - 25,474, 72%

A first global route read the constraints without the tree flag, so its port
budgets counted from the ideal edge (-223 ps) and repair resized 9,223 cells
chasing them. Every stage after the tree now sets the flag first.

Routing
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - overflow
     - router markers
     - area (um2), utilization
   * - tree
     - +1.1 / 0
     - +6.0 / 0
     - n/a
     - n/a
     - 25,601, 73%
   * - global route
     - +10.1 / 0
     - +6.5 / 0
     - 0 (13.2% of the die above detailed-route capacity)
     - n/a
     - 25,812, 73%
   * - detailed route, extracted
     - +21.2 / 0
     - +6.2 / 0
     - n/a
     - 2
     - 25,823, 73%

The router stopped after 6 rounds with 2 markers::

   Metal Spacing, net _027342_ and u_pc_1.u_result_buffer.u_result_ram_1.u_macro, M4 (20.520, 47.832)
   Metal Spacing, net _026830_ and u_pc_0.u_result_buffer.u_result_ram_1.u_macro, M4 (20.520, 219.936)

Both lie on the pin edge of the upper result memory of each half, where a wire
passes the macro's M4 obstruction. The finishing check counts them and stops, so
this run kept no final database or GDS. SLVT was 4.2% of cells. The tree added
about 9,600 hold cells and global route 2,900 more, most for the host inputs, whose
minimum input delay is 0 ps.

Not run here: the top's tree and routing, views from the routed partition, and any
sign-off check on the routed partition.
