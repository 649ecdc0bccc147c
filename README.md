# Liard-ORD

Liard-ORD orders host commands against near-bank operations for four channels
(eight pseudo-channels) of an HBM4 stack's base die. A host READ or WRITE that falls
inside the bank, rows and columns of an operation in flight is parked until that
operation retires, a READ of a retired operation's result is answered from a result
buffer, and every other command passes straight on to the DRAM core. The design is
one partition, `ord_channel`, placed four times, under a top, `liard_ord`, that
holds the host spine, operation dispatch, bank-mode fences and the AXI4-Lite
registers. It is built in ASAP7 at 900 ps (SS, 0.63 V, 100 C), with 24 tracked
operations per pseudo-channel and 32 SRAM macros.

![Top level after placement](runs/liard_ord_place.png)

**The design is not signed off.** Both levels are synthesized and placed at full
size with placed timing met at the slow corner; the partition is also taken through
clock tree and detailed routing. The top's clock tree and routing, the GDS of both
levels and the whole sign-off run are still to come.

## Targets

Figures come from the runs named in the last column (records in `runs/`). Figures
before extraction use estimated wires, and every figure rests on the typical-only
SRAM views, so all layout figures are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels, extracted | no negative slack | partition +21 ps routed and extracted, top +37 ps placed; no flat run yet | R04, R03 |
| hold, flat, SS and FF | no negative slack | partition +6 ps routed; top not yet; no flat run yet | R04 |
| SLVT share of cells | at most 32% | partition 4.2% (routed), top 7.7% (placed), from the flow's reports | R04, R03 |
| static IR drop | 1.0% partition, 2.0% top | not yet | |
| idle standard-cell power | at most 15% of full load | not yet | |
| forwarded read latency | at most 12 cycles | 9 cycles (testbench on RTL) | bench `workload` |
| intake rate, independent commands | 100 per 100 cycles | 100 (testbench on RTL) | bench `workload` |
| retire to waiter issue | next cycle | 1 cycle (testbench on RTL) | bench `workload` |
| partition cells | about 68,000 | 69,292 synthesized | R01, rebuilt at f9b2f49 |

## Closed and open

Closed: the specification and interface (`doc/`), the protocol models
(`make model`), the RTL of both levels, the self-checking testbench (twelve runs
passing on the RTL), constraints by mode at both levels with no timing exception
beyond the functional mode's `scan_en` case analysis, the layout flow through
placement at both levels with placed timing met, the partition's clock tree and
detailed routing with timing met, equivalence of both placed netlists with the RTL,
the four-state check of the control outputs, and the floorplan and scan check.

Open, each listed in `signoff/pending` with its figure: mutants at both levels
(the testbench still misses some), two router spacing markers at the partition's
result memories, the top's clock tree and routing, GDS and the whole sign-off run,
flat timing, the SLVT, idle-power and scan-shift scripts, coverage, and the late
change.

The figures in this README come from commit f9b2f49 (RTL) with the flow of the
commit that adds this README.

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD, Verilator, KLayout, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the machine's `signoff`
command, which is the project's sign-off.

    make                       # both levels through placement
    make final-ord_channel     # the partition through routing and finishing
    make model                 # protocol models, outside CI
    .ci/run                    # what CI runs (about an hour)

`build/` holds every generated file and is never committed.
