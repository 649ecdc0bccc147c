Late change: frozen checks and own checks on the layouts of c5b81bb
=================================================================

The late change (poison on forwarded reads) was laid out again on the layouts that
c5b81bb builds (``make eco-layout eco-checks eco-top eco-own-checks``, 4 threads, in a
clone of c5b81bb with its own build folder, starting from copies of that commit's
partition and top). Two sign-off runs, each limited with ``--only`` and given its own
``--out`` (R26), then read the two ECO configurations' frozen tables. Neither is a whole
run.

The change on the partition
---------------------------

``make eco-layout``: 56 new registers, 124 spare gates used, 168 new gates, no new clock
gate; after routing, setup +13.84 ps and hold +10.08 ps in the flow's reading (63 cells
from setup repair, 40 from hold repair), as at ecc9195. ``make eco-checks``: the
floorplan and scan check (10 checks), scan shift through the partition's 8 chains, both
scan fault cases caught (an unstitched layout names all 56 new flops; a flop left out of
chain 0 fails it), and equivalence of the finished netlist with the patched RTL's
synthesis (EQUIVALENT, scan_en held at 0).

``signoff run eco/ord_channel_eco.toml --only frozen,goals``::

   PASS  frozen       5 of 5 items passed, 233 s
   ERROR goals        6 of 7 items passed, 0 s
         error die_area_um2: this run measured no figure die_area_um2; it has cells_added,
         cells_moved, cells_removed, cells_resized, nets_rerouted

.. list-table::
   :header-rows: 1

   * - item
     - reading
     - goal
   * - ports, outline, pins, pin_order, placement
     - 0 changes each
     - kept
   * - cells_moved
     - 0
     - at most 0
   * - cells_added
     - 327
     - 56 to 650
   * - cells_removed
     - 0
     - at most 0
   * - nets_rerouted
     - 1,440
     - 112 to 3,300

The ``die_area_um2`` goal errs only because a run limited to these two groups measures no
area; a whole run measures it.

The top after the change
------------------------

``make eco-top`` re-times the signed-off top on the changed partition's views: the DEF
and netlist written from its database equal the signed-off files byte for byte, and the
partition's abstract is unchanged. ``make eco-own-checks``: flat timing on OpenRCX
parasitics of both changed levels passes all four runs (setup +16.8 ps at SS, hold
+1.2 ps at FF, against -4.0 ps at ecc9195), SLVT share 5.0%, idle power of the whole
die's standard cells 12.7%, the floorplan and scan check, scan shift through all 48
chains.

``signoff run eco/liard_ord_eco.toml --only frozen``, twice:

- with the start as committed, ``build/eco/liard_ord/start.def``::

     ERROR frozen       0 of 1 items passed, 58 s
           error run: frozen.start is the final layout itself

- with the start given as the signed-off database (``start.odb``), tried in the clone
  and not committed::

     ERROR frozen       0 of 1 items passed, 161 s
           error run: openroad exited with 1: Error: incompatible database schema
           revision 0.139 > 0.129

The command refuses a start DEF equal to the final one, and the top after the change is
exactly that, by design; it cannot read a database written by the layout tool. No other
start would be honest: a DEF written in another form only to differ would hide the very
equality that the table is meant to show. The item stands in ``signoff/pending`` with a
reason that starts with 'tool:', and ``make eco-top``'s byte comparison of DEF and
netlist with the signed-off top's stands in for it; ``make eco-top-fault`` shows that
comparison failing on the top's DEF with one logic cell (``_050751_``) moved to the left
edge.

Tried again on 2026-12-24 with the same command version (1.6d), on the top of 98bb238
(smaller fill) and the changed partition rebuilt on it, ``--only frozen`` with its own
``--out``::

   OPEN  frozen       0 of 1 items passed, 28 s
         error run: frozen.start is the final layout itself [open: tool: ...]

The refusal is unchanged, and the item stays in ``signoff/pending``. ``make eco-top`` on
98bb238 passed its byte comparison with the signed-off top.

Not run: a whole sign-off run of either ECO configuration; the release run.
