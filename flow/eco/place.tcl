# Legal places for the patch's new cells; every start cell stays where it is

source flow/open.tcl
set report $build/2_place

# Fill goes, and comes back after routing
remove_fillers

# Start cells held
set channel [open $build/1_patch.cells]
set new_cells [split [string trim [read $channel]] \n]
close $channel
foreach name $new_cells {
    set is_new($name) 1
}
set held {}
foreach instance [$block getInsts] {
    if {![info exists is_new([$instance getName])]} {
        lappend held $instance [$instance getPlacementStatus]
        $instance setPlacementStatus LOCKED
    }
}

detailed_placement

foreach {instance status} $held {
    $instance setPlacementStatus $status
}
check_placement -verbose

# Start places kept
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
    error "placement moved, resized or removed [llength $moved] start cells, first [lrange $moved 0 9]"
}

# Scan
# Each new flop goes into the chain that passes nearest, ahead of the scan flop whose
# shift input then adds the least wire, and only where that flop has the same clock root.
# The new flop takes over that flop's shift-input net, so any hold buffers on the link
# stay in front of it, and drives the flop behind it from QN as every stage does, and
# its scan enable from the same leaf of the scan_en tree. No new flop ends a chain, so
# the chains keep their number, their ports and their last flops. The partition has one
# clock and no synchronizer, so no chain can come to end on a synchronizer's first stage.
source flow/clock_root.tcl
proc center {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc gap {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}
proc shift_source {flop} {
    foreach iterm [[[$flop findITerm SI] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [[[$flop findITerm SI] getNet] getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "scan: the shift input of [$flop getName] has no driver"
}

set new_flops {}
foreach name $new_cells {
    set instance [$block findInst $name]
    if {[string match SDFH* [[$instance getMaster] getName]]} {
        lappend new_flops $instance
    }
}
set links {}
foreach instance [$block getInsts] {
    if {[string match SDFH* [[$instance getMaster] getName]] && ![info exists is_new([$instance getName])]} {
        set iterm [$instance findITerm SI]
        if {[$iterm getNet] eq "NULL" || [[$instance findITerm SE] getNet] eq "NULL"} {
            error "scan: [$instance getName] is on no chain"
        }
        lappend links $instance
        set source($instance) [shift_source $instance]
        set place($instance) [center $instance]
        set root($instance) [clock_root [$instance findITerm CLK]]
    }
}

set scan_nets {}
set channel [open $report.scan.rpt w]
puts $channel "flop ahead_of added_wire_um"
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set point [center $flop]
    set flop_root [clock_root [$flop findITerm CLK]]
    set best NULL
    set best_cost {}
    foreach next $links {
        if {$root($next) ne $flop_root} {
            continue
        }
        set cost [expr {[gap $source($next) $point] + [gap $point $place($next)] - [gap $source($next) $place($next)]}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $next
            set best_cost $cost
        }
    }
    if {$best eq "NULL"} {
        error "scan: no chain of clock root $flop_root for [$flop getName]"
    }
    set shift_net [[$best findITerm SI] getNet]
    set enable_net [[$best findITerm SE] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm QN] connect $output
    }
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $output
    [$flop findITerm SI] connect $shift_net
    [$flop findITerm SE] connect $enable_net
    lappend scan_nets [$shift_net getName] [$output getName] [$enable_net getName]

    set source($flop) $source($best)
    set place($flop) $point
    set root($flop) $flop_root
    set source($best) $point
    lappend links $flop
    puts $channel [format "%s %s %.1f" [$flop getName] [$best getName] [expr {double($best_cost) / $dbu}]]
}
close $channel
set channel [open $build/2_place.nets w]
puts $channel [join [lsort -unique $scan_nets] \n]
close $channel

write_db $build/2_place.odb

# New cells by their distance from the nearest spare cluster, and how far legalizing took them
set clusters [dict create]
foreach instance [$block getInsts] {
    if {[regexp {^(spare_pc\d+_[a-z]+_\d+)_} [$instance getName] -> stem]} {
        dict lappend clusters $stem [$instance getLocation]
    }
}
set centers {}
dict for {stem points} $clusters {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    lappend centers [list $stem [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set channel [open $report.rpt w]
puts $channel "cell master x_um y_um nearest_cluster distance_um"
foreach name $new_cells {
    set instance [$block findInst $name]
    lassign [$instance getLocation] x y
    set best ""
    set best_distance {}
    foreach center $centers {
        lassign $center stem center_x center_y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $stem
            set best_distance $distance
        }
    }
    puts $channel [format "%s %s %.2f %.2f %s %.1f" $name [[$instance getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $best [expr {double($best_distance) / $dbu}]]
}
close $channel
