# Clock tree, then setup repair at the slow corner and hold repair at the fast one

set timing_corners {SS FF}
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_upper_layer_rc
unset_dont_use $tree_cells

# Clock wires are estimated as M5, where the tree's trunks run, not by the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Clock nets of the ports
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend clock_nets [$port getNet]
        }
    }
}

# Memories off the clock net
# The tree builder would put the memories on a tree of their own, clocked well before
# the registers. They come back onto the registers' leaves once the tree stands.
set memory_pins {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ni $memory_masters} {
        continue
    }
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact $clock_nets $net] >= 0} {
            lappend memory_pins $iterm $net
            $iterm disconnect
        }
    }
}
puts "memory clock pins taken off the tree: [expr {[llength $memory_pins] / 2}]"

# Tree
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_skew_limit -apply_ndr none -buf_list $clock_buffers
report_cts -out_file $build/3_cts.tree.rpt

proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Tree nets from each clock port, through buffers, inverters and clock gates. Trunk nets
# drive only tree cells; the memories take leaves that drive registers ahead of any gate.
set trunk_nets {}
set open_leaves {}
foreach root $clock_nets {
    set queue [list $root 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net gated]
        set trunk 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            set master [$instance getMaster]
            if {[is_buffer $master]} {
                set next_gated $gated
            } elseif {[string match ICG* [$master getName]]} {
                set trunk 0
                set next_gated 1
            } else {
                set trunk 0
                set registers 1
                continue
            }
            foreach output [$instance getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] $next_gated
                }
            }
        }
        if {$trunk} {
            lappend trunk_nets $net
        } elseif {$registers && !$gated && $net ni $clock_nets} {
            lappend open_leaves $net
        }
    }
}

# Memories beside the nearest ungated leaf
# A memory's clock pin loads 25 fF, as much as a whole leaf of registers, so it gets a
# strong buffer of its own on the parent net of the nearest leaf. It then sees about
# the latency of the registers that it talks to.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set memory_nets [dict create]
foreach {iterm root} $memory_pins {
    dict lappend memory_nets [[$iterm getInst] getName] $iterm
}
set memory_index 0
dict for {memory iterms} $memory_nets {
    set pin [[lindex $iterms 0] getBBox]
    set best_driver NULL
    set best_distance inf
    foreach net $open_leaves {
        set driver [leaf_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_driver $driver
        }
    }
    if {$best_driver eq "NULL"} {
        error "no ungated leaf of the tree for $memory"
    }
    set parent NULL
    foreach iterm [$best_driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $memory_clock_buffer] clkbuf_memory_$memory_index]
    set net [odb::dbNet_create $block clknet_memory_$memory_index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    set outline [[lindex $iterms 0] getInst]
    set outline [$outline getBBox]
    if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
        set x [expr {[$outline xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$outline xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d clock pins on %s, beside the leaf of %s, %.1f um off" $memory [llength $iterms] \
        [$buffer getName] [$best_driver getName] \
        [expr {$best_distance / double($dbu)}]]
    incr memory_index
}
detailed_placement

# Trunks at double width and spacing; leaves keep the default rule, to spare tracks
# at the registers.
create_ndr -name clock_double -width *2 -spacing *2
foreach net $trunk_nets {
    if {[$net getSigType] ni {POWER GROUND}} {
        assign_ndr -ndr clock_double -net [$net getName]
    }
}
puts "trunk nets with the double rule: [llength $trunk_nets], ungated leaves: [llength $open_leaves]"

# Other clocks and the partitions level with the core clock's registers
set ::clock_tree_built 1
if {[info exists balanced_clocks]} {
    set balance_stage tree
    source flow/clock_balance.tcl
}

# Port budgets against the built tree
read_constraints
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $build/3_cts.odb

# Reports
estimate_parasitics -placement
set report $build/3_cts
report_design_area > $report.area.rpt
report_worst_slack -max > $report.timing.rpt
report_tns -max >> $report.timing.rpt
report_worst_slack -min >> $report.timing.rpt
report_tns -min >> $report.timing.rpt
foreach timing_corner $timing_corners {
    report_check_types -scenes $timing_corner -max_delay -min_delay >> $report.timing.rpt
}
report_clock_skew >> $report.timing.rpt
report_clock_skew -hold >> $report.timing.rpt
report_checks -path_delay max -group_path_count 5 >> $report.timing.rpt
report_checks -path_delay min -group_path_count 5 >> $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
set slvt [write_vt_report $block $report.vt.rpt]
if {$slvt >= 32.0} {
    error [format "SLVT is %.1f%% of the cells, at or over 32%%" $slvt]
}

# scan_en must reach its flops through a buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
set direct [llength [$scan_enable getITerms]]
puts "scan_en port drives $direct pins"
if {$direct > 64} {
    error "scan_en drives $direct pins with no buffer tree"
}
