# Views of a level: LEF, and Liberty for one corner a session
# The partition's come from its routed layout where it exists, else from the placed one,
# and the top's from its finished layout. The constraints are read without driving cells
# or derates (see flow/kit.tcl).

set timing_model_views 1
source flow/open.tcl

if {[regexp {(5_route|5_eco|final)\.odb$} $::env(STAGE_INPUT)]} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
file mkdir $build/views

# Mean register latency behind the clock pin, which the top's clock balance reads
set ::clock_tree_built 1
set channel [open $build/views/${top_module}_$corner.latency w]
puts $channel [format %.2f [mean_clock_arrival clk]]
close $channel

write_timing_model -library_name ${top_module}_$corner $build/views/${top_module}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top_module.lef
}
