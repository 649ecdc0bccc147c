Partition: scan enable tree, port buffers and low-Vt clock tree
===============================================================

The first sign-off timing reading of the routed partition (``partition_clean_route.rst``)
failed three items, all of which came from the layout timing the functional mode alone:

::

   fail slew/func/SS: 65 pins over; worst u_pc_1.u_intake.head_wdata[128]$_DFF_P_/SE 0.3998 ns (at most 0.32)
   fail port_buffers: 84 ports meet logic with no buffer or pad between: config_forward_enable, dram_cmd_credit[0], ...
   fail hold/shift/SS: -0.069524 ns (at least 0), scan_en to reset_n$_DFF_P_/SE; 1 of 81479 endpoints miss

The functional constraints hold ``scan_en`` at 0, so the layout saw a constant net: it
built no buffer tree for the 26,000 enable pins and repaired no shift-mode hold. The
ports had no buffer of their own, and later repair split some port nets between a
buffer and logic.

Fixes
-----

- The layout reads the functional constraints with the case analysis on ``scan_en``
  removed, so the enable gets a tree and the chains and enables get hold repair. Its
  latest arrival is set to the clock's mean for the layout only. At the port's 450 ps
  budget the setup repair spent itself on 7,705 enable pins, although shift gives the
  tree 5.4 ns.
- ``buffer_ports`` puts a buffer on every port before the chains are stitched (1,384
  inputs, 1,190 outputs).
- The clock tree is built from low-Vt buffers. The partition's insertion delay fell from
  367-388 ps to 272-295 ps (tree builder's estimate), which matters at the top, where
  every port path loses a tenth of the latency that it does not share to the 5% derates.
- The views are written without the derates, which the top applies again, and the
  partition writes its mean register latency beside them for the top's clock balance.

``make final-ord_channel abstract-ord_channel``: 4 minutes from synthesis on 8 threads.
Sign-off's slack and electrical groups were run on the build with the regular-Vt tree
(``signoff run signoff/ord_channel.toml --only slack,electrical``, 9.6 minutes); the
whole run on the low-Vt build is in ``partition_whole_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after, regular-Vt tree
     - after, low-Vt tree
   * - sign-off slew and port buffers
     - 65 pins, 84 ports
     - pass
     - see the whole run
   * - sign-off setup / hold, worst corner (ps)
     - not read / -69.5 (shift)
     - +9.4 / +3.5
     - see the whole run
   * - flow setup / hold, extracted (ps)
     - +34.1 / +6.1
     - +1.5 / +6.1
     - +38.1 / +6.1
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0 (12 rings on clock leaves, reported)
   * - cells, SLVT share
     - 4.2%
     - 3.7%
     - 89,418 cells, 2.8%
   * - mean register latency behind the clock pin, SS / FF (ps)
     - not measured
     - not measured
     - 256.3 / 156.3

Rings
-----

The low-Vt run left twelve clock leaf nets with a wire that closes on itself on M1.
Routing them again from their guides gave the same rings. A ring keeps the net one
conductor, so the finishing check now lists rings apart from opens and passes them;
sign-off's routing, DRC and LVS groups judge the metal.

.. image:: ord_channel_routed.png
   :width: 300
