==============
Liard-ORD plan
==============

Liard-ORD orders the host's commands against near-bank operations for four
channels (eight pseudo-channels) of an HBM4 base die. A host READ or WRITE that
falls inside the bank, rows and columns of an operation in flight is parked
until that operation retires, a READ of a finished operation's result can be
answered from a copy of the result, and every other command passes straight on
to the DRAM core. It is built in ASAP7 for a 900 ps clock at the SS corner.

The design has two levels. The partition ``ord_channel`` orders one channel
(two pseudo-channels) and is placed four times. The top ``liard_ord`` holds the
spine that carries the host traffic to the partitions, operation dispatch, the
bank-mode fence sequencer, the reset pipeline and the AXI4-Lite registers. What
is seen at the ports and registers of both levels is specified in the interface
specification. This document gives the sizes, floorplan, clocking, budgets and
targets, and derives the main figures. Unless a figure is marked as measured,
it is a hand estimate.

.. list-table:: Names
   :header-rows: 1
   :widths: 40 60

   * - item
     - name
   * - top level (module and sign-off name)
     - ``liard_ord``
   * - partition (module and sign-off name)
     - ``ord_channel``, instances ``u_channel_0`` to ``u_channel_3``
   * - pseudo-channel slice inside the partition
     - ``ord_pseudo_channel``, instances ``u_pc_0`` and ``u_pc_1``
   * - sizes
     - package ``ord_pkg``
   * - clocks
     - ``clk`` (900 ps) and ``axi_clk`` (1800 ps)
   * - resets
     - ``rst_n`` (core) and ``axi_rst_n`` (AXI4-Lite), both active low and
       synchronous
   * - modes
     - ``func`` and ``shift``

Channel c holds pseudo-channels 2c and 2c+1. Every SRAM is reached through
``ord_sram_64x256`` or ``ord_sram_64x64_2p`` and every clock gate through
``ord_clock_gate``.


Sizes
=====

The sizes below are set in ``ord_pkg``. ``TRACKED_OPS`` is the one sizing
parameter of the specification (accepted range 12 to 36). It is planned at 32
and is set once from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - parameter
     - value
     - what it sizes
   * - ``TRACKED_OPS``
     - 32
     - range-table entries and wait-queue slots per pseudo-channel
   * - ``INTAKE_DEPTH``
     - 8
     - intake buffer and host credits per pseudo-channel
   * - ``OP_QUEUE_DEPTH``
     - 8
     - operation queue and operation credits per pseudo-channel
   * - ``FORWARD_QUEUE_DEPTH``
     - 8
     - forward tokens per pseudo-channel
   * - ``READ_TAG_DEPTH``
     - 32
     - READs outstanding at the DRAM core per pseudo-channel
   * - ``DRAM_CREDITS``
     - 8
     - commands the DRAM core buffers per pseudo-channel
   * - ``CHANNEL_SCAN_CHAINS``, ``TOP_SCAN_CHAINS``
     - 8, 8
     - scan chains per partition and in the top (40 at the top's ports)

The derivations count clock edges. Edge 0 is the edge at which the first
register of the loop loads.

Intake buffer
-------------

The host holds one credit per intake slot and gets it back when its command
passes the match stage. To stream one command per cycle, the host must get a
credit back no later than it runs out. The loop is:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - 0
     - host command loads the host strip input register (credit spent)
   * - 1
     - mid-spine register
   * - 2
     - partition intake register
   * - 3
     - match stage, which releases the slot
   * - 4
     - credit register at the partition's output pin
   * - 5
     - mid-spine register (return direction)
   * - 6
     - host strip output register, ``host_cmd_credit`` at the port
   * - 7
     - the host reacts within the port budgets, and its next command loads the
       host strip input register

A credit is out of the host's hands for 7 cycles, so 7 credits keep the port
busy every cycle. ``INTAKE_DEPTH`` = 8 covers this with one spare, which also
covers a match stage split in two if placed timing calls for it. A second spine
stage in both directions would add two edges and need a depth of 9.

Operation queue
---------------

The dispatch in the top holds one credit per operation-queue slot of each
pseudo-channel, and ``op_ready[p]`` is high while pseudo-channel p has one. The
dispatch and partition signals (operation, fence, status and configuration)
run between the foot of the spine and the partition's pins without a mid-spine
register, so the loop is:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - 0
     - an operation leaves its slot for the match stage
   * - 1
     - ``op_credit`` register at the partition's output pin
   * - 2
     - credit counter in the dispatch
   * - 3
     - ``op_ready`` register at the top's pins
   * - 4
     - the issuer reacts, and the operation loads the top's ``op_`` input
       registers
   * - 5
     - dispatch register (pseudo-channel decode and fence look-up)
   * - 6
     - partition ``op_`` input registers
   * - 7
     - the operation is written into the freed slot

The loop is 7 cycles, so ``OP_QUEUE_DEPTH`` = 8 lets operations stream to one
pseudo-channel at one per cycle with one spare. A mid-spine register on these
signals would add two edges, and is why they have none.

DRAM credits
------------

The partition spends a DRAM credit for every command it sends (READ, WRITE or
LAUNCH) and gets it back when the DRAM core takes the command out of its
buffer. We assume that the DRAM core registers its inputs and its credit
output. A credit spent at edge 0 (command register) is in the core's buffer at
edge 1, leaves it at edge 2 at the earliest, reaches the partition's
``dram_cmd_credit`` register at edge 3 and the credit counter at edge 4, and
can send a command at edge 5. ``DRAM_CREDITS`` = 8 covers the 5-cycle loop and
leaves three commands of buffering for cycles in which the DRAM core cannot
take a command out.

Read tags
---------

The tag of every READ sent to the DRAM core waits in an in-order tag queue
until its data comes back. The tag is pushed when the READ loads the command
register (edge 0) and popped when its data loads the ``dram_rdata`` register.
With a DRAM core that samples the READ at edge 1 and drives its data from a
register L cycles later, the pop is at edge L + 2. Reads stream at one per
cycle while L + 2 is at most ``READ_TAG_DEPTH``, and one slot is kept for the
registered full flag, so 32 covers a DRAM core read latency of up to 29 cycles
(26 ns). The partition stops sending READs while the queue is full. This costs
rate, never data. The testbench's DRAM core model must stay within that latency
for the intake rate target.

Note that the DRAM credits do not bound the outstanding reads, because a credit
comes back when the command leaves the DRAM core's buffer and not when its data
returns. The tag queue is the bound.

Forward queue
-------------

DRAM read data has no back-pressure and takes the return port first. A forward
therefore waits as a token (entry, beat, tag) and reads the result bank only in
a cycle in which the return port is free, with a two-beat skid for DRAM data
that arrives after the read. With the port free, a token spends one cycle in
the queue and one slot is held back for the registered full flag. 8 tokens
therefore absorb a run of about six back-to-back DRAM returns while forwards
arrive at one per cycle, and any longer run at a lower forward rate.

The depth cannot cover every case, because DRAM returns can hold the port for
as long as reads are outstanding (up to 32). Resolve then stalls for the
excess. The specification's intake rate is stated for independent commands
without operations, and its forward latency without contention, so neither
target depends on this depth.


Pipelines and latency
=====================

The forwarded read is the longest designed path from the host port back to the
host port. Counted in edges after the command is sampled at the top's port:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - register
   * - 0
     - host strip input register (top, at the pins)
   * - 1
     - mid-spine register (top)
   * - 2
     - partition intake register, bypassing an empty intake buffer
   * - 3
     - match stage, hit vector registered
   * - 4
     - resolve stage, forward decision and result-bank address registered
   * - 5
     - result-bank SRAM read
   * - 6
     - SRAM data registered
   * - 7
     - return merge, partition output register
   * - 8
     - mid-spine register, return direction (top)
   * - 9
     - host strip output register, data at ``host_rdata``

That is 9 cycles against the specification's limit of 12. The three spare
cycles can take a second spine stage or a split match stage if placed timing
calls for one.

The other timed requirement is the retire-to-issue cycle. A retire is
registered at the partition's pin as a one-hot entry vector, and a waiter that
it frees loads the DRAM command register at the next edge. That cycle holds
only the matrix column clear, the ready reduction over the slots, a
fixed-priority pick, the 48-bit command multiplexer and the wait-queue SRAM
address, since the slot-to-slot order is registered when a command parks. We
estimate about 13 cell stages, or about 785 ps at SS in RVT. Done as one cone
from the retire's entry index it would be about 26 stages and miss at SS even
in LVT. A parked WRITE's data comes from the SRAM read that its grant starts,
which is why write data on the DRAM port follows its command by exactly one
cycle. The match stage (the command's bank, row and column fanned out to the
32 entries of its pseudo-channel, with two 16-bit and two 6-bit magnitude
compares and a 6-bit equality each) is about 11 stages, about 490 ps at SS in
RVT.


Floorplan
=========

Two mirrored pairs of partitions stand either side of a vertical spine that
rises from a host strip along the bottom edge of the die. Each partition is a
2:1 rectangle standing on its short edge. Its spine-side long edge carries the
host, return, operation, fence, status, configuration, clock, reset and scan
ports, and its other long edge carries the DRAM and engine ports, which face
the TSV fields at the die's left and right edges. The right-hand partitions
are placed R0 and the left-hand ones MY, so one abstract serves all four.
Pseudo-channel 0 owns the upper half of both long edges and pseudo-channel 1
the lower half, with pins in the order in which the logic uses them.

::

    +-------------------------------------------------------------+
    |   +-------------+                       +-------------+     |
    |   | u_channel_3 |                       | u_channel_2 |     |
    |   |  MY  pc 6,7 |         spine         |  R0  pc 4,5 |     |
    |   |             |                       |             |     |
    |   +-------------+  mid-spine registers  +-------------+     |
    |   +-------------+                       +-------------+     |
    |   | u_channel_1 |                       | u_channel_0 |     |
    |   |  MY  pc 2,3 |                       |  R0  pc 0,1 |     |
    |   |             |  dispatch, fences,    |             |     |
    |   +-------------+  registers, reset     +-------------+     |
    |   host strip: port registers and buffers                    |
    +-------------------------------------------------------------+
       host, operation, AXI4-Lite, clock, reset and scan pins

The dispatch, fence sequencer, reset pipeline, register file and AXI4-Lite
slave sit at the foot of the spine. The mid-spine registers sit at the middle
height of the spine, level with the channel between the lower and upper pair.

Port counts
-----------

The widths come from the port tables of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - group (per partition)
     - in
     - out
     - total
   * - host commands, write data, credits and read return
     - 610
     - 540
     - 1,150
   * - operations (``op_``)
     - 117
     - 4
     - 121
   * - fences (``fence_``)
     - 14
     - 28
     - 42
   * - status and configuration
     - 1
     - 8
     - 9
   * - clock, reset and scan
     - 11
     - 8
     - 19
   * - **spine-side edge**
     -
     -
     - **1,341**
   * - DRAM core (``dram_``)
     - 524
     - 610
     - 1,134
   * - engines (``eng_``)
     - 546
     - 0
     - 546
   * - **TSV-side edge**
     -
     -
     - **1,680**

Partition pins go on M4 and M6 at twice the track pitch (0.096 um and 0.128
um). A 266 um edge then has 2,771 + 2,078 = 4,849 sites, so the spine side uses
28% and the TSV side 35%. The die's bottom edge has M5 and M7 pins at twice the
pitch, 8,823 sites over 484 um, of which the top's 4,939 ports use 56%.

Partition outline
-----------------

The partition's outline follows from its cell area at the specification's 62%
utilization and a 2:1 shape. The macro area is exact. The cell figures are the
estimate, to be replaced by the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 13 17 13 17 18

   * - source
     - cells
     - cell area (um2)
     - macros (um2)
     - core area at 62% (um2)
     - outline 2:1 (um)
   * - estimate
     - 68,000
     - 10,000 to 12,000
     - 9,804
     - 31,900 to 35,200
     - 127 x 253 to 133 x 266
   * - **first synthesis** (filled in by the layout team)
     - not yet run
     - not yet run
     - 9,804
     - not yet run
     - not yet run

The cell area includes scan. The estimate is about 17,000 flops before the
intake buffers, which add about 4,900 (8 slots of 305 bits in each
pseudo-channel). Core area is (cells + macros) / 0.62 and the width is the
square root of half of it. With hold buffers at the SRAM inputs the placed
count may come near 100,000 cells, close to the 110,000 cells that sign-off
fits on one level, so the first synthesis also decides ``TRACKED_OPS``.

The macros are 6 x ``fakeram7_64x256`` (33.25 x 46.8 um) and 2 x
``fakeregfile_64x64`` (8.36 x 28.0 um), 9,804 um2 in all.

Spine width
-----------

The spine is set by its vertical tracks. Counting half of M3, M5 and M7
(pitches 0.036, 0.048 and 0.064 um) gives (27.8 + 20.8 + 15.6) / 2 = 32 usable
tracks per um. Every spine-side partition pin starts at the spine's foot,
because the host bits come from the host strip and the control signals from the
logic at the foot. That is 4 x 1,341 = 5,364 wires, or 168 um. We make the
spine 180 um wide, which leaves about 7% for the clock tree and the
mid-spine register fan-out. Above the lower pair 2 x 1,341 = 2,682 wires
continue, which need 84 um. The spine keeps 180 um over its full height
because the partition columns are straight, and the upper part takes the clock
tree and supply straps.

Host strip height
-----------------

The die's bottom edge carries 4,939 ports: 4,600 host bits, 134 operation
bits, 120 AXI4-Lite bits, 80 scan bits and 5 clocks and resets. Spread evenly
over a 484 um edge, about 1,550 of them lie under each lower partition and its
side gap (152 um). Their wires must run sideways inside the strip on M4 and M6,
which give half of (20.8 + 15.6) = 18 usable tracks per um of strip height. The
strip is therefore 1,550 / 18 = 86 um high. Crowding more ports under the foot
of the spine can shrink it (at full use of the foot's edge about 46 um). We
keep 86 um until the top's first global route shows the congestion.

Die outline
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - component
     - lower end (um)
     - upper end (um)
   * - core margin, left and right
     - 2 x 5
     - 2 x 5
   * - side gaps beside the partitions
     - 2 x 14
     - 2 x 14
   * - partitions, two columns
     - 2 x 127
     - 2 x 133
   * - spine
     - 180
     - 180
   * - **die width**
     - **472**
     - **484**
   * - core margin, bottom and top
     - 2 x 5
     - 2 x 5
   * - host strip
     - 86
     - 86
   * - partitions, two rows
     - 2 x 253
     - 2 x 266
   * - channel between lower and upper partitions
     - 10
     - 10
   * - **die height**
     - **612**
     - **638**

The earlier first estimate of 470 x 610 um matches the lower end. The side gaps
of 14 um (plus the core margin) give the TSV-side port buffers rows with taps.
The channel between the partitions of one column is 10 um, within the
specification's 12 um. The die's side edges carry 2 x 1,680 = 3,360 pins each
on M4 and M6, about 35% of their sites, and these are placed opposite the
partition pins that they feed.

Inside the partition
--------------------

Each pseudo-channel's four macros sit in its own half of the partition, in two
columns, each with its pin edge toward the logic that uses it. The result
banks 0 and 1 form the column on the spine side, with pins facing the return
path and the spine-side port registers. The wait-queue data SRAM and the
descriptor SRAM form the column on the TSV side, with pins facing the DRAM
issue path and the TSV-side port registers (MY inside the partition). The
match array, range table and wait queue sit between the columns and in the
rows above and below them.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - across one half (x, upper-end outline)
     - width (um)
     - use
   * - spine-side port band
     - 14
     - port registers, return merge, taps
   * - channel at the result-bank pins
     - 10
     - hold buffers (about five per SRAM input)
   * - result-bank column
     - 33.25
     - two ``fakeram7_64x256`` stacked, 14 um apart
   * - logic band
     - 18.5
     - match, range table, wait queue
   * - wait-queue and descriptor column
     - 33.25
     - ``fakeram7_64x256`` and ``fakeregfile_64x64``, 14 um apart
   * - channel at their pins
     - 10
     - hold buffers
   * - TSV-side port band
     - 14
     - port registers, taps

The columns are 107.6 um and 88.8 um high in a 133 um half, which leaves 25 um
and 44 um rows above or below them for logic. The half has about 10,800 um2
outside macros and channels for 5,000 to 6,000 um2 of cells. The middle band is
narrow, and the match array will spread into the rows above and below the
columns. The first placement must prove this arrangement against the
congestion map and the worst paths. If it fails, the columns move to the outer
corners of each half. Every gap between macros, and between a macro and the
half's edge, is at least 14 um so that every row gets taps. Macros block M1 to
M4, so M5 and M6 cross them. A result bank's write data from the engine pins
crosses its column on M6, and so does the wait-queue SRAM's write data from the
host side.

Partitions route on M1 to M6, with rails on M1 and M2, straps on M5 and M6, and
supply pins on the M6 straps. The top routes signals up to M7 and takes its
grid from M7 to M9.


Clocks and modes
================

``clk`` has a 900 ps period, timed at SS (0.63 V, 100 C) with 5% OCV and 27 ps
of setup uncertainty. Hold is checked at SS and at FF (0.77 V, 0 C) with 8 ps
of uncertainty. ``axi_clk`` has an 1800 ps period. It is made outside the
block by dividing ``clk`` by two and rises with every second ``clk`` edge. The
two clocks have a fixed phase, so they are timed as related clocks and no
synchronizer sits between them. The AXI4-Lite slave runs on ``axi_clk`` and
hands register accesses to the core-domain register file. Paths between the
domains are ordinary single-cycle ``clk`` paths (900 ps), launched by one
clock's edge and captured by the other's next edge.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - mode
     - setting
   * - ``func``
     - ``clk`` 900 ps, ``axi_clk`` 1800 ps, ``scan_en`` held at 0
   * - ``shift``
     - both clocks 10 ns (100 MHz scan shift), ``scan_en`` held at 1

``clk`` enters at the foot of the spine. The top's tree runs up the spine to
each partition's clock pin, at the middle of its spine-side edge, and is
balanced against the insertion delay that the partition's timing view gives.
SRAM clock pins hang on the register tree, not on a tree of their own.
Clock-tree wires use M5 and above at double width and spacing. ``axi_clk``
has its own small tree at the foot of the spine, balanced to ``clk`` at the
registers where the two domains meet.


Port budgets
============

Budgets are counted from the mean clock arrival at the port registers, with 0
ps minimum delay in and out.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - input delay (ps)
     - output delay (ps)
     - clock
   * - ``host_``
     - 450
     - 450
     - ``clk``
   * - ``op_``
     - 360
     - 360
     - ``clk``
   * - ``dram_``, ``eng_``
     - 315
     - 315
     - ``clk``
   * - AXI4-Lite and ``axi_rst_n``
     - 900
     - 900
     - ``axi_clk``
   * - ``rst_n``
     - 450
     -
     - ``clk``
   * - ``scan_in``, ``scan_en`` / ``scan_out`` (shift)
     - 4,000
     - 4,000
     - ``clk``

The host, operation, DRAM, engine and AXI4-Lite figures are the
specification's. ``rst_n`` gets the host side's 450 ps, and the scan ports 4 ns
of the 10 ns shift period.

The partition's budgets are one set, valid in all four placements. They come
from where the top's registers sit and how far their wires run. We estimate
repeated wires on M4 and M5 at SS from the PDK's wire parasitics (about 20
ohm/um and 0.18 fF/um) and the RVT inverters and buffers at SS. Optimal
repeaters give 0.44 to 0.63 ps/um. We plan with 0.6 ps/um, which includes the
5% OCV and some detour. A scan flop's clock-to-output at SS is about 90 ps and
its setup about 35 ps, and we allow 40 ps of clock skew between a top register
and a partition register.

The worst wires from the top's registers to a partition's pins are:

* For the host group, from a mid-spine register to the far end of a
  partition's spine-side edge, 271 um up or down plus up to 90 um across the
  spine, about 360 um or 220 ps.
* For the control group, from the logic at the foot of the spine to the middle
  of an upper partition's edge, where the control pins sit within 30 um of the
  clock pin, about 530 um or 320 ps. Back to the ``op_`` registers in the host
  strip it is about 570 um or 340 ps.
* For the DRAM and engine group, from the die edge across the 14 um gap and the
  core margin to the partition pin, about 20 um, or about 35 ps with one
  buffer.

The spine-side ports get 600 ps outside and 300 ps inside the partition. That
leaves the top 125 to 280 ps of margin on every group and the partition about
200 ps for its pin-to-register paths. The DRAM and engine ports get the
specification's 315 ps at the top's port plus 35 ps for the top's wire, so 350
ps outside and 550 ps inside.

.. budgets-table-start

.. list-table:: Partition port budgets (``ord_channel``)
   :header-rows: 1
   :widths: 33 7 12 12 18 18

   * - ports
     - dir
     - outside (ps)
     - inside (ps)
     - worst top wire (estimate)
     - top's need (estimate, ps)
   * - ``host_cmd_valid``, ``host_cmd``, ``host_wdata``
     - in
     - 600
     - 300
     - 360 um
     - 375
   * - ``host_cmd_credit``, ``host_rdata_valid``, ``host_rdata``,
       ``host_rdata_spare``, ``host_rdata_tag``
     - out
     - 600
     - 300
     - 360 um
     - 320
   * - ``op_valid``, ``op_fence``, ``op_bank``, ``op_row_first``,
       ``op_row_last``, ``op_col_first``, ``op_col_last``,
       ``op_descriptor``, ``fence_release_valid``, ``fence_release_bank``,
       ``config_forward_enable``, ``rst_n``
     - in
     - 600
     - 300
     - 530 um
     - 475
   * - ``op_credit``, ``op_allocated``, ``fence_drained_valid``,
       ``fence_drained_bank``, ``fence_retire_valid``, ``fence_retire_bank``,
       ``status_*``
     - out
     - 600
     - 300
     - 570 um
     - 445
   * - ``dram_cmd_credit``, ``dram_rdata_valid``, ``dram_rdata``,
       ``dram_rdata_spare``
     - in
     - 350
     - 550
     - 20 um
     - 315 + 35
   * - ``dram_cmd_valid``, ``dram_cmd``, ``dram_wdata``
     - out
     - 350
     - 550
     - 20 um
     - 315 + 35
   * - ``eng_result_*``, ``eng_retire_*``
     - in
     - 350
     - 550
     - 20 um
     - 315 + 35
   * - ``scan_in``, ``scan_en`` (shift mode, 10 ns)
     - in
     - 4,500
     - 5,500
     - 570 um
     - 4,000 + 340
   * - ``scan_out`` (shift mode, 10 ns)
     - out
     - 4,500
     - 5,500
     - 570 um
     - 4,000 + 340

.. budgets-table-end

"Outside" is the input or output delay that the partition's constraints set,
and "inside" is what the partition keeps of the 900 ps cycle. The top's need
is clock-to-output, wire, skew allowance and uncertainty for an input, and
wire, setup, skew allowance and uncertainty for an output. Minimum delays are 0
ps. In ``func`` mode ``scan_en`` is a constant and has no budget.


Resets
======

Both resets are synchronous, because the kit's scan flops have no asynchronous
reset. The pipeline depths that the derivation below uses are given in the
interface specification, section Resets. In short, ``rst_n`` reaches the top's
logic through two registers and the partitions' logic through four, and the
DRAM core and engines, which share ``rst_n``, see it at the port.

``rst_n`` must be low for at least 8 ``clk`` cycles. Let edge 0 be the first
edge that samples it low.

* Every pipeline stage is cleared in one edge, because every valid, credit and
  state flop has its own synchronous reset and data registers are qualified by
  their valid bits.
* A partition enters reset at edge 4, so it can still send a command or LAUNCH
  from its output register until then. The DRAM core samples that command at
  edge 4 and must still be in reset to drop it, which needs 5 cycles.
* The top enters reset at edge 2 and must still be in reset at edge 4 to drop
  the last credit, status or fence pulse that a partition sent, which needs 3
  cycles. The host and the operation issuer see the top's outputs quiet from
  edge 2.
* The AXI4-Lite slave sees the core domain's reset at an ``axi_clk`` edge,
  which comes every second ``clk`` edge, so the top's reset stage must be
  asserted for at least 2 cycles.

The longest of these is 5 cycles. We ask for 8, which leaves room for three
more distribution stages if placement needs them (each adds one cycle to the
bound) and is a whole number (4) of ``axi_clk`` cycles.

``axi_rst_n`` must be low for at least 2 ``axi_clk`` cycles. The AXI4-Lite
domain holds only the slave, which is cleared at the first edge. The core side
sees the AXI reset through one register at its next ``clk`` edge and then
clears its half of the handshake. A second cycle keeps the slave held while
the core side does this, whichever ``clk`` edge the last request was performed
at.


Power
=====

Static IR drop
--------------

The specification allows 3% static IR drop per rail. The partition's drop adds
to the top's, so we share it as 1.0% inside the partition (rails to its M6
supply pins) and 2.0% in the top (bumps to those pins). Each 64x256 macro
counts 3 mW and each 64x64 macro 1.5 mW, which gives 21 mW of macro power per
partition and 84 mW in all. The top's grid runs on M7 to M9 and is fed at bump
positions on M9, which are modeled as pads on the M9 straps rather than as one
source per bump.

Clock gating and idle power
---------------------------

Every register sits behind a clock gate whose enable is its valid or write
enable, including the data registers of the host strip, the mid-spine and the
partition pins. Every gate's test enable is ``scan_en``. With clocks running
and no traffic, only the clock tree up to the gates, the gates' enable logic
and leakage draw power. The
specification limits idle standard-cell power to 15% of full load because of
the thermal budget under the DRAM stack. A match array, range table, wait queue
or data pipeline that loads every cycle would break the limit, and so would
leakage from a large SLVT share. Cells are RVT by default, and LVT or SLVT go
only where slack needs them, with SLVT at most 32% of cells.


Scan
====

Every flop is a scan flop, swapped after the floorplan and stitched by location
after global placement, in chains that stay within one clock domain. Each
partition has 8 chains and the top 8 more. At the top, chains 8c to 8c+7 belong
to channel c and chains 32 to 39 to the top, whose ``axi_clk`` flops have a
chain of their own. The RTL declares every scan port and ties the scan outputs
low.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 26 24 30 20

   * - target
     - figure
     - measured by
     - measured
   * - setup and hold, flat across both levels, extracted parasitics
     - no negative slack in ``func`` and ``shift``, SS and FF
     - sign-off timing per level, and the project's flat timing script
     - not yet
   * - SLVT share
     - at most 32% of cells
     - project script on the final netlists
     - not yet
   * - static IR drop
     - at most 3% per rail, 1.0% partition and 2.0% top
     - sign-off IR check per level
     - not yet
   * - idle standard-cell power
     - at most 15% of full load
     - project script on the traffic and idle windows of the workload run
     - not yet
   * - forwarded read latency
     - at most 12 cycles (9 designed)
     - testbench figure ``forward_latency_cycles``
     - not yet
   * - intake rate
     - 100 commands per 100 cycles on every pseudo-channel, independent
       commands and no operations
     - testbench figure ``intake_rate_pct`` (workload run)
     - not yet
   * - retire to issue
     - a waiter at the DRAM command register in the cycle after its retire is
       registered
     - testbench assertion and figure ``retire_issue_cycles``
     - not yet
   * - partition floorplan
     - 62% utilization, 2:1, M1 to M6, channels at most 12 um
     - the project's floorplan check in CI
     - not yet

The specification's Targets section is the source of the first six rows. The
intake rate follows from one command per cycle per pseudo-channel in its
Function section. A LAUNCH takes a DRAM port cycle, which is why the rate is
stated without operations.


Late change
===========

After sign-off, one change lands in the partition as an ECO. A READ forwarded
from the result of an operation that retired with a nonzero status must set
bit 0 of its spare return bits (``host_rdata_spare``) as poison. Until then the
retire status only feeds the retire-error count, and forwards return zero
spare bits.

The change needs one flop per entry that holds whether the entry's operation
failed (set at retire, cleared at allocation), a 32-to-1 select by the
forwarded entry in each pseudo-channel, and the spare-bit multiplexer in the
return merge. That is about 64 flops and 150 gates per partition (estimate),
and we spread twice that as spare cells through the range-table and return
areas, with some free area beside them. Outline, pins and macro placement stay
frozen. The ECO is a script on the signed-off database, its RTL change is a
patch that the build applies to a copy, and it has its own sign-off
configuration with the same limits.
