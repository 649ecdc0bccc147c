Flat timing and idle power met
==============================

Three changes followed ``clock_balance.rst``, each from a report of its own.

Idle power
----------

The idle-power check failed at 17.6% of full load for the whole die, the partitions
at 23.4 to 23.9%. A gate-level count over the idle window found 1,080 of a partition's
26,041 flops still clocked, all in register groups whose enables cover fewer than four
bits and so get no inferred gate: the range table's order matrix (552 flops), its beat
and forward bits, the wait queue's slot valid bits and the launch queue's position
counts, and the wait queue's free order row, rewritten every cycle. The RTL now gives
each of these groups an explicit gate opened only when one of them can change (a
retire, an allocation or result, a command in resolve, a queued head). All twelve bench
runs pass at both levels with unchanged port traces, and the flops clocked in the idle
window fell to 168.

Flat hold at FF
---------------

Flat timing still missed hold at FF by 18.8 ps on the top's input registers and the
lower partitions' pin registers, with 13 ps of setup left on the same host inputs at SS.
Two changes widened that window:

- The top's hold repair takes buffers instead of delay cells. A delay cell gives a third
  of its SS delay at FF, so the host inputs' hold cells had taken 230 ps of their setup
  window at SS.
- The layout asks the top's core-clock inputs for 16 ps more hold than their budget,
  since flat the mean arrival that the budgets count from is the partitions' and at FF
  lies up to 27 ps ahead of the top's own. A trial with 20 ps met hold at FF (+2.8 ps)
  and left the inputs 11 ps short at SS.

Partition grid
--------------

The partition's first whole sign-off run (``partition_whole_signoff.rst``) read 2.11%
static drop against 1.0% at the pseudo-channel 1 register file, whose 8.36 um the
core's M5 straps (6.48 um apart) crossed once or twice. The memories' macro grids now
carry M5 straps 1.62 um apart, joined to the M6 straps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``clock_balance.rst``
     - after
   * - partition setup / hold, extracted (ps)
     - +38.1 / +6.1
     - +33.0 / +6.2
   * - top setup / hold, extracted (ps)
     - +3.3 / +2.3
     - +21.0 / +7.7
   * - top's mean register latency at SS, global route (ps)
     - 774
     - 598
   * - flat func SS setup / hold (ps)
     - +13.3 / +13.3
     - +10.8 / +16.3
   * - flat func FF hold (ps)
     - -18.8
     - +4.7
   * - flat shift SS / FF hold (ps)
     - +13.3 / -18.8
     - +16.3 / +4.7
   * - idle / load, whole die (TT)
     - 17.6%
     - 14.5% (24.5 of 169.4 mW)
   * - idle / load, partition
     - 23.4 to 23.9%
     - 19.0 to 19.4%
   * - SLVT share, whole die
     - 3.2%
     - 2.6%
   * - router violations, both levels
     - 0, 0
     - 0, 0
   * - scan shift, floorplan check, equivalence of the final netlists
     - pass
     - pass

A trial of the same RTL and flow before the grid change read 13.8% idle power and
flat FF hold +2.5 ps; the grid change moved both within the margins above. The
partition alone is still above 15% at idle (its clock tree to the 811 gates costs
4.2 mW), which the target, set for the whole die, allows. A gate for each
pseudo-channel in front of its fine gates would take most of that, at the cost of a
second clock per module and an enable that must cover every input; it is not built.

.. image:: liard_ord_routed.png
   :width: 300
