Top: whole sign-off run after the partition's pass
==================================================

``signoff run signoff/liard_ord.toml -j 6 --record`` on the top as built at commit
c3754a8, with the sign-off configuration of 22f4bd6 (the partitions' scan_in pins held
at 0 for the comparisons) and the partition's whole run of
``partition_signoff_pass.rst`` behind it. It started at 08:29, alone on the machine:
the first whole run of the top (``top_whole_signoff.rst``) had its main process ended
by the kernel for want of memory, beside a second sign-off run, and this run's main
process held 20 to 35 GB.

Every check that had failed before and has ended now passes: LVS and DRC on the
mended GDS merge, the port buffers, equivalence and the RTL comparison. Static IR
drop fails. Routing passed last (see below).

::

   PASS  drc          3 of 3 items passed, 4844 s
   FAIL  ir           0 of 2 items passed, 6064 s
        fail drop/VDD: 3.5941 % (at most 2), 25.2 mV at u_channel_2 (399.33, 498.456)
        fail drop/VSS: 3.3711 % (at most 2), 23.6 mV at u_channel_3 (85.29, 501.24)
   PASS  electrical   13 of 13 items passed, 6604 s
   PASS  slack        36 of 36 items passed, 6605 s

Static drop
-----------

The partition's whole run recorded its power, 76.0 mW with the memories, and the top's
run now draws that from each partition copy. In the earlier ``--only ir`` run, which
read 1.63% (VDD) and 1.53% (VSS), the partitions drew nothing, because no run of theirs
had recorded a power yet; that figure left the partitions out and is withdrawn. The
drop file has one point for each partition, at its centre on M1, and the four worst
points are those four, 23 to 25 mV down. The top's own cells are at most 12.2 mV
down (1.74%, at a clock buffer in the host strip, 132.2 by 12.7 um), inside the 2.0%
share. So the partitions' current, 108 mA each at one point, through the abstract's
supply pins and the top's M7 to M9 straps, sets the figure. Whether a finer grid over
the partitions and more vias onto their M6 pins bring it under 2.0%, or whether the
single point overstates what the partition's spread pins carry, is not yet known; the
next layout round starts there.

End of the run
--------------

The exception audits went one after the other: func at SS from 10:20 to 11:29, shift
at SS from 11:30 to 12:52. Clocks (16 items), SDC (21), constrained (19) and exceptions
(3) then passed, and routing passed at 16,667 s (the router's checker goes over the die
in tiles, and two that it split again took hours). The run ended at 13:08 after 4 hours
39 minutes::

   PASS  routing      5 of 5 items passed, 16667 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL liard_ord (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Static drop is the one failing check (it stood in no pending row when the run started).
Top figures: setup +18.6 ps and hold +0.7 ps (worst mode and corner, by the
partition's views), 110,093 placed cells, no router violation. The hold margin is
thin.
