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

**The design is not signed off.** The partition passes a whole sign-off run (SIGNOFF
PASS, `runs/partition_pads_signoff.rst`) on its layout with the spare gates and the
supply pads, commit 2b59cf3 (the head builds the same partition layout). On the top's
layout of 8307c5a, sign-off's power and static drop groups pass at 1.18% (VDD) and
1.14% (VSS) against the top's 2.0% share (`runs/supply_pads.rst`); the head, f03bdba,
keeps that grid and changes only buffers on the top's port paths. The project's own
flat timing across both levels fails hold at FF on one partition copy (below), and the
top's whole run on the current layouts is still to be made.

## Targets

Figures come from the runs named in the last column (records in `runs/`), on the
layouts of commit f03bdba (the partition's identical to 2b59cf3's) unless the row says
otherwise. Every figure rests on the typical-only SRAM views, so layout figures are
estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels, extracted | no negative slack | flat +34.0 ps (SS, func), +4,668 ps (shift); sign-off: partition +30.5 ps; top flow +9.8 ps | `make flat-timing`, R17, R19 |
| hold, flat, SS and FF | no negative slack | **flat -8.4 ps (FF), failing** on 131 registers of one copy, +4.5 ps (SS); sign-off: partition +8.1 ps (FF); top flow +4.6 ps | `make flat-timing`, R17, R19 |
| SLVT share of cells | at most 32% | 5.1% of the whole die's cells (partition 4.9%) | `make own-checks` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.68% (VDD), 0.70% (VSS); top 1.18% (VDD), 1.14% (VSS) on 8307c5a's layout, each partition drawing its signed-off 75.6 mW | R17, R18 |
| idle standard-cell power | at most 15% of full load | 13.0% for the whole die at TT (partition alone 16.6 to 17.0%) | `make own-checks` |
| forwarded read latency | at most 12 cycles | 9 cycles | bench `workload`, R17 |
| intake rate, independent commands | 100 per 100 cycles | 100 | bench `workload`, R17 |
| retire to waiter issue | next cycle | 1 cycle | bench `workload`, R17 |
| coverage of lines and branches | 90% | 100% and 100% | R17 (partition), R15 (top) |
| partition cells | about 68,000 | 69,395 synthesized, 92,507 placed | R17 |

## Closed and open

Closed: the specification and interface (`doc/`), the protocol models
(`make model`), the RTL of both levels, the self-checking testbench (twelve runs,
100% line and branch coverage, mutant bars met at both levels), constraints by mode
at both levels, the layout flow from synthesis to GDS at both levels (scan stitched,
clock trees balanced across the levels, routed with no router violation), views and
hand-off targets (`make handoff-LEVEL`), the partition's whole sign-off run on the
layout that the late change starts from, and these own checks: SLVT share, idle power,
scan shift through all 48 chains, the four-state check and the floorplan and scan check.
The late change is specified and tested as patches in `eco/` (`make eco-bench`, 14 of
14 runs; the poison runs fail on the frozen RTL, `make eco-bench-unpatched`).

Open (each stands in `signoff/pending` with its figure):

- Flat timing across the levels: -8.4 ps of hold at FF on 131 DRAM-side registers of
  `u_channel_0`, whose clock pin detailed routing left 13 ps behind the other copies'
  (they are levelled at global route). Setup passes. A balance of the copies' clock pins
  on the routed layout is the next step.
- The top's whole sign-off run on the current layouts.
- The late change as a layout ECO: `make eco-layout` applies it to the signed-off
  partition (122 spare gates, 321 new gates, 56 new flops, no start cell moved; flow
  setup +1.3 ps, hold +7.7 ps), and its sign-off configuration `eco/ord_channel_eco.toml`
  passed the groups frozen, placement, goals, equiv, structure, slack, electrical and
  routing on a copy (hold +4.8 ps there). Its whole sign-off run, the top on its views,
  `make handoff` after it and the release are still to come.
- The partition alone idles at 16.6 to 17.0% (the whole die, 13.0%, passes).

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
    make eco-bench             # the late change's patches applied to a copy, and its bench
    .ci/run                    # what CI runs

CI runs the bench, coverage, mutants and the four-state check beside the flow to
the finished database at both levels, then slack against the pending list, early
sign-off, equivalence, the floorplan and scan check and the scan shift. It took 1,320 s
(22 minutes) on CI for commit ad0e744, the first with the two lists side by side
(41 minutes in sequence at c3754a8).

A whole top-level sign-off run took about four and a half hours here on the layouts of
c3754a8 and held 20 to 35 GB in its main process: run nothing heavy beside it. Most of
that time went to the router's checker over 4.9 million fill cells, now 1.22 million,
and to the two exception audits, which run one after the other.

`build/` holds every generated file and is never committed.
