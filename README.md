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

**Both levels are signed off.** A clean `make signoff` at bbe1f01, from an empty build
folder, gave SIGNOFF PASS from the machine's `signoff` command for the partition (R41,
28 groups) and for the top over it (R42, 29 groups), and the project's own checks
passed (`runs/clean_signoff_bbe1f01.rst`). `signoff/pending` is empty. Its layouts
equal those of d565b1d (DEF, netlist and parasitics, byte for byte), which R39 and R40
had signed off. The sources
carry the late change (poison on forwards from failed operations) and four RTL repairs:
command order at the DRAM port behind the pass-through queue, the AXI4-Lite slave's
readies, its hand-over of a transfer at the take, and `op_ready` at a core reset. The
top's constraints add a 25 ps window between the `axi_clk` and `clk` pins. The first
layouts of these sources (0f3eae9) failed the partition's port skew on one register
(57.0 ps against 45 ps, R36); the routed stage now gives such a register faster clock
buffers, and it reads 33.1 ps in R39 and R41 (`runs/release_relayout.rst`). The ECO that laid
the late change on the frozen partition (R30 to R33, `runs/clean_signoff_e1a49f4.rst`)
runs at 7ea9966 and is no longer part of the build.

## Targets

Figures come from the clean `make signoff` at bbe1f01: sign-off's whole runs R41
(partition) and R42 (top), and the own checks of the same run. Every figure rests on
the typical-only SRAM views, so layout figures are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup, flat across both levels, extracted | no negative slack | flat on OpenRCX +16.3 ps (func SS); sign-off: partition +42.1 ps, top +17.8 ps | own checks, R41, R42 |
| hold, flat, SS and FF | no negative slack | flat on OpenRCX +0.8 ps (FF); sign-off: partition +7.8 ps, top +5.9 ps | own checks, R41, R42 |
| SLVT share of cells | at most 32% | 2.9% of the whole die's cells (partition 2.3%) | own checks |
| static IR drop | 1.0% partition, 2.0% top | partition 0.68% (VDD), 0.70% (VSS); top 1.15% (VDD), 1.26% (VSS), each copy at its run's 77.7 mW | R41, R42 |
| idle standard-cell power | at most 15% of full load | 13.1% for the whole die at TT (partition alone 16.7 to 16.9%) | own checks |
| forwarded read latency | at most 12 cycles | 9 cycles | bench `workload`, R41, R42 |
| intake rate, independent commands | 100 per 100 cycles | 100 | bench `workload`, R41, R42 |
| retire to waiter issue | next cycle | 1 cycle | bench `workload`, R41, R42 |
| coverage of lines and branches | 90% | 100% and 100% at both levels | R41, R42 |
| partition cells | about 68,000 | 70,048 synthesized, 92,252 placed | R41 |

## Closed and open

Closed: the specification and interface (`doc/`), the protocol models (`make model`),
the RTL of both levels with the late change and the four repairs, the self-checking
testbench (twelve runs, 100% line and branch coverage, every mutant of sign-off's draws
caught at both levels), constraints by mode at both levels, the layout flow from
synthesis to GDS at both levels (scan stitched, clock trees balanced across the levels
and trimmed after routing on OpenRCX parasitics, routed with no router violation), views
and hand-off targets, and sign-off of both levels by a clean `make signoff` at bbe1f01
(R41 and R42, SIGNOFF PASS, `signoff/pending` empty). In the same run every own check
passed: flat timing, SLVT share, idle power of the whole die, scan shift through all 48
chains, the floorplan and scan check at both levels, and the four-state check.

Open:

- The partition alone idles at 16.7 to 16.9% (the whole die, 13.1%, passes).
- Thin margins, listed as weaknesses: hold in flat timing at FF is +0.8 ps (a DRAM read
  data input into the pin register of `u_channel_2`'s pseudo-channel 0, clocked behind
  the pin data clock gate), the top's hold at sign-off +5.9 ps and the partition's
  +7.8 ps. The top's worst setup, +17.8 ps, is a scan input into its chain's head flop,
  repaired for hold against 30 ps more input delay than its budget.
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
sign-off, equivalence, the floorplan and scan check and the scan shift. It took 1,709 s
(28 minutes) on CI for commit d099bf3.

`make signoff` took 4 h 05 min at bbe1f01 on 8 threads: 19 minutes to both levels'
hand-off, 1 h 06 min for the partition's run (R41), 2 h 32 min for the top's (R42) and
7 minutes of own checks. Most of the top's run is the exception audits of the two modes
at SS, which run side by side. The same top layouts took 1 h 55 min in R40. The machine
held up to 37 GB during a top run, so run nothing heavy beside it.

`build/` holds every generated file and is never committed.
