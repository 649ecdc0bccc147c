=====================
Liard-ORD integration
=====================

The top ``liard_ord`` is assembled from four copies of the hardened partition
``ord_channel`` around a spine of its own logic, with a host strip along the
bottom edge of the die. Each copy orders one channel, which is two
pseudo-channels. Settings and constraints below are those of the current
sources, with the late change and the RTL repairs. Their layouts were built at
d565b1d and again, byte for byte the same, by a clean ``make signoff`` at bbe1f01,
which signed off both levels (R41, R42). Measured
figures name their run, numbered as in the Runs table, or the layout they were
read from. Figures of earlier layouts (f132c6b to e1a49f4) stand where the current layout was not measured the same
way. Floorplan, grid, clock structure and budgets are the same in all of them.

Channel c's slice p is the top's pseudo-channel 2c + p, so a field of W bits
per pseudo-channel connects the partition's bits ``[W*p +: W]`` to the top's
bits ``[W*(2c+p) +: W]``. ``op_valid`` of channel c is the dispatch's one-hot
for pseudo-channels 2c and 2c+1, and the other ``op_`` fields are shared by
both slices. The ``host_`` bits are registered in the host strip and at
mid-spine in both directions. The ``op_``, ``fence_``, ``status_`` and
``config_`` signals and ``rst_n`` run between registers at the foot of the
spine and the partition pins with nothing but buffers in between, which keeps
the operation credit loop within ``OP_QUEUE_DEPTH`` (the plan, section
Operation queue). The ``dram_`` and ``eng_`` ports run from the die's side
edge straight to the partition pins opposite, across the side gap, through a
port buffer and no register.


Placement
=========

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 18 36

   * - instance
     - pseudo-channels
     - position
     - origin (um)
     - orientation
   * - ``u_channel_0``
     - 0, 1
     - lower right
     - 332.370, 87.360
     - R0 (DEF ``N``)
   * - ``u_channel_1``
     - 2, 3
     - lower left
     - 18.360, 87.360
     - MY (DEF ``FN``), mirrored about the y axis
   * - ``u_channel_2``
     - 4, 5
     - upper right
     - 332.370, 365.760
     - R0 (DEF ``N``)
   * - ``u_channel_3``
     - 6, 7
     - upper left
     - 18.360, 365.760
     - MY (DEF ``FN``), mirrored about the y axis

The origins are the lower-left corners of the placed outlines (133.92 x 267.84
um) as the top's DEF gives them, on a die of 484.65 x 635.85 um. The top's
floorplan script (``flow/floorplan_top.tcl``) places them from the core margin,
host strip, spine width and side gap in ``flow/liard_ord.cfg.tcl``. The spine
runs from x = 152.28 um to 332.37 um. Each row of copies is moved to a
multiple of 0.192 um in y, where the partition's M4 and M6 pin tracks meet the
top's, which leaves 10.56 um between the lower and upper pair.

Mirroring lets one abstract serve all four copies with the spine-side edge of
each facing the spine. It moves no pin along an edge, so pseudo-channel 0 owns
the upper half of both long edges in every copy.


Port budgets
============

Every partition input is registered at its pin and every output leaves from a
register. Budgets count from the mean clock arrival at the partition's own
registers, with 0 ps minimum delay, a ``BUFx2`` driver and a 4 fF load on every
port, and ``constraints/ord_channel_func.sdc`` and
``constraints/ord_channel_shift.sdc`` set exactly the figures below. After the
27 ps of setup uncertainty each budget leaves the partition at least 273 ps,
against its worst need of about 200 ps (a pin buffer, a short route and a
setup time or a clock-to-output).

The top's side of each path was estimated with static timing at SS on a
hand-built chain (the plan, section Port budgets, subsection Partition
budgets). It counts 75 ps for a top register's clock-to-output, 30 ps for a top
register's setup, 0.8 ps/um of repeated wire, 45 ps for a port buffer with up
to 40 um of route, and finally 30 ps for the balance allowed between the two
levels' registers. About 60 ps of margin is then added and the sum rounded up
to 10 ps. The DRAM and engine ports get 25 ps, because their route is short.

.. list-table:: Partition port budgets (``clk``, 900 ps in ``func``, 10 ns in ``shift``)
   :header-rows: 1
   :widths: 22 30 30 9 9

   * - group
     - ports
     - top side, estimate (ps)
     - ``func`` (ps)
     - ``shift`` (ps)
   * - host inputs
     - ``host_cmd_valid``, ``host_cmd``, ``host_wdata``
     - mid-spine register up to 350 um away, 75 + 280 + 30 = 385
     - 450
     - 450
   * - host outputs and read return
     - ``host_cmd_credit``, ``host_rdata_valid``, ``host_rdata``,
       ``host_rdata_spare``, ``host_rdata_tag``
     - to the mid-spine register, 280 + 30 + 30 = 340
     - 400
     - 400
   * - ``op_`` inputs
     - ``op_valid``, ``op_fence``, ``op_bank``, ``op_row_*``, ``op_col_*``,
       ``op_descriptor``
     - dispatch register at the foot, up to 500 um from an upper copy,
       75 + 400 + 30 = 505
     - 570
     - 570
   * - ``op_`` outputs
     - ``op_credit``, ``op_allocated``
     - to the dispatch, and for ``op_allocated`` on to the host strip, up to
       600 um, 480 + 30 + 30 = 540
     - 600
     - 600
   * - ``fence_`` inputs
     - ``fence_release_valid``, ``fence_release_bank``
     - as the ``op_`` inputs
     - 570
     - 570
   * - ``fence_`` outputs
     - ``fence_drained_*``, ``fence_retire_*``
     - as the ``op_`` outputs
     - 600
     - 600
   * - ``status_`` outputs
     - ``status_park``, ``status_forward``, ``status_tracking_error``,
       ``status_retire_error``
     - to the counters at the foot, as the ``op_`` outputs
     - 600
     - 600
   * - ``config_`` input
     - ``config_forward_enable``
     - register file at the foot, as the ``op_`` inputs
     - 570
     - 570
   * - ``rst_n``
     - ``rst_n``
     - last register of the reset pipeline at the foot, as the ``op_``
       inputs
     - 570
     - 570
   * - ``dram_`` and ``eng_``
     - every ``dram_`` and ``eng_`` port
     - the specification's 315 outside the die, then the top's port,
       315 + 45 + 30 = 390
     - 415
     - 4,100
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - the subsystem's scan ports, and 600 ps of spine in ``shift``
     - 450
     - 4,600

In ``func`` mode ``scan_en`` is held at 0, so the scan budgets there bound
nothing. In ``shift`` the DRAM and engine ports take the subsystem's 4 ns plus
100 ps, and every other group keeps its ``func`` figure, since it runs register
to register inside the top.

One set of budgets holds for all four copies, placed and mirrored, because the
copies share one abstract, one set of timing views and one set of constraints,
and the partition is signed off once. Each figure is therefore taken at the
farthest copy. The signals from the foot of the spine are budgeted for the
upper pair. The mid-spine registers sit level with the channel between the
pairs, within about 350 um of the host pins of every copy. Mirroring moves no
pin along the spine-side edge, so a left-hand copy sees the distances of its
right-hand twin, and the ``dram_`` and ``eng_`` ports stand on the die's side
edge beside each copy's own pins. The clock balance brings every copy's
registers to the top's mean (section Clocks). The conditions that the top's
layout keeps for these budgets are listed in the plan, section Port budgets.

The top's own ports carry the specification's budgets (the plan, section Port
budgets, table Top ports) in ``constraints/liard_ord_func.sdc`` and
``constraints/liard_ord_shift.sdc``.


Clocks
======

``clk`` has a 900 ps period. ``axi_clk`` (1800 ps) is ``clk`` divided by two
outside the block and rises with every second ``clk`` edge, so the two are
timed as related clocks. In ``shift`` mode both run at 10 ns. The partition
has a ``clk`` pin only.

The chip must deliver the ``axi_clk`` pin's rising edge within 25 ps of the
``clk`` pin's edge that it goes with, early or late, at SS and at FF. The
divider's clock-to-output and its buffers make ``axi_clk`` late by default, so
the chip either taps ``clk`` for the block after an equal delay or balances
both pins in its own tree. The top's functional constraints carry the window as
25 ps more setup and hold uncertainty on every path between the two clocks, and
the top's layout and sign-off time it so. The handed-over Liberty models the
ports only, so chip timing cannot check this window, and it must be met by
construction.

``clk`` enters at the foot of the spine. The top's tree of low-Vt buffers runs
up the spine on M4 to M7, its trunks at double width and spacing, to a leaf
buffer beside each copy. From there a chain of low-Vt ``BUFx4`` balance
buffers drives the copy's ``clk`` pin, an M4 pin at the middle of its
spine-side edge (133.92 um up the outline). Behind the pin the partition's
own tree reaches its registers and memories. The partition's mean register
latency behind the pin is written beside its views, in
``build/ord_channel/views/ord_channel_SS.latency`` and its TT and FF twins.

.. list-table:: Partition mean register latency behind ``clk`` (views of d565b1d)
   :header-rows: 1

   * - corner
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - latency (ps)
     - 264.67
     - 199.97
     - 163.64

Both levels count their port budgets from the mean register arrival, so the
copies' registers must see the top's own mean, within the 30 ps that the
budgets allow (the plan, section Port budgets). The tree builder balances the
top's registers against the latest sink in the partition's view, which leaves
the partitions early, so ``flow/clock_balance.tcl`` levels the two itself. It
lengthens each copy's buffer chain until the pin's arrival (midway between
early and late, at SS) plus the SS latency above meets the top's mean register
latency at SS, and pads ``axi_clk`` after its port to the same mean. A balance
buffer adds about 23 ps at SS, so each chain's buffers then take the Vt flavour
(SLVT, LVT or RVT) that brings the chain nearest its target, which moves the
pin in steps of about 4 to 7 ps without moving a cell. The chains are built and
trimmed at the tree stage and at global route, and trimmed once more on the
routed, extracted layout. In the build of f132c6b the copies stood within
1.4 ps of the 739.4 ps target at global route. Extraction then moved the top's
mean to 702.6 ps and the lower copies about 9 ps later than the upper ones, and
the lower pair's chains had no faster flavour left.

.. list-table:: Clock arrival after routing, extracted, layout of f132c6b
   :header-rows: 1
   :widths: 28 20 20 16 16

   * - clock point
     - SS, early : late (ps)
     - FF, early : late (ps)
     - registers against the top's mean, SS
     - same, FF
   * - ``u_channel_0/clk``
     - 434.6 : 488.9
     - 281.1 : 316.3
     - 8.8 late
     - 8.4 early
   * - ``u_channel_1/clk``
     - 435.8 : 490.4
     - 282.3 : 317.8
     - 10.1 late
     - 7.1 early
   * - ``u_channel_2/clk``
     - 427.2 : 480.3
     - 270.7 : 304.4
     - 0.8 late
     - 19.6 early
   * - ``u_channel_3/clk``
     - 427.6 : 480.8
     - 270.9 : 304.6
     - 1.2 late
     - 19.4 early
   * - top's ``clk`` registers, mean
     - 702.6
     - 458.8
     -
     -
   * - ``axi_clk`` registers, mean
     - 702.7
     - 424.4
     - 0.0
     - 34.4 early

A copy's registers lie at its pin's midway arrival plus its mean latency. The
balance is made at SS, and the copies' clock paths (the balance buffers and the
partition's own tree) speed up more at FF than the top's tree, whose delay is
more wire, so the copies lie earlier than the top's registers at FF. A top
that places the copies again must keep them within the 30 ps at both corners.

Flat timing reads every port against the mean of all registers, the copies'
included. To cover that, the top's layout repairs its inputs on ``clk`` for
more hold than their 0 ps budget: 10 ps for the host, operation, reset and scan
inputs (all but chain 39's), and 14 ps for the DRAM and engine inputs, whose
registers in the lower copies stand 12 to 13 ps after the upper copies' at FF
(``input_hold_margins`` in ``flow/liard_ord.cfg.tcl``). The repair keeps its
own 8 ps in hand at the tree stage and 4 ps after routing. The host, reset and
scan inputs are also repaired against 480 ps of input delay and the operation
inputs against 390 ps (30 ps over their budgets), and the scan outputs ask for
10 ps of hold. These margins live in the top's layout settings only, and the
constraints handed over keep the budgets.

The figures above are on the layout tool's own extraction. OpenRCX, which
sign-off uses, reads the top's long clock trunks slower, and puts the top's
mean register arrival 45 ps later at SS (747.6 against 702.6 ps at f132c6b).
From f51b0ba a stage after detailed routing extracts the top with OpenRCX,
trims the chains of ``axi_clk`` and the copies to that mean again (all within
1.8 ps) and repairs hold on those parasitics (``flow/hold_eco.tcl``, record
``top_rcx_hold.rst``). An integrator who times the top must use OpenRCX
parasitics, or expect the clock arrivals to move by that much.

Balanced at SS, the copies' registers stand 21 ps ahead of the top's at FF
(476.9 against 498.3 ps on OpenRCX parasitics), since the chains in front of
their clock pins are mostly cell delay and the top's trunks largely wire. The
budgets' mean, which counts every register, therefore lies 19 ps before the
top's own at FF and 3 ps after it at SS. The same stage reads the top's
outside inputs against that (26 ps of extra hold margin on the operation,
reset and scan inputs, setup at 15 ps over the budget), and clocks the port
registers that stand more than 36 ps before their clock's mean one buffer
later (77 registers, record ``top_port_skew_window.rst``). Flat timing on
OpenRCX parasitics at c5b81bb reads setup +17.7 ps at SS and hold +2.2 ps at
FF (R24).


Resets
======

Both resets are active low and synchronous, because the kit's scan flops have
no asynchronous reset. The interface specification gives the behaviour in
section Resets and its subsections What each reset does and Minimum lengths,
and the plan, section Resets, derives the lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - reset
     - clock
     - minimum low
     - what it clears
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - The whole core domain. Every entry becomes FREE, every queue empty,
       every bank returns to host mode, the registers take their reset
       values, and commands and operations in flight are lost. The host
       strip, ``op_allocated`` and ``op_ready`` take it straight from the
       port, so no operation is taken after the edge that samples it low,
       the rest
       of the top after three registers, each copy registers it at its pin
       and each pseudo-channel adds a stage. The DRAM core and the engines
       share it at the port.
   * - ``axi_rst_n``
     - ``axi_clk``
     - 2 ``axi_clk`` cycles
     - The AXI4-Lite slave only. The core domain and its traffic carry on.
       A read or write that the slave has taken is handed to the register
       file at the edge of its take, so it is performed even when this reset
       follows at the next edge.

The partitions see ``rst_n`` only, as a ``clk`` input with the 570 ps budget
above. If edge r is the first ``clk`` edge that samples ``rst_n`` high at the
top's port, the first ``host_cmd_credit`` pulse reaches the port after edge
r + 7 (the interface specification, section Ports during and after a reset).


Supplies
========

Each copy draws 75.64 mW in the workload window, 51.9 mW of it the memories'
assumed figures (R17, layout of 2b59cf3). With four copies the die drew
369.5 mW in R18.

The partition has rails on M1 and M2 and straps on M5 and M6. Its supply pins
are pads of 0.96 um on its M6 straps, one under each of the top's M7 straps,
so the top hands the current over across the whole partition rather than at
one column (``supply_pin_pads`` in ``flow/ord_channel.cfg.tcl``, drawn by
``flow/pdn.tcl``).

.. list-table:: Partition supply pins (LEF, in the partition's own coordinates)
   :header-rows: 1

   * - net
     - pads
     - x of the pad centres (um)
     - size (um)
   * - ``VDD``
     - 984
     - 5.155 + k x 5.44
     - 0.96 x 0.288, on M6
   * - ``VSS``
     - 1008
     - 2.435 + k x 5.44
     - 0.96 x 0.288, on M6

.. list-table:: The top's grid over the partitions (``flow/liard_ord.cfg.tcl``)
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
     - note
   * - M7
     - vertical
     - 0.288
     - 5.44
     - VSS at x = 2.965 + k x 5.44 um and VDD 2.72 um on, with vias to
       every pad below
   * - M8
     - horizontal
     - 1.6
     - 10.8
     -
   * - M9
     - vertical
     - 1.6
     - 10.8
     - fed at the bumps

The M7 pattern is symmetric about the die's centre line (x = 242.325 um), so a
placed copy at x = 332.37 um and a mirrored one at 18.36 um both see a strap of
the right net over every pad. The grid stage checks every pad of every copy
and stops on a miss. At f132c6b it reported 7,968 pads under a strap of their
net and none missed. A different placement of the copies must keep that
check.

The specification allows 3% static drop per rail. The partition takes 1.0%,
from its rails to its M6 pads, and the top 2.0%, from the bumps to those pads.

.. list-table:: Static drop
   :header-rows: 1

   * - share
     - limit
     - VDD
     - VSS
     - run
   * - partition
     - 1.0%
     - 0.68%
     - 0.70% (4.9 mV)
     - R17, layout of 2b59cf3
   * - top, each copy at 75.64 mW
     - 2.0%
     - 1.18% (8.3 mV)
     - 1.14% (8.0 mV)
     - R18, layout of 8307c5a
   * - top, each copy at 75.64 mW
     - 2.0%
     - 1.11% (7.8 mV)
     - 1.06% (7.4 mV)
     - R22, layout of f132c6b (sign-off's whole run)
   * - top, each copy at 75.64 mW
     - 2.0%
     - 1.11% (7.8 mV)
     - 1.06% (7.4 mV)
     - R27, layout of 98bb238 (sign-off's whole run, SIGNOFF PASS)
   * - partition after the late change
     - 1.0%
     - 0.68% (4.8 mV)
     - 0.70% (4.9 mV)
     - R30, ``make signoff`` at e1a49f4
   * - top after the late change, each copy at 77.01 mW
     - 2.0%
     - 1.09% (7.7 mV)
     - 1.05% (7.3 mV)
     - R31, ``make signoff`` at e1a49f4

The layouts from f03bdba to 98bb238 keep the grid that R18 judged and change
only buffers on the top's port and clock paths and, at 98bb238, the top's fill.


Bumps
=====

The bump map is not part of the design, and sign-off assumes one. Each supply
has a bump every 50 um in x and y, in rows from y = 25 um. VDD's bumps stand at
x = 25 + 50k um and VSS's half a pitch along the row, at x = 50 + 50k um.
Sign-off models each bump as a pad of 16 um over the nearest M9 strap of its
net and feeds that strap at nine points 2 um apart along the pad. On the
layout of f132c6b that is 130 VDD bumps and 117 VSS bumps.
``scripts/bump_sources.py`` reads the M9 straps from the top's DEF and writes
these feed points as the ``[power]`` sources of ``signoff/liard_ord.toml``.
The sources there match the M9 straps of f132c6b. A real bump map must be
written into those sources in the same way, and the top's drop judged again.


Scan
====

Every flop is a scan flop, and the chains are stitched by location after
global placement, each within one clock domain. The RTL ties ``scan_out`` low
at both levels. Both levels shift at 100 MHz (10 ns, ``shift`` mode, with
``scan_en`` high). The lengths below are those of the layout's scan reports at
f132c6b.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - level
     - chains
     - ports
     - flops per chain
   * - ``ord_channel``
     - 0 to 7, on ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - 3,256 (chains 0 to 6), 3,249 (chain 7)
   * - ``liard_ord``, through the copies
     - 0 to 31, chain 8c + i is copy c's chain i
     - ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``
     - 3,258 (i = 0 to 6), 3,251 (i = 7)
   * - ``liard_ord``, its own
     - 32 to 38 on ``clk``, 39 on ``axi_clk``
     - as above
     - 2,069 (32 to 37), 2,064 (38), 80 (39)

Every top chain starts and ends in a scan flop beside its port at the foot of
the spine. That flop takes the same net on D and SI, so it adds one bit at each
end whether ``scan_en`` is high or low, and the long wires to the upper copies
run from flop to flop in both modes. A chain through a copy therefore has two
more flops at the top's ports than in the partition, and the copy's
``scan_out`` pin drives the route down the spine through a buffer of the top.
The longest chain takes 3,258 shift cycles. Chain 39's ports are timed on
``axi_clk``, and the other scan ports on ``clk``. The top's scan ports carry
4,000 ps in ``shift`` and the partition's 4,600 ps (section Port budgets).

The project's shift test passed through all 48 chains on the layouts of
f132c6b (R21).


Memories
========

Each copy holds six ``fakeram7_64x256`` and two ``fakeregfile_64x64`` from the
ASAP7 platform. Their Liberty is typical only and is read at every corner, so
the constraints derate their cells by 10% early and late instead of the 5% of
every other cell. They have no layout, so the GDS holds them as empty cells,
and sign-off's DRC and LVS take them as their LEF pins (R13, R17).

The following therefore rest on assumed memory views and are estimates: every
slack of a path that starts or ends at a memory, including the partition's
sign-off (R17) and flat timing (R19), the clock latency behind the partition's
pin, where the memories' clock pins hang on the register tree, the power of
75.64 mW per copy (51.9 mW of it the memories') and the static drop at both
levels that follows from it. The partition's port timing does not pass through
a memory, because every port is registered.


Views handed over
=================

``make handoff-ord_channel`` and ``make handoff-liard_ord`` build a level to its
finished layout and views and copy the following into ``build/LEVEL/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``LEVEL.gds``
     - the finished layout after fill. The top's holds the copies, merged from
       the partition's GDS. The memories are empty cells.
   * - ``LEVEL.lef``
     - abstract with the outline, the pins (signal pins on M4 and M6 for the
       partition) and blockages on every layer used. The partition's shows
       its supply pads.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model of the ports, one corner a session. The arcs count from
       the clock pin, so they hold the level's own tree.
   * - ``LEVEL.v``
     - the routed netlist. The top's instantiates ``ord_channel`` as a block.
   * - ``LEVEL.spef``
     - parasitics from one OpenRCX extraction with the platform's only rules
       file, as sign-off extracts, not one per corner. The top's covers its
       own nets, not the copies'.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of both modes, with the budgets above

The partition's LEF and Liberty come from its routed database before fill,
the top's from its finished one. Both are written from a copy of the
constraints without driving cells and derates, because the level that reads
them applies both again.

``make handoff`` copies these files for both levels into ``build/LEVEL/handoff``,
with the finished database (``LEVEL.odb``) besides. The following are not
handed over:

* the DEF, which stays in ``build/LEVEL``,
* the partition's ``*.latency`` files, which the top's clock balance reads
  (their values are in section Clocks),
* the memories' LEF and Liberty, which come from the ASAP7 platform,
* the sign-off command's ``/opt/signoff/sdc.tcl``, which every SDC sources for
  its reference to the mean clock arrival.


Open items
==========

* Both levels are signed off by a clean ``make signoff`` at bbe1f01 (R41 and R42,
  ``runs/clean_signoff_bbe1f01.rst``), on layouts equal to those of d565b1d. Thin
  margins: the top's hold at sign-off is +5.9 ps at FF, and flat
  timing on OpenRCX parasitics reads hold +0.8 ps at FF on a DRAM read data input
  into a copy's pin register, so a chip that drives those inputs earlier than their
  hold budget allows has no room.
* The chip must hold the ``axi_clk`` pin within 25 ps of the ``clk`` pin (section
  Clocks).
* The partition alone idles at 16.7 to 16.9% of full load at TT, above the 15%
  target, which the whole die meets at 13.1% (the project's idle power check in the
  clean ``make signoff`` at bbe1f01).
* The memory views are assumed (section Memories), and the bump map is
  assumed (section Bumps).
