=======================
Liard-ORD design review
=======================

The plan was worked through concrete cases before any design work: normal
traffic, limits, errors, resets and mode changes, and its area, pin, timing,
clock and power budgets recomputed from the kit. Each row is a case that broke
the first plan (R-1 to R-15) or the revised one (S-1 to S-6), with the fix now
in the plan and the interface specification and the test or run that covers
it. Figures in R-8 to R-15 are hand estimates from the kit's LEF and Liberty
files. F-1 was found later by the model check of the protocol, T-1 by the
first placement, and W-1 by a case worked through the released design.

In the status column, "passes (RTL)" means that the named testbench runs pass
on the RTL in the simulator at ``TRACKED_OPS`` 24. No netlist has been
simulated yet. Layout rows rest on the first synthesis and placement and the
floorplan check, with ideal clocks and typical-only SRAM views, so their
figures are estimates. "open" means not yet measured or not yet fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R-1
     - A READ waits in the intake while DRAM credits are held out, an
       operation is allocated on its bank, and the READ is then matched and
       parks on it. The operation's fence and LAUNCH wait for the READ, the
       READ waits for the operation, and the pseudo-channel stops.
     - high, deadlock
     - The match stage is the single order point. An operation is allocated
       only while the match register is empty, no entry that the command in
       the match register hits is freed or reclaimed, and the fence and
       LAUNCH wait only for commands matched before the allocation.
     - fence (``intake_order_fence``, ``intake_order_near``), review_cases
       (``matched_before_allocation``)
     - passes (RTL)
   * - R-2
     - A WRITE and a READ to one address park on one entry. After the retire
       the WRITE issues and frees the entry, and the READ waits on a FREE
       entry or on the next operation there. A reclaim between match and
       resolve does the same to a READ in flight.
     - high, wrong data or hang
     - CLOSED state for a DONE entry that a WRITE hit. An entry frees only
       with an empty matrix column. No reclaim of an entry that the command
       in the match register hits.
     - reclaim, review_cases
     - passes (RTL)
   * - R-3
     - The engine returns only beat 0 while beat 1 still holds an older
       operation's data, a READ anywhere in a wide window gets one of the
       beats, or a result is served after a close.
     - high, wrong data
     - The engine writes its result into the DRAM core before it retires, so
       the buffer is a copy. Each beat has a valid bit. Only the two result
       addresses are forwarded.
     - park_forward, review_cases
     - passes (RTL)
   * - R-4
     - After a burst of DRAM reads every forward meets a DRAM return, waits in
       the pipeline and stops independent commands for about the DRAM read
       latency. An engine beat and a forward, or a parking and an issuing
       WRITE, meet on one single-port macro.
     - high, throughput and lost data
     - Forward token queue that reads the result bank only when the return
       port is free, with a two-beat skid. A one-beat write buffer before
       each result bank and a two-beat one before the wait-queue SRAM.
     - park_forward, workload
     - passes (RTL)
   * - R-5
     - With one entry left, operations for one pseudo-channel arrive on three
       successive cycles before the full table can lower ``op_ready``. Two
       are lost or overwrite a live entry.
     - high, lost operation
     - Operation queue per pseudo-channel with credits held by the dispatch,
       and a registered ``op_ready``.
     - exhaustion
     - passes (RTL)
   * - R-6
     - A core reset alone leaves a READ, credits and a retire in the DRAM core
       and engines. After the reset the data leaves with the next READ's tag,
       the credit lands on a restarted count, and the old retire retires the
       new operation in entry 0.
     - high, wrong data
     - ``rst_n`` is shared with the DRAM core interfaces and engines, which
       drive nothing while it is low and drop what they hold. The credit rule
       was changed again by S-6.
     - reset_core, reset_both, review_cases
     - passes (RTL)
   * - R-7
     - The top leaves reset a few cycles before the partitions. A command sent
       in the first cycle after the reset reaches an intake still in reset
       and is lost with its credit, and a full intake cleared by the reset
       returns no credit.
     - high, lost credits
     - The host holds no credit after a reset. Each partition grants its
       intake and operation credits after its own last reset stage, and
       ``op_ready`` stays low until then.
     - reset_core, reset_both, review_cases
     - passes (RTL)
   * - R-8
     - About 1,550 host ports lie under each lower partition, and their wires
       run sideways in the host strip on M4 and M6. A 20 um strip has 364
       usable tracks.
     - high, unroutable
     - Strip height set from its horizontal tracks (18 per um), 86 um.
     - first placement and floorplan check, top global route record in runs/
     - placed, global route open
   * - R-9
     - The spine was sized for the host bits only, but every spine-side
       partition pin starts at its foot (5,364 wires), which needs 168 um at
       32 tracks per um, not 140 um.
     - high, unroutable
     - Spine 180 um wide, die width recomputed.
     - first placement and floorplan check, top global route record in runs/
     - placed, global route open
   * - R-10
     - The die left 5 um beside each partition for 3,360 TSV-side port
       buffers, whose rows then get no taps.
     - high, placement check fails
     - Side gaps of 14 um plus the core margin.
     - first placement and floorplan check, early sign-off in CI
     - placed
   * - R-11
     - The retire-to-issue cycle as one cone is about 26 cell stages, about
       1,290 ps at SS in RVT and 950 ps in LVT, against 873 ps.
     - high, timing
     - Retire registered at the pin as a one-hot vector, slot order registered
       at park time, fixed-priority pick. About 13 stages, 785 ps in RVT
       (estimate).
     - first placement record in runs/
     - placed slack +32 ps at SS (estimate)
   * - R-12
     - A parked WRITE's data sits in a single-port SRAM with a registered
       address. With data in the same cycle as its command it can leave two
       cycles after the retire at the earliest.
     - high, requirement missed
     - On the DRAM port, write data follows its command by exactly one cycle
       for every WRITE and LAUNCH, and the retire cycle's grant drives the
       SRAM address.
     - park_forward, review_cases
     - passes (RTL)
   * - R-13
     - The cell estimate left out about 4,300 intake buffer flops and the SRAM
       hold buffers, and its area per cell was below the smallest cell. A
       partition may come near 100,000 placed cells.
     - medium, size and sign-off capacity
     - Area range raised, cell count watched from the first synthesis,
       ``TRACKED_OPS`` set from it.
     - first synthesis and first placement records in runs/
     - done, TRACKED_OPS 24
   * - R-14
     - About 21,000 data pipeline flops in the host strip, spine and partition
       pins had no enable and clocked every cycle, about 21 mW at idle.
     - medium, idle power
     - Every register behind a clock gate on its valid or write enable.
     - workload (idle window)
     - open
   * - R-15
     - Fed at one point per bump, the top's grid read 2.7% static IR drop
       against its 2.0% share.
     - medium, IR drop
     - Bumps modeled as pads on the M9 straps.
     - sign-off IR check at both levels (full sign-off run)
     - open
   * - S-1
     - The host could not tell whether a command was ordered before or after
       an operation. A READ sent to see an operation's result could pass the
       match stage before the entry existed and return the old data.
     - high, order
     - Adopted: ``op_allocated`` pulses per operation when its entry becomes
       visible to the match stage, and commands sent after the host sees it
       are younger.
     - review_cases
     - passes (RTL)
   * - S-2
     - A forward token waiting for the return port did not hold its entry.
       The entry was freed or reclaimed, and the token then read the next
       operation's result.
     - high, wrong data
     - Adopted: a waiting token counts as a use of its entry, and an entry
       with a use is neither freed nor reclaimed.
     - reclaim, review_cases
     - passes (RTL)
   * - S-3
     - A WRITE must park while the wait-queue write buffer is full and the
       SRAM is being read, or an engine beat meets a full result-bank write
       buffer and a forward read. One of the writes has nowhere to go.
     - high, lost data
     - Adopted: the resolve stage stalls for the parking WRITE. A full
       result-bank write buffer blocks forward reads of that bank, and engine
       beats always win.
     - park_forward, review_cases
     - passes (RTL)
   * - S-4
     - A parked WRITE issued to the DRAM core but left its DONE entry
       forwardable, so a younger READ got the result copy instead of the
       written data. Entries also freed as soon as their waiters left.
     - high, wrong data
     - Adopted: a parked WRITE closes every entry that it depends on when it
       issues, before any later forward decision. Only CLOSED entries free
       themselves, and DONE entries stay until reclaimed.
     - park_forward, review_cases
     - passes (RTL)
   * - S-5
     - A newer operation on the same bank overwrote an older DONE entry's
       result address and was then reclaimed. A READ then hit only the older
       entry and got its outdated copy.
     - high, wrong data
     - Adopted: allocating an operation marks every other live entry of its
       bank not forwardable until that entry is allocated again.
     - review_cases
     - passes (RTL)
   * - S-6
     - After a core reset the DRAM core, which leaves reset before the
       partition, had to grant credits without knowing when the partition
       could take them. Separately, credits return when a command leaves the
       DRAM core's buffer, so more READs could be outstanding than the tag
       queue holds.
     - high, deadlock and tag overflow
     - Adopted: the partition's DRAM credit counter resets to
       ``DRAM_CREDITS``, the DRAM core sends no credit for a reset, no command
       goes without a credit, and READs stop while the tag queue is full.
     - reset_core, exhaustion, review_cases
     - passes (RTL)
   * - F-1
     - Found by the pipeline model. A CLOSED entry frees in the same edge as
       a READ at resolve parks on it. A new operation is then allocated the
       entry, the READ waits for it, and its LAUNCH waits for the READ, which
       is older. The pseudo-channel stops.
     - high, deadlock
     - An entry that the command in the match register hits is never freed,
       which covers every park at resolve (interface specification, section
       Range table and entry states).
     - model; review_cases (``free_park_race`` on pseudo-channels 0, 1 and 6)
     - passes (RTL)
   * - T-1
     - At the first top placement the upper partitions' ``scan_out`` wires,
       about 500 um, missed the functional-mode budget even with a second
       cycle, by 190 ps.
     - medium, timing
     - Every top chain starts and ends in a scan flop at the foot of the
       spine, the partitions' chain ends stand at their scan pins, and the
       functional-mode scan exceptions are deleted.
     - second placement record in runs/
     - fixed at placement (scan paths +100 ps and better at SS, estimate)
   * - W-1
     - Found in the released design. Operation X is DONE with no
       waiters and Y, which overlaps it, is ACTIVE, and the DRAM credits are
       out. READ C1 hits X only and passes into the pass-through queue. A READ
       hits X and Y and parks. WRITE C2 to C1's address hits X, which now has a
       waiter, and parks behind it. When Y retires both slots are ready, the
       waiters take the DRAM port first, and C2 reaches the DRAM core before
       the older C1, which returns C2's data.
     - high, wrong data or lost write
     - A slot that parks on DONE or CLOSED entries alone counts the
       pass-through commands ahead of it and is not ready until they have
       left. Slots with a PENDING or ACTIVE entry are unchanged, so the
       retire-to-issue cycle stays (interface specification, section Wait
       queue).
     - review_cases (``pass_queue_order`` on pseudo-channels 1, 4 and 6, three
       pairs), and the reference model's order check at the DRAM port
     - passes (RTL)

Three lesser points are settled in the interface specification. The intake
rate is stated without operations, because a LAUNCH takes a DRAM port cycle
and an allocation takes the match stage for up to two cycles. A command held
for a fence blocks its whole pseudo-channel for the fence's round trip. Windows
of two operations on one bank may overlap, and a READ that hits two entries is
never forwarded.

Later work that changes the architecture is reviewed in the same way, and its
rows are added here.
