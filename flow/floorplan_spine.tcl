# Spine regions, sourced by floorplan.tcl once the top's pins are placed
# Each pseudo-channel's host strip stage is held under its own host ports, and its
# mid-spine stage halfway along the route from those ports, through the host strip and
# up the spine, to its partition's host pins, so that the register hops on the way
# share the distance.

proc stage_cells {prefix} {
    set cells {}
    set area 0.0
    foreach instance [$::block getInsts] {
        if {[string first $prefix [$instance getName]] == 0} {
            lappend cells $instance
            set master [$instance getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    if {[llength $cells] == 0} {
        error "no cells start with $prefix"
    }
    return [list $cells $area]
}

proc make_region {name cells x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach instance $cells {
        $group addInst $instance
    }
    puts [format "%s: %d cells in (%.1f %.1f) to (%.1f %.1f)" $name [llength $cells] $x0 $y0 $x1 $y1]
}

proc pin_center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bus widths of the partition's pins
set partition_widths [dict create]
foreach mterm [[$db findMaster $partition_master] getMTerms] {
    lassign [port_bit [$mterm getName]] base bit
    if {![dict exists $partition_widths $base] || [dict get $partition_widths $base] < $bit + 1} {
        dict set partition_widths $base [expr {$bit + 1}]
    }
}

set strip_y [expr {$core_y0 + $host_strip / 2}]
set region_halo 2.16
for {set pseudo_channel 0} {$pseudo_channel < 8} {incr pseudo_channel} {
    set channel [expr {$pseudo_channel / 2}]
    set partition [dict get $partitions $channel]
    set side [lindex [dict get $partition_slots $channel] 0]

    # Centre and span of the pseudo-channel's host ports
    set sum 0.0
    set count 0
    set low $core_x1
    set high $core_x0
    foreach bterm [$block getBTerms] {
        lassign [port_bit [$bterm getName]] base bit
        if {[lsearch -exact $host_order $base] >= 0 && $bit / ([port_width $base] / 8) == $pseudo_channel} {
            set x [lindex [pin_center [$bterm getBBox]] 0]
            set sum [expr {$sum + $x}]
            set low [expr {min($low, $x)}]
            set high [expr {max($high, $x)}]
            incr count
        }
    }
    set port_x [expr {$sum / $count}]

    # Host strip stage along the bottom, under its ports
    lassign [stage_cells [format $strip_prefix $pseudo_channel]] cells area
    set height [expr {max(10.0, 2.0 * $area / ($high - $low))}]
    make_region host_strip_$pseudo_channel $cells $low $core_y0 $high [expr {$core_y0 + $height}]

    # Centre of its host pins on the partition's spine side
    set sum 0.0
    set count 0
    foreach iterm [$partition getITerms] {
        lassign [port_bit [[$iterm getMTerm] getName]] base bit
        if {[string match host_* $base] && $bit / ([dict get $partition_widths $base] / 2) == $pseudo_channel % 2} {
            lassign [pin_center [$iterm getBBox]] pin_x y
            set sum [expr {$sum + $y}]
            incr count
        }
    }
    set pin_y [expr {$sum / $count}]

    # Halfway along the route: sideways in the strip, then up beside the partition
    set across [expr {abs($pin_x - $port_x)}]
    set up [expr {$pin_y - $strip_y}]
    set half [expr {($across + $up) / 2}]
    if {$half <= $across} {
        set x [expr {$port_x + ($pin_x > $port_x ? $half : -$half)}]
        set y $strip_y
    } else {
        set x $pin_x
        set y [expr {$strip_y + $half - $across}]
    }

    # Mid-spine stage, sized for half density, in a lane of its own
    # Each half of the spine has four lanes, one a pseudo-channel of its side: the lower
    # partition's two beside it and the upper partition's two towards the middle. The
    # route up from the strip then spreads over the whole spine, where stages beside the
    # partitions crowded every wire against their pin edges.
    lassign [stage_cells [format $mid_spine_prefix $pseudo_channel]] cells area
    set lane_width [expr {($spine_width / 2 - 2 * $region_halo) / 4}]
    set width [expr {$lane_width - $region_halo}]
    set height [expr {max(10.0, 2.0 * $area / $width)}]
    if {$y > $strip_y} {
        set row [lindex [dict get $partition_slots $channel] 1]
        set lane [expr {($row eq "lower" ? 0 : 2) + $pseudo_channel % 2}]
        set offset [expr {$region_halo + ($lane + 0.5) * $lane_width}]
        set x [expr {$side eq "left" ? $spine_x0 + $offset : $spine_x1 - $offset}]
    }
    set x0 [expr {min(max($x - $width / 2, $core_x0), $core_x1 - $width)}]
    set y0 [expr {max($y - $height / 2, $core_y0)}]
    make_region mid_spine_$pseudo_channel $cells $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
}
