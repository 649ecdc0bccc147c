Placement closure at the top
============================

Second and fourth runs of ``make place-ord_channel abstract-ord_channel
place-liard_ord check-ord_channel check-liard_ord`` (1 minute 27 seconds), after
the first placement (``first_placement.rst``) left the top at -190 ps. Figures are
at SS with ideal clocks and placement parasitics.

Cause
-----

* The spine stage regions held nothing but their clock gates. The scan swap
  replaces every flop by a new scan flop of the same name, and the new instance
  never joined the old one's placement group, so the 575 flops of each host strip
  and mid-spine stage floated. Pseudo-channel 6's mid-spine flop ended at
  (323, 303) and its path ran down the side gap.
* The placer's own timing repair, kept in the netlist, left chains of BUFx3 about
  15 um apart on the spine's long routes, about 2.5 ps/um against 0.8 ps/um for
  repeaters at a proper spacing. A scratch run with every other fix but these
  buffers kept still missed on the AXI-to-register-file path by 151 ps::

     u_axi_slave.u_state.q[5] -> u_regfile.u_response.q[31]   -150.90
       rebuffer24546 38.9, rebuffer25672 57.3, rebuffer32611 44.8 (BUFx3 in a row)

* Each partition's chain-end buffer stood beside the chain's last flop, often on
  the DRAM side, so its ``scan_out`` pin was driven across the whole partition
  (40 fF, 406 ps slew at no load).
* The scan wires to the upper partitions, about 580 um, cannot be crossed in one
  cycle after the 450 ps port budget, which is why the functional constraints had
  a multicycle on them.

Fix
---

The scan swap now puts each new flop into its old flop's group. Every top chain
starts and ends in a scan flop beside its port at the foot of the spine, the
partitions' chain ends stand at their scan pins, and the four scan multicycles are
deleted. The top's placer keeps none of its own repair buffers, and
``repair_design`` and ``repair_timing`` buffer afterwards at both levels. The
channels are placed as the documents say (channel 0 lower right, R0). The
floorplan check now fails a strip or mid-spine cell outside its region, and it
failed every such flop on the old layout.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - before
     - after
   * - ord_channel
     - setup WNS / TNS (ps)
     - +21.8 / 0
     - +53.4 / 0
   * - ord_channel
     - overflow, die above detailed-route capacity
     - 2 tracks, 11.1%
     - 8 tracks, 11.6%
   * - ord_channel
     - SLVT share of cells
     - 6.2%
     - 3.5%
   * - liard_ord
     - setup WNS / TNS (ps)
     - -189.7 / -4,605 (with scan multicycles)
     - +36.6 / 0 (no scan exception)
   * - liard_ord
     - overflow, die above detailed-route capacity
     - 2 tracks, 6.1%
     - 1 track, 5.1%
   * - liard_ord
     - SLVT share of cells
     - about 6%
     - 7.7%

Worst groups at the top after the fix: fence sequencer +36.6 ps, dispatch +37.4,
AXI slave +59.2, register file +81.6, partition pins +100.4, host strip +121.8,
mid-spine +249.8. Scan: ``scan_in`` to head flop +372.2, tail flop to ``scan_out``
+309.5, head flop to ``u_channel_2/scan_in[0]`` +127.9. No slew, capacitance or
fanout violation remains at either level.

Early sign-off on both placed DEFs, one at a time, ended SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing at both levels.

The RTL changed between runs 2 and 4 (commit f9b2f49), and run 4 is the one in the
table. Hold was read only (about -7 ps at ideal clocks on the host inputs, whose
minimum input delay is 0 ps) and is repaired after the clock tree.
