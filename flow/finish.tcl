# Fill, final checks and the final views of a routed level

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_upper_layer_rc
unset_dont_use $tree_cells
set_propagated_clock [all_clocks]
set report $build/final

# Fillers
# Decap cells fill the gaps first, the largest first. The top is mostly empty rows
# (spine, channels and host strip), and with the two smallest fillers alone it held
# 4.9 million fill cells, which every check of the routed layout has to read. The decaps
# carry M1 shapes only inside their own outline, and the router's check below and the
# sign-off's both see them.
# The placer fills a gap only with cells of the flavour on either side of it, so with
# decaps of the primary flavour alone every gap between LVT or SLVT cells took two-site
# fillers (1.18 million of the top's 1.59 million fill cells). A level that lists
# decap_flavours gets decaps of each of them.
if {![info exists decap_flavours]} {
    set decap_flavours [lindex $vt_flavours 0]
}
set fillers {}
foreach vt $decap_flavours {
    set tag [dict get $vt_tags $vt]
    foreach size {10 6 4 2 1} {
        lappend fillers DECAPx${size}_ASAP7_75t_$tag
    }
}
foreach vt $vt_flavours {
    set tag [dict get $vt_tags $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect

# Checks
set failures {}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
# Rings (a wire that closes on itself, seen on a few clock leaves on M1) are listed but
# pass: the net stays one conductor, and DRC and LVS judge the metal. The layout hook
# gives the wiring check (wiring_faults: faults and rings).
if {[info commands wiring_faults] eq ""} {
    error "the layout hook gives no wiring_faults, so opens would go unchecked"
}
lassign [wiring_faults] faults rings
set opens [expr {$faults - $rings}]
if {$opens > 0} {
    lappend failures "wiring: $opens faults"
}
detailed_route -check_only -output_drc $report.drc.rpt
set violations [count_markers $report.drc.rpt]
if {$violations > 0} {
    lappend failures "router checker: $violations violations"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

# Views
# The DEF and the database are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $build/final.spef
report_design_area > $report.area.rpt
report_worst_slack -max > $report.timing.rpt
report_tns -max >> $report.timing.rpt
report_worst_slack -min >> $report.timing.rpt
report_tns -min >> $report.timing.rpt
foreach timing_corner $timing_corners {
    report_check_types -scenes $timing_corner -max_delay -min_delay >> $report.timing.rpt
}
report_clock_skew >> $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
write_vt_report $block $report.vt.rpt

set channel [open $report.checks.rpt w]
puts $channel "router violations $violations"
puts $channel "wiring faults $opens"
puts $channel "wiring rings $rings"
foreach failure $failures {
    puts $channel "FAIL $failure"
}
close $channel
if {[llength $failures] > 0} {
    error "final checks failed: [join $failures {; }]"
}
