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

**The design is not signed off.** The sources carry the late change (poison on forwards
from failed operations) and four RTL repairs: command order at the DRAM port behind the
pass-through queue, the AXI4-Lite slave's readies, its hand-over of a transfer at the
take, and `op_ready` at a core reset. The top's constraints add a 25 ps window between
the `axi_clk` and `clk` pins. Both levels were laid out again from synthesis at 0f3eae9
and run whole through sign-off (`runs/release_relayout.rst`). The partition gave SIGNOFF
FAIL on one item of 28 (R36): one port register, `host_rdata_valid` of pseudo-channel 1,
is clocked 57.0 ps after the mean at SS against 45 ps allowed. Everything else passed
(setup +41.3 ps, hold +7.8 ps, drop 0.68% and 0.70%, mutants 30 of 30 and 20 of 20). The
top's whole run over it (R37) had passed 23 groups when this was written (setup +21.1 ps,
hold +13.7 ps, static drop 1.15% and 0.98%, routing, DRC and LVS among them), with the
exception audits still running; it cannot pass, since its levels check needs the
partition's run to pass. The flow at the head (278bae0) gives
late port registers faster buffers on their clock path after routing, which brings that
register to 33.1 ps in the flow's own reading. Its layouts pass every own check (flat
setup +16.3 ps, flat hold +0.8 ps at FF), but have had no sign-off run. The ECO that laid the late change on the frozen partition (R30 to R33,
`runs/clean_signoff_e1a49f4.rst`) runs at 7ea9966 and is no longer part of the build.

## Targets

Figures come from the layouts of 0f3eae9: sign-off's whole runs R36 (partition) and R37
(top), and `make own-checks` on the same build. Every figure rests on the typical-only
SRAM views, so layout figures are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels, extracted | no negative slack | flat on OpenRCX +13.9 ps (func SS); sign-off: partition +41.3 ps, top +21.1 ps | `make own-checks`, R36, R37 |
| hold, flat, SS and FF | no negative slack | flat on OpenRCX +6.0 ps (FF); sign-off: partition +7.8 ps, top +13.7 ps | `make own-checks`, R36, R37 |
| SLVT share of cells | at most 32% | 2.9% of the whole die's cells (partition 2.3%) | `make own-checks` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.68% (VDD), 0.70% (VSS); top 1.15% (VDD), 0.98% (VSS), each copy at its run's 77.7 mW | R36, R37 |
| idle standard-cell power | at most 15% of full load | 13.1% for the whole die at TT (partition alone 16.7 to 16.9%) | `make own-checks` |
| forwarded read latency | at most 12 cycles | 9 cycles | bench `workload`, R36, R37 |
| intake rate, independent commands | 100 per 100 cycles | 100 | bench `workload`, R36, R37 |
| retire to waiter issue | next cycle | 1 cycle | bench `workload`, R36, R37 |
| coverage of lines and branches | 90% | 100% and 100% at both levels | R36, R37 |
| partition cells | about 68,000 | 70,048 synthesized, 92,252 placed | R36 |

## Closed and open

Closed: the specification and interface (`doc/`), the protocol models (`make model`),
the RTL of both levels with the late change and the four repairs, the self-checking
testbench (twelve runs, 100% line and branch coverage, every mutant of sign-off's draws
caught at the partition), constraints by mode at both levels, the layout flow from
synthesis to GDS at both levels (scan stitched, clock trees balanced across the levels
and trimmed after routing on OpenRCX parasitics, routed with no router violation), views
and hand-off targets. On the layouts of 0f3eae9 every own check passes: flat timing, SLVT
share, idle power of the whole die, scan shift through all 48 chains, the floorplan and
scan check at both levels, and the four-state check.

Open:

- The partition's port skew (R36, `clocks`): `u_pc_1.u_return_merge.host_rdata_valid`
  at 57.0 ps after the mean at SS (44.2 ps at TT, 35.3 ps at FF), 1 of 7,313 port
  registers over 45 ps. The tree builder left it and four other registers on a branch one
  level deeper than the rest, behind a `BUFx4`. The routed stage at the head swaps the
  flavour of the last three buffers of such a path (33.1 ps in the flow's reading), and
  the partition's views come from that stage. This changes both levels' layouts, which
  need whole runs again. Listed in `signoff/pending`.
- The top's whole run on the layouts of 0f3eae9 (R37) had not ended at this commit; its
  levels check fails while the partition's run fails.
- A clean `make signoff` of the head has not been run (about four hours: both levels to
  GDS in about 30 minutes, the partition's run about 1 h 15 min, the top's about 2 h).
- The partition alone idles at 16.7 to 16.9% (the whole die, 13.1%, passes).
- Thin margins, listed as weaknesses: hold in flat timing at FF +6.0 ps on the layouts
  of 0f3eae9 and +0.8 ps on those of the head, and +7.8 ps at the partition's sign-off. The crossing between `axi_clk` and `clk` carries the pin
  window, so its setup at SS is +21.1 ps at the top's sign-off, through hold buffers that
  the window's hold asks for.
- A slot that parks on DONE or CLOSED entries alone now waits for the pass-through
  commands ahead of it. A younger slot that shares an entry with it waits too, by park
  order, so its issue can come later than the cycle after its own operation's retire
  when DRAM credits are short. The workload's figure stays at 1 cycle; no test measures
  that case.
- The partition's fill has decaps of the regular Vt flavour only.

## RTL freeze

The RTL was frozen at ec050c5. Since then it has taken the late change (543af0a, the
patches of `eco/` applied) and the four repairs (merged at a52475f), each with a bench
case that fails on the RTL before it. None moved the outlines:

| level | die (um) | core (um) |
|---|---|---|
| `ord_channel` | 133.920 x 267.840 | 132.840 x 265.680 |
| `liard_ord` | 484.650 x 635.850 | 480.330 x 631.530 |

An RTL change needs a reason from a report, a review or a failing test, and CI measures
coverage on every landing.

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD, Verilator, KLayout, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the machine's `signoff`
command, which is the project's sign-off.

    make final-ord_channel     # the partition to GDS (about 5 minutes on 8 threads)
    make final-liard_ord       # the top to GDS, after the partition (about 6 minutes more)
    make handoff-LEVEL         # GDS, LEF, Liberty by corner, netlist, SPEF, SDC
    make own-checks            # flat timing, SLVT, idle power, floorplan, scan shift
    make handoff               # both levels' hand-off, with their databases
    make signoff               # both levels rebuilt, signed off whole, own checks
    make model                 # protocol models, outside CI
    .ci/run                    # what CI runs

The ECO of the late change (`eco/`: patches, layout scripts and its two sign-off
configurations) runs at 7ea9966, whose Makefile includes it. The sources have carried
the change since, so it is outside the build and CI.

CI runs the bench, coverage, mutants and the four-state check beside the flow to
the finished database at both levels, then slack against the pending list, early
sign-off, equivalence, the floorplan and scan check and the scan shift. It took 1,493 s
(25 minutes) on CI for commit 7ea9966; it has not been timed since the relayout.

The whole runs of the layouts of 0f3eae9 took 1 h 36 min for the partition (R36, slowed
by the project's own checks beside it for its first 15 minutes). The top's (R37) had run
2 h 15 min at this commit, most of it in the exception audits of the two modes at SS,
which run side by side.
The machine held up to 37 GB during a top run, so run nothing heavy beside it.

`build/` holds every generated file and is never committed.
