# Liard-ORD

Liard-ORD orders host commands against near-bank operations for four channels
(eight pseudo-channels) of an HBM4 stack's base die. A host READ or WRITE that falls
inside the bank, rows and columns of an operation in flight is parked until that
operation retires, a READ of a retired operation's result is answered from a result
buffer, and every other command passes straight on to the DRAM core. The design is
one partition, `ord_channel`, placed four times, under a top, `liard_ord`, that
holds the host spine, operation dispatch, bank-mode fences and the AXI4-Lite
registers. It is built in ASAP7 at 900 ps (SS, 0.63 V, 100 C).

![Top level after placement](runs/liard_ord_first_place.png)

**The design is not signed off.** Both levels are synthesized and placed at full
size; clock trees, routing and the whole sign-off run are still to come.

## Targets

Figures are from the runs named in the last column (records in `runs/`). Placed
figures use ideal clocks, estimated wires and the typical-only SRAM views, so
they are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels, extracted | no negative slack | partition 0 ps, top -190 ps at placement, not extracted | R02 |
| hold, flat, at SS and FF | no negative slack | not yet | |
| SLVT share of cells | at most 32% | partition 6.4%, top 5.7% of placed cells | R02 |
| static IR drop | 1.0% partition, 2.0% top | not yet | |
| idle standard-cell power | at most 15% of full load | not yet | |
| forwarded read latency | at most 12 cycles | 9 cycles (testbench, RTL) | bench `workload` |
| intake rate, independent commands | 100 per 100 cycles | 100 (testbench, RTL) | bench `workload` |
| retire to waiter issue | next cycle | 1 cycle (testbench, RTL) | bench `workload` |
| partition cells | about 68,000 | 67,713 synthesized, 80,573 placed with taps | R01, R02 |

## Closed and open

Closed: the specification and interface (`doc/`), the protocol models
(`make model`), the RTL of both levels, the self-checking testbench with twelve
runs passing on the RTL, constraints by mode at both levels, and the layout flow
through placement at both levels with the floorplan and scan target check.

Open: top placed timing, clock trees, routing, GDS, the whole sign-off run at both
levels, flat timing, SLVT, IR and idle-power scripts on final netlists, coverage,
and the late change. Every open sign-off item is listed in `signoff/pending`.

The figures in this README come from commit 5c327d6 (flow and RTL as placed in runs R01 and R02).

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD, Verilator, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the machine's `signoff` command, which is
the project's sign-off.

    make                 # both levels through placement
    make model           # protocol models (outside CI)
    .ci/run              # what CI runs

`build/` holds every generated file and is never committed.
