Top routed clean: coupling cures off, spine lanes, low-Vt tree
===============================================================

The routing attempt in ``top_route_attempt.rst`` left 20,282 router markers in wedges
along the partitions' spine-side pin edges, and lost 297 ps at global route to the
layout tool's cures against coupling. Three changes went into the next run, each from
that record's diagnosis.

- The cures are turned off in ``tools/layout_hook.tcl``. At placement the tool now adds
  17,901 repair buffers and at global route 152, where it had added 44,522 at global
  route alone.
- Each pseudo-channel's mid-spine stage stands in a lane of its own: four lanes in each
  half of the spine, the lower partition's two beside it and the upper partition's two
  towards the middle. With the stages beside the partitions, every wire from the strip
  ran up the partitions' pin edges.
- Low-Vt clock buffers (see ``partition_signoff_fixes.rst``). The top's mean register
  latency fell from 736 to 615 ps at the tree stage.

The congestion map at global route before and after:

.. image:: liard_ord_groute_congestion.png
   :width: 300

.. image:: liard_ord_groute_lanes.png
   :width: 300

The wedges are gone. What is left runs hot at the lower partitions' inner corners,
where the strip's sideways routes turn up the spine, and over the fence sequencer in
the middle of the spine.

The first routed top missed hold by 19.6 ps at ``scan_out[39]``: that chain runs
through ``axi_clk`` flops, but its ports were timed against ``clk``, whose padded tree
is 133 ps later than ``axi_clk``'s at FF. The constraints now time the AXI4-Lite
domain's chain ports against ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``top_route_attempt.rst``)
     - after
   * - share of the die above detailed-route capacity at global route
     - 5.7% (tightest 121%)
     - 1.0 to 1.1% (tightest 118 to 119%)
   * - setup / hold at global route (ps)
     - -297.2 / -9.0
     - +12.9 / +2.5
   * - router markers
     - 20,282 when stopped after 7 min 50 s
     - 0, routed in 51 s
   * - setup / hold after routing, extracted (ps)
     - not reached
     - +0.8 / -19.6, then +0.8 / +0.4 with the AXI4-Lite chain ports on ``axi_clk``

The top as finished in ``clock_balance.rst``:

.. image:: liard_ord_routed.png
   :width: 300
