Flat hold: the partition copies' clock pins trimmed by Vt flavour
=================================================================

Flat timing on the layouts of f03bdba read -8.4 ps of hold at FF on 131 DRAM-side input
registers of ``u_channel_0`` (R19). The earlier record put that down to detailed routing.
The global-route log of a clean rebuild of the same commit shows otherwise: the copies
were already 20 ps apart before detailed routing, because the clock balance adds whole
buffers of about 23 ps at SS and stops as soon as a chain is within half a buffer of its
target::

   u_channel_0: level at 755.5 ps against 744.1 ps, 2 buffers added
   u_channel_1: level at 735.0 ps against 744.1 ps, 1 buffers added
   u_channel_2: level at 741.1 ps against 744.1 ps, 2 buffers added
   u_channel_3: level at 742.1 ps against 744.1 ps, 2 buffers added

On the routed and extracted layout ``u_channel_0``'s pin arrived 22.9 ps later than
``u_channel_1``'s at SS (485.5 ps against 462.7 ps, midway between early and late), and
13.4 ps later at FF, with the same chain ahead of both but one balance buffer more.

Fix
---

- After each chain is lengthened, its balance buffers take the Vt flavour (SLVT, LVT or
  RVT ``BUFx4``) that brings the chain nearest its target, one swap at a time. A swap keeps
  the footprint and the pins, so nothing moves and no route changes. Measured on the
  routed layout, one swap of a chain's last buffer moves the pin by +6.9 ps (to RVT) or
  -3.7 ps (to SLVT) at SS.
- The trim runs at the tree stage, at global route, and once more after detailed routing
  on extracted wires, ahead of the repair after routing (``flow/clock_balance.tcl``,
  ``flow/detail_route.tcl``).
- The DRAM and engine inputs are repaired for 14 ps of hold at the top instead of 10 ps
  (``input_hold_margins``). With the trim alone, flat timing still read -2.4 ps at FF on
  three DRAM read-data bits of the two lower copies into the return merge's pin
  registers, which sit 85 ps behind the partition's mean arrival (8.6 ps in all).

The log of the rebuilt layout (commit f132c6b)::

   clock balance, route stage: target 739.4 ps at SS
   u_channel_0: trimmed to -1.4 ps of the target by 2 flavour swaps
   u_channel_1: trimmed to -0.2 ps of the target by 2 flavour swaps
   u_channel_2: trimmed to -0.3 ps of the target by 1 flavour swaps
   u_channel_3: trimmed to +0.4 ps of the target by 1 flavour swaps
   clock balance, routed stage: target 702.6 ps at SS
   u_channel_0: trimmed to +8.8 ps of the target by 1 flavour swaps
   u_channel_1: trimmed to +10.1 ps of the target by 0 flavour swaps
   u_channel_2: trimmed to +0.7 ps of the target by 3 flavour swaps
   u_channel_3: trimmed to +1.2 ps of the target by 3 flavour swaps

Extraction moves the top's mean register arrival 37 ps, further than the copies' pins,
and the lower copies came out about 9 ps later than the upper ones although all four
were level at global route. The routed trim brought the upper pair to within 1.2 ps of
the target, but every buffer of the lower pair's chains was already SLVT, so those stay
8.8 and 10.1 ps late. At FF the lower copies' pins arrive 12 to 13 ps after the upper
ones' (late arrival 316.2 and 317.6 ps against 304.2 and 304.5 ps). The 14 ps margin on
the DRAM and engine inputs covers that spread.

Results
-------

``make flat-timing`` on each layout, the top with its four partition copies, both
extracted, and the top's own flow figures after routing:

.. list-table::
   :header-rows: 1

   * - layouts
     - flat SS setup
     - flat FF hold
     - top flow setup / hold
   * - f03bdba (rebuilt)
     - +34.0 ps
     - -8.4 ps (131 registers, -352.6 ps in all)
     - +9.8 / +4.6 ps
   * - trim only, inputs 10 ps
     - +38.3 ps
     - -2.4 ps (3 registers, -8.6 ps in all)
     - +10.1 / +7.1 ps
   * - f132c6b: trim, DRAM and engine inputs 14 ps
     - +32.4 ps
     - +3.7 ps
     - +3.5 / +5.4 ps

The 4 ps more on the DRAM and engine inputs cost 7,858 hold buffers: the top of f132c6b
holds 108,861 placed cells without taps (50,107 logic, 23,954 hold buffers against 16,096
at f03bdba, 21,603 repair buffers, 11,533 port buffers, 1,543 clock cells, 121 scan port
cells), 22,943 taps and 1.59 million fill and decap cells.

Flat shift mode passes too (setup +4,636 ps at SS, hold +3.7 ps at FF), with no
unconstrained endpoint in any run. The detailed router left no violation. The top's flow
setup figure of +3.5 ps is a host input timed against 480 ps of input delay, 30 ps over
its budget (``input_setup_delays``, R19); against the budget it has 33.5 ps. The
partition's layout is unchanged: its rebuilt DEF, netlist, SPEF, GDS and views are
byte-identical to those that passed sign-off in R20.

Open
----

- The routed trim has no room left on a chain whose buffers are all SLVT. A chain left
  in LVT at global route, or a finer step, would give room both ways, and might let the
  DRAM and engine inputs go back to 10 ps and their 7,858 extra hold buffers.
- Flat FF hold is +3.7 ps, on a top hold margin of 4 ps after routing.
