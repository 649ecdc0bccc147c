# Hold repair on the routed level with OpenRCX parasitics, as sign-off extracts them
# The layout tool's own extraction reads the top's long clock trunks faster than OpenRCX
# does, so the repair after routing left paths across axi_clk and clk 45 ps short at FF
# at sign-off. This stage reads the routed layout's OpenRCX parasitics (RCX_SPEF) with the
# layout's constraints, whose input margins cover flat timing, trims the clock chains of
# the partitions and axi_clk on them (OpenRCX puts the top's mean register arrival 45 ps
# later at SS than the layout tool's extraction), buffers the endpoints under
# rcx_hold_margin at SS or FF, where the level's settings give one, and routes the new
# buffers incrementally.

set ::clock_tree_built 1
set timing_corners {SS FF}
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_upper_layer_rc
unset_dont_use $tree_cells

set_propagated_clock [all_clocks]
set report $build/5_eco
read_spef $::env(RCX_SPEF)

# Inputs that flat timing reads shorter still, against the mean of every register, ask
# for more hold than the layout's margins, by port group
if {[info exists rcx_input_hold_margins]} {
    foreach {patterns margin} $rcx_input_hold_margins {
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] \
            [get_ports -filter "direction == input" $patterns]
    }
}

proc hold_figures {label} {
    with_output_to_variable hold { report_worst_slack -min -digits 2 }
    with_output_to_variable total { report_tns -min -digits 2 }
    with_output_to_variable setup { report_worst_slack -max -digits 2 }
    set line "$label: [string trim $hold], hold [string trim $total], [string trim $setup]"
    foreach scene $::timing_corners {
        with_output_to_variable groups { report_check_types -scenes $scene -max_delay -min_delay }
        append line "\n$scene by group:\n$groups"
    }
    return $line
}

set summary [open $report.rpt w]
puts $summary [hold_figures "routed, OpenRCX"]

# Clock chains trimmed again on these parasitics, by Vt flavour only, so routes stand
if {[info exists balanced_clocks]} {
    set balance_stage routed
    with_output_to_variable trim { source flow/clock_balance.tcl }
    puts $summary [string trim $trim]
    puts $summary [hold_figures "trimmed, OpenRCX"]
}

# Endpoints short of the margin at either corner, with their worst hold and setup slack
proc short_endpoints {margin} {
    with_output_to_variable text {
        report_checks -path_delay min -group_path_count 10000 -endpoint_path_count 1 -format end -slack_max $margin
    }
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \((\S+)\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> name kind slack]} {
            continue
        }
        if {$kind eq "output"} {
            set object [get_ports $name]
        } else {
            set object [get_pins $name]
        }
        with_output_to_variable text { report_checks -path_delay max -to $object -format end }
        if {![regexp {\s([-0-9.]+)\s+\(?(MET|VIOLATED)} $text -> setup]} {
            set setup 1e6
        }
        dict set found $name [list $object $slack $setup]
    }
    return $found
}

# Repair
# A chain of hold buffers goes in front of each short endpoint, as many as its shortfall
# needs at rcx_buffer_hold ps each at FF, and never more than its setup slack at SS
# allows at rcx_buffer_setup ps each with rcx_hold_margin left over. The new nets are
# routed incrementally, and the finished layout's OpenRCX parasitics show the result.
if {[info exists rcx_hold_margin]} {
    set short [short_endpoints $rcx_hold_margin]
    puts $summary "endpoints under $rcx_hold_margin ps: [dict size $short]"
    global_route -start_incremental
    set added 0
    dict for {name record} $short {
        lassign $record object slack setup
        set wanted [expr {int(ceil(($rcx_hold_margin - $slack) / $rcx_buffer_hold))}]
        set allowed [expr {int(floor(($setup - $rcx_hold_margin) / $rcx_buffer_setup))}]
        set count [expr {max(0, min($wanted, $allowed))}]
        puts $summary [format "  %s: hold %.2f ps, setup %.2f ps, %d buffers (%d wanted)" $name $slack $setup $count $wanted]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $rcx_hold_buffer -load_pins $object -buffer_name hold_rcx -net_name hold_rcx_net
            incr added
        }
    }
    detailed_placement
    global_route -end_incremental
    puts $summary "hold buffers added $added"
    if {$added > 0} {
        detailed_route -droute_time_limit $route_time_limit -verbose 1
    }
    detailed_route -check_only -output_drc $report.drc.rpt
    set violations [count_markers $report.drc.rpt]
    puts $summary "router violations $violations"
    if {$violations > 0} {
        close $summary
        error "the hold repair's routes left $violations violations; see $report.drc.rpt"
    }
    check_placement -verbose
    global_connect
} else {
    puts $summary "no rcx_hold_margin for $level: nothing repaired"
}
close $summary

write_db $build/5_eco.odb
