Static drop: supply pads under the top's straps
==============================================

The top's whole run of ``top_signoff_partition_power.rst`` failed static IR drop alone,
at 3.59% (VDD) and 3.37% (VSS) against the top's 2.0% share, with each partition
drawing its signed-off 76.0 mW. We read that run's ``ir/VDD.tcl``, ``VDD.current.csv``
and ``VDD.voltage.csv`` to find where the 25.2 mV builds up, changed the grid of both
levels, and ran the partition whole and the top's ``power,ir`` group again.

Where the drop came from
------------------------

The drop solver joins a hardened block's supply terminal to the centre of each of its
pin shapes and feeds the block's current in there. The partition's VDD pins were 41
whole-width M6 straps, so every centre lay on one column at the partition's middle
(x = 399.33 um for the right-hand copies). In ``VDD.current.csv`` the 82 M6 segments
that leave that column in ``u_channel_0`` and ``u_channel_2`` carry 108.5 mA, one
partition's current (``"u_channel_2" "0.07596254317879027"`` W in ``VDD.tcl``)::

   M6,397.3600,220.0560,M6,399.3300,220.0560,1.498e-03
   M6,399.3300,220.0560,M6,408.2400,220.0560,8.916e-04

Each such node sat 1.97 um and 8.91 um along a 0.288 um M6 strap (1.32 ohm/um) from
the nearest M7 straps. The budget of the worst point, ``u_channel_2`` at
(399.33, 498.456), by segment:

.. list-table::
   :header-rows: 1

   * - segment
     - from the files
     - drop
   * - bumps, M9 and M8 to the M7 straps beside the partition
     - top cells beside it (``u_channel_2_balance_route_0``) at 0.6985 V
     - about 1.5 mV
   * - M7 straps over the partition, 0.544 um (0.74 ohm/um); the strap next to the
       column takes 45.7 mA through its V6 vias, 15.8 mA the next
     - segments of that strap between M8 crossings carry 0.5 to 1.9 mA, 2 to 4 mV each
     - about 12 mV
   * - M6 pins from the injection column to the straps
     - 1.50 mA over 1.97 um and 0.89 mA over 8.91 um
     - 3.9 to 10.5 mV
   * - total at the partition's terminal
     - ``u_channel_2,VDD,M1,399.3300,498.4560,0.674841``
     - 25.2 mV (3.59%)

So the drop was set by the current coming in at one column of nodes and spreading
along thin M6 and two or three M7 straps, not by the bumps: those already lay over the
partitions as well as the spine, one per rail every 50 um.

Fix
---

- The partition's supply pins are now pads of 0.96 um on its M6 straps, one under
  each of the top's M7 straps, so the current comes in where the top really joins the
  partition, spread over its whole area (``flow/pdn.tcl``, ``supply_pin_pads``). The
  straps themselves stay whole inside the partition.
- The top's M7 straps alternate VSS and VDD every 2.72 um, 0.288 um wide, symmetric
  about the die's centre line, so the placed and the mirrored copies see a strap over
  every pad (the derivation is in ``flow/liard_ord.cfg.tcl``). The grid stage checks
  every pad of every copy and stops on a miss: on the first build with whole-width pins
  it reported 332 missed; now ``partition supply pads under a M7 strap of their net:
  7968, missed: 0``.
- The top's M8 and M9 straps stand every 10.8 um instead of 21.6; the bump sources in
  the top's sign-off configuration were generated again from the new M9 straps.
- The partition's M5 straps stand every 4.32 um instead of 6.48, since its own worst
  point had been a large clock buffer whose current ran along the M1 and M2 rails.

A first round put the pads every 10.88 um, under M7 straps of 0.544 um. The partition's
own run then failed its 1.0% share at 1.04% (``7.25 mV at u_pc_1.u_descriptor_ram.u_macro``):
the descriptor memory's current ran up to 5.4 um along M6 to the nearest pad. Halving
the pad pitch took it to 0.68%.

Results
-------

.. list-table::
   :header-rows: 1

   * - level and rail
     - limit
     - before (R13, R15)
     - pads every 10.88 um
     - pads every 5.44 um
   * - partition VDD
     - 1.0%
     - 0.97%
     - 1.04% (fail)
     - 0.68%
   * - partition VSS
     - 1.0%
     - 0.89%
     - 0.91%
     - 0.70%
   * - top VDD
     - 2.0%
     - 3.59% (fail)
     - not run
     - 1.18% (8.3 mV)
   * - top VSS
     - 2.0%
     - 3.37% (fail)
     - not run
     - 1.14% (8.0 mV)

Partition figures are from its whole runs with ``--record`` (commits b7fa406 and
2b59cf3, the second in ``partition_pads_signoff.rst``); the top's from
``signoff run signoff/liard_ord.toml --only power,ir`` on the layout of 8307c5a.
In that run each partition drew its own run's 75.64 mW (``each ord_channel counts with
the 75.64 mW of its own run``) and the die 369.5 mW. The partitions' terminals now sit
2.2 to 2.3 mV down; the worst points are top cells in the host strip just below the
right-hand lower partition (``_065199_`` at 346.3, 85.6 um, and ``load_slew155344`` for
VSS). The run ended SIGNOFF FAIL only because the pending row for the old figure was
still listed (``nothing fails under the pending row liard_ord:ir: remove the row``);
the row is removed. An earlier try of the same groups, made while the partition's run
was going on, found no partition power and drew 0 W for the copies (1.01% and 0.97%);
that figure is withdrawn.

Fill
----

The same round fills the rows with decap cells before the two smallest fillers. The
top held 4.9 million fill cells, which every check of the routed layout reads (the
router's checker took 4.6 hours of the top's whole run), and now holds 1.22 million.
Decap cells have no Liberty, so power and drop are unchanged by them.

Placed cells of the top
-----------------------

Synthesis gives the top 50,172 cells. The layout of 8307c5a holds, by the names that
each step gives its cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - logic from synthesis, some resized
     - 50,119
   * - repair buffers (slew, capacitance, long wires across the spine)
     - 22,720
   * - hold buffers (mostly on port paths, see the input margins in the top's settings)
     - 22,332
   * - port buffers, one on every port
     - 11,518
   * - clock tree and the partitions' balance chains
     - 1,560
   * - scan chain heads, tails and port buffers
     - 120
   * - taps (sign-off's placed cells leave them out)
     - 22,943

That is 108,369 placed cells without taps, against 110,093 in the layout of c3754a8,
where hold buffers were 26,256.

Hold margins
------------

The partition's hold repair keeps 10 ps in hand (was 6) and the top's 8 ps, 4 ps after
routing (was 2 and 0). The spread that sets them: with 6 ps the partition's own sign-off
read +2.6 ps, the top's sign-off +0.7 ps (a scan hop in the spine, through the
partition's views) and flat timing +2.5 ps, and the late change brings new views. The
partition now reads +8.1 ps at its own sign-off with 11,867 hold buffers; the top's flow
reads +5.8 ps after routing, with 22,332 hold buffers against 26,256 before, since the
host inputs no longer take the whole margin on top of their own.

Flat timing
-----------

``make flat-timing`` on the layouts of each step of this round (the top with its four
partition copies, both extracted):

.. list-table::
   :header-rows: 1

   * - layouts
     - SS setup
     - FF hold
   * - c3754a8 (before this round)
     - +9.6 ps
     - +2.5 ps
   * - b7fa406, first top build (inputs 16 ps of hold margin)
     - +7.8 ps
     - -10.6 ps (532 registers at the lower partitions' far edge)
   * - 2b59cf3 (DRAM and engine inputs 30 ps)
     - -21.8 ps (73 host-input registers)
     - +3.9 ps
   * - 8307c5a (all inputs 10 ps, host inputs timed against 480 ps)
     - -16.5 ps (510 ps in all)
     - -4.1 ps
   * - f03bdba (host, reset and scan inputs timed against 480 ps, operation inputs
       against 390 ps, scan outputs 10 ps of hold)
     - +34.0 ps
     - -8.4 ps (131 DRAM-side registers of ``u_channel_0``, 352.6 ps in all)

The host inputs carry chains of hold buffers, put on at the clock tree against the top's
own mean clock arrival; the flat reading's mean, with the partitions' registers in it,
lies about 28 ps later at SS, so the same chains cost more setup there than the layout
sees. Timing the inputs with the least setup to spare against 30 ps more bounded those
chains, and flat setup passes at f03bdba. What is left is hold at FF on the DRAM-side
inputs of one copy: in the flow's own extracted reading of that layout the copies' clock
pins arrive at (early:late, ps)::

   SS u_channel_0/clk 457.183 514.195      FF u_channel_0/clk 289.470 325.776
   SS u_channel_1/clk 435.485 490.143      FF u_channel_1/clk 277.235 312.330
   SS u_channel_2/clk 444.239 499.328      FF u_channel_2/clk 278.333 313.011
   SS u_channel_3/clk 443.861 498.930      FF u_channel_3/clk 277.856 312.492

This record first put the spread down to detailed routing, after levelling within 1 ps
at global route. That was wrong: the global-route log of the same layout shows the copies
already 20 ps apart there (735.0 to 755.5 ps against 744.1 ps), since the balance adds
whole buffers of about 23 ps. The cause and the fix are in ``clock_trim.rst`` (R21).

The layout of f03bdba holds 101,000 placed cells without taps (16,096 hold buffers,
21,575 repair buffers, 11,533 port buffers) and 1.60 million fill cells; its grid is the
one that R18 judged.
