# Holds a placed level to its floorplan and scan targets; any miss fails the run

set level $::env(LEVEL)
set build build/$level
source flow/$level.cfg.tcl
source flow/kit.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/clock_root.tcl
set failures {}
set checked 0

proc fail {text} {
    lappend ::failures $text
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc port_bit {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name 0]
}

proc port_widths {} {
    set widths [dict create]
    foreach bterm [$::block getBTerms] {
        lassign [port_bit [$bterm getName]] base bit
        if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} {
            dict set widths $base [expr {$bit + 1}]
        }
    }
    return $widths
}

proc is_buffer {instance} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$instance getMaster] getName]]
}

# Sinks of a net, looking through buffers and inverters
proc sinks_through_buffers {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            if {[is_buffer $instance]} {
                foreach output [$instance getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
    }
    return $sinks
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros $instance
    }
}

# Placement is complete
incr checked
foreach instance [$block getInsts] {
    if {![$instance isPlaced]} {
        fail "[$instance getName] is not placed"
        break
    }
}

# Outline and start utilization
if {$level eq "ord_channel"} {
    incr checked
    set ratio [expr {$die_height / $die_width}]
    if {abs($ratio - 2.0) > 0.02} {
        fail [format "outline %.2f x %.2f um is not twice as tall as wide" $die_width $die_height]
    }
    incr checked
    set start_report $build/1_floorplan.rpt
    if {![file exists $start_report]} {
        fail "no $start_report for the start utilization"
    } else {
        set channel [open $start_report]
        set text [read $channel]
        close $channel
        if {![regexp {utilization ([0-9.]+)%} $text -> start]} {
            fail "$start_report gives no utilization"
        } elseif {abs($start - 100.0 * $target_utilization) > 3.0} {
            fail "start utilization $start% is not near [expr {100.0 * $target_utilization}]%"
        }
    }
}

# Rows beside macros: 14 um or none, and none under a macro or its halo
incr checked
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < 14.0 - 1e-6} {
        fail [format "row %s is %.2f um wide, under 14 um" [$row getName] [um [$box dx]]]
        break
    }
    foreach macro $macros {
        set keep_out [[$macro getBBox] getBox]
        if {[$box xMax] > [$keep_out xMin] && [$box xMin] < [$keep_out xMax]
            && [$box yMax] > [$keep_out yMin] && [$box yMin] < [$keep_out yMax]} {
            fail "row [$row getName] runs under [$macro getName]"
        }
    }
}

# Keep-outs: no cell inside a macro's halo
incr checked
set halo [expr {round(($macro_halo - 0.05) * $dbu)}]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        continue
    }
    set box [$instance getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
            && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
            fail "[$instance getName] lies in the halo of [$macro getName]"
            break
        }
    }
}

# Macro placement
if {$level eq "ord_channel"} {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    incr checked
    foreach macro $macros {
        set name [$macro getName]
        set property [odb::dbStringProperty_find $macro floorplan_role]
        if {$property eq "NULL"} {
            fail "$name has no role from the floorplan"
            continue
        }
        lassign [$property getValue] role pseudo_channel
        set orientation [$macro getOrient]
        set box [$macro getBBox]
        if {$role eq "result"} {
            set allowed {R0 MX}
            set pin_edge west
        } else {
            set allowed {MY R180}
            set pin_edge east
        }
        if {[lsearch -exact $allowed $orientation] < 0} {
            fail "$name ($role) is $orientation, pins must face $pin_edge"
        }
        if {$pseudo_channel == 0 && [$box yMin] < $middle || $pseudo_channel == 1 && [$box yMax] > $middle} {
            fail "$name lies outside the half of pseudo-channel $pseudo_channel"
        }

        # 10 um channel in front of the pin edge, inside the core and free of macros
        set channel_x0 [expr {$pin_edge eq "west" ? [$box xMin] - 10 * $dbu : [$box xMax]}]
        set channel_x1 [expr {$channel_x0 + 10 * $dbu}]
        if {$channel_x0 < [$core xMin] || $channel_x1 > [$core xMax]} {
            fail "$name has no 10 um channel at its pin edge"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $macro && [$other_box xMax] > $channel_x0 && [$other_box xMin] < $channel_x1
                && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                fail "[$other getName] blocks the pin channel of $name"
            }
        }
    }
} else {
    set spine_x0 [$die xMax]
    set spine_x1 [$die xMin]
    incr checked
    foreach macro $macros {
        set box [$macro getBBox]
        set left [expr {([$box xMin] + [$box xMax]) / 2 < ([$die xMin] + [$die xMax]) / 2}]
        set expected [expr {$left ? "MY" : "R0"}]
        if {[$macro getOrient] ne $expected} {
            fail "[$macro getName] is [$macro getOrient], expected $expected on the [expr {$left ? "left" : "right"}]"
        }
        set side_gap [expr {$left ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        if {[um $side_gap] < 14.0 - 1e-6} {
            fail [format "%s leaves %.2f um to the core's side edge, under 14 um" [$macro getName] [um $side_gap]]
        }

        # Rows with taps must run beside the partition for its port buffers
        set side_rows 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]
                && ($left ? [$row_box xMax] <= [$box xMin] : [$row_box xMin] >= [$box xMax])} {
                incr side_rows
            }
        }
        if {$side_rows == 0} {
            fail "no rows run between [$macro getName] and the core's side edge"
        }
        if {$left} {
            set spine_x0 [expr {min($spine_x0, [$box xMax])}]
        } else {
            set spine_x1 [expr {max($spine_x1, [$box xMin])}]
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $macro && [$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMax]} {
                set channel [um [expr {[$other_box yMin] - [$box yMax]}]]
                if {$channel > 12.0 + 1e-6} {
                    fail [format "channel above %s is %.2f um, over 12 um" [$macro getName] $channel]
                }
            }
        }
    }
}

# Spine and host strip
if {$level ne "ord_channel"} {
    incr checked
    set spine [um [expr {$spine_x1 - $spine_x0}]]
    if {$spine < $spine_width - 0.1} {
        fail [format "spine is %.1f um wide, under %.1f um" $spine $spine_width]
    }
    set strip [um [$die yMax]]
    foreach macro $macros {
        set strip [expr {min($strip, [um [expr {[[$macro getBBox] yMin] - [$core yMin]}]])}]
    }
    if {$strip < $host_strip - 0.1} {
        fail [format "host strip is %.1f um tall, under %.1f um" $strip $host_strip]
    }
}

# Spine stages in their regions: every cell of a pseudo-channel's host strip and
# mid-spine stage in its group, and placed inside the group's box
if {$level ne "ord_channel"} {
    incr checked
    set stages {}
    for {set pseudo_channel 0} {$pseudo_channel < 8} {incr pseudo_channel} {
        lappend stages [format $strip_prefix $pseudo_channel] host_strip_$pseudo_channel
        lappend stages [format $mid_spine_prefix $pseudo_channel] mid_spine_$pseudo_channel
    }
    foreach instance [$block getInsts] {
        set name [$instance getName]
        foreach {prefix region_name} $stages {
            if {[string first $prefix $name] != 0} {
                continue
            }
            set group [$instance getGroup]
            if {$group eq "NULL" || [$group getName] ne $region_name} {
                fail "$name is not in the group $region_name"
                break
            }
            set inside 0
            set box [$instance getBBox]
            foreach region_box [[$group getRegion] getBoundaries] {
                if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
                    && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                fail "$name lies outside the region $region_name"
            }
            break
        }
    }
}

# Pins: sides, halves and layers
incr checked
set widths [port_widths]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [port_bit $name] base bit
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set edge ""
    if {[$box xMin] <= [$die xMin]} {set edge west}
    if {[$box xMax] >= [$die xMax]} {set edge east}
    if {[$box yMin] <= [$die yMin]} {set edge south}
    if {[$box yMax] >= [$die yMax]} {set edge north}
    if {![dict exists $pin_layers $edge] || [lsearch -exact [dict get $pin_layers $edge] $layer] < 0} {
        fail "$name is on $layer at the $edge edge"
    }
    set dram_side [expr {[string match dram_* $base] || [string match eng_* $base]}]
    if {$level eq "ord_channel"} {
        set expected [expr {$dram_side ? "east" : "west"}]
        if {$edge ne $expected} {
            fail "$name is on the $edge edge, expected $expected"
        }
        set shared [expr {[lsearch -exact [concat $shared_ports clk] $base] >= 0}]
        if {!$shared} {
            set pseudo_channel [expr {$bit / ([dict get $widths $base] / 2)}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$pseudo_channel == 0 && $y < $middle || $pseudo_channel == 1 && $y > $middle} {
                fail "$name lies outside the half of pseudo-channel $pseudo_channel"
            }
        }
        if {$base eq "clk" && abs(([$box yMin] + [$box yMax]) / 2 - $middle) > 0.02 * [$die dy]} {
            fail "clk is not at the middle of the spine-side edge"
        }
    } else {
        if {$dram_side} {
            if {$edge ni {west east}} {
                fail "$name is on the $edge edge, expected a side edge"
            }
        } elseif {$edge ne "south"} {
            fail "$name is on the $edge edge, expected the bottom"
        } elseif {![string match host_* $base]} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < $spine_x0 || $x > $spine_x1} {
                fail "$name is not at the spine's foot"
            }
        }
    }
}

# Routing layers: no signal pin above the top signal layer, supplies on their own layer
incr checked
set top_layer [lindex [split $signal_layers -] 1]
set top_number [string range $top_layer 1 end]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[lsearch -exact $supply_pin_layers $layer] < 0} {
                    fail "supply pin [$bterm getName] on $layer"
                }
            } elseif {[string range $layer 1 end] > $top_number} {
                fail "[$bterm getName] on $layer, above $top_layer"
            }
        }
    }
}

# Scan: every flop a scan flop, each on one chain, chains whole and within one domain.
# A chain of the top may pass through one partition, from its scan_in pin to the
# scan_out pin of the same number.
incr checked
set scan_flops [dict create]
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$instance getName] 0
    } elseif {[regexp {^(DFF|SDFL)} $master]} {
        fail "[$instance getName] is a plain flop ($master)"
    }
}
set partition_chains [expr {[info exists partition_scan_chains] ? $partition_scan_chains : 0}]
set chain_record {}
for {set chain 0} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $chain has no scan_in"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    set passed {}
    while {$length <= [dict size $scan_flops]} {
        set next ""
        set through ""
        foreach sink [sinks_through_buffers $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
                continue
            }
            set pin [[$sink getMTerm] getName]
            if {$pin eq "SI"} {
                set next [$sink getInst]
            } elseif {[[[$sink getInst] getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                set through [list [$sink getInst] $index]
            }
        }
        if {$ended} {
            break
        }
        if {$through ne ""} {
            lassign $through macro index
            if {$passed ne ""} {
                fail "chain $chain passes through a second partition, [$macro getName]"
                break
            }
            set passed $through
            set out [$macro findITerm "scan_out\[$index\]"]
            if {[$out getNet] eq "NULL"} {
                fail "chain $chain ends at [$macro getName] scan_in\[$index\]"
                break
            }
            set net [$out getNet]
            continue
        }
        if {$next eq ""} {
            break
        }
        set name [$next getName]
        if {[dict get $scan_flops $name] > 0} {
            fail "chain $chain meets $name a second time"
            break
        }
        dict set scan_flops $name 1
        set root [clock_root [$next findITerm CLK]]
        if {$length == 0} {
            set chain_root $root
        } elseif {$root ne $chain_root} {
            fail "chain $chain mixes clock domains $chain_root and $root at $name"
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }

    # The top's chains 8c to 8c+7 run through channel c
    set expected ""
    if {$chain < $partition_chains * 4} {
        set expected [list [expr {$chain / $partition_chains}] [expr {$chain % $partition_chains}]]
    }
    set found ""
    if {$passed ne ""} {
        lassign $passed macro index
        set property [odb::dbStringProperty_find $macro floorplan_role]
        set found [list [lindex [$property getValue] 1] $index]
    }
    if {$found ne $expected} {
        fail "chain $chain passes through partition chain {$found}, expected {$expected}"
    }
    lappend chain_record [list $chain $length [expr {$passed eq "" ? "" : [[lindex $passed 0] getName]}] [lindex $found 1]]
}
dict for {name seen} $scan_flops {
    if {!$seen} {
        fail "$name is on no chain"
        break
    }
}

# Chain lengths for the shift tests: the flops at this level, and at the top those of the
# partition chain passed, from the partition's own record. Every flop drives its next
# stage from QN, so a chain inverts once for each flop.
set partition_lengths [dict create]
if {$partition_chains > 0} {
    set partition_record build/$partition_master/scan_chains.rpt
    if {![file exists $partition_record]} {
        fail "no $partition_record for the partition's chain lengths"
    } else {
        set channel [open $partition_record]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*([0-9]+)\s+([0-9]+)\s+-\s+-\s+([0-9]+)} $line -> chain flops total]} {
                dict set partition_lengths $chain $total
            }
        }
        close $channel
    }
}
set record [open $build/scan_chains.rpt w]
puts $record [format "%-6s %-8s %-12s %-10s %s" chain flops partition its_chain total]
foreach entry $chain_record {
    lassign $entry chain length instance index
    set total $length
    if {$instance ne ""} {
        if {[dict exists $partition_lengths $index]} {
            set total [expr {$length + [dict get $partition_lengths $index]}]
        } else {
            fail "no length recorded for partition chain $index"
            set total "?"
        }
    } else {
        set instance -
        set index -
    }
    puts $record [format "%-6s %-8s %-12s %-10s %s" $chain $length $instance $index $total]
}
close $record
puts "scan chains: [llength $chain_record], lengths in $build/scan_chains.rpt"

# Every scan enable and clock-gate test enable hangs on scan_en
incr checked
set enables [dict create]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    fail "scan_en drives nothing"
} else {
    foreach sink [sinks_through_buffers [$scan_enable getNet]] {
        if {![string match *dbBTerm* $sink]} {
            dict set enables [[$sink getInst] getName]/[[$sink getMTerm] getName] 1
        }
    }
    foreach instance [$block getInsts] {
        set master [[$instance getMaster] getName]
        if {[regexp {^(SDFH|ICG)} $master] && ![dict exists $enables [$instance getName]/SE]} {
            fail "[$instance getName] SE is not on scan_en"
        }
    }
}

# Result
set report [open $build/check_floorplan.rpt w]
foreach text $failures {
    puts $report "FAIL $text"
}
puts $report "[llength $failures] failures in $checked checks"
close $report
foreach text [lrange $failures 0 49] {
    puts "FAIL $text"
}
if {[llength $failures] > 0} {
    error "floorplan check: [llength $failures] failures in $checked checks"
}
puts "floorplan check: $checked checks passed"
