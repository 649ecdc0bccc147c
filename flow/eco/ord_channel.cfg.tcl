# ord_channel settings for the late change on the signed-off layout

source flow/ord_channel.cfg.tcl

# Netlists
# The frozen synthesis is the one the signed-off layout was built from, and its gate
# and net names are the layout's own where placement kept them.
set frozen_netlist $build/frozen_synth.v
set patched_netlist $build/synth.v

# Patch
# The select of the forwarded entry's flag is the deepest cone of the change. With
# every gate on a spare it missed setup by 543 ps after routing, because the path
# crossed the five range clusters several times, so its gates take a spare only within
# 10 um of their own place and are new cells there otherwise. Without a bound the reach
# took 18 more spares and missed by 723 ps after routing (420 ps after repair), and at
# 30 um it took 6 more and missed by 181 ps before repair. Spares farther out are taken
# one at a time, where the timing estimated at placement allows.
set patch_cell_limit 2000
set deep_cone_ends *.read_in_flight_poison*
set deep_cone_spare_reach 10

# Hold repair after routing may add at most this share of the cells as buffers (%)
set hold_buffer_percent 0.1

# Outputs that the layout adds and the netlists lack
set layout_inserted_ports scan_out*
