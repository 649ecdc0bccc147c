# Top netlist and estimated wires from the top's clock-tree database, for flat timing
# ahead of the top's routing

set output $::env(ESTIMATE_DIR)
file mkdir $output
set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_upper_layer_rc

# Clock wires as the tree stage estimates them
# Nets of ideal clocks get no estimate, so the clocks are propagated first.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

write_verilog $output/$top_module.v
estimate_parasitics -placement -spef_file $output/${top_module}_$corner.spef
