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

![Top level, routed](runs/liard_ord_routed.png)

**The design is not signed off.** Both levels are routed with no router violation,
finished and merged to GDS, timing is met at each level and flat across both, and
the project's own checks pass. The RTL is frozen. Each level has had a whole sign-off
run: the partition's failed on a stale pending list, static IR drop and an assertion
from a random start (all three since mended, `runs/partition_whole_signoff.rst`); the
top's passed bench, coverage, gate-level runs, mutants, placement, grid, power and
slack, failed LVS and DRC on a GDS merge fault, VSS drop and one port buffer (all
mended; LVS and static drop pass on the mended GDS and bumps, DRC and the buffer are
not yet judged again), and had not finished its exception audits when this
README was written (`runs/top_whole_signoff.rst`).

## Targets

Figures come from the runs named in the last column (records in `runs/`). Every
figure rests on the typical-only SRAM views, so layout figures are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels, extracted | no negative slack | flat +10.8 ps (SS, func), +4,606 ps (shift); partition +33.0 ps, top +21.0 ps at their own level | R11 |
| hold, flat, SS and FF | no negative slack | flat +4.7 ps (FF), +16.3 ps (SS); partition +6.2 ps, top +7.7 ps | R11 |
| SLVT share of cells | at most 32% | 2.6% of the whole die's cells (partition 2.3%) | R11 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.97% with denser straps over the memories (2.11% before); top 1.63% (VDD) and 1.53% (VSS) with the mended bump rows (VSS 2.19% before) | `--only ir` on 3382f5a, R10, R12 |
| idle standard-cell power | at most 15% of full load | 14.5% for the whole die at TT (partition alone 19.4%) | R11 |
| forwarded read latency | at most 12 cycles | 9 cycles | bench `workload`, R10 |
| intake rate, independent commands | 100 per 100 cycles | 100 | bench `workload` |
| retire to waiter issue | next cycle | 1 cycle | bench `workload`, R10 |
| coverage of lines and branches | 90% | 100% and 100% at both levels | `--only coverage`, tb of beffa8b |
| partition cells | about 68,000 | 69,403 synthesized, 89,418 placed | R10, R11 |

## Closed and open

Closed: the specification and interface (`doc/`), the protocol models
(`make model`), the RTL of both levels, the self-checking testbench (twelve runs,
100% line and branch coverage, mutant bars met at both levels), constraints by mode
at both levels, the layout flow from synthesis to GDS at both levels (scan stitched,
clock trees balanced across the levels, routed with no router violation), views and
hand-off targets (`make handoff-LEVEL`), equivalence of both finished netlists with
the RTL, and the project's own checks: flat timing (`make flat-timing`), SLVT share,
idle power, scan shift through all 48 chains, the four-state check and the
floorplan and scan check.

Open: a whole sign-off run that passes at each level. At the top, DRC is to be judged
again on the mended GDS merge, the scan port
buffer on a rebuilt layout, and equivalence, the RTL comparison, routing and the
timing audits when a whole run ends; at the partition, a whole run with `--record`.
`signoff/pending` lists each open row with its figure. The late change (poison on
forwarded reads) is not started.

The figures in this README come from the layouts built at commit 3382f5a, which the
top's whole run judged. The later commits change assertions (which synthesis drops),
the sign-off configuration, the GDS merge and, at 2a2cf28, the buffer after the top's
scan port flops; a trial build of 2a2cf28 routes clean with setup +16.8 ps and hold
+2.5 ps at the top and flat timing of +9.6 ps setup and +2.5 ps hold at the worst.

## RTL freeze

The RTL is frozen from commit ec050c5. Its last changes came from the idle-power check
(clock gates on the partition's narrow register groups) and from sign-off's gate-level
runs (assertions that wait for the reset), and neither moved the outlines:

| level | die (um) | core (um) |
|---|---|---|
| `ord_channel` | 133.920 x 267.840 | 132.840 x 265.680 |
| `liard_ord` | 484.650 x 635.850 | 480.330 x 631.530 |

From here on an RTL change needs a reason from a report, a review or a failing test,
and CI measures coverage on every landing.

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD, Verilator, KLayout, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the machine's `signoff`
command, which is the project's sign-off.

    make final-ord_channel     # the partition to GDS (about 5 minutes on 8 threads)
    make final-liard_ord       # the top to GDS, after the partition (about 6 minutes more)
    make handoff-LEVEL         # GDS, LEF, Liberty by corner, netlist, SPEF, SDC
    make own-checks            # flat timing, SLVT, idle power, scan shift, floorplan
    make signoff               # both levels rebuilt, sign-off, then the own checks
    make model                 # protocol models, outside CI
    .ci/run                    # what CI runs

CI runs the bench, coverage, mutants, the four-state check, the flow to the finished database at
both levels, slack against the pending list, early sign-off, equivalence, the
floorplan and scan check and the scan shift. From the steps' times on this machine it
takes about 50 minutes, over the 30 minutes aimed at; the bench and mutant runs take
about half of it.

`build/` holds every generated file and is never committed.
