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
targets, and derives the main figures. Figures from the first synthesis and
placement are marked as such. They rest on ideal clocks and on the typical-only
SRAM views, so they are estimates too. Every other figure is a hand estimate.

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
parameter of the specification, planned there at 32 with an accepted range of 12
to 36 and an estimate of 68,000 cells a partition. We set it from the first
synthesis of the partition, which gave 85,808 cells at 32 and 67,713 at 24. The
count at 24 is the one nearest the estimate, and it also leaves the partition
well inside the 110,000 synthesized cells that sign-off fits on one level on
this machine.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - parameter
     - value
     - what it sizes
   * - ``TRACKED_OPS``
     - 24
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

The entry ports stay 6 bits wide, so that a change of ``TRACKED_OPS`` within
its range changes no pin. An entry number of ``TRACKED_OPS`` or more is
invalid.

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
     - intake head register, which is the partition's pin register
   * - 3
     - the match stage takes the command, and the credit register at the
       partition's output pin loads in the same edge
   * - 4
     - mid-spine register (return direction)
   * - 5
     - host strip output register, ``host_cmd_credit`` at the port
   * - 6
     - the host reacts within the port budgets, and its next command loads the
       host strip input register

A credit is out of the host's hands for 6 cycles, so 6 credits keep the port
busy every cycle. ``INTAKE_DEPTH`` = 8 leaves two spare, which cover a match
stage split in two, or a second spine stage in one direction, if timing ever
calls for one.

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
     - an operation is allocated and leaves its slot, and the ``op_credit``
       register at the partition's output pin loads
   * - 1
     - credit register in the dispatch
   * - 2
     - credit count and ``op_ready`` register at the top's pins
   * - 3
     - the issuer reacts, the transfer takes place at the pins, and the
       dispatch registers load
   * - 4
     - fence look-up, partition-bound dispatch register
   * - 5
     - partition ``op_`` pin registers
   * - 6
     - the operation is written into the freed slot

The loop is 6 cycles, so ``OP_QUEUE_DEPTH`` = 8 lets operations stream to one
pseudo-channel at one per cycle with two spare. A mid-spine register on these
signals would add two edges and use up the spare, which is why they have
none.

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
until its data comes back. A READ loads the command register at edge 0, its tag
is written from there at edge 1, and the tag is popped when the data loads the
``dram_rdata`` pin register. With a DRAM core that samples the READ at edge 1
and drives its data from a register L cycles later, the pop is at edge L + 3.
The room flag is registered, so READs stop when 30 tags are in use and the two
that may still be on their way fill the queue. Reads therefore stream at one
per cycle for a DRAM core read latency of up to about 27 cycles (24 ns). A
stop costs rate, never data. The testbench's DRAM core model must stay within
that latency for the intake rate target.

Note that the DRAM credits do not bound the outstanding reads, because a credit
comes back when the command leaves the DRAM core's buffer and not when its data
returns. The tag queue is the bound.

Forward queue
-------------

DRAM read data has no back-pressure and takes the return port first. A forward
therefore waits as a token (entry, beat, tag) and reads the result bank only in
a cycle in which the return port is free, with a two-beat skid behind the SRAM
data register for DRAM data that arrives after the read. With the port free, a
token spends one cycle in the queue and one slot is held back for the
registered full flag. 8 tokens therefore absorb a run of about six back-to-back
DRAM returns while forwards arrive at one per cycle, and any longer run at a
lower forward rate.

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
     - partition intake head register, bypassing an empty intake buffer
   * - 3
     - match stage, hit vector registered
   * - 4
     - resolve stage, forward token queued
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

That is 9 cycles against the specification's limit of 12, and the testbench
measures the same (section Targets). The three spare cycles can take a second
spine stage or a split match stage if timing calls for one.

The other timed requirement is the retire-to-issue cycle. A retire is
registered at the partition's pin as a one-hot entry vector, and a waiter that
it frees loads the DRAM command register at the next edge. That cycle holds
only the matrix column clear, the ready reduction over the slots, a
fixed-priority pick, the 48-bit command multiplexer and the wait-queue SRAM
address, since the slot-to-slot order is registered when a command parks. We
estimated about 13 cell stages, or about 785 ps at SS in RVT, where one cone
from the retire's entry index would be about 26 stages and miss at SS even in
LVT. The first placement met this cycle (design review, R-11). A parked WRITE's
data comes from the SRAM read that its grant starts, which is why write data on
the DRAM port follows its command by exactly one cycle. The match stage (the
command's bank, row and column fanned out to the 24 entries of its
pseudo-channel, with two 16-bit and two 6-bit magnitude compares and a 6-bit
equality each) is about 11 stages, about 490 ps at SS in RVT.


Floorplan
=========

Two mirrored pairs of partitions stand either side of a vertical spine that
rises from a host strip along the bottom edge of the die. Each partition is a
2:1 rectangle standing on its short edge. Its spine-side long edge carries the
host, return, operation, fence, status, configuration, clock, reset and scan
ports, and its other long edge carries the DRAM and engine ports, which face
the TSV fields at the die's left and right edges. The right-hand partitions
are placed R0 and the left-hand ones MY, so one abstract serves all four.
Channel 0 stands lower right, channel 1 lower left, channel 2 upper right and
channel 3 upper left.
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
utilization and a 2:1 shape. The macro area is exact. The first row is the
plan's estimate and the second the first synthesis, from which the outline was
set.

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
     - 9,805
     - 31,900 to 35,200
     - 127 x 253 to 133 x 266
   * - first synthesis, ``TRACKED_OPS`` 24
     - 67,713
     - 12,068
     - 9,805
     - 35,280
     - 132.84 x 265.68

Core area is (cells + macros) / 0.62 and the width is the square root of half
of it, rounded to whole sites and rows. The cell area is taken from the cells'
LEF outlines and includes scan. The synthesized partition holds 25,829 flops.
The die around that core is 133.92 x 267.84 um.

After placement and repair, the first placement holds 80,573 instances, of
which 5,525 are taps, at 69% utilization (estimate, see runs/ for the run and
its commit). That is the count to compare with sign-off's capacity, and it
leaves room for the clock tree and hold buffers.

The macros are 6 x ``fakeram7_64x256`` (33.25 x 46.8 um) and 2 x
``fakeregfile_64x64`` (8.36 x 28.0 um), 9,805 um2 in all.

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
strip therefore needs 1,550 / 18 = 86 um. Crowding more ports under the foot
of the spine could shrink it (at full use of the foot's edge about 46 um). The
first placement uses 85 um, a whole number of rows, and the top's first global
route will show whether that holds.

Die outline
-----------

The die is built up from the partition's die, the spine, the strip and the
gaps. The figures are those of the first placement (estimate).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - component
     - size (um)
   * - core margin, left and right
     - 2 x 2.16
   * - side gaps beside the partitions
     - 2 x 16.2
   * - partitions, two columns
     - 2 x 133.92
   * - spine
     - 180.09
   * - **die width**
     - **484.65**
   * - core margin, bottom and top
     - 2 x 2.16
   * - host strip
     - 85.05
   * - partitions, two rows
     - 2 x 267.84
   * - channel between lower and upper partitions
     - 10.8
   * - **die height**
     - **635.85**

The layout moves each row of partitions to a multiple of 0.192 um in y, where the
pin tracks of both levels meet, which leaves 10.56 um between the lower and upper
partitions. The side gaps leave rows of about 15 um beside each partition's 1.08 um halo,
so the TSV-side port buffers get rows with taps. The channel between the
partitions of one column is within the specification's 12 um. The die's side
edges carry 2 x 1,680 = 3,360 pins each on M4 and M6, about 35% of their
sites, and these are placed opposite the partition pins that they feed. The
top holds 45,656 synthesized cells against the specification's estimate of
30,000, most of them in the host strip and mid-spine stages.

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
     - both clocks 10 ns (100 MHz scan shift), ``scan_en`` left free and timed
       as an input, so both the shift paths and the capture paths are timed

``clk`` enters at the foot of the spine. The top's tree runs up the spine to
each partition's clock pin, at the middle of its spine-side edge, and is
balanced against the insertion delay that the partition's timing view gives.
SRAM clock pins hang on the register tree, not on a tree of their own.
Clock-tree wires use M4 to M7 at the top and M4 to M6 in the partition, at
double width and spacing. ``axi_clk``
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
of the 10 ns shift period. In ``func`` mode the scan ports carry 450 ps with no
exception. The wires to an upper partition's chains cannot be crossed in one
cycle after that budget, so every top chain starts and ends in a scan flop
placed beside its port at the foot of the spine, and the long wires run from
flop to flop.

Partition budgets
-----------------

The partition's budgets are one set, valid in all four placements, so every
figure is taken at the farthest placement. Every partition input is registered
at its pin and every output leaves from a register, so the partition's own share
of a port path is a pin buffer, a short route and a setup time or a
clock-to-output, about 100 to 200 ps. We give the rest to the top.

The top's share was estimated with static timing on a hand-built chain, using
the PDK's Liberty at SS (RVT) with the 5% derate and the platform's wire
parasitics (about 20 ohm/um and 0.18 fF/um on M4 and M5, and 12.5 ohm/um and
0.15 fF/um on M7):

* a flop's clock-to-output into a local buffer takes about 75 ps, and a
  receiving flop's setup about 30 ps;
* a wire repeated with ``BUFx6f`` every 60 to 70 um costs 0.86 ps/um on M4 and
  M5 and 0.74 ps/um on M7, and we use 0.8 ps/um;
* a port buffer and up to 40 um of wire take about 45 ps;
* the top's clock tree must balance its registers to within 30 ps of the
  partitions' registers, as sign-off checks at port registers.

The distances come from the floorplan: the mid-spine registers are at most
about 350 um from a partition's host pins, the logic at the foot of the spine is
up to about 500 um from the far control pins of an upper partition, and
``op_allocated`` runs on to the host strip, about 600 um. The ``dram_`` and
``eng_`` ports of the top sit on the die edge beside their partition, with no
register in between, so their path is the specification's 315 ps plus the
top's short route. We add about 60 ps of margin (75 um of detour) to each
top-side estimate and round up to 10 ps, except for the DRAM and engine ports,
where 25 ps is enough because the route is short.

.. budgets-table-start

.. list-table:: Partition port budgets (``ord_channel``, ``func`` mode, 900 ps)
   :header-rows: 1
   :widths: 36 32 16 16

   * - ports
     - top side (estimate, ps)
     - input delay (ps)
     - output delay (ps)
   * - ``host_*``
     - in 75 + 280 + 30 = 385, out 280 + 30 + 30 = 340
     - 450
     - 400
   * - ``dram_*``, ``eng_*``
     - 315 + 45 + 30 = 390
     - 415
     - 415
   * - ``op_*``, ``fence_*``, ``config_*``, ``status_*``, ``rst_n``
     - in (500 um) 75 + 400 + 30 = 505, out (600 um) 480 + 30 + 30 = 540
     - 570
     - 600
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the subsystem's scan ports
     - 450
     - 450

.. list-table:: Partition port budgets (``shift`` mode, 10 ns)
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - input and output delay (ps)
     - basis
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 4,600
     - the subsystem's 4 ns and 600 ps of spine
   * - ``dram_*``, ``eng_*``
     - 4,100
     - the subsystem's 4 ns and 100 ps, as in ``func``
   * - all other ports
     - as in ``func``
     - register to register at the top

.. budgets-table-end

Every budget counts from the mean clock arrival at the partition's own
registers, with 0 ps minimum delay, a ``BUFx2`` driver and a 4 fF load on every
port. After the 27 ps of setup uncertainty, each budget leaves the partition at
least 273 ps, which covers its worst need of about 200 ps, and the top-side
estimates all fit in what remains. The host input is the tightest, because the
intake head register sits behind its bypass multiplexer.

The budgets rest on these conditions at the top, which its layout must keep:

* dispatch, fence release, ``config_forward_enable`` and the partition resets
  leave registers at the foot of the spine with no logic after them;
* host data passes the mid-spine registers, at most about 350 um from any
  partition pin;
* the top's clock tree balances the partitions' registers to within 30 ps of
  its own;
* the ``dram_`` and ``eng_`` top ports are placed beside their partition, at
  most about 40 um of route away.

The functional constraints were read on the first placed partition with
placement parasitics and ideal clocks at SS. Every port group met setup with at
least 80 ps to spare (host inputs +82 ps, the worst), and the few hold misses of
a few ps at 0 ps minimum delay are left to hold repair.


Resets
======

Both resets are synchronous, because the kit's scan flops have no asynchronous
reset. The pipeline depths that the derivation below uses are given in the
interface specification, section Resets. In short, the host strip and
``op_allocated`` take ``rst_n`` straight from the pin, the operation port
through one register, the top's other logic through three registers and the
pseudo-channels through five, and the DRAM core and engines, which share
``rst_n``, see it at the port.

``rst_n`` must be low for at least 8 ``clk`` cycles. Let edge 0 be the first
edge that samples it low.

* Every pipeline stage is cleared in one edge, because every valid, credit and
  state flop has its own synchronous reset and data registers are qualified by
  their valid bits.
* A pseudo-channel's last edge before reset is edge 4, so a command or LAUNCH
  that it loads then is at its pins until edge 5. The DRAM core samples it at
  edge 5 and must still be in reset to drop it, which needs 6 cycles.
* The last credit, status or fence pulse that a partition sends reaches the
  top's logic at edge 5. That logic is in reset from edge 3, so it drops the
  pulse as long as the reset lasts 3 cycles or more.
* The AXI4-Lite slave sees the core domain in reset at an ``axi_clk`` edge,
  which comes every second ``clk`` edge. Its view of the core stays low for
  more than 3 ``clk`` cycles in every case, so this sets no bound.

The longest of these is 6 cycles. We ask for 8, which leaves room for two more
distribution stages if placement needs them (each adds one cycle to the bound)
and is a whole number (4) of ``axi_clk`` cycles.

``axi_rst_n`` must be low for at least 2 ``axi_clk`` cycles. The AXI4-Lite
domain holds only the slave, which is cleared at the first edge. Its read and
write requests to the core-domain register file fall with it, and each
acknowledge follows its request two ``clk`` cycles later, so the slave sees
both low from the second ``axi_clk`` edge after that first one. Its readies
rise one edge after the reset, so a new transfer is taken at that second edge
at the earliest. One cycle would therefore do, and the second is spare.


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
partition pins. Where a load decision comes too late for a gate, the enable is
a superset taken from registers, for example every cycle in which a command is
in the resolve stage, and the late decision only selects the data. Such enables
are quiet without traffic as well. Every gate's test enable is ``scan_en``.
With clocks running and no traffic, only the clock tree up to the gates, the
gates' enable logic and leakage draw power. The specification limits idle
standard-cell power to 15% of full load because of the thermal budget under the
DRAM stack. A match array, range table, wait queue or data pipeline that loads
every cycle would break the limit, and so would leakage from a large SLVT
share. Cells are RVT by default, and LVT or SLVT go only where slack needs
them, with SLVT at most 32% of cells.


Scan
====

Every flop is a scan flop, swapped after the floorplan and stitched by location
after global placement, in chains that stay within one clock domain. The RTL
declares every scan port and ties the scan outputs low.

Each partition has 8 chains of about 3,229 flops each at ``TRACKED_OPS`` 24
(3,256 and 3,249 in the layout, with the spare gates' and the repair's flops). The
top has 8 chains of its own, seven on ``clk`` and one on ``axi_clk``. At the
top's ports, chains 8c to 8c+7 are those of channel c and chains 32 to 39 the
top's. Every top chain, the partitions' included, starts and ends in a scan flop at
the foot of the spine (section Port budgets), because the wires to an upper
partition are up to about 600 um long. That adds two flops to each chain as seen
from the top's ports: 3,231 for a partition chain of 3,229.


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
     - not yet (placed setup, estimate: partition met, top -190 ps)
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
     - 9 (RTL)
   * - intake rate
     - 100 commands per 100 cycles on every pseudo-channel, independent
       commands and no operations
     - testbench figure ``intake_rate_pct`` (workload run)
     - 100 (RTL)
   * - retire to issue
     - a waiter at the DRAM command register in the cycle after its retire is
       registered
     - testbench assertion and figure ``retire_issue_cycles``
     - 1 cycle (RTL)
   * - partition floorplan
     - 62% utilization, 2:1, M1 to M6, channels at most 12 um
     - the project's floorplan check in CI
     - met at the first placement

The specification's Targets section is the source of the first six rows. The
intake rate follows from one command per cycle per pseudo-channel in its
Function section. It is stated for independent commands without operations,
because each operation takes host command slots: its LAUNCH takes a DRAM port
cycle, and under load its allocation takes the match stage for two cycles
(interface specification, section Match, resolve and the order point). The
figure therefore still holds. The testbench figures come from its workload run
on the RTL in the simulator at ``TRACKED_OPS`` 24. No netlist has been
simulated yet. The placed timing figures are from the first placement (see
runs/ for the run and its commit), with ideal clocks and typical-only SRAM
views.


Late change
===========

A READ forwarded from the result of an operation that retired with a nonzero
status sets bit 0 of its spare return bits (``host_rdata_spare``) as poison.
The interface specification, section Poison on forwards, gives the rule. The
sources carry it, and both levels are laid out and signed off with it.

Each range-table entry has a ``failed`` flop. It loads the registered retire
status (nonzero or not) in every cycle in which the entry is ACTIVE, so it
holds the status of the entry's own retire from then on. It needs no reset and
no clear at allocation, because nothing forwards from an entry before a retire
that follows its allocation. The bit is selected by the entry of the forward
token (a 24-to-1 select) in the cycle of the token's result-copy read. That is
the cheapest safe point, because a queued token is a forward use and keeps its
entry from being allocated again. The return merge carries the bit beside the
tag, in the in-flight register and in each of the three beats of its FIFO, and
drives it as spare bit 0 of a forward.

That is 28 flops per pseudo-channel, 56 per partition. A synthesis of this
logic alone, with the flow's cell set, gave 92 cells per pseudo-channel besides
the flops, about two for each entry's load and about 40 for the 24-to-1 select.
The whole partition synthesized 268 cells larger with it than without (56 of
them flops), which includes restructuring elsewhere.

The partition places 240 spare gates, 120 per pseudo-channel, in 20 clusters of
twelve (two each of AO21, AO22, AND2 and OR2, one each of NAND2, NOR2, INV and
BUF), five beside the cells of each pseudo-channel's range table and five
beside its return merge. Each cluster has its own tie cell holding every input
low, and the clusters are fixed once legalized, so a later change in these
units can be made on the routed partition with outline, pins and macro
placement left as they are.

The poison rule was first made in exactly that way, as an ECO on the signed-off
partition, at 7ea9966. There the patches, layout scripts and two sign-off
configurations in eco/ ran (``make eco-layout`` and the targets around it),
and they run only at that commit. The change took 124 spare gates and 168 new
gates for both pseudo-channels, and its 56 flops were new scan flops stitched
into the nearest link of a chain on the same clock root. A gate was rebuilt
from spare gate types only where a spare of its type stood within 10 um of its
place, because a select spread over the five clusters missed setup by 543 ps.
The run records of that ECO are in runs/.
