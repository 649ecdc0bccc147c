# Routes of the patch's nets, and repair of what the patch cost in timing

set ::clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
source flow/eco/netlist.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_upper_layer_rc
unset_dont_use $tree_cells
set_propagated_clock [all_clocks]
set report $build/3_route
set rules $platform_dir/rcx_patterns.rules

set touched_names {}
foreach file_name [list $build/1_patch.nets $build/2_place.nets] {
    set channel [open $file_name]
    lappend touched_names {*}[split [string trim [read $channel]] \n]
    close $channel
}
set touched_names [lsort -unique $touched_names]
set channel [open $build/1_patch.cells]
set new_cells [split [string trim [read $channel]] \n]
close $channel

# Global route
# The global router follows netlist edits only inside its incremental window, and the
# patch was made in an earlier session. Each touched net's pins are therefore taken off
# and put back inside the window, and its old wires go.
proc reconnect {net} {
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
}
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set touched {}
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend touched $net
    }
}
global_route -start_incremental
foreach net $touched {
    destroy_wire $net
    reconnect $net
}
global_route -end_incremental

# Detailed route
# Pins of untouched nets can lose their access (DRT-1231) once new cells stand beside
# them. The nets of the pins that the router names lose their wires too, and the route
# runs once more.
proc route_clearing_blocked {} {
    global block report route_time_limit
    if {![catch {detailed_route -output_drc $report.drc.rpt -droute_time_limit $route_time_limit -verbose 1} message]} {
        return
    }
    puts "detailed route stopped: $message"
    set blocked {}
    foreach {- pin_name} [regexp -all -inline {for (\S+/\S+)} $message] {
        regexp {^(.*)/([^/]+)$} $pin_name -> cell pin
        set instance [$block findInst $cell]
        if {$instance ne "NULL" && [$instance findITerm $pin] ne "NULL"} {
            set net [[$instance findITerm $pin] getNet]
            if {$net ne "NULL" && $net ni $blocked} {
                lappend blocked $net
            }
        }
    }
    if {[llength $blocked] == 0} {
        error "detailed route stopped and named no pin to clear: $message"
    }
    puts "clearing the wires of [llength $blocked] nets"
    global_route -start_incremental
    foreach net $blocked {
        destroy_wire $net
        reconnect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $report.drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
route_clearing_blocked

# Timing
proc corner_slacks {} {
    set figures {}
    foreach timing_corner $::timing_corners {
        set scene [sta::find_scene $timing_corner]
        lappend figures $timing_corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    }
    return $figures
}
proc slack_lines {figures} {
    set lines {}
    foreach {timing_corner setup hold} $figures {
        lappend lines [format "  %s setup %.2f ps, hold %.2f ps" $timing_corner $setup $hold]
    }
    return [join $lines \n]
}
extract_parasitics -ext_model_file $rules -for_timing
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set corners_before [corner_slacks]
puts [format "after routing: setup %.2f ps, hold %.2f ps" $setup_before $hold_before]
puts [slack_lines $corners_before]

# Start cells held
# Start cells are dont_touch for the repairs and locked for their legalizer, so that
# only the patch's cells and the repairs' buffers change.
foreach name $new_cells {
    set is_new($name) 1
}
proc hold_start_cells {} {
    global block is_new held
    set held {}
    foreach instance [$block getInsts] {
        if {![info exists is_new([$instance getName])]} {
            lappend held $instance [$instance getPlacementStatus] [$instance isDoNotTouch]
            $instance setPlacementStatus LOCKED
            $instance setDoNotTouch 1
        }
    }
}
proc release_start_cells {} {
    global held
    foreach {instance status untouched} $held {
        $instance setDoNotTouch $untouched
        $instance setPlacementStatus $status
    }
}

# Setup repair with the margin of the partition's global route
# The patch's new loads slow a few start paths (an entry's active flop into the
# wait-queue memory's address, by about 50 ps). repair_timing isolates them with
# buffers; the routed repair below, with the start cells held, took back its own setup
# rounds. With no margin the finished layout kept 0.4 ps, for 15 buffers fewer.
set repaired_nets {}
set setup_buffers 0
if {$setup_before < $route_setup_margin} {
    hold_start_cells
    set before_repair [db_netlist $block]
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    detailed_placement
    set after_repair [db_netlist $block]
    set repaired_nets [changed_nets $before_repair $after_repair]
    foreach name $repaired_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            destroy_wire $net
        }
    }
    global_route -end_incremental
    release_start_cells
    set setup_buffers [expr {[dict size [dict get $after_repair cells]] - [dict size [dict get $before_repair cells]]}]
    route_clearing_blocked
    extract_parasitics -ext_model_file $rules -for_timing
}

# Hold repair with the partition's own margin, on the extracted wires at SS and FF
# The layout hook's repair after routing (routed_repair) extracts, repairs, routes what
# changed incrementally and keeps a round only where it helps, as the partition's routing
# stage does. repair_timing -hold was no use here: it put 984 buffers on two scan
# endpoints at 7.6 ps and left them there. More than hold_buffer_percent of the cells in
# buffers stops the stage, since the goals of sign-off count on that cap.
if {[info commands routed_repair] eq ""} {
    error "the layout hook gives no routed_repair for the repair after routing"
}
set hold_buffers 0
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $routed_hold_margin} {
    hold_start_cells
    set before_repair [db_netlist $block]
    routed_repair $routed_hold_margin $rules $route_time_limit
    release_start_cells
    set after_repair [db_netlist $block]
    lappend repaired_nets {*}[changed_nets $before_repair $after_repair]
    set hold_buffers [expr {[dict size [dict get $after_repair cells]] - [dict size [dict get $before_repair cells]]}]
    set buffer_cap [expr {$hold_buffer_percent / 100.0 * [dict size [dict get $before_repair cells]]}]
    if {$hold_buffers > $buffer_cap} {
        error [format "hold repair added %d cells, over %.0f (%.2f%% of the cells)" $hold_buffers $buffer_cap $hold_buffer_percent]
    }
    extract_parasitics -ext_model_file $rules -for_timing
}
set repaired [llength [lsort -unique $repaired_nets]]

# Checks
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
detailed_route -check_only -output_drc $report.drc.rpt
set violations [count_markers $report.drc.rpt]
check_placement -verbose
global_connect

set channel [open $build/start_places.txt]
set moved {}
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name x y orient master
    set instance [$block findInst $name]
    if {$instance eq "NULL" || [$instance getLocation] ne [list $x $y] || [$instance getOrient] ne $orient
        || [[$instance getMaster] getName] ne $master} {
        lappend moved $name
    }
}
close $channel
if {[llength $moved] > 0} {
    error "routing moved, resized or removed [llength $moved] start cells, first [lrange $moved 0 9]"
}

# The layout against the patched netlist, after any repair
set patched [read_netlist $patched_netlist]
set layout [db_netlist $block]
dict set sim_words [list port scan_en] 0
set differing {}
foreach key [compare_ends patched layout] {
    if {!([lindex $key 0] eq "port" && [string match $layout_inserted_ports [lindex $key 1]])} {
        lappend differing $key
    }
}
if {[llength $differing] > 0} {
    error "[llength $differing] ends differ from the patched netlist, first [lrange $differing 0 9]"
}

# Names
# New cells take the escaped brackets that the netlist reader gives every synthesized
# register. Sign-off's parasitic reader takes an unescaped bracket for a bus index, and
# the first whole run of the change left the 179 nets of the new registers without
# parasitics.
set new_instances {}
foreach name $new_cells {
    set instance [$block findInst $name]
    if {$instance ne "NULL"} {
        lappend new_instances $instance
    }
    if {$instance ne "NULL" && [string first "\[" $name] >= 0 && [string first "\\\[" $name] < 0} {
        $instance rename [string map {"\[" "\\\[" "\]" "\\\]"} $name]
    }
}

write_db $build/3_route.odb

# Reports
extract_parasitics -ext_model_file $rules -for_timing
report_design_area > $report.area.rpt
report_worst_slack -max > $report.timing.rpt
report_tns -max >> $report.timing.rpt
report_worst_slack -min >> $report.timing.rpt
report_tns -min >> $report.timing.rpt
foreach timing_corner $timing_corners {
    report_check_types -scenes $timing_corner -max_delay -min_delay >> $report.timing.rpt
}
report_clock_skew >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack >> $report.timing.rpt
report_checks -path_delay min -group_path_count 5 >> $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
set paths [open $report.patch_paths.rpt w]
close $paths
foreach instance $new_instances {
    if {[regexp {^S?DFF|^SDF} [cell_kind [[$instance getMaster] getName]]]} {
        report_checks -through [get_pins "[$instance getName]/D"] -path_delay max >> $report.patch_paths.rpt
    }
}
set corners_after [corner_slacks]
set channel [open $report.rpt w]
puts $channel [format "setup after routing %.2f ps, hold %.2f ps" $setup_before $hold_before]
puts $channel [slack_lines $corners_before]
puts $channel "nets changed by repair $repaired"
puts $channel "cells added by setup repair $setup_buffers, by hold repair $hold_buffers"
puts $channel [format "setup %.2f ps, hold %.2f ps" $setup_after $hold_after]
puts $channel [slack_lines $corners_after]
puts $channel "router violations $violations"
puts $channel "touched nets [llength $touched]"
close $channel
puts "router violations: $violations"
if {$setup_after < 0 || $hold_after < 0} {
    error [format "timing still fails after repair: setup %.2f ps, hold %.2f ps" $setup_after $hold_after]
}

