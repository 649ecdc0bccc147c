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

**The design is not signed off.** The partition passes a whole sign-off run
(SIGNOFF PASS, `runs/partition_signoff_pass.rst`) on its layout of commit c3754a8. The
top's whole run on the same layouts passes 28 checks and fails only static IR drop
(SIGNOFF FAIL), which reads 3.59% (VDD) and 3.37% (VSS) against the top's 2.0% share once each partition
draws its signed-off 76.0 mW (`runs/top_signoff_partition_power.rst`). Commit d9b6f54
then added the spare gates that the late change needs to the partition's placement,
so the partition at the head of the tree has been built, routed and partly checked
but not yet judged by a whole run.

## Targets

Figures come from the runs named in the last column (records in `runs/`), on the
layouts of commit c3754a8 unless the row says otherwise. Every figure rests on the
typical-only SRAM views, so layout figures are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels, extracted | no negative slack | flat +9.6 ps (SS, func), +4,615 ps (shift); sign-off at each level: partition +39.8 ps, top +18.6 ps by the partition's views | `make flat-timing`, R13, top run |
| hold, flat, SS and FF | no negative slack | flat +2.5 ps (FF), +3.9 ps (SS); sign-off partition +2.6 ps (FF), top +0.7 ps | `make flat-timing`, R13, top run |
| SLVT share of cells | at most 32% | 2.8% of the whole die's cells (partition 2.3%) | `make own-checks` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.97%; top **3.59% (VDD), 3.37% (VSS), failing**, at the partitions' lumped loads (the top's own cells 1.74%) | R13, top run |
| idle standard-cell power | at most 15% of full load | 14.3% for the whole die at TT (partition alone 19.4%) | `make own-checks` |
| forwarded read latency | at most 12 cycles | 9 cycles | bench `workload`, R13 |
| intake rate, independent commands | 100 per 100 cycles | 100 | bench `workload`, R13 |
| retire to waiter issue | next cycle | 1 cycle | bench `workload`, R13 |
| coverage of lines and branches | 90% | 100% and 100% at both levels | R13, top run |
| partition cells | about 68,000 | 69,395 synthesized, 88,646 placed | R13 |

"Top run" is the record `runs/top_signoff_partition_power.rst`; `make own-checks`
and `make flat-timing` ran on the build of c3754a8 before the spare gates.

## Closed and open

Closed: the specification and interface (`doc/`), the protocol models
(`make model`), the RTL of both levels, the self-checking testbench (twelve runs,
100% line and branch coverage, mutant bars met at both levels), constraints by mode
at both levels, the layout flow from synthesis to GDS at both levels (scan stitched,
clock trees balanced across the levels, routed with no router violation), views and
hand-off targets (`make handoff-LEVEL`), the partition's whole sign-off run on the
layout of c3754a8, and the project's own checks: flat timing, SLVT share, idle power,
scan shift through all 48 chains, the four-state check and the floorplan and scan check.

Open (the failing item stands in `signoff/pending` with its figure):

- The top's static drop, 3.59% and 3.37% against 2.0%, set by the partitions' current.
- The partition with its spare gates (d9b6f54): equivalence, the floorplan check and
  sign-off's structure and placement checks pass on it, but the whole runs of both
  levels are to be made again on it.
- The late change (poison on forwarded reads): spare gates are placed, the change
  itself is not started.
- Thin margins: hold +2.5 ps flat at FF, +2.6 ps at the partition's sign-off and +0.7 ps
  at the top's, and
  the partition's drop 0.97% against 1.0%.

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

CI runs the bench, coverage, mutants and the four-state check beside the flow to
the finished database at both levels, then slack against the pending list, early
sign-off, equivalence, the floorplan and scan check and the scan shift. With every
step in sequence it took 41 minutes at commit c3754a8, over the 30 minutes aimed at;
the two lists now run side by side, and their time on CI is not yet measured.

A whole top-level sign-off run takes about four and a half hours here and holds 20 to
35 GB in its main process: run nothing heavy beside it.

`build/` holds every generated file and is never committed.
