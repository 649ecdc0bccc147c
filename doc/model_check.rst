Model check of the ordering protocol
====================================

The order in which a pseudo-channel lets host commands and near-bank operations reach a bank is the main job of
the partition, so we checked it in Murphi before writing its RTL. There are two models. The message model
follows the messages between host, dispatch, fence sequencer, partition, engine and DRAM core, and treats any
message that arrives in a state that does not expect it as an error. The pipeline model follows one
pseudo-channel of the partition edge by edge, with its range table, wait queue, matrices and forward queue, and
with the stalls and bypasses that the specification states. Both are explicit-state models checked with rumur.

``make model`` (outside CI) builds each model into ``build/model/``, compiles the generated C with
``cc -O2 -mcx16``, runs it with three threads and a limit of five minutes, and fails unless the verifier reports
no error. Unreached cover statements count as errors in rumur, so every review case listed below must be
reached for the run to pass.

What is checked
---------------

Both models check the four properties below. Data is checked only by the pipeline model, which holds values.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - property
     - check
   * - ownership
     - A LAUNCH reaches the DRAM core only while its bank is in near-bank mode. No host command reaches a bank
       while an operation of that bank runs. Commands older than an operation reach the bank before its
       LAUNCH, younger ones after its retire.
   * - order
     - A command never parks on an operation younger than itself. A forward never skips a younger WRITE or
       operation. A command sent after the host saw ``op_allocated`` for an operation is younger than it.
       LAUNCHes of one bank leave in allocation order.
   * - data
     - Every READ, forwarded or served by the DRAM core, returns the value that the order of the specification
       gives (a model memory updated at each command's match and each operation's allocation). Every operation
       reads the window values of its own order point. A forward token never reads a result row that was
       freed or reallocated (those rows are undefined in the model, and reading one is an error).
   * - deadlock
     - The message model checks that every state can still reach the end of the run (rumur liveness). Both
       models also report a stuttering deadlock, a state whose every transition leads back to itself, unless the
       run has finished. In the pipeline model every transition that changes the state consumes a command, an
       operation or a pipeline step, so the state graph has no other cycles and the stuttering check finds
       every stopped run.

Credits and queues are checked at every message: host, operation and DRAM credits, read tags, the intake, the
operation queue, the DRAM core buffer and the forward queue never overflow, and the forward use count of each
entry equals its queued tokens.

Message model
-------------

``model/murphi/ord_messages.m`` moves each command through the intake, the match and resolve registers, the
wait queue, the DRAM core and the return path, and each operation through the operation queue, allocation,
fence, LAUNCH, engine and retire. Messages between blocks are rules that fire in any order, so every latency
and interleaving is explored. The hit table and the wait queue are kept at the level of "which operations does
this command hit", without generations, because each operation has an entry of its own.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - banks (symmetric)
     - 2
   * - operations (one entry each, no reclaim)
     - 2
   * - host commands, READ or WRITE to either bank
     - 3
   * - intake depth, operation queue depth
     - 2, 1
   * - DRAM credits, read tags
     - 1, 1
   * - wait-queue slots
     - 2

The model leaves out data values (the order at the DRAM core is checked instead), result beats (an engine
returns its whole result in one message), reclaim, the latency of credit returns, results and retires (they act
when sent), reserved opcodes, ``forward_enable`` and reset.

Pipeline model
--------------

``model/murphi/ord_pipeline.m`` has one rule, the clock edge. The environment chooses, for each edge, whether
the host sends a command (READ or WRITE to one of three addresses), whether dispatch sends an operation, which
engine message arrives and whether the DRAM core takes its oldest command. The partition then computes the
edge from its registers as the RTL will: the waiter pick, the LAUNCH, the fence drain, the resolve of the match
register, the free test, and the entry of the operation queue head or the intake head into match with its hit
vector and generations.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - banks
     - 2
   * - addresses
     - 3 (bank 0 columns 0 and 1, bank 1 column 0)
   * - range-table entries, wait-queue slots
     - 2, 2
   * - generation count
     - 1 bit
   * - host commands, operations
     - 3, 3
   * - intake, operation queue, forward queue
     - 2, 2, 1
   * - DRAM credits, read tags
     - 1, 1
   * - operations
     - bank 0 with one or two result beats, bank 1 with one

Every operation window covers its whole bank, and its result beats are columns 0 and 1 of the bank. Column 1 of
a one-beat operation is therefore a non-result address inside its window.

The model leaves out the following, each of which the testbench must cover instead:

* the single-port SRAM ports, their one-beat write buffers and the resolve stall that a full wait-queue write
  buffer causes (the SRAMs are ideal arrays);
* the two-beat skid of the forward path (a token reads the result buffer and returns in one edge);
* partial overlap of two windows, so the not-forwardable mark is set and kept but never decides an outcome;
* more than one engine message in an edge, and pin registers other than the retire bypass;
* a variable DRAM read latency (data returns in the edge after the DRAM core takes the READ);
* the latency of host and operation credits, and of the top's fence reply (one edge);
* the second pseudo-channel, reset, scan, reserved opcodes, ``forward_enable`` and the retire status.

Results
-------

Measured on the project machine with rumur 2025.02.02, three threads:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ord_messages
     - 2,170,794
     - 7,207,483
     - 43 s
     - no error
   * - ord_pipeline
     - 6,218,018
     - 32,452,105
     - 156 s
     - no error

``make model`` takes about 3.5 minutes, compilation included. The pipeline model at these sizes is the largest
that fits the five-minute limit with margin. Before the DRAM read latency was fixed to one edge it explored
5.7 million states in 230 s, too close to the limit.

The review states that the models must reach are cover statements. Each was reached many times in the runs
above.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - review
     - state reached
   * - R-1
     - An operation is allocated while a command to its bank waits in the intake and no DRAM credit is left,
       with and without a host-mode fence (both models). A command that entered match before an allocation is
       still at resolve and is marked older than the new entry (both models).
   * - R-2
     - A WRITE and a READ wait on one entry. A CLOSED entry still has a waiter. An entry is reclaimed while a
       command that hit its old operation is between match and resolve (pipeline model).
   * - R-5
     - An operation takes the last free entry while the next one waits in the operation queue, and an
       operation waits at resolve with no entry to take (pipeline model).
   * - R-4
     - A forward token waits while DRAM read data takes the return port (pipeline model).

What the models found
---------------------

The pipeline model found one fault in the protocol as first written. The free rule (a CLOSED entry becomes FREE
when its matrix column is empty) was evaluated on the registered column, so it raced with the command at
resolve that parks on the entry in the same edge. The counterexample, in short:

#. Operation A (bank 0) is allocated in entry 0 and launched.
#. A WRITE to bank 0 enters match in the same edge as operation B (bank 0) is allocated in entry 1, so the WRITE
   is older than B and parks on A only.
#. A READ to bank 0 enters match after B is visible, so it is younger than B.
#. A retires. The WRITE issues and closes entry 0, whose column is now empty.
#. In the next edge the READ parks on entries 0 and 1, and entry 0 frees in the same edge.
#. Operation C (bank 0) is allocated in entry 0. The READ now waits on C, which is younger, and C's LAUNCH
   waits for the READ because the READ was older when C was allocated. The pseudo-channel stops.

The rule adopted in the model is that an entry is not freed in an edge in which the command at resolve parks on
it. With that rule the model passes. The RTL carries a broader form of it (see the mapping below).

Writing the models also forced the decisions below, and each belongs in the specification.

* The command that enters match in the same edge as an operation is allocated is older than that operation,
  because its hit vector was computed on the table before the allocation. Its WRITE is part of the operation's
  input, and the fence drain and the LAUNCH wait for it. ``op_allocated`` marks the first younger command.
* Resolve decides on the current table and takes only the hit vector and the generations from the match
  register. A hit counts only if the entry is not FREE and its generation is unchanged.
* A one-bit generation is enough, because allocation happens only at resolve and a command in the match register
  holds resolve, so at most one allocation lands between a command's match and its resolve. The model asserts
  on every hit that the generation compare agrees with the identity of the operation. A split match stage
  would need two bits.
* Operations enter the match stage ahead of host commands.
* The DRAM command port takes one command per cycle: an issuing waiter first, then a LAUNCH, then a
  pass-through command. One waiter leaves per cycle, the lowest ready slot whose port or forward queue is free.
  A pass-through command holds resolve, and so the intake, while the port is taken, no DRAM credit is left or
  the read-tag queue is full.
* A parked command depends on every live entry that it hits, so a READ that hits two entries never forwards at
  issue. A parked READ may forward with younger waiters behind it, since readiness already rules out older
  ones.
* An operation that finds neither a FREE nor a reclaimable entry holds resolve until one appears. Reclaimable
  means DONE with an empty column and no forward use, and among several the one that retired first is taken.
* An entry launches only when no elder PENDING entry of its bank remains, so the LAUNCHes of one bank leave in
  allocation order. The engines must run the operations of one bank in LAUNCH order and write a result into the
  DRAM core before its retire. The models assume this of the engines, and the testbench's engine model must
  keep to it.
* The fence hold lasts from allocation to LAUNCH. A held command waits at the intake head while operations
  still enter match.

How the model's rules map onto the RTL
--------------------------------------

The RTL was written after the models and keeps their order point, but reaches
some of their rules by other means. The interface specification states the
RTL's rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - model
     - RTL
   * - Allocation at resolve, one-bit generation per entry, a hit counts only
       with an unchanged generation. A command that enters match in the
       allocation edge is older.
     - Allocation only into an empty match register, with the entry chosen
       a cycle ahead. An operation that can be allocated keeps commands out
       of the match register until then, so no command enters or resolves
       at an allocation edge, and under load each operation costs one
       command slot more than in the model. No entry that the command in the
       match register hits is freed or reclaimed, so a hit can only meet the
       same operation or a FREE entry, which resolve ignores. No generation
       is kept.
   * - An entry launches when no elder PENDING entry of its bank remains.
     - A launch queue of four in allocation order for all banks. Its order is
       one of those that the model allows, and an operation waits in the
       operation queue while the launch queue is full.
   * - Forward use count equal to the queued tokens.
     - The uses are decoded from the queued tokens themselves, so they equal
       them by construction.
   * - Ideal wait-queue SRAM.
     - A two-beat write buffer. A WRITE that may park is held at resolve
       while both beats are full, whether or not the SRAM is being read.
   * - Pass-through command held at resolve while the DRAM port is taken.
     - A three-command pass-through queue between resolve and the DRAM port.
       A LAUNCH waits until the pass-through commands queued ahead of it at
       its allocation have left, and so does a slot that parks on DONE or
       CLOSED entries alone. The model has no queue, so it cannot show the
       order between a waiter and an older passing command to its address.
       The testbench checks it (``pass_queue_order`` in ``review_cases``).
   * - Free test after the same edge's park (the fault found).
     - A CLOSED entry is not freed while the command in the match register
       hits it, whether or not that command parks. The free and reclaim
       tests use registered copies of the waiters and forward uses that
       include those hits and clear a cycle after a slot or token leaves, so
       a free can come a cycle later than in the model.
   * - Forward at issue decided on the beat-valid bits of the same edge.
     - The same. A result beat at the partition's pin register in the cycle
       of the retire counts as valid for the waiters that the retire frees.
   * - A forward at issue uses no DRAM credit.
     - A slot takes a DRAM credit when it is picked, before the forward check,
       and a forward returns it a cycle later.

Seeded faults
-------------

Each model was run once on a copy with a fault put in, to see that its checks catch it. The copies are not kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - model and fault
     - reported
     - counterexample
   * - ord_messages, order taken at the intake instead of the match stage
     - deadlock after 1,003 states
     - A READ and a WRITE to bank 1 wait in the intake when fenced operation B to bank 1 is allocated. B's fence
       drain waits for them, counted as older, and they are held at the intake by B's fence (R-1).
   * - ord_pipeline, generation compare dropped at resolve
     - deadlock after 620,927 states (10 s)
     - A READ hits entry 0 while it holds a DONE operation. Operation C reclaims entry 0 before the READ
       resolves. The READ parks on C, which waits for the READ (R-2, reclaim in flight).
   * - ord_pipeline, free test without the same-edge park
     - deadlock after 757,742 states (13 s)
     - The counterexample above.

``make model`` itself was also run on a tree holding the second seeded copy, and it stopped with the deadlock
report and a failure.

Testbench cases
---------------

Each counterexample and review state is a case of the testbench, in the run named below. All of them pass on
the RTL.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - from
     - stimulus
   * - ``intake_order_fence``
     - fence
     - R-1, seeded intake order
     - READ in the intake with DRAM credits held by the bench, operation to its bank in host mode
   * - ``intake_order_near``
     - fence
     - R-1
     - the same with the bank already in near-bank mode
   * - ``matched_before_allocation``
     - review_cases
     - decision on same-edge order
     - WRITE swept across the allocation edge of its bank's operation, then a READ of the operation's result
       address
   * - ``reclaim_in_flight``
     - reclaim
     - R-2, seeded generation fault
     - READ of a DONE window between match and resolve while a new operation reclaims the entry
   * - ``write_read_parked``
     - review_cases
     - R-2
     - WRITE then READ to one address parked on one operation
   * - ``free_park_race``
     - review_cases
     - fault found by the pipeline model
     - the six steps above, with the third operation finding no free entry
   * - ``table_full_back_to_back``
     - review_cases
     - R-5
     - one free entry, operations to one pseudo-channel on consecutive cycles
   * - ``forward_behind_return``
     - reclaim
     - R-4
     - forward token queued while DRAM read data holds the return port
