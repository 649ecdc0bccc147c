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
proc rcx_inputs {patterns} {
    set ports {}
    foreach port [get_ports -filter "direction == input" $patterns] {
        if {[get_full_name $port] ni $::input_hold_skip} {
            lappend ports $port
        }
    }
    return $ports
}
if {[info exists rcx_input_hold_margins]} {
    foreach {patterns margin} $rcx_input_hold_margins {
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [rcx_inputs $patterns]
    }
}
# On these parasitics the flat reading's mean at SS lies only a few ps after the top's
# own, so the inputs' setup is read against a smaller excess over the budget than the
# earlier stages use, and hold buffers are not refused for setup that flat timing has.
if {[info exists rcx_input_setup_delays]} {
    foreach {patterns delay} $rcx_input_setup_delays {
        set_input_delay {*}[at_mean_arrival clk] -max $delay [rcx_inputs $patterns]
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
set padded 0
puts $summary [hold_figures "routed, OpenRCX"]

# Clock chains trimmed again on these parasitics, by Vt flavour only, so routes stand
if {[info exists balanced_clocks]} {
    set balance_stage routed
    with_output_to_variable trim { source flow/clock_balance.tcl }
    puts $summary [string trim $trim]
    puts $summary [hold_figures "trimmed, OpenRCX"]
}

# Port registers clocked early
# Sign-off holds every register on a port path within 45 ps (5% of the period) of its
# clock's mean register arrival at each corner, clock gates left out. OpenRCX put the
# reset port register at the spine's foot 45.6 ps before the core clock's mean at SS,
# and the scan tail flops about 40 ps before it. A port register earlier than
# rcx_port_skew_limit at SS or FF against its own clock's mean gets buffers in front of
# its clock pin, about 20 ps each at SS and 12 ps at FF; the hold repair below then
# sees the later clock.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![llength [get_clocks -quiet [get_full_name $port]]]} {
            lappend inputs $port
        }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] \
                     [get_fanin -to [all_outputs] -startpoints_only]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set instance [get_property $pin instance]
        if {[string match ICG* [get_property [get_property $instance liberty_cell] name]]} {
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
        if {[llength $clock_pin]} {
            dict set found [get_full_name $clock_pin] 1
        }
    }
    return [dict keys $found]
}
proc clock_and_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return {}
    }
    return [list $clock [expr {($early + $late) / 2}]]
}
# Each clock's mean register arrival by corner, read again after every kept change
proc clock_means {} {
    set means {}
    foreach scene $::timing_corners {
        foreach clock [get_clocks *] {
            set name [get_full_name $clock]
            dict set means $scene $name [mean_clock_arrival $name $scene]
        }
    }
    return $means
}

# How far a register's clock arrives after its clock's mean, the worse corner's
proc port_offset {name means} {
    set worst -1e6
    foreach scene $::timing_corners {
        set found [clock_and_arrival [get_pins $name] $scene]
        if {![llength $found]} {
            continue
        }
        lassign $found clock arrival
        set worst [expr {max($worst, $arrival - [dict get $means $scene $clock])}]
    }
    return $worst
}

# Buffers of a register's clock path, from the leaf up, at most levels of them
proc clock_path_buffers {name levels} {
    set instance [$::block findInst [get_full_name [get_property [get_pins $name] instance]]]
    set net [[$instance findITerm CLK] getNet]
    set found {}
    while {[llength $found] < $levels && $net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        lappend found [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    return $found
}

# Port registers clocked late
# The tree builder can leave a port register on a deeper branch than the rest: the
# partition's host_rdata_valid register of pseudo-channel 1 stood 57 ps after the core
# clock's mean at SS at sign-off, behind a BUFx4 on a level of its own. The buffers on
# the clock path of a port register later than rcx_port_skew_limit, from the leaf up to
# rcx_port_skew_levels of them, take the fastest flavour one at a time, each kept only
# if it brings the register nearer its clock's mean. A swap keeps footprint and pins,
# so the routes stand. Registers that this makes early are padded below.
if {[info exists rcx_port_skew_limit]} {
    set registers [port_registers]
    set means [clock_means]
    set late {}
    foreach name $registers {
        set offset [port_offset $name $means]
        if {$offset > $rcx_port_skew_limit} {
            dict set late $name $offset
        }
    }
    puts $summary "port registers: [llength $registers], later than $rcx_port_skew_limit ps: [dict size $late]"
    set swaps 0
    dict for {name offset} $late {
        set before [port_offset $name $means]
        set kept {}
        foreach buffer [clock_path_buffers $name $rcx_port_skew_levels] {
            if {$before <= $rcx_port_skew_limit} {
                break
            }
            set current [[[$block findInst $buffer] getMaster] getName]
            regsub {_[A-Z]+$} $current _SL candidate
            if {$candidate eq $current} {
                continue
            }
            replace_cell [get_cells $buffer] $candidate
            set trial_means [clock_means]
            set after [port_offset $name $trial_means]
            if {$after < $before - 0.5} {
                lappend kept $buffer
                set before $after
                set means $trial_means
                incr swaps
            } else {
                replace_cell [get_cells $buffer] $current
            }
        }
        puts $summary [format "  %s: %.1f ps after its clock's mean, %.1f ps with %s on the fast flavour" \
            $name $offset $before [expr {[llength $kept] ? [join $kept {, }] : "no further buffer"}]]
    }
    if {$swaps > 0} {
        puts $summary [hold_figures "late port registers, OpenRCX"]
    }

    set early {}
    foreach scene $timing_corners {
        set means {}
        foreach clock [get_clocks *] {
            set name [get_full_name $clock]
            dict set means $name [mean_clock_arrival $name $scene]
        }
        set stage [dict get {SS 20.0 FF 12.0} $scene]
        foreach name $registers {
            set found [clock_and_arrival [get_pins $name] $scene]
            if {![llength $found]} {
                continue
            }
            lassign $found clock arrival
            set offset [expr {[dict get $means $clock] - $arrival}]
            if {$offset > $rcx_port_skew_limit} {
                set count [expr {int(ceil(($offset - $rcx_port_skew_limit) / $stage))}]
                if {![dict exists $early $name] || [lindex [dict get $early $name] 0] < $count} {
                    dict set early $name [list $count $scene $clock $offset]
                }
            }
        }
    }
    puts $summary "port registers: [llength $registers], earlier than $rcx_port_skew_limit ps: [dict size $early]"
    set padded 0
    global_route -start_incremental
    dict for {name record} $early {
        lassign $record count scene clock offset
        puts $summary [format "  %s: %.1f ps before %s's mean at %s, %d clock buffers" \
            $name $offset $clock $scene $count]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $rcx_hold_buffer -load_pins [get_pins $name] \
                -buffer_name skew_rcx -net_name skew_rcx_net
            incr padded
        }
    }
    detailed_placement
    global_route -end_incremental
    puts $summary [hold_figures "port registers padded, OpenRCX"]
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
# Hold buffers go in front of each short endpoint, beside its pin, one at a time: each
# stays only if the endpoint's setup at SS keeps rcx_setup_reserve, and they stop once
# hold at FF reaches the margin or after as many as the shortfall needs at
# rcx_buffer_hold ps each. A buffer beside the pin drives only that pin, so it costs
# about 20 ps of setup at SS for 12 ps of hold at FF; one that drives the old route costs
# twice that. The new nets are routed incrementally, and the finished layout's OpenRCX
# parasitics show the result.
proc endpoint_slack {object delay} {
    with_output_to_variable text { report_checks -path_delay $delay -to $object -format end }
    if {![regexp {\s([-0-9.]+)\s+\(?(MET|VIOLATED)} $text -> slack]} {
        return 1e6
    }
    return $slack
}
proc beside {object} {
    if {[get_property $object is_port]} {
        return {}
    }
    set instance [$::block findInst [get_full_name [get_property $object instance]]]
    if {$instance eq "NULL"} {
        return {}
    }
    set unit [$::block getDbUnitsPerMicron]
    lassign [$instance getLocation] x y
    return [list -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]]
}
if {[info exists rcx_hold_margin]} {
    set short [short_endpoints $rcx_hold_margin]
    puts $summary "endpoints under $rcx_hold_margin ps: [dict size $short]"
    global_route -start_incremental
    set added 0
    set refused 0
    dict for {name record} $short {
        lassign $record object slack setup
        set wanted [expr {int(ceil(($rcx_hold_margin - $slack) / $rcx_buffer_hold))}]
        set count 0
        set hold $slack
        set now $setup
        while {$count < $wanted && $hold < $rcx_hold_margin} {
            set buffer [insert_buffer -buffer_cell $rcx_hold_buffer -load_pins $object {*}[beside $object] \
                -buffer_name hold_rcx -net_name hold_rcx_net]
            set trial_setup [endpoint_slack $object max]
            if {$trial_setup < $rcx_setup_reserve} {
                set buffer_name [get_full_name $buffer]
                if {[llength [get_cells -quiet $buffer_name]] != 1} {
                    error "hold buffer $buffer_name not found for removal"
                }
                remove_buffers [get_cells $buffer_name]
                incr refused
                break
            }
            set now $trial_setup
            set hold [endpoint_slack $object min]
            incr count
            incr added
        }
        puts $summary [format "  %s: hold %.2f ps, setup %.2f ps; %d buffers (%d wanted), hold %.2f ps, setup %.2f ps" \
            $name $slack $setup $count $wanted $hold $now]
    }
    puts $summary "hold buffers refused for setup: $refused"
    detailed_placement
    global_route -end_incremental
    puts $summary "hold buffers added $added"
} else {
    set added 0
    puts $summary "no rcx_hold_margin for $level: no hold buffers"
}

# New buffers routed
if {$added + $padded > 0} {
    detailed_route -droute_time_limit $route_time_limit -verbose 1
}
if {[info exists rcx_hold_margin] || $padded > 0} {
    detailed_route -check_only -output_drc $report.drc.rpt
    set violations [count_markers $report.drc.rpt]
    puts $summary "router violations $violations"
    if {$violations > 0} {
        close $summary
        error "the repair's routes left $violations violations; see $report.drc.rpt"
    }
    check_placement -verbose
    global_connect
}
close $summary

write_db $build/5_eco.odb
