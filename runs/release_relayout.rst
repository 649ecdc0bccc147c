The release laid out again with four RTL repairs
=================================================

Four faults were found in the RTL of the release (the frozen design with the late
change), and one constraint was weaker than the design's use. The repairs touch both
levels, so both were laid out again from synthesis, with the late change now in the
sources (``rtl/``, ``tb/`` and ``model/`` carry what ``eco/poison_rtl.patch`` and
``eco/poison_bench.patch`` applied). The ECO scripts, patches and configurations stay in
``eco/`` and run at 7ea9966. Records R30 to R33 (``clean_signoff_e1a49f4.rst``) judged
that ECO.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 24 20

   * - fault
     - repair
     - bench case
     - on the old RTL
   * - A command parked behind a waiter on DONE or CLOSED entries alone reached the
       DRAM port before an older command to its address that still waited in the
       pass-through queue (wrong read data, lost write).
     - Such a slot records how many commands the pass-through queue holds ahead of
       it (a 2-bit thermometer count, shifted by the pop a cycle late) and is not
       ready until they have left. Slots with a PENDING or ACTIVE entry are as before,
       so the retire-to-issue path gains one registered term. The reference model
       now fails any command that reaches the DRAM port after a younger command to
       its address.
     - ``pass_queue_order`` in ``review_cases``, pseudo-channels 1, 4 and 6, three
       pairs, 162 rounds
     - ``command 11401900cadf (index 104) reached the DRAM core after the younger
       command 21401900e52f (index 106) to its address``, 486 errors
   * - The AXI4-Lite slave kept each ready from its own channel's flag, so a read
       was taken while a write was open and the other way round, and a taken write
       could be lost.
     - Readies from the whole state: after a handshake every ready falls except the
       missing half of a write, and all rise after the last response handshake.
     - ``axi_open_readies`` in ``registers``; ``axi_second_write_reset`` in
       ``reset_axi``
     - ``AXI readies (aw, w, ar) 110 during a read, expected 000``; ``AXI slave took
       a second write while the first response was open``
   * - A write taken at ``axi_clk`` edge A was lost to an AXI4-Lite reset first
       sampled at A+1, because the request to the register file rose from the
       holding flags a cycle after the take.
     - Separate read and write requests, each formed at the edge of its own take
       and performed by the register file at the next ``clk`` edge, whatever
       response is still open. A read taken with a write, or with half of one, is
       performed first.
     - ``axi_take_then_reset`` (A+1 to A+3) and writes behind an open read in
       ``reset_axi``; ``axi_cut_pair``, ``axi_cut_behind_read`` in ``reset_core``
     - ``CONTROL reads 0 after a write of 1 and an AXI reset 1 edges after its
       take``; on the first repair (1a0cc88), ``CONTROL reads 0 after a write of 1
       whose data came 1 edges after a read and an AXI reset before either
       response``
   * - ``op_ready`` stayed high after edge 0 of a core reset, so an operation
       offered then was taken at edge 1 and lost.
     - ``op_ready`` is cleared from the ``rst_n`` pin, as the host strip and
       ``op_allocated`` are.
     - ``reset_with_op_credits`` in ``reset_core``
     - ``pc 0: op_ready high after edge 0 of a core reset``; ``operation offered
       after edge 0 of a core reset is taken at edge 1``

The constraint: the top's functional constraints timed ``clk`` and ``axi_clk`` as two
ideal, aligned pins, while the divider that makes ``axi_clk`` sits outside the block.
Paths between the two clocks now carry a 25 ps window for the pins, as 52 ps setup and
33 ps hold uncertainty, and the integration notes (section Clocks) state the window
that the chip must meet.

Each case above was committed before its repair and run on the old RTL, and every
bench run of ``designs/liard_ord.json`` passes on the merged RTL (a52475f, twelve runs,
two simulator threads each): workload 10,330 cycles (intake 100 per 100 cycles,
forward latency 9 cycles, retire to issue 1 cycle), review_cases 11,636, reset_core
5,510, registers 2,146, reset_axi 1,862.

Layout rounds
-------------

Each round rebuilt both levels with ``make handoff`` (8 layout threads). Slack below is
the flow's own reading on OpenRCX parasitics (``final.rcx.timing.rpt``), setup at SS and
hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - sources
     - partition
     - top
     - what it showed
   * - 543af0a to fae2f55: the late change in the sources and the pin window, no repair
     - not read
     - not read (routed stage, before its repair: setup -14.5 ps on ``axi_clk``)
     - the flow still closes the partition from synthesis with the change in the RTL
   * - 4df6c1b and baf0500: order and ``op_ready`` repairs
     - +46.9 / +4.4 ps
     - -4.9 / +3.2 ps
     - setup missed on ``u_reset_pipe.core_ready`` into the slave's read data, 14 stages
       across the clocks against the window's 52 ps uncertainty (slave before its repair)
   * - a52475f: all four repairs
     - as above
     - +33.6 / +6.3 ps
     - the slave's new logic moves that path off the worst list
   * - 0f3eae9: port nets that meet one buffer kept from the repair
     - +42.7 / +7.8 ps
     - +18.5 / +6.0 ps
     - layouts of R36 and R37

R34: the partition's whole run on the layout of a52475f was stopped after 45 minutes,
when its electrical group had failed::

   FAIL  electrical   12 of 13 items passed, 602 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: eng_retire_entry[2]

Setup repair at placement had removed that input's port buffer and left the port on a
NOR2, an inverter and a third gate. From 0f3eae9 the placement stage marks every port
net whose only pin is a buffer as do-not-touch once the port buffers, chains and spare
gates are in. A first try that marked every port net left the top's ``scan_en`` port on
its 81 scan-enable pins with no tree (the chains hang them on the port net after the
port buffers), which the tree stage refuses, so nets with more pins are left to the
repair. Every other group that had ended by then passed (slack, mutants, drc, ir,
routing among them).

R35: the next run was started while the partition's GDS was still being written by the
same build and was stopped when drc and lvs reported ``there is no file
build/ord_channel/final.gds``.

R36: the partition's whole run on the layout of 0f3eae9 (``signoff run
signoff/ord_channel.toml -j 8 --record``, 15:03 to 16:40) gave::

   PASS  electrical   13 of 13 items passed, 1053 s
   PASS  slack        36 of 36 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 2778 s
   PASS  mutants      2 of 2 items passed, 2797 s
   PASS  exceptions   3 of 3 items passed, 5752 s
   FAIL  clocks       9 of 10 items passed, 5755 s
         fail port_skew/func/SS/clk: 0.057035 ns (at most 0.045),
         u_pc_1.u_return_merge.host_rdata_valid$_DFFE_PP_/CLK at 0.331, mean 0.2739;
         1 of 7313 port registers over
   SIGNOFF FAIL ord_channel (not signed off): 27 passed; failed: clocks

The same register reads 44.2 ps at TT and 35.3 ps at FF. Setup +41.3 ps (func SS), hold
+7.8 ps (FF), drop 0.68% (VDD) and 0.70% (VSS) at ``u_pc_1.u_descriptor_ram``, 77.7 mW,
coverage 100% of lines and branches, mutants 30 of 30 and control 20 of 20, 70,048
synthesized and 92,252 placed cells. The register's clock path leaves the others' at
``clkbuf_5_9__f_clk`` and runs through ``clkbuf_6_5__f_clk``, a ``BUFx4`` with three loads
(68 ps at SS), to the leaf ``clkbuf_leaf_250_clk`` (47 ps), one level deeper than its
neighbours' leaves, which the tree builder's skew target of 30 ps did not catch. The
layout tool's OpenRCX reading of the routed partition gives 57.0 ps for it too, and
four more registers of the same leaf at 57.0 to 57.2 ps.

Fix at the head: the routed stage (``flow/hold_eco.tcl``) gives a port register later
than 36 ps after its clock's mean, at SS or FF, the fastest flavour on the last three
buffers of its clock path, one at a time, each kept only if the register comes nearer
the mean; registers that this leaves early are padded as at the top. Both levels now set
``rcx_port_skew_limit`` to 36 ps. The partition's views are written from that stage's
database. On the partition of 0f3eae9 the stage swaps the three buffers to SLVT and reads
33.1 to 33.3 ps for the five registers, with setup and hold unchanged (+44.0 and +7.8 ps).
The partition's views are now written from that stage's database. In the first build
of it they came out with the partition's mean latency 7 ps short (257.95 against
264.69 ps at SS), because the view script extracted parasitics only for the routed and
finished databases and fell back to placement estimates, and the top laid out on them
read hold -1.4 ps at FF on four scan outputs. With the stage's database extracted too
(278bae0) the latency is 264.67 ps and the top reads setup +20.6 ps and hold +6.0 ps in
the flow's OpenRCX reading. These layouts of 278bae0 had no sign-off run; the same
sources, rebuilt at d565b1d, are signed off in R39 and R40 below.

Own checks
----------

``make own-checks`` passed on both sets of layouts:

.. list-table::
   :header-rows: 1

   * - check
     - layouts of 0f3eae9
     - layouts of 278bae0
   * - flat timing on OpenRCX parasitics, func
     - setup +13.9 ps (SS), hold +6.0 ps (FF)
     - setup +16.3 ps (SS), hold +0.8 ps (FF)
   * - flat timing, shift
     - hold +6.0 ps (FF)
     - hold +0.8 ps (FF)
   * - SLVT share
     - 2.9% of the whole die, partition 2.3%
     - 2.9%, partition 2.3%
   * - idle power at TT
     - 13.1% of full load for the whole die, partition alone 16.7 to 16.9%
     - 13.1%
   * - floorplan and scan check, scan shift
     - pass at both levels, 8 and 40 chains
     - pass, 8 and 40 chains
   * - four-state check
     - 56 control outputs known after reset, from a four-state and a random start
     - the same

The first own checks on 0f3eae9's layouts ran beside R36 for its first 15 minutes. The
second set ran beside R37. Neither the head's layouts nor those of 0f3eae9 have been
built by a clean ``make signoff``.

R37: the top's whole run
------------------------

``signoff run signoff/liard_ord.toml -j 8 --record`` on the layouts of 0f3eae9, started at
16:51 after R36 had ended. It reads R36's report for the partition, so its levels check
cannot pass. The groups that had ended when this record was written::

   PASS  bench        16 of 16 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 1302 s
   PASS  slack        36 of 36 items passed, 1316 s
   PASS  power        4 of 4 items passed, 1318 s
   PASS  mutants      2 of 2 items passed, 2138 s
   PASS  ir           2 of 2 items passed, 2816 s
   PASS  lvs          7 of 7 items passed, 3242 s
   PASS  routing      5 of 5 items passed, 5659 s
   PASS  drc          3 of 3 items passed, 6635 s

and lock, size, structure, design, crossings, placement, rtl, equiv, gatesim, grid,
parasitics, macros and corners. The worst setup path, +21.1 ps at func SS, runs from a
fence sequencer register on ``clk`` into the AXI4-Lite slave's read data on ``axi_clk``
against the pin window's 52 ps, through six hold buffers that the window's 33 ps of hold
uncertainty asked for. The worst hold, +13.7 ps at FF, is the ``axi_awaddr`` input into
the slave's address register. The drop tool's logs of the run read 1.15% on VDD and
0.98% on VSS against 2.0%, with each copy at R36's 77.72 mW. The exception audits, the
clocks, sdc and constrained groups and the verdict were still to come.

R38 and R39: the partition on the head's layouts
------------------------------------------------

Both levels were rebuilt from synthesis at d565b1d (``make handoff``, 18 minutes on 8
threads; the layout inputs are those of 278bae0). The flow's OpenRCX reading gave the
figures of 278bae0 again: partition setup +42.7 ps and hold +7.8 ps, top +20.6 ps and
+6.0 ps.

R38, ``signoff run signoff/ord_channel.toml -j 8 --record``, 19:58 to 21:02, passed 27
groups and failed clocks only on the pending list::

   FAIL  clocks       10 of 11 items passed, 3762 s
         fail pending/*: nothing fails under the pending row ord_channel:clocks: remove the row

The row was removed (71e82d0), which leaves ``signoff/pending`` empty, and the same
command was run again on the same layouts. R39, 21:03 to 22:05 (1 h 02 min)::

   PASS  slack        36 of 36 items passed, 509 s
   PASS  routing      6 of 6 items passed, 1918 s
   PASS  drc          3 of 3 items passed, 2067 s
   PASS  mutants      2 of 2 items passed, 2219 s
   PASS  ir           2 of 2 items passed, 2467 s
   PASS  exceptions   3 of 3 items passed, 3680 s
   PASS  clocks       10 of 10 items passed, 3682 s
   SIGNOFF PASS ord_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port register that R36 failed on now reads, from the run's ``clocks`` items::

   port_skew/func/SS/clk  0.033144 ns (at most 0.045), u_pc_1.u_return_merge.host_rdata_valid$_DFFE_PP_/CLK at 0.307, mean 0.2739
   port_skew/func/TT/clk  0.029685 ns (at most 0.045), same register at 0.2358, mean 0.2061
   port_skew/func/FF/clk  0.026779 ns (at most 0.045), same register at 0.1951, mean 0.1683

the 33.1 ps that the flow's OpenRCX reading gives. Setup +42.1 ps (func SS), hold +7.8 ps
(FF), drop 0.68% (VDD) and 0.70% (VSS) at ``u_pc_1.u_descriptor_ram``, 77.72 mW, clock
skew 46.4 ps, coverage 100% of lines and branches, 70,048 synthesized and 92,252 placed
cells (``runs/signoff.csv``). The drc deck ran on 76 of the die's 378 windows, as in every
partition run.

R40: the top on the head's layouts
----------------------------------

``signoff run signoff/liard_ord.toml -j 8 --record`` on the top of d565b1d over R39's
partition, 22:05 to 00:05 (1 h 55 min), nothing else running beside it until its last
50 minutes, in which only the shift mode's exception audit ran (single-threaded) and
``make own-checks`` ran beside it (4 min 42 s)::

   PASS  bench        16 of 16 items passed, 143 s
   PASS  slack        36 of 36 items passed, 663 s
   PASS  lvs          7 of 7 items passed, 1146 s
   PASS  mutants      2 of 2 items passed, 1856 s
   PASS  ir           2 of 2 items passed, 2528 s
   PASS  routing      5 of 5 items passed, 4282 s
   PASS  drc          3 of 3 items passed, 5130 s
   PASS  exceptions   3 of 3 items passed, 6861 s
   PASS  clocks       16 of 16 items passed, 6863 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS liard_ord: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the run's items:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func SS
     - +17.8 ps, ``scan_in[0]`` to ``scan_head_flop_0/D`` (the head flop's D is the
       scan input in both modes; the input was repaired for hold against 30 ps more
       input delay than its budget)
   * - setup across the clocks, func SS
     - +84.0 ps on the worst path into the slave's read data (``sta.tsv``; the worst
       path of R37, +21.1 ps, no longer leads)
   * - hold, func FF
     - +5.9 ps, ``u_fence_sequencer.g_pc[6].g_bank[60].u_state.q[1]`` to
       ``g_pc[3].g_bank[4].u_state.q[2]/SI``
   * - hold, func TT
     - +14.8 ps, ``axi_awvalid`` to the write address's clock gate enable
   * - port skew, ``clk``, SS / TT / FF
     - 16.5 / 14.7 / 16.4 ps against 45 ps, 4,908 port registers
   * - port skew, ``axi_clk``, SS
     - 4.2 ps against 90 ps, 80 port registers
   * - static drop, VDD / VSS
     - 1.15% / 1.26% against 2.0%, at top-level clock leaf buffers
   * - power
     - 377.3 mW (the top with four copies), 104,256 placed cells in the top itself
   * - levels
     - ``ord_channel``: R39's report says PASS

The flow's own OpenRCX reading of the same top gave setup +20.6 ps and hold +6.0 ps.

Own checks on the build of d565b1d
----------------------------------

``make own-checks`` ran once more on the layouts that R39 and R40 signed off, beside
R40's last exception audit, and passed with the figures of the 278bae0 column above:
flat setup +16.3 ps (func SS) and hold +0.8 ps (func and shift FF, ``dram_rdata[1215]``
into ``u_channel_2/u_pc_0.u_return_merge.pin_data[191]``, whose register stands behind
the pin data clock gate, 57.7 ps after the path's launch reference at FF), SLVT 2.9% of
the whole die (partition 2.3%), idle 13.1% of full load (copies 16.7 to 16.9%), scan shift
through 8 and 40 chains, and 56 control outputs known after reset.

The layout pictures ``liard_ord_routed.png`` and ``ord_channel_routed.png`` are drawn
from these layouts (``make build/LEVEL/final.png``, scaled to 600 pixels high with
``convert -resize x600 -colors 256``).
