Partition: spare gates for the late change
==========================================

The specification's plan for the late change asks for spare cells spread through
the range-table and return areas, and the partition signed off in
``partition_signoff_pass.rst`` had none. Placement now adds them after the scan
chains are stitched: 240 gates in 20 clusters of twelve (two each of AO21, AO22,
AND2 and OR2, one each of NAND2, NOR2, INV and BUF, all regular Vt), each with its own
tie cell, so 260 cells. Five clusters stand beside the cells of each pseudo-channel's
range table and five beside its return merge, at the middle of equal shares of those
cells sorted by height. They are legalized with the rest and then fixed, so the tree,
hold repair and routing place around them. The change's flops are new cells for the
free area around them.

.. image:: ord_channel_spares.png

The picture is ``make build/ord_channel/spares.png`` (the finished layout with the
spare cells selected), reduced to 600 pixels with ImageMagick's ``convert``.

A build of the partition with the spare cells, from synthesis to GDS and views:

.. list-table::
   :header-rows: 1

   * - figure
     - without spares (c3754a8)
     - with spares
   * - routed setup slack, SS
     - +33.0 ps
     - +37.5 ps
   * - routed hold slack, FF
     - +6.2 ps
     - +6.2 ps
   * - router violations
     - 0
     - 0
   * - cell area, utilization
     - 25,756 um2, 73%
     - 25,728 um2, 73%

On that build, the project's floorplan and scan check passed (10 checks, 8 chains),
equivalence of the finished netlist with the RTL passed, and ``signoff run --only
structure,placement`` passed both checks. A run of ``--only
equiv,rtl,slack,electrical,lvs`` was stopped when free memory fell under 6 GB beside
the top's whole run, so those checks, and a whole sign-off run of the partition with
its spare cells, are still to be made. The top has not been rebuilt on this partition.
