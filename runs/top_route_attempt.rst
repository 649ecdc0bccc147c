Top clock tree and a first routing attempt
==========================================

Clock tree
----------

The first tree balanced ``clk`` against the partitions' insertion delay, which put
the top's registers at a mean of 748 ps, while ``axi_clk``, built on its own, came
out at 246 ps. The two clocks meet at the AXI4-Lite handshake, and the worst path
was -301 ps. The tree stage now pads the earlier clock after its port until its
mean register latency at SS meets the later one's (16 buffers on ``axi_clk``,
734 ps). After the tree: setup +10.3 ps, hold +2.2 ps, TNS 0, with 9,852 hold
buffers, most of them on the host inputs (0 ps minimum input delay against
registers clocked 750 to 880 ps after the port).

Global route
------------

Overflow was 0, but setup fell to -297.2 ps (TNS -28,572 ps) and hold to -9.0 ps::

   RSZ-9972 Found 32112 net(s) into or over blocks that need sharper edges.
   RSZ-0038 Inserted 44522 buffers in 39905 nets.

Nearly all of these buffers are the layout tool's own cures against coupling on
nets into or over the partitions, which no limit asks for. A scratch run with them
off inserted 2,780 buffers and ended at -45.3 ps setup and +2.2 ps hold. The
setting belongs in a hook under tools/, not yet written.

.. image:: liard_ord_groute_congestion.png
   :width: 400

The congestion map (the open global router on the same placement) shows two hot
wedges along the partitions' spine-side pin edges, widening from the upper pair to
the foot, while the middle of the spine stays cool.

Detailed route, stopped
-----------------------

.. list-table::
   :header-rows: 1

   * - router round
     - 0
     - 1
     - 2
     - 3
     - 4
   * - markers
     - 64,637
     - 42,272
     - 23,034
     - 22,191
     - 20,282

The run was stopped at 7 minutes 50 seconds because each round took longer and the
count fell by only 8 to 10% a round. Without the coupling cures, the scratch run
ended on its own with 30,363 markers, about 30,000 of them in the tiles at x 120 to
200 and 280 to 360 um, y 80 to 160 um, where the host strip meets the spine's foot
beside the lower partitions' pin edges. The hold buffers of the host inputs sit in
the same place.

Next: spread the partitions' spine-side pins over more of the edge, keep a routing
channel wider than the 1.08 um halo in front of the pin edges, move the host-strip
flops and their hold buffers away from the partition corners, and turn the coupling
cures off at the top. No finishing, GDS or sign-off of the top was run.
