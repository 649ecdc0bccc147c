Top: port skew and the reset's hold window on OpenRCX parasitics
================================================================

Two items were left after the hold stage on OpenRCX parasitics (R23, f51b0ba): sign-off's
clocks group had failed port skew at f132c6b by 0.6 ps (the reset port register 45.6 ps
before the core clock's mean at SS, against 45 ps), and flat timing on OpenRCX read
-1.6 ps of hold at FF from ``rst_n`` into the pulse register of pseudo-channel 5's host
strip. This record covers c5b81bb, which mends both in the project's own readings (R24).

Where the registers stand, by corner
------------------------------------

The mean clock arrival of the top's registers and of the partitions' registers, read flat
(the top's netlist with its four partition copies, OpenRCX parasitics of both levels, the
functional constraints, one corner a session), on the head's rebuilt layouts before the
change. The reading came from a scratch script beside the flat-timing run
(``mean_clock_arrival`` and the arrival of each register's clock pin, midway between early
and late); that script is not in the repository and is no project check:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (14,542)
     - partition registers (104,196)
     - all registers (the port budgets' mean)
   * - SS
     - 747.9 ps
     - 751.2 ps
     - 750.8 ps
   * - FF
     - 498.3 ps
     - 476.9 ps
     - 479.5 ps
   * - TT (at c5b81bb)
     - 590.0 ps
     - 576.3 ps
     - 578.0 ps

The clock balance brings the partitions level with the top at SS. At FF they stand 21 ps
ahead, since the chains in front of their clock pins and their own trees are mostly cell
delay, which falls to about 0.6 of its SS value at FF, while the top's long trunks are
largely wire, which does not scale with the corner (the top's latency falls to 0.67 of
its SS value). The budgets' mean is the partitions' in effect (88% of the registers).

Two consequences:

- Every input into a top register is launched, at FF, from a reference 19 ps earlier than
  the top's own mean, so its hold reads shorter flat than in the top's layout. At SS the
  two means lie only 3 ps apart, so the 30 ps over the budget that the earlier stages take
  for the inputs' setup (``input_setup_delays``) is far more than flat timing needs.
- Port registers of the top that sit late in its tree read up to 36 ps after the budgets'
  mean at FF, and those that sit early up to 38.5 ps before it at SS.

The reset's window: the stage at f51b0ba read 10.7 ps of setup on ``rst_n`` into the
pulse register's clock-gate enable (against 480 ps of input delay) and refused it a hold
buffer, which costs about 30 ps at SS. Flat timing, against the budget's 450 ps and the
budgets' mean, has more room than that.

Change (c5b81bb)
----------------

In ``flow/hold_eco.tcl`` on OpenRCX parasitics, settings in ``flow/liard_ord.cfg.tcl``:

- A port register (a register in the fan-out of an input or the fan-in of an output,
  clock gates left out) that stands more than ``rcx_port_skew_limit`` (36 ps) before its
  own clock's mean at SS or FF gets a clock buffer in front of its clock pin (about 20 ps
  at SS, 12 ps at FF): 77 registers, the reset port register (45.6 ps) and the scan head
  and tail flops (36.0 to 40.0 ps).
- The inputs' setup is read at 15 ps over the budget in this stage
  (``rcx_input_setup_delays``: host, reset and scan 465 ps, operations 375 ps).
- The scan inputs take the 26 ps hold margin of the operation, reset and scan-enable
  inputs (flat timing read -4.9 ps on ``scan_in[20]`` once its head flop was clocked
  later without it).
- Each hold buffer goes beside its endpoint's pin, one at a time, and is removed again if
  the endpoint's setup at SS falls under ``rcx_setup_reserve`` (3 ps). A buffer still costs
  about 30 ps at SS for 11 ps at FF on these reset paths.

Results
-------

.. list-table::
   :header-rows: 1

   * - reading
     - f51b0ba (R23)
     - c5b81bb (R24)
   * - top, OpenRCX and budgets: setup / hold
     - +19.6 / +5.9 ps
     - +23.8 / +6.2 ps
   * - flat on OpenRCX: setup (SS)
     - +13.0 ps
     - +17.7 ps
   * - flat on OpenRCX: hold (FF)
     - -1.6 ps (1.7 ps in all)
     - +2.2 ps (``dram_rdata[240]`` into ``u_channel_0``'s return merge pin register)
   * - flat port skew, worst port register against the mean (scratch reading)
     - 45.6 ps at SS (sign-off at f132c6b)
     - 38.5 ps (SS), 36.2 ps (FF), 32.1 ps (TT), against 45 ps
   * - hold buffers of the stage
     - 129
     - 204 (191 endpoints under 6 ps; 3 buffers removed again for setup)
   * - placed cells without taps, fill and decaps
     - 108,990
     - 109,146

Flat timing here is ``make flat-timing`` (all four mode and corner runs pass). The
stage's router check found no violation. The partition is unchanged (it sets none of
these settings), and its inputs are byte-identical to those that R20 signed off.

Own checks on the layouts of c5b81bb, each run by make here: flat timing (above), SLVT
share 4.9% of the whole die's cells (partition 4.9%), idle power of the whole die's
standard cells 12.9% of full load at TT, the floorplan and scan check (10 checks), scan
shift through all 48 chains (8 in the partition, 40 at the top). All pass.

The placed cells of the top at c5b81bb, from ``build/liard_ord/final.def`` by instance
name (the four partition copies count as one cell each):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - synthesized logic and registers
     - 50,155
   * - hold buffers of the tree and routed stages (``hold*``)
     - 23,954
   * - repair buffers for slew and capacitance (``load_slew*``)
     - 13,422
   * - port buffers (``input*``, ``output*``)
     - 11,533
   * - repair buffers for timing (``rebuffer*``)
     - 8,133
   * - clock tree (``clkbuf*``, ``clkload*``)
     - 1,504
   * - hold buffers of the OpenRCX stage (``hold_rcx*``)
     - 204
   * - scan port flops (``scan_head_flop*``, ``scan_tail_flop*``)
     - 121
   * - clock buffers of early port registers (``skew_rcx*``)
     - 77
   * - clock balance chains (``*_balance_*``)
     - 39
   * - partition copies
     - 4
   * - all, without taps, fill and decaps
     - 109,146
   * - tap cells / decaps / fill
     - 22,943 / 361,055 / 1,230,902

The README's picture, ``runs/liard_ord_routed.png``, is the finished top of c5b81bb:
``build/liard_ord/final.png`` from ``make final-liard_ord``, scaled with ImageMagick
(``convert final.png -resize x600 -colors 256``).

Not run at the time of writing: sign-off on the layouts of c5b81bb. Its whole top run
was started at 05:40 on 2026-12-24 (``-j 6``, ``--record``); its result is recorded
below when it ends.
