Top: whole sign-off run on the layouts of c5b81bb
=================================================

R25: ``signoff run signoff/liard_ord.toml -j 6 --record`` on the layouts that c5b81bb
builds (the top's hold stage on OpenRCX parasitics with the port-register clock buffers,
record ``top_port_skew_window.rst``), started at 05:40 on 2026-12-24 alone on the
machine apart from runs of 4 threads beside it. The partition's report that it reads is
R20's (SIGNOFF PASS), whose 43 inputs were checked byte-identical to the head's before
the start.

Groups and verdict
------------------

The groups reported by 09:41, four hours into the run, in the order they ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 130 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  bench        16 of 16 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  rtl          6 of 6 items passed, 318 s
   PASS  gatesim      24 of 24 items passed, 659 s
   PASS  placement    4 of 4 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1584 s
   PASS  crossings    4 of 4 items passed, 2403 s
   PASS  power        4 of 4 items passed, 3083 s
   PASS  grid         7 of 7 items passed, 3462 s
   PASS  lvs          7 of 7 items passed, 4728 s
   PASS  parasitics   3 of 3 items passed, 4984 s
   PASS  electrical   13 of 13 items passed, 4987 s
   PASS  slack        36 of 36 items passed, 4989 s
   PASS  corners      11 of 11 items passed, 4989 s
   PASS  ir           2 of 2 items passed, 5558 s
   PASS  macros       7 of 7 items passed, 5573 s
   PASS  drc          3 of 3 items passed, 6553 s

Still running then: exceptions, clocks, sdc and constrained (the exception audits, one
after the other), routing, and the run's verdict. At 10:27 the shift mode's audit at SS
had run for 90 minutes and no further group had ended. The run was stopped with the
session shortly after, so it gave no verdict, and exceptions, clocks, sdc, constrained and
routing were never judged on these layouts. R22 on f132c6b took 5 h 5 min in all; this
run was slower in its audits. R27 (``top_signoff_98bb238.rst``) repeats the whole run on
the layouts with the smaller fill.

Figures
-------

Timing, from the run's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - func, SS
     - +22.0 ps, ``host_cmd_valid[5]`` into the enable of the clock gate of
       pseudo-channel 5's pulse register in the host strip
     - +25.1 ps, within the AXI read data register
   * - func, FF
     - +180.0 ps, ``rst_n`` into the same clock gate of pseudo-channel 3
     - +6.1 ps, ``u_channel_1`` output ``fence_retire_bank[4]`` into
       ``u_fence_sequencer.g_event_bank[2].u_retire_bank.q[4]``
   * - shift, SS
     - +5,176 ps, ``scan_en`` into a mid-spine read data register
     - +25.1 ps, as in func
   * - shift, FF
     - +5,499 ps, as at SS
     - +6.1 ps, as in func

What bounds them:

- Setup at SS: the input counts from the budgets' reference register, whose clock the
  late reading puts at 797 ps, while the clock of the pulse register's gate, at the end
  of a leaf of its own, comes at 698 ps in the early reading: 99 ps of the cycle go to
  that difference, the 5% derates included. The gate takes 51 ps of setup, and its enable path from the host input carries three hold buffers
  before the OR3 and two after it (one from the OpenRCX stage), which the reset input's
  hold at FF asks for on the shared part. This is the window that R24 describes.
- Hold at FF: the partition's clock-to-output on ``fence_retire_bank[4]`` (195 ps from
  its clock pin, from the partition's FF view) against the fence sequencer's register,
  whose leaf is 240 ps deeper than the partition's clock pin. The OpenRCX stage's margin
  is 6 ps; this endpoint had 6.1 ps.

Static drop, from the run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``: lowest
VDD node 0.692247 V, highest VSS node 7.435 mV, 1.11% and 1.06% of 0.7 V against the
top's 2.0% share, each partition drawing its own run's power.

Placed cells
------------

The 109,146 placed cells without taps, fill and decaps, by kind, are in
``top_port_skew_window.rst`` (50,155 synthesized; 23,954 hold buffers of the tree and
routed stages and 204 of the OpenRCX stage; 13,422 slew and capacitance buffers; 11,533
port buffers; 8,133 timing repair buffers; 1,504 clock tree cells; 121 scan port flops;
77 clock buffers of early port registers; 39 balance chain buffers; the four partition
copies).

Fill and the run's length
-------------------------

The routing check reads every instance, fill included, and is the run's longest group.
The finished top holds 1,591,957 fill and decap instances. 1,184,296 of them are the
two-site fillers of the low and super-low Vt flavours (845,065 and 339,231), in gaps
flanked by cells of those flavours, where the placer fills only with the same flavour
and the fill list has decaps of the regular flavour alone. A trial build of the top
(outside the repository, from c5b81bb's routed top) with decaps of every flavour in the
fill list placed 536,609 fill instances, with the router's check clean and the idle
power (12.9%) and SLVT share (4.9%) as before. It landed at the top in 98bb238.
