Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 27 ps setup uncertainty. Before the clock tree, clocks
are ideal and wires are estimated from placement, and every figure rests on the
typical-only SRAM views, so placed figures are estimates. Hold is judged only after
the clock tree, and DRC only after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - R01
     - `first_synthesis.rst`
     - ord_channel
     - synthesis, TRACKED_OPS 32, 24, 20
     - -309 / -128 / -250 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 85,808 / 67,713 / 59,881 cells
   * - R02
     - `first_placement.rst`
     - ord_channel
     - global and detailed placement
     - 0.0
     - 0.0
     - not run
     - 0 (11.1% of the die above 100%)
     - not routed
     - 24,450 um2 cells and macros, 69%
   * - R02
     - `first_placement.rst`
     - liard_ord
     - global and detailed placement
     - -189.7
     - -4,604.7
     - not run
     - 0 (6.1% of the die above 100%)
     - not routed
     - 155,165 um2 with partitions, 51%
   * - R03
     - `second_placement.rst`
     - ord_channel
     - global and detailed placement
     - +53.4
     - 0.0
     - -6.6 (ideal clocks, read only)
     - 8 tracks (11.6% of the die above 100%)
     - not routed
     - 24,460 um2 cells and macros, 69%
   * - R03
     - `second_placement.rst`
     - liard_ord
     - global and detailed placement
     - +36.6
     - 0.0
     - -6.9 (ideal clocks, read only)
     - 1 track (5.1% of the die above 100%)
     - not routed
     - 154,493 um2 with partitions, 51%
   * - R04
     - `partition_route.rst`
     - ord_channel
     - detailed route, finishing stopped
     - +21.2 (extracted)
     - 0.0
     - +6.2
     - 0 at global route
     - 2 router markers
     - 25,823 um2 cells and macros, 73%
   * - R05
     - `partition_clean_route.rst`
     - ord_channel
     - finishing, final GDS, views
     - +34.1 (extracted)
     - 0.0
     - +6.1
     - 0
     - 0
     - 25,905 um2 cells and macros, 73%
   * - R06
     - `top_route_attempt.rst`
     - liard_ord
     - detailed route stopped in round 5
     - -297.2 (global route)
     - -28,572
     - -9.0
     - 0 (5.7% of the die above 100%)
     - 20,282 markers when stopped
     - 159,774 um2 with partitions
   * - R07
     - `partition_signoff_fixes.rst`
     - ord_channel
     - finishing, GDS, views
     - +38.1 (extracted)
     - 0.0
     - +6.1
     - 0 (13.6% of the die above 100%)
     - 0 (12 rings, reported)
     - 25,774 um2 cells and macros, 73%
   * - R08
     - `top_routed.rst`
     - liard_ord
     - detailed route
     - +0.8 (extracted)
     - 0.0
     - -19.6, then +0.4
     - 0 (1.0% of the die above 100%)
     - 0
     - 156,456 um2 with partitions, 52%
   * - R09
     - `clock_balance.rst`
     - liard_ord
     - finishing, GDS; flat timing
     - +3.3 (top), +13.3 (flat SS)
     - 0.0
     - +2.3 (top), -18.8 (flat FF)
     - 0 (1.1% of the die above 100%)
     - 0 (7 rings, reported)
     - 156,456 um2 with partitions, 52%
   * - R10
     - `partition_whole_signoff.rst`
     - ord_channel
     - whole sign-off run on R07's layout
     - +50.3 (sign-off, worst corner)
     - 0.0
     - +3.1 (sign-off)
     - n/a
     - 0 router markers; DRC deck on 76 of 378 windows
     - 89,418 placed cells
   * - R11
     - `flat_and_idle_closed.rst`
     - both
     - finishing, GDS; flat timing, idle power
     - +33.0 (partition), +21.0 (top), +10.8 (flat SS)
     - 0.0
     - +6.2, +7.7, +4.7 (flat FF)
     - 0 (12.5% and 1.0% of the dies above 100%)
     - 0, 0
     - 25,756 and 157,850 um2, 73% and 52%
   * - R12
     - `top_whole_signoff.rst`
     - liard_ord
     - whole sign-off run on R11's layout, audits not ended
     - slack passes by the views (36 of 36)
     - 0.0
     - passes by the views
     - n/a
     - LVS and DRC failed on the GDS merge (mended)
     - 157,850 um2 with partitions
   * - R13
     - `partition_signoff_pass.rst`
     - ord_channel
     - whole sign-off run with --record, SIGNOFF PASS
     - +39.8 (sign-off, worst corner)
     - 0.0
     - +2.6 (sign-off, FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 88,646 placed cells, 73.0%
   * - R14
     - `partition_spare_cells.rst`
     - ord_channel
     - spare gates added; finished and GDS, no whole sign-off run yet
     - +37.5
     - 0.0
     - +6.2
     - n/a
     - 0 router violations
     - 25,728 um2, 73%
   * - R15
     - `top_signoff_partition_power.rst`
     - liard_ord
     - whole sign-off run with --record on R13's partition; SIGNOFF FAIL on IR alone
     - +18.6 (sign-off, by the views)
     - 0.0
     - +0.7 (sign-off)
     - n/a
     - DRC and LVS pass
     - top of R11's layout
   * - R16
     - `supply_pads.rst`
     - ord_channel
     - whole sign-off run with --record on b7fa406 (pads every 10.88 um); SIGNOFF FAIL on IR alone
     - +30.5 (sign-off)
     - 0.0
     - +8.1 (sign-off, FF)
     - n/a
     - 0 violations
     - 92,507 placed cells, 73.6%
   * - R17
     - `partition_pads_signoff.rst`
     - ord_channel
     - whole sign-off run with --record on 2b59cf3 (pads every 5.44 um), SIGNOFF PASS
     - +30.5 (sign-off, func SS)
     - 0.0
     - +8.1 (sign-off, FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 92,507 placed cells, 73.6%
   * - R18
     - `supply_pads.rst`
     - liard_ord
     - routed at 8307c5a; sign-off power and IR groups only
     - +7.9 (flow); flat -16.5
     - 0.0 (flow); flat -509.9
     - +5.8 (flow); flat -4.1 (FF)
     - 0
     - 0 router violations
     - 108,369 placed cells without taps
   * - R19
     - `supply_pads.rst`
     - liard_ord
     - routed at f03bdba (port paths repaired against the flat reading's offset); flat timing
     - +9.8 (flow); flat +34.0
     - 0.0 (flow); flat 0.0
     - +4.6 (flow); flat -8.4 (FF, 131 registers of u_channel_0)
     - 0
     - 0 router violations
     - 101,000 placed cells without taps
   * - R20
     - `partition_pads_signoff.rst`
     - ord_channel
     - whole sign-off run with --record on a clean rebuild at bc5e837 (layout byte-identical
       to R17's and to f132c6b's), SIGNOFF PASS, 28 checks
     - +30.5 (sign-off, func SS)
     - 0.0
     - +8.1 (sign-off, FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 92,507 placed cells, 73.6%
   * - R21
     - `clock_trim.rst`
     - liard_ord
     - routed at f132c6b (clock chains trimmed by Vt flavour, DRAM and engine inputs 14 ps);
       flat timing
     - +3.5 (flow, host input against 480 ps); flat +32.4
     - 0.0 (flow); flat 0.0
     - +5.4 (flow); flat +3.7 (FF)
     - 0
     - 0 router violations
     - 108,861 placed cells without taps
   * - R22
     - `top_rcx_hold.rst`
     - liard_ord
     - whole sign-off run with --record on the layouts of f132c6b, SIGNOFF FAIL (slack,
       clocks), 27 checks passed
     - +6.6 (sign-off, func SS)
     - n/a
     - -18.7 (sign-off, FF, 6 endpoints from axi_clk into the register file)
     - 0
     - see the record
     - 108,861 placed cells without taps
   * - R23
     - `top_rcx_hold.rst`
     - liard_ord
     - routed at f51b0ba (clock trim and hold repair on OpenRCX parasitics); flat timing on
       OpenRCX parasitics
     - +19.6 (OpenRCX, budgets); flat +13.0
     - 0.0; flat 0.0
     - +5.9 (OpenRCX, budgets); flat -1.6 (FF, 2 endpoints)
     - 0
     - 0 router violations
     - 108,990 placed cells without taps
   * - R24
     - `top_port_skew_window.rst`
     - liard_ord
     - routed at c5b81bb (early port registers clocked later, hold buffers beside the pin
       with setup checked, on OpenRCX parasitics); flat timing on OpenRCX parasitics
     - +23.8 (OpenRCX, budgets); flat +17.7
     - 0.0; flat 0.0
     - +6.2 (OpenRCX, budgets); flat +2.2 (FF)
     - 0
     - 0 router violations
     - 109,146 placed cells without taps, fill and decaps
   * - R25
     - `top_signoff_c5b81bb.rst`
     - liard_ord
     - whole sign-off run with --record on the layouts of c5b81bb, stopped with the session
       before its end (no verdict); the 25 groups that ended passed or were N/A
     - +22.0 (sign-off, func SS)
     - n/a
     - +6.1 (sign-off, FF)
     - 0
     - drc and lvs pass
     - 109,146 placed cells without taps, fill and decaps
   * - R26
     - `eco_frozen_checks.rst`
     - ord_channel, liard_ord (late change)
     - the change laid out on c5b81bb's layouts; sign-off runs limited to frozen (and goals
       for the partition)
     - flat +16.8
     - flat 0.0
     - flat +1.2 (FF)
     - n/a
     - not run
     - partition: 327 cells added, 0 moved, 0 removed, 1,440 nets rerouted; top frozen
       refused by the command (start equals final)
   * - R27
     - `top_signoff_98bb238.rst`
     - liard_ord
     - whole sign-off run with --record on the layouts of 98bb238 (fill of every Vt
       flavour), SIGNOFF PASS, 29 checks, 3 h 5 min; own checks pass on the same layouts
     - +22.0 (sign-off, func SS); flat +17.7
     - 0.0; flat 0.0
     - +6.1 (sign-off, FF); flat +2.2 (FF)
     - 0
     - 0 (deck on 628 of 3,136 windows); 0 router violations
     - 109,146 placed cells without taps, fill and decaps, 536,609 fill and decaps
   * - R28
     - `eco_partition_signoff.rst`
     - ord_channel (late change)
     - whole sign-off run with --record of the change's configuration on the layouts of
       d07b77d, SIGNOFF FAIL (design, parasitics, slack, power, ir), 24 checks passed;
       fixed in 6d2a2a7 and 0f43c1b
     - +25.3 (sign-off, func SS)
     - 0.0
     - -4.3 (sign-off, FF, 6 endpoints on nets without parasitics)
     - n/a
     - 0 violations (deck sampled)
     - 92,834 placed cells; 327 added, 0 moved, 0 removed, 1,440 nets rerouted
   * - R29
     - `eco_record.rst`
     - ord_channel (late change)
     - whole sign-off run with --record of the change's configuration on the layouts of
       0f43c1b, SIGNOFF PASS, 29 checks, 76 min; frozen 0 changes, goals pass
     - +25.3 (sign-off, func SS); flat +16.8
     - 0.0; flat 0.0
     - +8.2 (sign-off, FF); flat +1.2 (FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 92,834 placed cells; 327 added, 0 moved, 0 removed, 1,440 nets rerouted
   * - R30
     - `clean_signoff_e1a49f4.rst`
     - ord_channel (late change)
     - ``make signoff`` from a fresh checkout of e1a49f4 with an empty build folder:
       the change's configuration, whole run with --record, SIGNOFF PASS, 29 checks,
       60 min; frozen 0 changes, goals pass; every recorded figure equal to R29's
     - +25.3 (sign-off, func SS); flat +16.8
     - 0.0; flat 0.0
     - +8.2 (sign-off, FF); flat +1.2 (FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 92,834 placed cells; 327 added, 0 moved, 0 removed, 1,440 nets rerouted
   * - R31
     - `clean_signoff_e1a49f4.rst`
     - liard_ord (late change)
     - the same ``make signoff``: the top over the changed partition, whole run with
       --record, SIGNOFF OPEN, 29 checks passed, open only frozen (a 'tool:' row),
       2 h 8 min; own checks and hand-off pass after it
     - +22.0 (sign-off, func SS); flat +16.8
     - 0.0; flat 0.0
     - +6.3 (sign-off, FF); flat +1.2 (FF)
     - 0
     - 0 (deck on 628 of 3,136 windows); 0 router violations
     - 109,146 placed cells without taps, fill and decaps, as R27
   * - R32
     - `clean_signoff_e1a49f4.rst`
     - ord_channel (late change)
     - the change's configuration with --release on R30's build, SIGNOFF PASS, 30 checks
       (record compared with R30's figures), 58 min
     - +25.3 (sign-off, func SS)
     - 0.0
     - +8.2 (sign-off, FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 92,834 placed cells; 327 added, 0 moved, 0 removed, 1,440 nets rerouted
   * - R33
     - `clean_signoff_e1a49f4.rst`
     - both levels (late change)
     - bench and mutants with --only on R31's build, the bench of a15e181: SIGNOFF
       PARTIAL; top bench 16 of 16, mutants 30 of 30 and 20 of 20 (R31's survivor
       caught); partition 15 of 15, 30 of 30 and 20 of 20; frozen top bench 16 of 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R34
     - `release_relayout.rst`
     - ord_channel (four repairs, late change in the sources)
     - whole run on the layout of a52475f, stopped after 45 minutes: electrical failed
       (port_buffers, eng_retire_entry[2] on logic); slack, mutants, drc, ir passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 violations
     - n/a
   * - R35
     - `release_relayout.rst`
     - ord_channel
     - whole run started while the GDS was being written; stopped, drc and lvs could not
       read it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R36
     - `release_relayout.rst`
     - ord_channel
     - whole run on the layout of 0f3eae9, 1 h 36 min: SIGNOFF FAIL, 27 passed, failed
       clocks (port skew 57.0 ps against 45 ps at SS on one register)
     - +41.3 (sign-off, func SS)
     - 0.0
     - +7.8 (sign-off, FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 70,048 synthesized, 92,252 placed cells
   * - R37
     - `release_relayout.rst`
     - liard_ord (four repairs, late change in the sources)
     - whole run on the layouts of 0f3eae9 over R36's partition, started 16:51; 23 groups
       passed (slack, ir, routing, drc, lvs, mutants among them), exception audits still
       running at the record's commit; levels cannot pass while R36 fails
     - +21.1 (sign-off, func SS, across the two clocks)
     - 0.0
     - +13.7 (sign-off, FF)
     - n/a
     - 0 violations
     - n/a
   * - R38
     - `release_relayout.rst`
     - ord_channel
     - whole run on the layout of d565b1d (the routed stage's SLVT clock buffers on late
       port registers), 1 h 03 min: SIGNOFF FAIL only because the pending row
       ord_channel:clocks no longer fails (clocks: remove the row); 27 groups passed
     - +42.1 (sign-off, func SS)
     - 0.0
     - +7.8 (sign-off, FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 70,048 synthesized, 92,252 placed cells
   * - R39
     - `release_relayout.rst`
     - ord_channel
     - whole run on the layout of d565b1d with the pending list empty, 1 h 02 min:
       SIGNOFF PASS, 28 passed; port skew 33.1 ps at SS on the register R36 failed on
     - +42.1 (sign-off, func SS)
     - 0.0
     - +7.8 (sign-off, FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 70,048 synthesized, 92,252 placed cells
   * - R40
     - `release_relayout.rst`
     - liard_ord (four repairs, late change in the sources)
     - whole run on the layouts of d565b1d over R39's partition, 1 h 55 min: SIGNOFF
       PASS, 29 passed (levels reads R39's PASS); drop 1.15% / 1.26%, 377.3 mW
     - +17.8 (sign-off, func SS, scan_in[0] into the chain's head flop)
     - 0.0
     - +5.9 (sign-off, FF)
     - n/a
     - 0 violations
     - 51,704 synthesized, 104,256 placed cells in the top
   * - R41
     - `clean_signoff_bbe1f01.rst`
     - ord_channel
     - clean ``make signoff`` at bbe1f01 (empty build folder, layouts equal to
       d565b1d's), 1 h 06 min: SIGNOFF PASS, 28 passed
     - +42.1 (sign-off, func SS)
     - 0.0
     - +7.8 (sign-off, FF)
     - n/a
     - 0 violations (deck on 76 of 378 windows)
     - 70,048 synthesized, 92,252 placed cells
   * - R42
     - `clean_signoff_bbe1f01.rst`
     - liard_ord
     - the same ``make signoff``, top over R41's partition, 2 h 32 min: SIGNOFF PASS,
       29 passed (levels reads R41's PASS); own checks then pass
     - +17.8 (sign-off, func SS, scan_in[0] into the chain's head flop)
     - 0.0
     - +5.9 (sign-off, FF)
     - n/a
     - 0 violations
     - 51,704 synthesized, 104,256 placed cells in the top
