# Equivalence of each level's last netlist with its RTL

EQUIV_CHECK := tools/equiv/check.sh
EQUIV_THREADS := 4
EQUIV_SECONDS := 1800

# Scan is stitched in layout: the enable is held low and the chain outputs are left out
EQUIV_HELD := scan_en=0
EQUIV_REMOVED := scan_out
