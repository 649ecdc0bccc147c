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
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "no scan port for chain $chain"
        }

        # scan_in to the first flop, each QN to the next SI
        set previous [port_net $scan_in]
        foreach flop $members {
            set shift_in [$flop findITerm SI]
            $shift_in disconnect
            $shift_in connect $previous
            set previous [net_of [$flop findITerm QN] [$flop getName]_scan]
        }

        # The last QN reaches scan_out through a buffer; the RTL's tie-off goes
        set out_net [port_net $scan_out]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                set still_driving 0
                foreach other [$driver getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set still_driving 1
                    }
                }
                if {!$still_driving} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [center [lindex $members end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts $report "chain $chain: $root, [llength $members] flops"
        incr chain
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
