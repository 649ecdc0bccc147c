Partition routed clean, first timing sign-off reading
=====================================================

Cause of the two router markers
-------------------------------

The two result memories of each half were stacked with no gap. The marker nets are
``rd_out[0]`` of ``u_result_ram_0``, whose M4 pin lies 48 nm inside the memory's
edge, while the memory above is covered by its M4 obstruction. The technology
LEF's M4 spacing table asks 72 nm between wide metal and a minimum-width wire, so
the pin breaks the rule as soon as it carries a net, and no routing setting can
mend it. The floorplan now keeps both halos (2 x 1.08 um) between stacked macros
before it snaps them to the M4 grid. The check of the floorplan still passes.

``make final-ord_channel`` (3 minutes 7 seconds from synthesis), then
``make abstract-ord_channel`` (17 seconds, one corner a session).

.. list-table::
   :header-rows: 1

   * - figure
     - before (``partition_route.rst``)
     - after
   * - router markers, route / finishing
     - 2 / 2
     - 0 / 0
   * - setup WNS / TNS, extracted (ps)
     - +21.2 / 0
     - +34.1 / 0 (+16.8 in one corner by a second report, not yet resolved)
   * - hold WNS / TNS (ps)
     - +6.2 / 0
     - +6.1 / 0
   * - overflow at global route
     - 0
     - 0 (12.3% of the die above detailed-route capacity)
   * - area (um2), utilization
     - 25,823, 73%
     - 25,905, 73%
   * - cells by Vt
     -
     - RVT 82,032, LVT 5,994, SLVT 3,418 (3.7%)

Finishing wrote the final database, DEF, netlist and GDS, and the partition's views
(LEF, SS, TT and FF Liberty, GDS) now come from the routed design.

.. image:: ord_channel_routed.png
   :width: 300

Timing groups of the sign-off command on the routed partition
--------------------------------------------------------------

``signoff run signoff/ord_channel.toml --only timing`` on that layout. The
parasitics and corners checks passed. The failing items, all new work:

* slew: 65 ``SE`` pins over the 320 ps limit (worst 400 ps), because ``scan_en``
  has no buffer tree.
* port buffers: 84 input ports meet logic with no buffer between them
  (``config_forward_enable``, ``dram_cmd_credit``, ``dram_rdata_valid`` and others).
* hold in shift mode: one endpoint, ``scan_en`` to the ``SE`` pin of the reset
  register, by 70 ps at SS, 43 ps at TT and 33 ps at FF.

The fixes are a buffer tree on ``scan_en`` and port buffers on every input in the
flow, with hold repair in shift mode as well. Not run yet: the whole sign-off of
the partition, and its other groups.
