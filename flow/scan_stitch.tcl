# Scan chains by location, after the first global placement

source flow/clock_root.tcl

proc center {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$port getName]]
        $port connect $net
    }
    return $net
}

# A point inside the core beside a port's pin, for a cell that serves the port
proc beside_pin {port} {
    set box [$port getBBox]
    set core [$::block getCoreArea]
    set inset [expr {round(1.0 * $::dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 2 * $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
    return [list $x $y]
}

proc place_at {instance point} {
    lassign $point x y
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
}

# Removes a net that nothing reads, and behind it every cell that then drives nothing,
# such as the RTL's tie-offs and the buffers between a partition pin and a port
proc drop_if_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    foreach iterm $drivers {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
    foreach iterm $drivers {
        free_cell [$iterm getInst]
    }
}

proc free_cell {instance} {
    if {[[$instance getMaster] isBlock]} {
        return
    }
    set inputs {}
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $instance
    foreach input [lsort -unique $inputs] {
        drop_if_dead $input
    }
}

# Frees a scan output's net of its drivers, which are the RTL's tie-off or what led to it
# from a partition pin
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            free_cell [$iterm getInst]
        }
    }
}

# Takes a pin off its net, and drops what then leads nowhere
proc disconnect_pin {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
        drop_if_dead $net
    }
}

proc new_buffer {name input output point} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::buffer_cell] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    place_at $buffer $point
    return $buffer
}

# A scan flop at a port, with D and SI on the same net, so that it adds one bit to its
# chain whether scan_en is high or low
proc port_flop {name input output clock point} {
    set flop [odb::dbInst_create $::block [$::db findMaster $::port_flop_cell] $name]
    [$flop findITerm D] connect $input
    [$flop findITerm SI] connect $input
    [$flop findITerm SE] connect $::scan_enable
    [$flop findITerm CLK] connect $clock
    [$flop findITerm QN] connect $output
    place_at $flop $point
    return $flop
}

# Ends of a chain at its ports
# The partition's chains start and end in buffers at its pins. The top's start and end in
# scan flops at its ports, at the spine's foot, so that the 450 ps port budgets and the
# route up the spine fall in different cycles.
set port_flops [info exists partition_scan_chains]
set port_flop_cell SDFHx1_ASAP7_75t_$primary_tag
set scan_enable [[$block findBTerm scan_en] getNet]

proc chain_head {chain clock} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    set input [port_net $port]
    set output [odb::dbNet_create $::block scan_head_$chain]
    if {$::port_flops} {
        port_flop scan_head_flop_$chain $input $output $clock [beside_pin $port]
    } else {
        new_buffer scan_in_buffer_$chain $input $output [beside_pin $port]
    }
    return $output
}

proc chain_tail {chain input clock} {
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set output [port_net $port]
    free_output $output
    if {$::port_flops} {
        # The port keeps a buffer of its own, as every port does
        set flop_output [odb::dbNet_create $::block scan_tail_$chain]
        port_flop scan_tail_flop_$chain $input $flop_output $clock [beside_pin $port]
        new_buffer scan_out_buffer_$chain $flop_output $output [beside_pin $port]
    } else {
        new_buffer scan_out_buffer_$chain $input $output [beside_pin $port]
    }
}

# Flops by domain
set domains [dict create]
foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} {
        continue
    }
    set root [clock_root [$instance findITerm CLK]]
    if {$root eq ""} {
        error "[$instance getName]: no clock port found"
    }
    dict lappend domains $root $instance
}

# Chains for each domain, in proportion to its flops, at least one each
set total 0
dict for {root flops} $domains {
    incr total [llength $flops]
}
set chain_counts [dict create]
set left $scan_chains
set roots [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]]
foreach root [lrange $roots 1 end] {
    set count [expr {max(1, round($scan_chains * [llength [dict get $domains $root]] / double($total)))}]
    dict set chain_counts $root $count
    incr left -$count
}
dict set chain_counts [lindex $roots 0] $left
if {$left < 1} {
    error "too few scan chains for [dict size $domains] clock domains"
}

# Serpentine order: bands across the core, alternate bands run the other way, and each
# chain takes a run of consecutive bands.
set core [$block getCoreArea]
set chain $scan_first_chain
set report [open $build/2_place.scan.rpt w]
foreach root $roots {
    set flops [dict get $domains $root]
    set count [dict get $chain_counts $root]
    set bands [expr {$count * $bands_per_chain}]
    set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]
    set placed {}
    foreach flop $flops {
        lassign [center $flop] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend placed [list $band $key $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $placed]] {
        lappend ordered [lindex $entry 2]
    }

    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
        if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
            error "no scan port for chain $chain"
        }
        set clock [[$block findBTerm $root] getNet]

        # Each QN to the next SI
        set previous [chain_head $chain $clock]
        foreach flop $members {
            set shift_in [$flop findITerm SI]
            $shift_in disconnect
            $shift_in connect $previous
            set previous [net_of [$flop findITerm QN] [$flop getName]_scan]
        }
        chain_tail $chain $previous $clock

        puts $report "chain $chain: $root, [expr {[llength $members] + 2 * $port_flops}] flops"
        incr chain
    }
}

# The partitions' chains through the top
# The RTL joins each partition's scan pins straight to the top's ports. Each chain gets a
# port flop at both ends instead, and the partition's scan_out a buffer at its pin, since
# the pin's own drive is too weak for the route down the spine.
if {$port_flops} {
    set clock [[$block findBTerm clk] getNet]
    set partitions {}
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] isBlock]} {
            lappend partitions $instance
        }
    }
    foreach instance $partitions {
        set channel [lindex [[odb::dbStringProperty_find $instance floorplan_role] getValue] 1]
        for {set index 0} {$index < $partition_scan_chains} {incr index} {
            set chain [expr {$channel * $partition_scan_chains + $index}]
            set shift_in [$instance findITerm "scan_in\[$index\]"]
            disconnect_pin $shift_in
            $shift_in connect [chain_head $chain $clock]

            set shift_out [$instance findITerm "scan_out\[$index\]"]
            disconnect_pin $shift_out
            set pin_net [odb::dbNet_create $block scan_pin_$chain]
            $shift_out connect $pin_net
            set stage_net [odb::dbNet_create $block scan_stage_$chain]
            set pin [$shift_out getBBox]
            set outline [$instance getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set step [expr {round(2.0 * $dbu)}]
            set x [expr {$x < ([$outline xMin] + [$outline xMax]) / 2 ? $x - $step : $x + $step}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            new_buffer scan_pin_buffer_$chain $pin_net $stage_net [list $x $y]
            chain_tail $chain $stage_net $clock
            puts $report "chain $chain: [$instance getName] chain $index, 2 flops at the top"
        }
    }
}
close $report

# Tie cells left without loads
foreach instance [$block getInsts] {
    if {![string match TIE* [[$instance getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $instance
    }
}
