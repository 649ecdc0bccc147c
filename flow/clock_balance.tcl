# Clock balance at the top, sourced by the tree stage and again at global route
# Chains of buffers bring two kinds of late point level with the core clock's registers,
# at the slow corner and midway between early and late arrival:
# - every other clock in balanced_clocks, after its port, since axi_clk is clk divided
#   outside and its registers meet clk's;
# - every partition's clock pin, whose registers lie the partition's own mean latency
#   (written beside its views) behind the pin.
# The tree builder balances the top's registers against the latest sink in a partition's
# view and grows more in routing than the partitions' pins do, so both come out early.
# A chain is only lengthened, never shortened, so each batch stops short of the target.
# balance_stage names the stage (tree or route), whose parasitics the figures take.

proc mid_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc refresh_parasitics {} {
    detailed_placement
    if {$::balance_stage eq "route"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
}

# A buffer in front of some sinks of a net; returns the net that it drives
proc buffer_sinks {net sinks name location} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::balance_cell] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    assign_ndr -ndr clock_double -net [$output getName]
    return $output
}

# Lengthens a chain until measure, a command that gives a latency, is within half a
# stage of the target. insert adds one buffer, given its name.
proc level_with {label target measure insert} {
    set latency [{*}$measure]
    set stage_delay 18.0
    set stages 0
    set count [expr {max(1, int(($target - $latency) / (2 * $stage_delay)))}]
    while {$target - $latency > $stage_delay / 2 + 0.5} {
        for {set index 0} {$index < $count} {incr index} {
            {*}$insert ${label}_balance_${::balance_stage}_$stages
            incr stages
        }
        refresh_parasitics
        set before $latency
        set latency [{*}$measure]
        puts [format "%s: %d buffers, %.1f ps against %.1f ps" $label $stages $latency $target]
        if {$latency - $before < $count || $stages > 200} {
            error "$label: the buffers add too little latency"
        }
        set stage_delay [expr {($latency - $before) / $count}]
        set count [expr {max(1, int(($target - $latency) / $stage_delay))}]
    }
    puts [format "%s: level at %.1f ps against %.1f ps, %d buffers added" $label $latency $target $stages]
}

set ::clock_tree_built 1
set balance_cell [lindex $clock_buffers 0]
set_propagated_clock [all_clocks]
refresh_parasitics
set target [mean_clock_arrival clk SS]

# Other clocks, after their port
proc clock_latency {clock} {
    return [mean_clock_arrival $clock SS]
}
proc after_port {clock name} {
    set port [$::block findBTerm $clock]
    set net [$port getNet]
    set box [$port getBBox]
    set sinks [$net getITerms]
    set output [buffer_sinks $net $sinks $name [list [$box xMin] [$box yMin]]]
}
foreach clock $balanced_clocks {
    if {$clock ne "clk"} {
        level_with $clock $target [list clock_latency $clock] [list after_port $clock]
    }
}

# Partition clock pins
proc partition_latency {instance internal} {
    return [expr {[mid_arrival [get_pins [$instance getName]/clk] SS] + $internal}]
}
proc before_pin {instance name} {
    set iterm [$instance findITerm clk]
    set box [$iterm getBBox]
    buffer_sinks [$iterm getNet] [list $iterm] $name [list [$box xMin] [$box yMin]]
}
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {![info exists block_latency($master)]} {
        continue
    }
    set channel [open [format $block_latency($master) SS]]
    set internal [string trim [read $channel]]
    close $channel
    if {![string is double -strict $internal]} {
        error "$master: unreadable mean register latency '$internal'"
    }
    level_with [$instance getName] $target [list partition_latency $instance $internal] [list before_pin $instance]
}
detailed_placement
