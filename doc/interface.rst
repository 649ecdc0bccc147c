=================================
Liard-ORD interface specification
=================================

Liard-ORD sits between the host's memory controller and the DRAM core of four
HBM4 channels, which make eight pseudo-channels. For each pseudo-channel it
takes one host command per cycle, compares it with the windows of the
near-bank operations in flight on that pseudo-channel, and either passes it to
the DRAM core, parks it until the operations that it touches have retired, or
answers a READ from a copy of a finished operation's result. Operations arrive
on their own port, are launched on the DRAM command port in order with the
host's commands, and report their results and retirement on the engine ports.
A bank that changes between host and near-bank mode is fenced until the host
commands ahead of the change have left.

This document gives what is seen at the ports and registers of the top
(``liard_ord``) and of the partition (``ord_channel``), fully enough to verify
from. Sizes are the ``ord_pkg`` values in the plan, section Sizes, and port
timing budgets are in the plan, section Port budgets.


Ports
=====

Conventions
-----------

Every port is synchronous to ``clk`` except the AXI4-Lite ports and
``axi_rst_n``, which are synchronous to ``axi_clk``. A port that carries a
field of W bits for each pseudo-channel holds pseudo-channel p in bits
``[W*p +: W]``. At the top p runs from 0 to 7. In a partition p is 0 or 1, and
channel c's slice p is the top's pseudo-channel 2c + p. Valid, credit and
status signals are one-cycle pulses, one pulse per event.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 28 7 9 56

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 900 ps
   * - ``axi_clk``
     - in
     - 1
     - ``clk`` divided by two, rising with every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low, synchronous to ``axi_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 40
     - chain inputs, chains 8c to 8c+7 in channel c, 32 to 39 in the top
   * - ``scan_out``
     - out
     - 40
     - chain outputs
   * - ``host_cmd_valid``
     - in
     - 8
     - a command on ``host_cmd`` for pseudo-channel p
   * - ``host_cmd``
     - in
     - 384
     - 48-bit command per pseudo-channel
   * - ``host_wdata``
     - in
     - 2048
     - 256-bit write data per pseudo-channel, in the cycle of its WRITE
   * - ``host_cmd_credit``
     - out
     - 8
     - one intake credit returned to the host
   * - ``host_rdata_valid``
     - out
     - 8
     - read data on ``host_rdata`` for pseudo-channel p
   * - ``host_rdata``
     - out
     - 2048
     - 256-bit read data per pseudo-channel
   * - ``host_rdata_spare``
     - out
     - 32
     - 4 spare bits per pseudo-channel
   * - ``host_rdata_tag``
     - out
     - 64
     - the tag of the READ that the data answers
   * - ``op_valid``
     - in
     - 1
     - an operation is offered
   * - ``op_ready``
     - out
     - 8
     - pseudo-channel p can take an operation (registered)
   * - ``op_pc``
     - in
     - 3
     - the operation's pseudo-channel
   * - ``op_bank``
     - in
     - 6
     - the operation's bank
   * - ``op_row_first``, ``op_row_last``
     - in
     - 16, 16
     - the window's row range, inclusive
   * - ``op_col_first``, ``op_col_last``
     - in
     - 6, 6
     - the window's column range, inclusive
   * - ``op_descriptor``
     - in
     - 64
     - passed to the engine in the LAUNCH
   * - ``op_allocated``
     - out
     - 8
     - an operation of pseudo-channel p has become visible to its match stage
   * - ``dram_cmd_valid``
     - out
     - 8
     - a command on ``dram_cmd`` for pseudo-channel p
   * - ``dram_cmd``
     - out
     - 384
     - 48-bit command per pseudo-channel
   * - ``dram_wdata``
     - out
     - 2048
     - write data, one cycle after its command
   * - ``dram_cmd_credit``
     - in
     - 8
     - one DRAM command credit returned
   * - ``dram_rdata_valid``
     - in
     - 8
     - DRAM read data for pseudo-channel p
   * - ``dram_rdata``
     - in
     - 2048
     - 256-bit read data per pseudo-channel
   * - ``dram_rdata_spare``
     - in
     - 32
     - 4 spare bits per pseudo-channel
   * - ``eng_result_valid``
     - in
     - 8
     - a result beat for pseudo-channel p
   * - ``eng_result_entry``
     - in
     - 48
     - 6-bit entry index per pseudo-channel, valid from 0 to
       ``TRACKED_OPS`` - 1 (23)
   * - ``eng_result_beat``
     - in
     - 8
     - beat 0 or 1
   * - ``eng_result_data``
     - in
     - 2048
     - 256-bit result beat per pseudo-channel
   * - ``eng_retire_valid``
     - in
     - 8
     - an operation of pseudo-channel p retires
   * - ``eng_retire_entry``
     - in
     - 48
     - 6-bit entry index per pseudo-channel, as ``eng_result_entry``
   * - ``eng_retire_status``
     - in
     - 16
     - 2-bit status per pseudo-channel, 0 for success
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_awprot``
     - in, out, in, in
     - 1, 1, 16, 3
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``, ``axi_arprot``
     - in, out, in, in
     - 1, 1, 16, 3
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data

The ``dram_`` and ``eng_`` ports are wired straight to the partitions' pins.
The ``host_`` ports are registered in the host strip at the pins and again at
mid-spine, in both directions. The ``op_`` ports are registered at the pins.
``axi_awprot`` and ``axi_arprot`` are ignored.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 7 9 56

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's reset pipeline, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the partition's chains
   * - ``host_cmd_valid``, ``host_cmd``, ``host_wdata``
     - in
     - 2, 96, 512
     - host commands and write data, as at the top
   * - ``host_cmd_credit``
     - out
     - 2
     - intake credits
   * - ``host_rdata_valid``, ``host_rdata``, ``host_rdata_spare``,
       ``host_rdata_tag``
     - out
     - 2, 512, 8, 16
     - read return, as at the top
   * - ``op_valid``
     - in
     - 2
     - an operation for slice p, one-hot or zero
   * - ``op_fence``
     - in
     - 1
     - the operation starts a fence on its bank
   * - ``op_bank``, ``op_row_first``, ``op_row_last``, ``op_col_first``,
       ``op_col_last``, ``op_descriptor``
     - in
     - 6, 16, 16, 6, 6, 64
     - the operation, shared by both slices
   * - ``op_credit``
     - out
     - 2
     - one operation-queue slot freed
   * - ``op_allocated``
     - out
     - 2
     - an operation has become visible to the match stage
   * - ``fence_drained_valid``, ``fence_drained_bank``
     - out
     - 2, 12
     - the host commands ahead of a fence have left
   * - ``fence_release_valid``, ``fence_release_bank``
     - in
     - 2, 12
     - the bank is in near-bank mode, the fenced LAUNCH may go
   * - ``fence_retire_valid``, ``fence_retire_bank``
     - out
     - 2, 12
     - an operation on the bank has retired
   * - ``config_forward_enable``
     - in
     - 1
     - CONTROL bit 0
   * - ``status_park``, ``status_forward``, ``status_tracking_error``,
       ``status_retire_error``
     - out
     - 2 each
     - event pulses for the counters
   * - ``dram_cmd_valid``, ``dram_cmd``, ``dram_wdata``
     - out
     - 2, 96, 512
     - DRAM command port, as at the top
   * - ``dram_cmd_credit``
     - in
     - 2
     - DRAM credits
   * - ``dram_rdata_valid``, ``dram_rdata``, ``dram_rdata_spare``
     - in
     - 2, 512, 8
     - DRAM read data
   * - ``eng_result_valid``, ``eng_result_entry``, ``eng_result_beat``,
       ``eng_result_data``
     - in
     - 2, 12, 2, 512
     - engine results
   * - ``eng_retire_valid``, ``eng_retire_entry``, ``eng_retire_status``
     - in
     - 2, 12, 4
     - engine retires

Every partition input is registered at its pin and every output leaves from a
register. The RTL ties ``scan_out`` low at both levels, and the scan chains are
stitched in the layout.


Commands
========

.. list-table:: Command fields (``host_cmd`` and ``dram_cmd``, 48 bits)
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - use
   * - [47:44]
     - opcode
     - 1 READ, 2 WRITE, 8 LAUNCH (DRAM port only), every other value reserved
   * - [43:38]
     - bank
     - stack ID, bank group and bank
   * - [37:22]
     - row
     -
   * - [21:16]
     - column
     -
   * - [15:8]
     - tag
     - returned with the read data
   * - [7:0]
     - user
     - carried unchanged to the DRAM core

A WRITE carries its data on ``host_wdata`` in the same cycle as its command.
``host_wdata`` is ignored for a READ. A host command with opcode 8 or any
reserved opcode is an error (see Errors).

On the DRAM command port, READs and WRITEs leave with all 48 bits as the host
sent them. The write data follows its command by exactly one cycle for every
WRITE and LAUNCH, whether the WRITE passed straight through or was parked.
``dram_wdata`` is 0 in a cycle that follows a READ or no command.

A LAUNCH starts an operation in the engine behind the DRAM core.

.. list-table:: LAUNCH command and its write data
   :header-rows: 1
   :widths: 25 75

   * - field
     - value
   * - opcode
     - 8
   * - bank
     - ``op_bank``
   * - row, column
     - ``op_row_first``, ``op_col_first``
   * - tag
     - {2'b00, entry index}
   * - user
     - 0
   * - write data [63:0]
     - ``op_descriptor``
   * - write data [79:64]
     - ``op_row_last``
   * - write data [85:80]
     - ``op_col_last``
   * - write data [101:96]
     - entry index
   * - other write data bits
     - 0


Normal operation
================

Everything below happens per pseudo-channel. Pseudo-channels are independent
of one another, except that they share the operation port, the fence sequencer
and the registers.

Host credits and intake
-----------------------

The host may send a command on pseudo-channel p only while it holds a credit
for p, and spends one credit per command. Each pseudo-channel grants
``INTAKE_DEPTH`` (8) credits after a core reset (see Resets) and then returns
one credit for each command that passes its match stage, including a command
that the match stage drops. The intake holds every command sent with a credit,
in order. With independent commands the host can send one command per cycle on
every pseudo-channel indefinitely.

Range table and entry states
----------------------------

Each pseudo-channel tracks up to ``TRACKED_OPS`` (24) operations, one per
range-table entry, numbered 0 to 23. An entry holds its operation's bank,
window (first and last row, first and last column), state, two beat-valid bits,
a forwardable flag and its column of the wait queue's dependence matrix. The
entry has waiters when that column is not empty, and a forward use while a
forward token of the entry waits (section Forwards).

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - from
     - to
     - when
   * - FREE
     - PENDING
     - an operation is allocated the entry
   * - DONE
     - PENDING
     - an operation reclaims the entry (below)
   * - PENDING
     - ACTIVE
     - the entry's LAUNCH loads the DRAM command register
   * - ACTIVE
     - DONE
     - the entry's retire is registered
   * - DONE
     - CLOSED
     - a WRITE that hits the entry passes to the DRAM core, or a parked WRITE
       that depends on it issues
   * - CLOSED
     - FREE
     - its column is empty, it has no forward use, and the command in the
       match register does not hit it

At allocation both beat-valid bits clear and the entry becomes forwardable.
Every other entry of the same bank that is not FREE becomes not forwardable
until it is itself allocated again, because a newer operation on the bank may
change data that its result copy holds. A DONE entry stays DONE until a WRITE
closes it or an operation reclaims it.

The entry for the next allocation is chosen one cycle ahead: the lowest FREE
entry, or if there is none, the DONE entry that retired first among those with
no waiters, no forward use and no hit by the command in the match register (a
reclaim). After a reclaim the next reclaim waits one cycle. If there is no
entry, the operation waits in the operation queue, and host commands go on.

The free and reclaim tests see the waiters and forward uses through registered
copies. These include every entry that the command in the match register hits,
whether or not it parks, and they clear one cycle after the last slot or token
of an entry has left. A free or reclaim can therefore come one cycle later than
the rules above.

The free rule matters for deadlock. A command that parks on a CLOSED entry
depends on it. If that entry were freed in the same edge and allocated again,
the command would wait for a younger operation whose LAUNCH waits for the
command. A command parks only on entries that it hits, and these are not freed
while it is in the match register.

Match, resolve and the order point
----------------------------------

A command hits an entry when the entry is not FREE, the banks are equal, and
the command's row and column lie inside the window's ranges, inclusive. A
window with first greater than last in either range is empty and is never hit.
An operation's LAUNCH is still sent.

The match stage is the pseudo-channel's single order point. An operation can
be allocated when it is at the head of the operation queue, an entry has been
chosen for it and the launch queue (section Fences and launches) has room.
From then on no host command enters the match register, and the operation is
allocated its entry, and leaves the operation queue, at the first edge at which
the match register is empty. Its window is compared with every command that
enters the match register after that edge. A command is older than an
operation if it entered the match register before the allocation edge, and
younger otherwise.

No command resolves at an allocation edge, so between a command's match and
its resolve the table sees only frees, closes, launches and retires. Resolve
decides on the entry states of its own cycle and drops a hit on an entry that
is FREE by then. An entry that the command hits is neither freed nor reclaimed
while the command is in the match register, so a hit can never land on a later
operation, and no generation count is needed.

The price is match-stage cycles. When a command is in the match register as
the operation becomes ready, the register is first left empty for a cycle and
the allocation takes the next, so the operation costs the host two command
cycles instead of one. Operations that follow one another are allocated one per
cycle. A command with a reserved opcode is dropped as it leaves the intake head
and never occupies the match register.

``op_allocated[p]`` pulses once for each operation, in operation order, in the
cycle in which its entry becomes visible to the match stage. It is registered
at the partition's pin and again at the top's pins. A host command sent after
the host has seen ``op_allocated`` for operation N is younger than N. In the
other direction, a host that needs a WRITE to be ordered before an operation
issues the operation after that WRITE's credit has come back.

An operation waiting in the operation queue thus takes the match stage ahead of
host commands whenever it can be allocated. This cannot starve the host for
long, because every operation holds an entry until it retires and at most four
wait for their LAUNCH.

Resolve
-------

Let H be the set of entries that a command hits and that are not FREE at
resolve. The resolve stage decides:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - hits
     - READ
     - WRITE
   * - none
     - pass
     - pass
   * - any entry in H is PENDING or ACTIVE
     - park
     - park
   * - every entry in H is DONE or CLOSED, and one of them has waiters
     - park
     - park
   * - the forward conditions below hold
     - forward
     -
   * - every entry in H is DONE or CLOSED, no waiters, otherwise
     - pass
     - pass, and every DONE entry in H becomes CLOSED

A READ is forwarded only when all of these hold:

* H holds exactly one entry, and it is DONE (not CLOSED) and forwardable.
* the READ's address is one of that entry's result addresses, and the beat at
  that address is valid.
* ``CONTROL.forward_enable`` is 1.
* the entry has no waiters.

A READ that hits two entries (overlapping windows) is never forwarded. "Pass"
puts the command into a three-command pass-through queue in front of the DRAM
command port. The resolve stage holds the command, and the intake waits behind
it, while the pass-through queue is full, while a READ finds the forward queue
full, or while a command that may park finds no free wait-queue slot or, for a
WRITE, a full write buffer. A pass-through command waits in its queue for the
DRAM port, a DRAM credit and, for a READ, room in the read-tag queue.

Wait queue
----------

A parked command takes one of ``TRACKED_OPS`` wait-queue slots and pulses
``status_park[p]``. It depends on every entry in H (so none of them can be
freed or reclaimed while it waits), and it is ordered behind every older parked
slot that shares an entry with it. A WRITE's data is kept in the wait-queue
SRAM, which it reaches through a two-beat write buffer. The buffer is written
into the SRAM in any cycle in which no parked WRITE is read from it, and a
parked WRITE that leaves before its data has been written takes the data from
the buffer. If no slot is free, the command waits in the resolve stage until
one frees.

A slot is ready when none of its entries is PENDING or ACTIVE and no older
slot that shares an entry with it is still parked. So slots that share an
entry leave in the order in which they parked. A slot that parks on entries
that are all DONE or CLOSED also records how many commands the pass-through
queue holds ahead of it, and it is not ready until they have left the queue
(the pop is seen a cycle late). An older command to the same address can be
among them, because it passed while those entries had no waiters. A slot with
a PENDING or ACTIVE entry is already behind every older command to its
address, since that command either parked on the entry too or is counted by
the entry's LAUNCH, so it is ready as soon as its operations retire. Of the ready slots, the lowest
numbered one that can go leaves, at most one per cycle. A WRITE can go with a
DRAM credit, and a READ needs a DRAM credit, room in the read-tag queue and
room for two tokens in the forward queue, whichever way it leaves. A ready
slot that cannot go does not hold back the others. A slot takes its DRAM
credit when it is picked, before the forward check, and a READ that forwards
returns the credit one cycle later.

When a slot leaves:

* a READ is forwarded if it depends on exactly one entry and the first three
  forward conditions hold for it (younger waiters on the entry do not matter),
  and otherwise it goes to the DRAM core. A beat counts as valid here if its
  result was sampled at ``eng_result_`` no later than the retire that frees
  the slot.
* a WRITE goes to the DRAM core with its own data, and every DONE entry that it
  depends on becomes CLOSED before any later forward decision.

Retire to issue. A retire is registered at the partition's pin. A slot that
this retire makes ready, and that is picked, loads the DRAM command register at
the next clock edge, provided that a DRAM credit is available. A WRITE's data
follows one cycle later. At the top's ports, ``dram_cmd_valid`` therefore rises
one cycle after ``eng_retire_valid`` is sampled.

DRAM command port
-----------------

Each pseudo-channel sends at most one command per cycle, and only with a DRAM
credit. When several are waiting, a slot leaving the wait queue goes first,
then a LAUNCH whose conditions are met (see Fences and launches), then the
head of the pass-through queue. A pseudo-channel never has more than
``READ_TAG_DEPTH`` (32) READs at the DRAM core whose data has not come back,
and never more than ``DRAM_CREDITS`` (8) commands unaccounted for by a returned
credit. A LAUNCH has no bound on its wait. It waits while a slot leaves the
wait queue in every cycle.

Forwards
--------

An entry's two result addresses are its bank at ``row_first`` with column
``col_first`` (beat 0) and column ``col_first`` + 1 (beat 1). A result address
is forwardable only if it lies inside the window, so beat 1 has none when
``col_last`` equals ``col_first``. Beat b of an ACTIVE entry is written by
``eng_result_valid`` with ``eng_result_beat`` = b, which also sets its valid
bit. A later result for the same beat overwrites the earlier one.

A forward queues a token (entry, beat, tag), from the resolve stage or, a
cycle after its grant, from a slot leaving the wait queue. An entry has a
forward use while any queued token names it, until the token's result-copy
read has taken place, so the entry is neither freed nor reclaimed while a
forward of it is pending. A token reads its result bank in a cycle in which
no DRAM data holds the return port and the bank has no engine beat waiting in
its write buffer, and ``status_forward[p]`` pulses for that read. The engine
must write its result into the DRAM core before it retires, so a forward
returns the same data as a READ of the DRAM core would. When
``CONTROL.forward_enable`` is 0, every READ that would have been forwarded goes
to the DRAM core instead.

Read return
-----------

Each pseudo-channel returns at most one read per cycle on
``host_rdata_valid``, ``host_rdata``, ``host_rdata_spare`` and
``host_rdata_tag``.

* The DRAM core returns read data in the order of the READs sent to it. The
  partition pairs each return with the oldest outstanding tag and passes
  ``dram_rdata_spare`` through unchanged. DRAM returns have no back-pressure
  and take the return port first.
* A forward returns the result copy with the READ's tag. Its spare bits are 0
  except for the poison bit (below). It waits as a token for a cycle in which
  the return port is free.

DRAM returns leave in DRAM order and forwards in the order in which they were
decided. The order between a DRAM return and a forward is free, and the host
matches data to READs by tag. Without contention a forwarded READ's data is at
``host_rdata`` 9 clock edges after its command was sampled at ``host_cmd``
(the plan, section Pipelines and latency).

Poison on forwards
~~~~~~~~~~~~~~~~~~

Bit 0 of each pseudo-channel's ``host_rdata_spare`` field is the poison bit. A
forward sets it when the operation whose result it returns retired with a
nonzero ``eng_retire_status``. Every other bit of a forward's spare field is 0.
A DRAM return is not changed by the rule, so its bit 0 is the DRAM core's own
bit and means nothing to the partition.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - return
     - ``host_rdata_spare`` (4 bits per pseudo-channel)
   * - from the DRAM core
     - ``dram_rdata_spare`` of that return, unchanged
   * - forward, the operation retired with status 0
     - 0
   * - forward, the operation retired with status 1, 2 or 3
     - 1 (bit 0 set)

A failed operation otherwise behaves as a good one. It retires, releases its
waiters and is forwarded from, and its result copy is returned as the engine
wrote it. The bit leaves with its data and tag, so the latency does not change.
For example, an operation on bank 21 with window rows 4 to 5 and columns 8 to
9 that retires with status 2 answers READs of (21, 4, 8) and (21, 4, 9) as
forwards with spare bits 1, and a READ of (21, 5, 8) from the DRAM core with
the DRAM core's spare bits.

The bit belongs to the operation, not to the entry. Note the following cases:

* With CONTROL.forward_enable at 0 nothing is forwarded. A READ of a failed
  operation's result goes to the DRAM core and returns the DRAM core's data
  and spare bits, without poison. In the cycles in which a CONTROL write takes
  effect (section Registers) such a READ may go either way, and its spare bits
  follow the way it went.
* When a failed entry has been freed (a WRITE closed it) or reclaimed, a READ of
  its result addresses is no longer forwarded from it. It goes to the DRAM
  core, or is forwarded from the operation that now covers it, and then
  carries that operation's status.
* An operation allocated to an entry that last held a failed operation
  forwards with its own status, so a good one forwards with bit 0 clear.
* After a core reset every entry is FREE, and nothing is forwarded until an
  operation allocated after the reset has retired. No forward after a reset
  carries the status of an operation from before it. Forwards in flight at the
  reset are lost like every other reply.
* A forward token can't be queued before the retire of its operation. A READ
  is forwarded only from a DONE entry, or from a parked slot that the retire
  itself releases, and then that retire and its status are already registered
  at the pin. The bit is taken when the token reads the result copy, at least
  two cycles after the entry became DONE, and the entry can't be allocated
  again while the token waits, because a queued token is a forward use.

Credits
-------

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 44

   * - credit
     - held by
     - after a core reset
     - returned
   * - host
     - the host, per pseudo-channel
     - 0, then ``INTAKE_DEPTH`` granted one per cycle on ``host_cmd_credit``
     - one per command that passes the match stage
   * - operation
     - the top's dispatch, per pseudo-channel
     - 0, then ``OP_QUEUE_DEPTH`` granted one per cycle on ``op_credit``
     - one per operation that leaves the operation queue
   * - DRAM
     - the partition, per pseudo-channel
     - ``DRAM_CREDITS``
     - one ``dram_cmd_credit`` pulse per command that the DRAM core takes out
       of its buffer, none for a reset


Operations
==========

An operation transfers at a ``clk`` edge at which ``op_valid`` and
``op_ready[op_pc]`` are both high. ``op_ready[p]`` is high only while the
dispatch holds an operation credit for p, and it falls in the cycle after the
transfer that uses the last one. The dispatch looks up the bank in the fence
sequencer, sets ``op_fence``, and passes the operation to channel ``op_pc[2:1]``
slice ``op_pc[0]``. There it waits in the operation queue, is allocated an
entry, its descriptor is stored, ``op_allocated`` pulses, and its LAUNCH is
sent when the conditions in the next section hold.

The engine then sends zero or more result beats for the entry and exactly one
retire. A result or retire is taken only for an ACTIVE entry. A retire moves
the entry to DONE, pulses ``fence_retire_valid[p]`` with the entry's bank, and
pulses ``status_retire_error[p]`` if its status is not 0. The entry retires in
the same way whatever its status. The engines must run the operations of one
bank in LAUNCH order and write each result into the DRAM core before its
retire.


Fences and launches
===================

Every bank of every pseudo-channel (8 x 64) is in host mode or near-bank mode.
The top's fence sequencer keeps each bank's mode, the number of its operations
dispatched and not yet retired, and whether a fence is in progress. Every bank
is in host mode with a count of 0 after a core reset.

* At dispatch, ``op_fence`` is 1 when the bank is in host mode, its count is 0
  and no fence is in progress, and the fence is then in progress. Otherwise
  ``op_fence`` is 0. The count goes up by one.
* On ``fence_drained_valid[p]`` the sequencer sets the bank to near-bank mode,
  ends the fence and answers with ``fence_release_valid[p]`` for the bank.
* On ``fence_retire_valid[p]`` the count goes down by one, and the bank returns
  to host mode when the count reaches 0.

In the partition, every allocated operation waits for its LAUNCH in a launch
queue of four, and LAUNCHes leave in allocation order, whatever their banks.
At allocation the operation records the older commands still in the
pseudo-channel: the pass-through commands queued ahead of it, and the parked
commands to its bank. It is drained when all of these have left the
partition (loaded the DRAM command register, or left the wait queue as a
forward). A forwarded READ never goes to the DRAM core and holds no LAUNCH.
None of the older commands can be parked on the new entry, because they were
matched before it existed.

An operation allocated with ``op_fence`` = 0 launches when it is at the head
of the launch queue and drained. One allocated with ``op_fence`` = 1 holds
every younger host command to its bank at the intake head from the edge after
its allocation. A fence holds only READs and WRITEs. A command with a reserved
opcode is dropped as usual (see Errors). Because the intake is in order, this holds every younger
command of the pseudo-channel for the fence's round trip, while operations
still enter the match stage. When the operation is at the head of the launch
queue and drained, the partition pulses ``fence_drained_valid[p]`` with the
bank. On the matching ``fence_release_valid[p]`` it sends the LAUNCH, and the
hold ends when the LAUNCH loads the DRAM command register. Commands that were
held are then matched against the now ACTIVE entry like any other. A
``fence_release_valid[p]`` that does not match the bank of a drained fence at
the head of the queue breaks the protocol.

The ``fence_drained`` and ``fence_retire`` ports carry one message per cycle
per pseudo-channel. Messages that are due in the same cycle go out on
successive cycles, in an order that is free.


Errors
======

.. list-table::
   :header-rows: 1
   :widths: 38 38 24

   * - event
     - outcome
     - reported by
   * - host command with a reserved opcode (including 8)
     - dropped as it leaves the intake head, credit returned, nothing sent
     - ``status_tracking_error``, TRACKING_ERROR_COUNT
   * - result for an entry that is not ACTIVE (including an index of 24 or
       more)
     - dropped
     - ``status_tracking_error``, TRACKING_ERROR_COUNT
   * - retire for an entry that is not ACTIVE (including an index of 24 or
       more)
     - dropped, no ``fence_retire``
     - ``status_tracking_error``, TRACKING_ERROR_COUNT
   * - retire with a nonzero status
     - retires normally
     - ``status_retire_error``, RETIRE_ERROR_COUNT
   * - AXI4-Lite access to an unmapped address
     - DECERR, read data 0, write ignored
     - the response
   * - AXI4-Lite write to a read-only register
     - ignored
     - OKAY
   * - AXI4-Lite transfer cut off by a core reset
     - SLVERR (see Resets)
     - the response

The following break the protocol and their outcome is not defined. The
testbench checks that its models never do them: a host command sent without a
credit, DRAM read data with no READ outstanding, a DRAM credit for a command
never sent, and any valid, credit, result or retire driven while ``rst_n`` is
low.


Registers
=========

The registers sit in the core domain and are reached through an AXI4-Lite
slave on ``axi_clk`` with a 16-bit byte address and 32-bit data. Address bits
[1:0] are ignored. In the table p is the pseudo-channel, 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 14 36

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x4C4F5244
     - fixed
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 forward_enable, other bits read 0
   * - 0x0008
     - CONFIG
     - RO
     - 0x00080818
     - [7:0] TRACKED_OPS (24), [15:8] INTAKE_DEPTH, [23:16] DRAM_CREDITS
   * - 0x0100 + 0x10 p
     - PARK_COUNT[p]
     - RO
     - 0
     - commands parked
   * - 0x0104 + 0x10 p
     - FORWARD_COUNT[p]
     - RO
     - 0
     - READs forwarded
   * - 0x0108 + 0x10 p
     - TRACKING_ERROR_COUNT[p]
     - RO
     - 0
     - results and retires for entries not ACTIVE, reserved opcodes
   * - 0x010C + 0x10 p
     - RETIRE_ERROR_COUNT[p]
     - RO
     - 0
     - retires with a nonzero status
   * - 0x0200 + 0x8 p
     - BANK_MODE_LO[p]
     - RO
     - 0
     - bit b set while bank b is in near-bank mode
   * - 0x0204 + 0x8 p
     - BANK_MODE_HI[p]
     - RO
     - 0
     - bit b set while bank 32 + b is in near-bank mode

The counters are 32 bits wide, count the matching status pulses, and wrap. A
park is counted when the command parks, a forward when its result copy is read,
a retire error when the retire is taken, and a tracking error when it is found.
Up to three tracking errors can be found in one cycle (a reserved opcode, a
result and a retire), and ``status_tracking_error[p]`` sends them one pulse per
cycle. Should more than eight be waiting to be sent, the excess is not
counted. A
write to CONTROL changes bit 0 only when ``axi_wstrb[0]`` is 1. Every other
address reads DECERR with data 0 and ignores writes with DECERR.

AXI4-Lite transfers
-------------------

The slave serves one transfer at a time. While it is idle and both domains are
out of reset, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high, and
a handshake takes place on each channel whose valid is high at an edge. AW and
W may be taken in either order or together, and the write is complete when
both have been taken. After an edge with a handshake, every ready falls except
the one for the missing half of a write that has been half taken. So a read can
be taken together with a write, or with half of one, but not after it. All
readies rise again after the edge at which the last response handshake
completes.

The slave hands a read, and a write once both halves are taken, to the
core-domain register file at the ``axi_clk`` edge that takes it, whatever
response is still open, and the register file performs the access at the next
``clk`` edge. ``axi_bvalid`` or ``axi_rvalid`` rises after the second
``axi_clk`` edge after the take and stays high until its handshake. A read of
CONTROL returns the value at the access edge. Any other read returns the value
that the register holds two ``clk`` cycles later, so a counter or BANK_MODE
read can include events counted in those cycles.

Of a read and a write that are both taken, the read is performed first. When
both are taken at the same edge, they are performed at the same ``clk`` edge
and the read returns the value from before the write. The read is answered
first, and the write's response rises after the ``axi_clk`` edge after the
read's handshake at the earliest.

A transfer that a core reset cuts off is answered at the first ``axi_clk``
edge after its take at which the slave sees the reset, which can be the edge
after the take. A write half taken before the reset is answered once its
other half is taken, and a write still waits for the handshake of a read
taken before it. Every other response comes at least two ``axi_clk`` edges
after the take. The testbench should not depend on an exact count, which
timing closure may change by one.

CONTROL is written one ``clk`` cycle after the access, and the write reaches
the partitions within 4 ``clk`` cycles of the access.
Forward decisions in those cycles may use the old or the new value. A counter
reaches its new value 2 ``clk`` cycles after the partition's status pulse. A
counter is therefore exact once its pseudo-channel has been quiet (nothing
sampled at ``host_cmd`` or the engine ports, nothing at ``host_rdata``) for 16
``clk`` cycles. A BANK_MODE read that meets a mode change in the same cycle
returns the old or the new bit.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - meeting
     - outcome
   * - host commands to one address, one pseudo-channel
     - Handled in match order. Commands that pass leave on the DRAM port in
       that order. A command that hits the same entries as an older parked
       one parks behind it. A younger WRITE closes the entry, so a later READ
       is not forwarded. Every command sees the effect of every older one.
   * - host commands on different pseudo-channels
     - Independent. No order between them.
   * - a command and an operation's allocation
     - The match stage decides (section Match, resolve and the order point).
       The match register is empty at the allocation edge. Commands that
       entered it before are older, and later ones younger.
   * - a command to a bank with a fencing entry
     - Held in the intake if younger than the entry. Older commands count
       towards the drain.
   * - a LAUNCH and host commands to its bank
     - Every older command leaves first. A younger command that misses the
       window may leave before or after the LAUNCH (free). A younger command
       that hits the window parks.
   * - a retire and a command between match and resolve that hits the entry
     - The command is handled as a hit on an ACTIVE entry (it parks and is
       ready at once) or on a DONE entry. Which one is free. The data and
       order are the same, and only the counts follow the path taken.
   * - a result and a retire for one entry in the same cycle
     - The result is taken, then the entry retires.
   * - a result after the retire of its entry
     - Dropped, tracking error.
   * - a WRITE that closes an entry and a READ of the entry
     - A READ resolved after the close is not forwarded and goes to the DRAM
       core behind the WRITE. A forward decided before the close returns the
       result copy, which the WRITE does not change.
   * - a command and the free of an entry that it hit
     - An entry that the command in the match register hits is not freed
       while the command is there. A hit on an entry freed at the edge at
       which the command enters the match register is dropped. It could only
       have led to a pass, because a CLOSED entry with no waiters neither
       parks nor forwards a command.
   * - a reclaim and a waiting forward token
     - The entry is not reclaimed while the token waits.
   * - a new operation and a DONE entry of the same bank
     - The DONE entry is not forwardable from the allocation on. READs that
       hit it pass or park.
   * - a forward and a DRAM return on the return port
     - The DRAM return goes first. The forward waits, and its data waits in
       the two-beat skid if it was already read.
   * - an engine beat and a forward on one result bank
     - The engine beat goes first. It waits in the bank's write buffer if the
       bank is being read, and forwards of that bank wait until it has been
       written. A forward returns the last beat written before the retire.
   * - a parking WRITE and an issuing WRITE on the wait-queue SRAM
     - The issuing WRITE's read goes first. The parking data waits in the
       two-beat write buffer, and the resolve stage stalls a WRITE that may
       park while the buffer is full. Each WRITE leaves with its own data.
   * - an operation and a host command for the match stage
     - The operation goes first if it can be allocated, as soon as the match
       register is empty.
   * - a waiter, a LAUNCH and a passing command for the DRAM port
     - In that order of priority, except that a waiter that parked on DONE or
       CLOSED entries alone is not ready until the passing commands queued
       ahead of it have left (section Wait queue).
   * - two LAUNCHes
     - In allocation order, whatever their banks.
   * - a dispatch and the last retire of one bank in the same cycle
     - The count does not reach 0, the bank stays in near-bank mode and the
       operation gets ``op_fence`` = 0.
   * - an AXI4-Lite read and write taken at the same edge
     - Both are performed at the same ``clk`` edge. The read returns the value
       from before the write and is answered first.
   * - a reset and an AXI4-Lite transfer
     - Section Resets.


Resets
======

Both resets are synchronous and active low. Let edge 0 be the first ``clk``
edge that samples ``rst_n`` low and edge r the first that samples it high
again.

* The host strip, ``op_allocated`` and ``op_ready`` take ``rst_n`` straight
  from the pin and are cleared at edges 0 to r - 1.
* The rest of the operation port (``op_`` pin registers and credit count)
  takes ``rst_n`` through a register of its own and is cleared at edges 1 to
  r.
* The top's reset pipeline has three registers, so the rest of the top's logic
  (mid-spine, dispatch, fence sequencer and register file) is cleared at edges
  3 to r + 2.
* Each partition registers its reset at the pin, which clears its shared
  operation and configuration pin registers at edges 4 to r + 3, and each
  pseudo-channel adds a stage of its own, so the pseudo-channels are cleared at
  edges 5 to r + 4.
* The DRAM core and the engines share ``rst_n`` at the port. While it is low
  they drive no valid, credit, result or retire, and they drop every command,
  LAUNCH and operation that they hold or receive.
* ``axi_rst_n`` resets the AXI4-Lite slave at every ``axi_clk`` edge that samples
  it low. The core side sees it only as the slave's requests to the register
  file falling.

What each reset does
--------------------

A core reset alone clears the whole core domain. Every entry becomes FREE,
every queue and the wait queue empty, every bank returns to host mode with a
count of 0, and the registers return to their reset values. Commands and
operations in flight are lost without a reply, and the host's credits are 0.
The AXI4-Lite slave takes no transfer while it sees the core domain in reset,
and answers a transfer that the reset cuts off with SLVERR.

An AXI4-Lite reset alone clears only the slave. The core domain, its registers
and all traffic carry on. An access that the register file has already
performed stays performed, and its reply is dropped.

When both resets are asserted, each does the above. The slave takes a transfer
again only when both domains are out of reset.

Ports during and after a reset
------------------------------

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - during and after a core reset
   * - ``host_``
     - The host drops its credits at edge 0, and the top's ``host_`` outputs
       are quiet after edge 0. A pseudo-channel grants its credits only after
       its own reset stage has released, so the first ``host_cmd_credit``
       pulse is at the port after edge r + 7, followed by seven more on
       successive cycles. The host's first command can be sampled at edge
       r + 8. A command sampled at edge 0 or later is lost. A credit that
       falls due while grants are still being sent follows them, one pulse a
       cycle, so the loop is up to two cycles longer until a cycle in which no
       credit falls due.
   * - ``op_``
     - ``op_ready`` is low after edge 0 until the operation credits arrive,
       and rises after edge r + 7. An operation taken at edge 0 is lost with
       the reset, and none is taken at a later edge of the reset.
   * - ``dram_``, ``eng_``
     - A pseudo-channel can still load a command or LAUNCH at edge 4, which
       the DRAM core samples at edge 5 and, in reset, drops. A pseudo-channel
       in reset ignores its ``dram_`` and ``eng_`` inputs.
   * - AXI4-Lite
     - The slave sees the core domain in reset from the first ``axi_clk``
       edge at or after ``clk`` edge 1, and out of reset from the first at or
       after edge r + 4. Its readies are low in between.

After an AXI4-Lite reset, the slave's readies rise after the first ``axi_clk``
edge that samples ``axi_rst_n`` high (if the core domain is out of reset), so
a transfer offered in the first cycle after the reset is taken at the next
edge. No handshake is taken at an edge that samples ``axi_rst_n`` low, and
``axi_bvalid`` and ``axi_rvalid`` are low after it.

AXI4-Lite transfers and resets
------------------------------

The outcome depends on where the transfer stands at the ``axi_clk`` edge at
which the slave first sees the reset. When both resets are asserted, the
AXI4-Lite column applies, and transfers are taken again only when both domains
are out of reset.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - transfer at that edge
     - core reset
     - AXI4-Lite reset
   * - not yet taken
     - Waits until the slave sees the core out of reset, then is taken and
       answered normally.
     - Nothing is taken. The master, reset as well, offers it again.
   * - write half taken (AW or W)
     - The other half is taken once the core is out of reset. The write is
       not performed and is answered SLVERR.
     - Forgotten. Nothing is performed and no response is given.
   * - taken, reply not yet registered by the slave
     - SLVERR, read data 0. A write performed just before the reset is
       cleared by it.
     - The access is performed (half a cycle after it was taken), and the
       reply is dropped. No response is given.
   * - response waiting for ``axi_bready`` or ``axi_rready``
     - Delivered unchanged. The reset then clears the register written.
     - Dropped.
   * - first cycle after the reset ends
     - Readies low until the slave sees the core out of reset, then the
       transfer is taken and answered normally.
     - Taken at the second edge after ``axi_rst_n`` rises.

Minimum lengths
---------------

``rst_n`` must be low for at least 8 ``clk`` cycles and ``axi_rst_n`` for at
least 2 ``axi_clk`` cycles. The plan, section Resets, derives both from the
pipelines above.
