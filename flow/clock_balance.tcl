# Clock balance at the top, sourced by the tree stage, again at global route, and once
# more on the routed layout
# Chains of buffers bring two kinds of late point level with the core clock's registers,
# at the slow corner and midway between early and late arrival:
# - every other clock in balanced_clocks, after its port, since axi_clk is clk divided
#   outside and its registers meet clk's;
# - every partition's clock pin, whose registers lie the partition's own mean latency
#   (written beside its views) behind the pin.
# The tree builder balances the top's registers against the latest sink in a partition's
# view and grows more in routing than the partitions' pins do, so both come out early.
# A chain is only lengthened, never shortened, so each batch stops short of the target.
# One buffer is about 23 ps at SS, so a chain ends up to 12 ps off its target, and two
# copies up to 23 ps apart (20 ps at global route in one build, which flat timing read as
# 8 ps of hold lost at FF in the later copy). The chain's buffers then take the Vt flavour
# that brings the chain nearest its target, in steps of 3 to 7 ps, with no cell moved.
# balance_stage names the stage (tree, route or routed), whose parasitics the figures
# take. On the routed layout, with extracted wires, the chains are only trimmed.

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

# Swaps the flavour of one chain buffer at a time while that brings measure nearer the
# target; a swap keeps the footprint and pins, so routes stay as they are.
proc trim_flavours {label target measure} {
    set buffers [lsort [lmap cell [get_cells -quiet ${label}_balance_*] {get_full_name $cell}]]
    set gap [expr {[{*}$measure] - $target}]
    set swaps 0
    while {$swaps < 3 * [llength $buffers]} {
        set best {}
        set best_gap $gap
        foreach name $buffers {
            set current [[[$::block findInst $name] getMaster] getName]
            foreach flavour $::balance_flavours {
                regsub {_[A-Z]+$} $current _$flavour candidate
                if {$candidate eq $current} {
                    continue
                }
                replace_cell [get_cells $name] $candidate
                set trial [expr {[{*}$measure] - $target}]
                replace_cell [get_cells $name] $current
                if {abs($trial) < abs($best_gap) - 0.5} {
                    set best [list $name $candidate]
                    set best_gap $trial
                }
            }
        }
        if {![llength $best]} {
            break
        }
        replace_cell [get_cells [lindex $best 0]] [lindex $best 1]
        set gap $best_gap
        incr swaps
    }
    puts [format "%s: trimmed to %+.1f ps of the target by %d flavour swaps" $label $gap $swaps]
}

proc balance {label target measure insert} {
    if {$::balance_stage ne "routed"} {
        level_with $label $target $measure $insert
    }
    trim_flavours $label $target $measure
}

set ::clock_tree_built 1
set balance_cell [lindex $clock_buffers 0]
set balance_flavours {SL L R}
set_propagated_clock [all_clocks]
if {$balance_stage ne "routed"} {
    refresh_parasitics
}
set target [mean_clock_arrival clk SS]
puts [format "clock balance, %s stage: target %.1f ps at SS" $balance_stage $target]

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
        balance $clock $target [list clock_latency $clock] [list after_port $clock]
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
    balance [$instance getName] $target [list partition_latency $instance $internal] [list before_pin $instance]
}
if {$balance_stage ne "routed"} {
    detailed_placement
}
