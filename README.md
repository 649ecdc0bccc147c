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
size with placed timing met at the slow corner. The partition is routed with no
router marker and has its GDS and views. The top has its clock tree but does not
route yet (20,282 markers when stopped), and no whole sign-off run has been made.

## Targets

Figures come from the runs named in the last column (records in `runs/`). Figures
before extraction use estimated wires, and every figure rests on the typical-only
SRAM views, so all layout figures are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels, extracted | no negative slack | partition +34 ps routed and extracted; top +37 ps placed, -297 ps at global route; no flat run yet | R05, R03, R06 |
| hold, flat, SS and FF | no negative slack | partition +6 ps routed; top -9 ps at global route; no flat run yet | R05, R06 |
| SLVT share of cells | at most 32% | partition 3.7% (routed), top 7.7% (placed), from the flow's reports | R05, R03 |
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
placement at both levels with placed timing met, the partition's clock tree, routing and
finishing with timing met and no router marker, equivalence of both placed
netlists with the RTL, the mutant bars at both levels, the four-state check of the
control outputs, and the floorplan and scan check.

Open, each listed in `signoff/pending` with its figure: the top's routing (the
spine's foot crowds beside the lower partitions' pin edges), the partition's
`scan_en` buffer tree, input port buffers and one shift-mode hold miss, GDS of the
top and the whole sign-off run at both levels, flat timing, the SLVT, idle-power
and scan-shift scripts, coverage, and the late change. A few surviving mutants
remain at each level although both bars are met.

The figures in this README come from commit 29e3314 (RTL of f9b2f49); the
mutant figures from runs on that commit.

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
