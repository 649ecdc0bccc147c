# Views of the placed partition for the top: LEF, and Liberty for one corner a session
# The constraints leave out the clock's driving cell for these views, since the timing
# model would count its delay into every arc.

set timing_model_views 1
source flow/open.tcl

estimate_parasitics -placement
file mkdir $build/views
write_timing_model -library_name ${top_module}_$corner $build/views/${top_module}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top_module.lef
}
