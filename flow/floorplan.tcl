# Floorplan: outline, rows, tracks, macros, pins and taps

source flow/open.tcl

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Outline
set site_width 0.054
set row_height 0.27
lassign $core_margin margin_bottom margin_top margin_left margin_right
if {![info exists core_sites]} {
    set partition [$db findMaster $partition_master]
    set partition_width [expr {[$partition getWidth] / double($dbu)}]
    set partition_height [expr {[$partition getHeight] / double($dbu)}]
    set core_sites [expr {int(round((2 * ($side_gap + $partition_width) + $spine_width) / $site_width))}]
    set core_rows [expr {int(round(($host_strip + 2 * $partition_height + $column_channel) / $row_height))}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x0 $margin_left
set core_y0 $margin_bottom
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_right}]
set die_y1 [expr {$core_y1 + $margin_top}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# First point of a macro pin's track: the M4 pins sit on tracks only if the
# macro's origin is in step with the M4 grid, and that step differs when flipped.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_first [microns [lindex [$m4_grid getGridY] 0]]
set m4_pitch [microns [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]]

proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return 0
}

proc place_on_track {instance x y orientation direction} {
    set master [$instance getMaster]
    set height [microns [$master getHeight]]
    set offset [pin_offset $master]
    if {$orientation in {MX R180}} {
        set offset [expr {$height - $offset}]
    }
    set steps [expr {($y + $offset - $::m4_first) / $::m4_pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    set y_on_track [expr {$::m4_first + $steps * $::m4_pitch - $offset}]
    place_macro -macro_name [$instance getName] -location [list $x $y_on_track] \
        -orientation $orientation -exact
    $instance setPlacementStatus FIRM
    set box [$instance getBBox]
    return [list [microns [$box yMin]] [microns [$box yMax]]]
}

# Data flow from an output pin: the nearest port that its value reaches,
# through any number of cells, as a name such as host_rdata[300].
proc reached_port {iterm} {
    set start [$iterm getNet]
    if {$start eq "NULL"} {
        return ""
    }
    set queue [list $start]
    set seen_nets [dict create [$start getName] 1]
    set visited 0
    while {[llength $queue] > 0 && $visited < 20000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [$bterm getName]
            }
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            incr visited
            foreach output [[$sink getInst] getITerms] {
                if {![$output isOutputSignal]} {
                    continue
                }
                set next [$output getNet]
                if {$next eq "NULL" || [dict exists $seen_nets [$next getName]]} {
                    continue
                }
                dict set seen_nets [$next getName] 1
                lappend queue $next
            }
        }
    }
    return ""
}

proc first_data_output {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc port_bit {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name 0]
}

# Bus widths of the design's ports, counted once
proc port_width {base} {
    if {![info exists ::port_widths]} {
        set ::port_widths [dict create]
        foreach bterm [$::block getBTerms] {
            lassign [port_bit [$bterm getName]] name bit
            if {![dict exists $::port_widths $name] || [dict get $::port_widths $name] < $bit + 1} {
                dict set ::port_widths $name [expr {$bit + 1}]
            }
        }
    }
    return [dict get $::port_widths $base]
}

# Pin slots
# Both pin layers at twice their track pitch, merged along the edge, so that the ports
# keep their order whichever layer takes them.
proc edge_slots {edge low high} {
    set slots {}
    foreach layer_name [dict get $::pin_layers $edge] {
        set layer [$::tech findLayer $layer_name]
        set grid [$::block findTrackGrid $layer]
        set vertical_edge [expr {$edge in {west east}}]
        set points [expr {$vertical_edge ? [$grid getGridY] : [$grid getGridX]}]
        set step [expr {$::pin_spacing_tracks}]
        set index 0
        foreach point $points {
            set position [microns $point]
            if {$index % $step == 0 && $position >= $low && $position <= $high} {
                lappend slots [list $position $layer_name]
            }
            incr index
        }
    }
    return [lsort -real -index 0 $slots]
}

proc place_edge {edge names low high} {
    set slots [edge_slots $edge $low $high]
    set count [llength $names]
    set available [llength $slots]
    if {$count > $available} {
        error "$count pins do not fit on the $edge edge ($available places)"
    }
    puts "$edge edge: $count pins in $available places"
    set index 0
    foreach name $names {
        set slot [lindex $slots [expr {int(($index + 0.5) * $available / $count)}]]
        lassign $slot position layer
        switch $edge {
            west  {set location [list 0 $position]}
            east  {set location [list $::die_x1 $position]}
            south {set location [list $position 0]}
            north {set location [list $position $::die_y1]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc on_site {x} {
    return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

# Stacks a macro against an edge, downwards in the upper half and upwards in the
# lower, and returns the edge for the next one
# Stacked macros keep both halos between them. Abutted, a memory's end pin sat 48 nm
# from its neighbour's M4 obstruction, which counts as wide metal and needs 72 nm.
proc stack_macro {instance x edge upper orientation} {
    set height [microns [[$instance getMaster] getHeight]]
    set gap [expr {2 * $::macro_halo}]
    if {$upper} {
        lassign [place_on_track $instance $x [expr {$edge - $height}] $orientation down] bottom top
        return [expr {$bottom - $gap}]
    }
    lassign [place_on_track $instance $x $edge $orientation up] bottom top
    return [expr {$top + $gap}]
}

if {$level eq "ord_channel"} {

    # Macros by data flow
    # A memory whose read data reaches host_rdata is a result bank, one that reaches
    # dram_wdata holds waiting write data or descriptors. The bit's slice gives the
    # pseudo-channel.
    set roles [dict create]
    foreach instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} {
            continue
        }
        set port [reached_port [first_data_output $instance]]
        lassign [port_bit $port] base bit
        if {$base eq ""} {
            error "macro [$instance getName] drives no port"
        }
        set pseudo_channel [expr {$bit / ([port_width $base] / 2)}]
        set master [[$instance getMaster] getName]
        if {$base eq "host_rdata"} {
            set role result
        } elseif {[string match fakeregfile* $master]} {
            set role descriptor
        } else {
            set role wait_queue
        }
        dict lappend roles $pseudo_channel,$role $instance
        odb::dbStringProperty_create $instance floorplan_role "$role $pseudo_channel"
        puts "macro [$instance getName]: $role, pseudo-channel $pseudo_channel (reaches $port)"
    }
    foreach pseudo_channel {0 1} {
        foreach {role count} {result 2 wait_queue 1 descriptor 1} {
            set found [expr {[dict exists $roles $pseudo_channel,$role] ? [llength [dict get $roles $pseudo_channel,$role]] : 0}]
            if {$found != $count} {
                error "pseudo-channel $pseudo_channel has $found $role memories, expected $count"
            }
        }
    }

    # Macro placement
    # Result banks stand in a column on the spine side, pins facing west; the wait-queue
    # and descriptor memories in a column on the DRAM side, pins facing east. Each column
    # is flush with the short edge of its pseudo-channel's half, so the rows beside it are
    # at least a strip wide or there are none.
    foreach pseudo_channel {0 1} {
        set upper [expr {$pseudo_channel == 0}]
        set west_orientation [expr {$upper ? "R0" : "MX"}]
        set east_orientation [expr {$upper ? "MY" : "R180"}]

        set x [on_site [expr {$core_x0 + $spine_strip}]]
        set edge [expr {$upper ? $core_y1 : $core_y0}]
        foreach instance [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                              [dict get $roles $pseudo_channel,result]] {
            set edge [stack_macro $instance $x $edge $upper $west_orientation]
        }

        set edge [expr {$upper ? $core_y1 : $core_y0}]
        foreach role {wait_queue descriptor} {
            set instance [lindex [dict get $roles $pseudo_channel,$role] 0]
            set x [expr {[on_site [expr {$core_x1 - $dram_strip}]] - [microns [[$instance getMaster] getWidth]]}]
            set edge [stack_macro $instance $x $edge $upper $east_orientation]
        }
    }

    # Pins
    # The spine side (west) has each pseudo-channel's host, return, operation, fence and
    # status ports in its own half, in the order listed from the middle outwards, and the
    # shared ports with the clock at the middle. The DRAM side (east) has dram_ and eng_.
    set spine_order {
        status_ fence_retire_ fence_release_ fence_drained_ op_credit op_allocated op_valid
        host_cmd_credit host_cmd_valid host_cmd host_wdata
        host_rdata_valid host_rdata_tag host_rdata_spare host_rdata
    }
    set dram_order {
        eng_retire_ eng_result_valid eng_result_entry eng_result_beat eng_result_data
        dram_rdata_valid dram_rdata_spare dram_rdata
        dram_cmd_credit dram_cmd_valid dram_cmd dram_wdata
    }
    proc prefix_rank {name order} {
        set best -1
        set best_length 0
        set rank 0
        foreach prefix $order {
            if {[string match $prefix* $name] && [string length $prefix] > $best_length} {
                set best $rank
                set best_length [string length $prefix]
            }
            incr rank
        }
        return $best
    }

    set spine [dict create 0 {} 1 {}]
    set dram [dict create 0 {} 1 {}]
    set shared {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
            continue
        }
        lassign [port_bit $name] base bit
        set rank [lsearch -exact $shared_ports $base]
        if {$rank >= 0} {
            lappend shared [list $rank $bit $name]
            continue
        }
        set width [port_width $base]
        set pseudo_channel [expr {$bit / ($width / 2)}]
        set slice_bit [expr {$bit % ($width / 2)}]
        set rank [prefix_rank $base $dram_order]
        if {$rank >= 0} {
            dict lappend dram $pseudo_channel [list $rank $slice_bit $name]
            continue
        }
        set rank [prefix_rank $base $spine_order]
        if {$rank < 0} {
            error "port $name has no side"
        }
        dict lappend spine $pseudo_channel [list $rank $slice_bit $name]
    }

    # Rank and bit order from the middle outwards; the lower half takes it reversed.
    # The shared ports sit half below and half above the clock.
    proc outward_sorted {entries} {
        set names {}
        foreach entry [lsort -command {apply {{a b} {
            set c [expr {[lindex $a 0] - [lindex $b 0]}]
            if {$c != 0} {return $c}
            return [expr {[lindex $a 1] - [lindex $b 1]}]
        }}} $entries] {
            lappend names [lindex $entry 2]
        }
        return $names
    }

    set shared_pins [outward_sorted $shared]
    set half [expr {[llength $shared_pins] / 2}]
    set spine_pins [concat \
        [lreverse [outward_sorted [dict get $spine 1]]] \
        [lrange $shared_pins 0 [expr {$half - 1}]] \
        clk \
        [lrange $shared_pins $half end] \
        [outward_sorted [dict get $spine 0]]]
    set dram_pins [concat \
        [lreverse [outward_sorted [dict get $dram 1]]] \
        [outward_sorted [dict get $dram 0]]]
    set pin_edges [list \
        [list west $core_y0 $core_y1 $spine_pins] \
        [list east $core_y0 $core_y1 $dram_pins]]
} else {
    source flow/floorplan_top.tcl
}

foreach group $pin_edges {
    lassign $group edge low high names
    place_edge $edge $names $low $high
}

if {$level ne "ord_channel"} {
    source flow/floorplan_spine.tcl
}

# Start figures
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set report [open $build/1_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 $core_width $core_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

# Taps
# Row pieces under 14 um beside a macro would get no tap, so tapcell drops them.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

report_design_area

write_db $build/1_floorplan.odb
