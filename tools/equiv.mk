# Equivalence of each level's last netlist with its RTL

EQUIV_CHECK := tools/equiv/check.sh
EQUIV_THREADS := 4
EQUIV_SECONDS := 1800

# Scan is stitched in layout: the enable is held low and the chain outputs are left out
EQUIV_HELD := scan_en=0
EQUIV_REMOVED := scan_out

# Partition scan inputs, which the top's port flops register, are tied low in both copies
EQUIV_BOX_PINS_liard_ord := ord_channel.scan_in
