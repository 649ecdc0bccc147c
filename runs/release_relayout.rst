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
