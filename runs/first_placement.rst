First placement of both levels
==============================

Both levels were taken through synthesis, floorplan, power grid, scan swap,
placement and scan stitching with ``make place-ord_channel abstract-ord_channel
place-liard_ord`` (flow at commit 5c327d6, ``TRACKED_OPS`` 24). The whole chain
took 1 minute 22 seconds at 8 threads.

Partition
---------

The outline came from the synthesized area at the specification's 62% start
utilization and a 2:1 shape: 12,068 um2 of cells and 9,805 um2 of macros give a
core of 132.84 x 265.68 um (die 133.92 x 267.84 um). After placement and repair the
partition holds 80,573 instances (5,525 of them taps) and 8 macros at 69%. Placed
timing met at SS. The closest groups were:

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
   * - range table (allocation candidate)
     - +22
   * - retire-to-issue cycle, into ``u_dram_issue``
     - +32
   * - match stage
     - +34
   * - wait queue
     - +44
   * - SRAM pins
     - +53

The host write data into the intake head register passes the bypass multiplexer
and about 117 ps of wire::

   450.00  450.00 ^ input external delay
   104.60  772.20 ^ _081374_/Y (AO221x1_ASAP7_75t_R)
   0.03  772.23 ^ u_pc_0.u_intake.head_wdata[157]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   58.38   slack (MET)

Global routing estimated no overflow, but the tightest tile needs 122% of what
detailed routing can fill, and 11.1% of the die is above 100%. That is the first
thing to watch when the partition is routed. The eight scan chains hold 3,229,
3,229, ... 3,226 flops.

.. image:: ord_channel_first_place.png
   :width: 300

Top
---

The die is 484.65 x 635.85 um with a 180 um spine, an 85 um host strip and 16.2 um
side gaps. Placed WNS was -189.7 ps and TNS -4,604.7 ps. The worst groups were:

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
     - cause
   * - ``scan_out`` of an upper partition to the top port
     - -190
     - about 500 um of wire in 32 repeaters, and the partitions' ``scan_out`` pins
       over the slew limit (490 ps against 320 ps)
   * - AXI4-Lite slave to register-file response
     - -151
     - 1,100 ps of decode in one ``clk`` cycle after the request crosses from
       ``axi_clk``
   * - host strip output stage, pseudo-channel 6
     - -125
     - the farthest pseudo-channel's stage sits at the host edge
   * - mid-spine stage
     - -50
     - stage regions half-way to the partition pins
   * - dispatch
     - -29
     - bank decode and count update of the fence sequencer

The scan path ran as below (ideal clock, partition timing view)::

   218.42  218.42 v u_channel_1/scan_out[2] (ord_channel)
    79.82  298.24 v rebuffer9837/Y (BUFx3_ASAP7_75t_R)
   ...
    42.51 1512.17 v rebuffer31438/Y (BUFx3_ASAP7_75t_R)
  -450.00 1323.00   output external delay
  -189.72   slack (VIOLATED)

The first fix for the scan ports was a functional-mode multicycle, which still
missed. The fix being put in removes that exception: the partitions' chains are
retimed through one top-level scan flop at the spine's foot, and the partitions'
``scan_out`` pins are buffered. The AXI response path is being cut by a register on
the core side in the RTL.

.. image:: liard_ord_first_place.png
   :width: 400

Not run at this stage: clock tree, hold, routing, power and IR.
