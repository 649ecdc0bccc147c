Partition: first whole sign-off run
===================================

``signoff run signoff/ord_channel.toml -j 4`` on the routed partition of
``partition_signoff_fixes.rst`` (low-Vt tree, before the idle-power RTL change and the
grid change), 71 minutes, most of it in the exception audits of the two SS sessions
(3,023 ports each). Verdict: SIGNOFF FAIL.

Every check but three failed only because its pending row, written before the layout
existed, had nothing under it any more: placement, structure, grid, equivalence, LVS,
crossings, electrical, slack, RTL, coverage, routing, macros, power, DRC, exceptions,
constrained, clocks, SDC and antenna. Bench, parasitics, corners, size, design, lock
and mutants passed outright. Figures: setup +50.3 ps, hold +3.1 ps (worst of all
corners and modes), clock skew 42.5 ps, 89,418 placed cells, standard-cell power 23.5 mW
of 76.7 mW with the memories.

The three real misses::

   OPEN  ir       fail drop/VDD: 2.1083 % (at most 1), 14.8 mV at u_pc_1.u_descriptor_ram.u_macro (109.22, 64.152)
   OPEN  gatesim  fail synth/test=workload: fails from seed2, seed3, ones: %Error: ord_dispatch.sv:159:
                  Assertion failed in liard_ord_tb.dut.u_dispatch.g_pc[1].overflow
   OPEN  record   runs/signoff.csv has no row for ord_channel

- Static drop: the register file draws its Liberty power plus the 1.5 mW of the
  specification through one or two M5 straps. The grid now has M5 straps four times
  as close over every memory (``flow/ord_channel.cfg.tcl``).
- Gate-level runs: the partition is simulated at gate level inside the top's RTL, and
  from a random start the dispatch's assertion read its registered copy of ``rst_n``,
  which holds any value until the port's low level reaches it. The top's assertions now
  also wait for the ``rst_n`` port itself.
- Record: the next whole run is made with ``--record``.

The DRC deck ran on 76 of the die's 378 windows; 42,856 markers lay in ten rules that
stock blocks break too, which sign-off does not judge. LVS traced metal and vias to the
cells' pins, since ASAP7 has no LVS deck, with the memories taken as their LEF pins.
