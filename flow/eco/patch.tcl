# Netlist patch: the registers and cones that the patched synthesis changes, built into
# the signed-off layout from spare gates and new cells

set ::clock_tree_built 1
source flow/open.tcl
source flow/eco/netlist.tcl
set_propagated_clock [all_clocks]
set report $build/1_patch
interp recursionlimit {} 20000

# Start places and masters, which later stages hold every start cell to
set channel [open $build/start_places.txt w]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] ne "CORE_SPACER"} {
        puts $channel [list [$instance getName] {*}[$instance getLocation] [$instance getOrient] [[$instance getMaster] getName]]
    }
}
close $channel

# Netlists
set frozen [read_netlist $frozen_netlist]
set patched [read_netlist $patched_netlist]
if {[lsort -stride 2 [dict get $frozen ports]] ne [lsort -stride 2 [dict get $patched ports]]} {
    error "the patched netlist changes the ports, which are frozen"
}
dict set sim_words [list port scan_en] 0
cone_ends frozen

# Changed registers
# An end counts as changed only where simulation shows a difference. Ends whose cones
# synthesis merely restructured keep their gates in the layout. Equal words are no
# proof, so the equivalence check of sign-off has the last word on them.
set new_cells {}
set changed_ends {}
foreach key [compare_ends patched frozen] {
    lassign $key cell pin
    if {$cell eq "port"} {
        error "output port $pin changes; the patch wires registers and macros only"
    }
    if {[dict exists $frozen cells $cell]} {
        lappend changed_ends $key
    } elseif {$cell ni $new_cells} {
        lappend new_cells $cell
    }
}
set removed_registers {}
dict for {cell record} [dict get $frozen cells] {
    set kind [cell_kind [lindex $record 0]]
    if {[is_state_kind $kind] && ![string match ICG* $kind] && ![dict exists $patched cells $cell]} {
        lappend removed_registers $cell
    }
}
puts "patch: [llength $changed_ends] changed ends, [llength $new_cells] new registers,\
    [llength $removed_registers] registers gone"

# Frozen nets by structure, for reuse
set reusable [dict create]
foreach {net identity} [array get frozen_identity] {
    dict lappend reusable $identity $net
}

proc db_name {name} {
    return [string map {\\ {}} $name]
}

# The layout's net that carries a net's logic: a frozen net of the same structure, of the
# same name and driver in the layout, whose simulated words agree. The words matter:
# timing repair put inverter pairs on some nets and left the name on the other polarity.
set start_layout [db_netlist $block]
proc layout_net {frozen_net net_name} {
    global block frozen start_layout
    set net [$block findNet $frozen_net]
    if {$net eq "NULL" || ![dict exists $frozen driver $frozen_net]
        || ![dict exists $start_layout driver $frozen_net]
        || [net_word start_layout $frozen_net] != [net_word patched $net_name]} {
        return NULL
    }
    lassign [dict get $frozen driver $frozen_net] cell pin
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[db_name [[$iterm getInst] getName]] eq $cell && [[$iterm getMTerm] getName] eq $pin} {
                return $net
            }
            return NULL
        }
    }
    return NULL
}

proc output_net {instance pin net_name} {
    global block
    set iterm [$instance findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $iterm connect $net
    }
    return $net
}

# Layout net for a net of the patched netlist, built back to reusable nets
set realized [dict create]
set created_cells {}
proc realize {net_name} {
    global block db patched reusable realized created_cells patch_cell_limit
    if {[dict exists $realized $net_name]} {
        return [dict get $realized $net_name]
    }
    lassign [dict get $patched driver $net_name] cell pin
    if {$cell eq "port"} {
        set net [[$block findBTerm $pin] getNet]
        dict set realized $net_name $net
        return $net
    }
    lassign [dict get $patched cells $cell] master pins
    set kind [cell_kind $master]
    set instance [$block findInst $cell]
    if {$instance ne "NULL" && ([is_state_kind $kind] || [[$db findMaster $master] isBlock])} {
        set net [output_net $instance $pin eco_$net_name]
        dict set realized $net_name $net
        return $net
    }
    set identity [net_identity patched $net_name]
    foreach frozen_net [expr {[dict exists $reusable $identity] ? [dict get $reusable $identity] : {}}] {
        set net [layout_net $frozen_net $net_name]
        if {$net ne "NULL"} {
            dict set realized $net_name $net
            return $net
        }
    }
    if {[is_buffer_kind $kind]} {
        set net [realize [dict get $pins A]]
        dict set realized $net_name $net
        return $net
    }
    set instance [$block findInst eco_$cell]
    if {$instance eq "NULL"} {
        set instance [odb::dbInst_create $block [$db findMaster $master] eco_$cell]
        lappend created_cells $instance
        if {[llength $created_cells] > $patch_cell_limit} {
            error "patch: over $patch_cell_limit new gates; a cone did not meet the layout's nets"
        }
    }
    set net [output_net $instance $pin eco_$net_name]
    dict set realized $net_name $net
    set outputs [master_outputs $master]
    dict for {input_pin input_net} $pins {
        if {$input_pin ni $outputs && [[$instance findITerm $input_pin] getNet] eq "NULL"} {
            [$instance findITerm $input_pin] connect [realize $input_net]
        }
    }
    return $net
}

# New registers
# Each takes the scan twin of its master (SDFH of the same drive and Vt), as the flow's
# scan swap does, so that the placement stage can stitch it into a chain. Its function
# is the master's while scan_en is low.
set new_registers {}
foreach cell $new_cells {
    set master [lindex [dict get $patched cells $cell] 0]
    if {[string match ICG* [cell_kind $master]]} {
        continue
    }
    if {[$block findInst $cell] ne "NULL"} {
        error "patch: a cell named $cell is already in the layout"
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
        error "patch: new register $cell is a $master, which has no scan twin"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "patch: no SDFHx${drive}_ASAP7_75t_$vt for $cell"
    }
    lappend new_registers [odb::dbInst_create $block $scan_master $cell]
}

# Data inputs
# Clock pins are left for later, when the new cells have places. The gates that fed a
# changed end before are left as they were, unloaded, because no start cell may be
# removed.
proc wire_inputs {cell only_pins} {
    global block patched
    lassign [dict get $patched cells $cell] master pins
    set outputs [master_outputs $master]
    set instance [$block findInst $cell]
    dict for {pin net_name} $pins {
        if {$pin in $outputs || $pin eq "CLK" || ($only_pins ne "" && $pin ni $only_pins)} {
            continue
        }
        set iterm [$instance findITerm $pin]
        set net [realize $net_name]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}
foreach instance $new_registers {
    wire_inputs [db_name [$instance getName]] {}
}
foreach key $changed_ends {
    wire_inputs {*}$key
}

proc pin_nets {instance} {
    set pins {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    return $pins
}
proc cell_center {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Areas
# A cone that reads a range-table register (the failed flags and the select of the
# forwarded entry's flag) is built beside that pseudo-channel's range table, and the
# rest of the poison pipeline beside its return merge.
set is_created [dict create]
foreach instance $created_cells {
    dict set is_created $instance 1
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc cone_of {net} {
    global is_created
    set cells {}
    set reads_range 0
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack] > 0} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$current eq "NULL" || [dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        set driver [net_driver $current]
        if {$driver eq "NULL"} {
            continue
        }
        if {![dict exists $is_created $driver]} {
            if {[string match *.u_range_table.* [$driver getName]]} {
                set reads_range 1
            }
            continue
        }
        lappend cells $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend stack [$iterm getNet]
            }
        }
    }
    return [list $cells $reads_range]
}
set end_pins {}
foreach instance $new_registers {
    foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend end_pins $iterm
        }
    }
}
foreach key $changed_ends {
    lappend end_pins [[$block findInst [lindex $key 0]] findITerm [lindex $key 1]]
}
foreach iterm $end_pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {![regexp {^u_pc_(\d+)\.} [[$iterm getInst] getName] -> pseudo_channel]} {
        error "patch: [[$iterm getInst] getName] is in no pseudo-channel"
    }
    lassign [cone_of $net] cells reads_range
    set area pc${pseudo_channel}_[expr {$reads_range ? "range" : "return"}]
    set area_of_register([$iterm getInst]) $area
    if {[string match $deep_cone_ends [[$iterm getInst] getName]]} {
        foreach instance $cells {
            set deep($instance) 1
        }
    }
    foreach instance $cells {
        if {![info exists area_of($instance)] || [string match *_range $area]} {
            set area_of($instance) $area
        }
    }
}
foreach instance $created_cells {
    if {![info exists area_of($instance)]} {
        error "patch: [$instance getName] feeds no end of the change"
    }
}

# Spare clusters
set clusters [dict create]
set free_spares [dict create]
set spare_master [dict create]
foreach instance [$block getInsts] {
    if {![regexp {^spare_(pc\d+_[a-z]+)_\d+} [$instance getName] stem area]} {
        continue
    }
    set spare_center($instance) [cell_center $instance]
    dict lappend clusters $stem $spare_center($instance)
    set kind [cell_kind [[$instance getMaster] getName]]
    if {$kind eq "TIELO"} {
        continue
    }
    dict set spare_master $kind [$instance getMaster]
    set spare_area($instance) $area
    set used 0
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free_spares [list $area $kind] $instance
    }
}
set cluster_points {}
dict for {stem points} $clusters {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    regexp {^spare_(pc\d+_[a-z]+)_} $stem -> area
    lappend cluster_points [list $area [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Truth tables
# A gate's function is a bit mask over the rows of its distinct input nets. Inputs that
# synthesis tied together (AO32 with A2 and A3 on one net) count once.
proc table_variable {index size} {
    set word 0
    for {set row 0} {$row < (1 << $size)} {incr row} {
        if {($row >> $index) & 1} {
            set word [expr {$word | (1 << $row)}]
        }
    }
    return $word
}
proc cofactor {table index value size} {
    set result 0
    for {set row 0} {$row < (1 << $size)} {incr row} {
        set source [expr {$value ? ($row | (1 << $index)) : ($row & ~(1 << $index))}]
        if {($table >> $source) & 1} {
            set result [expr {$result | (1 << $row)}]
        }
    }
    return $result
}
proc depends_on {table index size} {
    return [expr {[cofactor $table $index 0 $size] != [cofactor $table $index 1 $size]}]
}
proc quantify {table indices size operator} {
    foreach index $indices {
        set low [cofactor $table $index 0 $size]
        set high [cofactor $table $index 1 $size]
        set table [expr {$operator eq "and" ? ($low & $high) : ($low | $high)}]
    }
    return $table
}

# Expression of a table over the nets, as and, or, not and leaf nodes
# Disjoint AND and OR splits are tried first, smallest part first, then a split on the
# first input.
proc expression {table nets} {
    set size [llength $nets]
    set full [expr {(1 << (1 << $size)) - 1}]
    set support {}
    for {set index 0} {$index < $size} {incr index} {
        if {[depends_on $table $index $size]} {
            lappend support $index
        }
    }
    if {[llength $support] == 0} {
        error "patch: a gate of the change is constant"
    }
    if {[llength $support] == 1} {
        set index [lindex $support 0]
        set leaf [list leaf [lindex $nets $index]]
        return [expr {$table == [table_variable $index $size] ? $leaf : [list not $leaf]}]
    }
    set first [lindex $support 0]
    set rest [lrange $support 1 end]
    set count [llength $rest]
    for {set part_size 0} {$part_size < $count} {incr part_size} {
        for {set subset 0} {$subset < (1 << $count)} {incr subset} {
            set part [list $first]
            set other {}
            for {set bit 0} {$bit < $count} {incr bit} {
                if {($subset >> $bit) & 1} {
                    lappend part [lindex $rest $bit]
                } else {
                    lappend other [lindex $rest $bit]
                }
            }
            if {[llength $part] != $part_size + 1} {
                continue
            }
            foreach operator {and or} quantifier {or and} {
                set left [quantify $table $other $size $quantifier]
                set right [quantify $table $part $size $quantifier]
                set joined [expr {$operator eq "and" ? ($left & $right) : ($left | $right)}]
                if {$joined == $table} {
                    return [list $operator [expression $left $nets] [expression $right $nets]]
                }
            }
        }
    }
    set high [cofactor $table $first 1 $size]
    set low [cofactor $table $first 0 $size]
    set leaf [list leaf [lindex $nets $first]]
    return [list or [list and $leaf [expression $high $nets]] [list and [list not $leaf] [expression $low $nets]]]
}

# Nested nodes of one operator become one node
proc flatten {node} {
    set operator [lindex $node 0]
    if {$operator eq "leaf"} {
        return $node
    }
    if {$operator eq "not"} {
        return [list not [flatten [lindex $node 1]]]
    }
    set children {}
    foreach child [lrange $node 1 end] {
        set child [flatten $child]
        if {[lindex $child 0] eq $operator} {
            lappend children {*}[lrange $child 1 end]
        } else {
            lappend children $child
        }
    }
    return [list $operator {*}$children]
}

# Gates of the spare functions
set spare_pins {AO21 {A1 A2 B} AO22 {A1 A2 B1 B2} AND2 {A B} OR2 {A B} NAND2 {A B} NOR2 {A B} INV A BUF A}
set spare_gates {}
set gate_count 0
set inverse [dict create]
proc spare_gate {kind inputs {output NULL}} {
    global block spare_master spare_pins spare_gates gate_count area_of current_area current_cell deep current_deep
    set name eco_${current_cell}_[incr gate_count]
    set instance [odb::dbInst_create $block [dict get $spare_master $kind] $name]
    foreach pin [dict get $spare_pins $kind] net $inputs {
        [$instance findITerm $pin] connect $net
    }
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_y]
    }
    [$instance findITerm Y] connect $output
    set area_of($instance) $current_area
    unset -nocomplain deep($instance)
    if {$current_deep} {
        set deep($instance) 1
    }
    lappend spare_gates $instance
    set ::origin($instance) $current_cell
    return $output
}
proc inverted {net} {
    global inverse
    if {![dict exists $inverse $net]} {
        set output [spare_gate INV [list $net]]
        dict set inverse $net $output
        dict set inverse $output $net
    }
    return [dict get $inverse $net]
}
proc pair_up {kind nets} {
    while {[llength $nets] > 1} {
        set next {}
        foreach {left right} $nets {
            lappend next [expr {$right eq "" ? $left : [spare_gate $kind [list $left $right]]}]
        }
        set nets $next
    }
    return [lindex $nets 0]
}

# Net of a node. Two inverted leaves under AND or OR take a NOR2 or NAND2, as does a
# product of two inverted leaves under OR. Other products take an input pair of AO21 or
# AO22, and the rest go to AND2 and OR2 trees.
proc build {node} {
    switch [lindex $node 0] {
        leaf {
            return [lindex $node 1]
        }
        not {
            return [inverted [build [lindex $node 1]]]
        }
    }
    set operator [lindex $node 0]
    set inverted_leaves {}
    set products {}
    set others {}
    foreach child [lrange $node 1 end] {
        if {[lindex $child 0] eq "not" && [lindex $child 1 0] eq "leaf"} {
            lappend inverted_leaves [lindex $child 1 1]
        } elseif {$operator eq "or" && [lindex $child 0] eq "and"} {
            set leaves {}
            foreach term [lrange $child 1 end] {
                lappend leaves [expr {[lindex $term 0] eq "not" && [lindex $term 1 0] eq "leaf" ? [lindex $term 1 1] : ""}]
            }
            if {[llength $leaves] == 2 && "" ni $leaves} {
                lappend others [spare_gate NOR2 $leaves]
            } else {
                lappend products $child
            }
        } else {
            lappend others [build $child]
        }
    }
    set combined [expr {$operator eq "and" ? "NOR2" : "NAND2"}]
    foreach {left right} $inverted_leaves {
        if {$right eq ""} {
            lappend others [inverted $left]
        } else {
            lappend others [spare_gate $combined [list $left $right]]
        }
    }
    set single [expr {$operator eq "and" ? "AND2" : "OR2"}]
    set sum [expr {[llength $others] > 0 ? [pair_up $single $others] : ""}]
    foreach product $products {
        set terms [lrange $product 1 end]
        set half [expr {[llength $terms] / 2}]
        set pair [list [build_terms [lrange $terms 0 $half-1]] [build_terms [lrange $terms $half end]]]
        if {$sum eq ""} {
            set pending $pair
            set sum pending
        } elseif {$sum eq "pending"} {
            set sum [spare_gate AO22 [concat $pending $pair]]
        } else {
            set sum [spare_gate AO21 [concat $pair [list $sum]]]
        }
    }
    if {$sum eq "pending"} {
        set sum [spare_gate AND2 $pending]
    }
    return $sum
}
proc build_terms {terms} {
    return [build [expr {[llength $terms] == 1 ? [lindex $terms 0] : [list and {*}$terms]}]]
}

# Spare functions
# Every gate of the patched cones is rebuilt from the functions that the spare clusters
# hold, and keeps its output net. Inverters of the patch are known first, so that other
# gates take their nets rather than a second inverter.
foreach instance $created_cells {
    if {[cell_kind [[$instance getMaster] getName]] eq "INV"} {
        set input [[$instance findITerm A] getNet]
        set output [[$instance findITerm Y] getNet]
        dict set inverse $input $output
        dict set inverse $output $input
    }
}
foreach instance $created_cells {
    set output_iterm {}
    set nets {}
    set positions {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output_iterm $iterm
            continue
        }
        if {$net ni $nets} {
            lappend nets $net
        }
        dict set positions [[$iterm getMTerm] getName] [lsearch -exact $nets $net]
    }
    set size [llength $nets]
    set command [cell_function [[$instance getMaster] getName] [[$output_iterm getMTerm] getName]]
    set arguments {}
    foreach pin [info args $command] {
        lappend arguments [table_variable [dict get $positions $pin] $size]
    }
    set table [expr {[$command {*}$arguments] & ((1 << (1 << $size)) - 1)}]
    set node [flatten [expression $table $nets]]
    set output [$output_iterm getNet]
    set current_area $area_of($instance)
    set current_cell [db_name [$instance getName]]
    set current_deep [info exists deep($instance)]
    set synthesized($current_cell) [list [$instance getMaster] [pin_nets $instance] $current_area $current_deep]
    foreach iterm [$instance getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $instance
    if {[lindex $node 0] eq "leaf"} {
        spare_gate BUF [list [lindex $node 1]] $output
    } elseif {[lindex $node 0] eq "not"} {
        spare_gate INV [list [build [lindex $node 1]]] $output
    } else {
        set net [build $node]
        if {[$net getITermCount] == 1} {
            set driver [net_driver $net]
            [$driver findITerm Y] disconnect
            [$driver findITerm Y] connect $output
            odb::dbNet_destroy $net
        } else {
            spare_gate BUF [list $net] $output
        }
    }
}
set created_cells $spare_gates

# Places
# Each new cell goes to the mean of the placed cells it shares nets with; cells that
# meet only new cells follow their neighbours. Clocks and wide nets are left out.
set placed_cells [concat $new_registers $created_cells]
foreach instance $placed_cells {
    set is_new($instance) 1
}
foreach instance $placed_cells {
    set fixed_points($instance) {}
    set new_neighbours($instance) {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $instance} {
                continue
            }
            if {[info exists is_new($neighbour)]} {
                lappend new_neighbours($instance) $neighbour
            } elseif {[$neighbour isPlaced]} {
                lappend fixed_points($instance) [cell_center $neighbour]
            }
        }
    }
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach instance $placed_cells {
    set target($instance) $middle
}
for {set round 0} {$round < 20} {incr round} {
    foreach instance $placed_cells {
        set points $fixed_points($instance)
        foreach neighbour $new_neighbours($instance) {
            lappend points $target($neighbour)
        }
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set target($instance) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# Spare gates
# Gates nearest a free spare of their kind in their own area take one first. The spare
# keeps its place and master, and its inputs leave their tie cells. A tie cell left
# without loads stays where it is, because no start cell may be removed. Gates left
# over are new cells. Gates of a deep cone take a spare here only within
# deep_cone_spare_reach of their place, and farther ones later if timing allows.
proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}
proc nearest_spare {instance} {
    global free_spares area_of target spare_center deep deep_cone_spare_reach dbu
    set key [list $area_of($instance) [cell_kind [[$instance getMaster] getName]]]
    set best NULL
    set best_distance {}
    if {[dict exists $free_spares $key]} {
        foreach spare [dict get $free_spares $key] {
            set spare_distance [distance $spare_center($spare) $target($instance)]
            if {[info exists deep($instance)] && $spare_distance > $deep_cone_spare_reach * $dbu} {
                continue
            }
            if {$best_distance eq "" || $spare_distance < $best_distance} {
                set best $spare
                set best_distance $spare_distance
            }
        }
    }
    return [list $best $best_distance]
}
proc take_spare {spare area pins distance gate} {
    global free_spares spare_uses dbu target spare_center spare_ties origin
    set key [list $area [cell_kind [[$spare getMaster] getName]]]
    dict set free_spares $key [lsearch -all -inline -not -exact [dict get $free_spares $key] $spare]
    set spare_ties($spare) [pin_nets $spare]
    foreach {pin net} $pins {
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    set target($spare) $spare_center($spare)
    set origin($spare) $origin($gate)
    lappend spare_uses [list [$spare getName] [$spare getMaster] $area [format %.1f [expr {double($distance) / $dbu}]]]
}
proc remove_gate {instance} {
    foreach iterm [$instance getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $instance
}

set spare_uses {}
set new_gates {}
set waiting $created_cells
while {[llength $waiting] > 0} {
    set chosen {}
    foreach instance $waiting {
        lassign [nearest_spare $instance] spare spare_distance
        if {$spare ne "NULL" && ($chosen eq "" || $spare_distance < [lindex $chosen 2])} {
            set chosen [list $instance $spare $spare_distance]
        }
    }
    if {$chosen eq ""} {
        set new_gates $waiting
        break
    }
    lassign $chosen instance spare spare_distance
    set waiting [lsearch -all -inline -not -exact $waiting $instance]
    take_spare $spare $area_of($instance) [pin_nets $instance] $spare_distance $instance
    remove_gate $instance
}

# Substitutes
# Where a kind has run out in an area, an inverter takes a NAND2 or NOR2 with both
# inputs on its net, and an AO22 takes an AO21 whose B input an AND2 drives.
proc nearest_of_kind {area kind point} {
    global free_spares spare_center
    set best NULL
    set best_distance {}
    if {[dict exists $free_spares [list $area $kind]]} {
        foreach spare [dict get $free_spares [list $area $kind]] {
            set spare_distance [distance $spare_center($spare) $point]
            if {$best_distance eq "" || $spare_distance < $best_distance} {
                set best $spare
                set best_distance $spare_distance
            }
        }
    }
    return [list $best $best_distance]
}
set left_over {}
foreach instance $new_gates {
    set kind [cell_kind [[$instance getMaster] getName]]
    set area $area_of($instance)
    set pins [pin_nets $instance]
    if {[info exists deep($instance)] || $kind ni {INV AO22}} {
        lappend left_over $instance
        continue
    }
    if {$kind eq "INV"} {
        set spare NULL
        foreach other {NAND2 NOR2} {
            lassign [nearest_of_kind $area $other $target($instance)] spare spare_distance
            if {$spare ne "NULL"} {
                break
            }
        }
        if {$spare eq "NULL"} {
            lappend left_over $instance
            continue
        }
        set input [dict get $pins A]
        take_spare $spare $area [list A $input B $input Y [dict get $pins Y]] $spare_distance $instance
    } else {
        lassign [nearest_of_kind $area AO21 $target($instance)] outer outer_distance
        if {$outer eq "NULL"} {
            lappend left_over $instance
            continue
        }
        lassign [nearest_of_kind $area AND2 $spare_center($outer)] inner inner_distance
        if {$inner eq "NULL"} {
            lappend left_over $instance
            continue
        }
        set product [odb::dbNet_create $block [$instance getName]_product]
        take_spare $inner $area [list A [dict get $pins B1] B [dict get $pins B2] Y $product] $inner_distance $instance
        take_spare $outer $area [list A1 [dict get $pins A1] A2 [dict get $pins A2] B $product Y [dict get $pins Y]] $outer_distance $instance
    }
    remove_gate $instance
}
set new_gates $left_over

# New gates and registers beside the clusters of their area, the gates of deep cones
# at their own places
foreach instance [concat $new_gates $new_registers] {
    if {[info exists deep($instance)]} {
        continue
    }
    set area [expr {[info exists area_of($instance)] ? $area_of($instance) : $area_of_register($instance)}]
    set best {}
    foreach point $cluster_points {
        lassign $point cluster_area x y
        if {$cluster_area eq $area && ($best eq "" || [distance [list $x $y] $target($instance)] < [distance $best $target($instance)])} {
            set best [list $x $y]
        }
    }
    set target($instance) $best
    set area_of($instance) $area
}

# Clocks
# A new register joins the tree where the nearest register of the same clock source is
# clocked: the root, or the layout's clock gate with the same enable. A gate that the
# layout lacks is made new and hangs on the tree the same way.
proc clock_driver {netlist_name net} {
    upvar #0 $netlist_name netlist
    while {1} {
        lassign [dict get $netlist driver $net] cell pin
        if {$cell eq "port"} {
            return [list port $pin]
        }
        lassign [dict get $netlist cells $cell] master pins
        if {[string match ICG* [cell_kind $master]]} {
            return [list gate $cell]
        }
        set net [dict get $pins A]
    }
}

set layout [db_netlist $block]
set layout_registers [dict create]
dict for {cell record} [dict get $layout cells] {
    lassign $record master pins
    if {[regexp {^S?DFF|^SDF} [cell_kind $master]] && [dict exists $pins CLK]} {
        dict lappend layout_registers [clock_driver layout [dict get $pins CLK]] $cell
    }
}

proc gate_enable_word {netlist_name cell} {
    upvar #0 $netlist_name netlist
    set pins [lindex [dict get $netlist cells $cell] 1]
    return [list [net_word $netlist_name [dict get $pins ENA]] [clock_driver $netlist_name [dict get $pins CLK]]]
}

proc layout_source {source} {
    global layout patched block
    if {[lindex $source 0] eq "port"} {
        return $source
    }
    set gate [lindex $source 1]
    if {[dict exists $layout cells $gate]} {
        return $source
    }
    set wanted [gate_enable_word patched $gate]
    dict for {cell record} [dict get $layout cells] {
        if {[string match ICG* [cell_kind [lindex $record 0]]]} {
            set enable [gate_enable_word layout $cell]
            if {[lindex $enable 0] == [lindex $wanted 0]
                && [layout_source [lindex $wanted 1]] eq [lindex $enable 1]} {
                return [list gate $cell]
            }
        }
    }
    return {}
}

# Registers that launch into a register's data pins through the fewest gates
proc launching_registers {instance} {
    global is_new
    set level {}
    foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
            lappend level [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 5 && [llength $level] > 0} {incr depth} {
        set found {}
        set next {}
        foreach net $level {
            set driver [expr {[$net getSigType] eq "SIGNAL" ? [net_driver $net] : "NULL"}]
            if {$driver eq "NULL" || ([info exists is_new($driver)] && [$driver findITerm CLK] ne "NULL")} {
                continue
            }
            if {[$driver findITerm CLK] ne "NULL"} {
                lappend found [db_name [$driver getName]]
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        if {[llength $found] > 0} {
            return [lsort -unique $found]
        }
        set level [lsort -unique $next]
    }
    return {}
}

# A new register takes the clock net of the nearest register of its source, preferring
# those that launch into it. Hold on the failed flags was 5 ps when they took the leaf of
# the nearest register of any kind, which came 43 ps later than that of the entry's state.
proc nearest_clock_net {source point {preferred {}}} {
    global layout_registers block
    set candidates [dict get $layout_registers $source]
    set launching {}
    foreach cell $preferred {
        if {$cell in $candidates} {
            lappend launching $cell
        }
    }
    if {[llength $launching] > 0} {
        set candidates $launching
    }
    set best NULL
    set best_distance {}
    foreach cell $candidates {
        set instance [$block findInst $cell]
        lassign [cell_center $instance] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $instance
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "patch: no register in the layout is clocked from $source"
    }
    return [[$best findITerm CLK] getNet]
}

set new_clock_gates {}
proc hook_clock {instance source} {
    global block db patched target new_clock_gates placed_cells
    set found [layout_source $source]
    if {$found ne ""} {
        [$instance findITerm CLK] connect [nearest_clock_net $found $target($instance) [launching_registers $instance]]
        return
    }
    set gate [lindex $source 1]
    set gate_instance [$block findInst eco_$gate]
    if {$gate_instance eq "NULL"} {
        lassign [dict get $patched cells $gate] master pins
        set gate_instance [odb::dbInst_create $block [$db findMaster $master] eco_$gate]
        lappend new_clock_gates $gate_instance
        lappend placed_cells $gate_instance
        set target($gate_instance) $target($instance)
        [$gate_instance findITerm ENA] connect [realize [dict get $pins ENA]]
        [$gate_instance findITerm SE] connect [[$block findBTerm scan_en] getNet]
        hook_clock $gate_instance [clock_driver patched [dict get $pins CLK]]
        [$gate_instance findITerm GCLK] connect [odb::dbNet_create $block eco_[dict get $pins GCLK]]
    }
    [$instance findITerm CLK] connect [[$gate_instance findITerm GCLK] getNet]
}

foreach instance $new_registers {
    set pins [lindex [dict get $patched cells [db_name [$instance getName]]] 1]
    hook_clock $instance [clock_driver patched [dict get $pins CLK]]
}
set reclocked {}
foreach key $changed_ends {
    set cell [lindex $key 0]
    if {$cell in $reclocked} {
        continue
    }
    set pins [lindex [dict get $patched cells $cell] 1]
    set wanted [layout_source [clock_driver patched [dict get $pins CLK]]]
    set instance [$block findInst $cell]
    set current [clock_driver layout [dict get [lindex [dict get $layout cells $cell] 1] CLK]]
    if {$wanted ne $current} {
        set target($instance) [cell_center $instance]
        [$instance findITerm CLK] disconnect
        hook_clock $instance [clock_driver patched [dict get $pins CLK]]
        lappend reclocked $cell
    }
}

# Spares beyond the reach, where timing allows
# The new cells are put at their places so far, and wires are estimated from placement.
# A piece that would stay a new cell anyway may then take a free spare of its function in
# its pseudo-channel, of either area, nearest first, if the worst path through the spare
# and through the drivers of the nets that it joins keeps setup_margin, or gets no worse.
# Those are the pieces of a gate that maps to one spare function and of a gate whose other
# pieces took spares. The pieces of other gates are left whole for the step below.
foreach instance [concat $new_gates $new_registers] {
    lassign $target($instance) x y
    $instance setLocation [expr {$x - [[$instance getMaster] getWidth] / 2}] [expr {$y - [[$instance getMaster] getHeight] / 2}]
    $instance setPlacementStatus PLACED
}
estimate_parasitics -placement

proc sta_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}
proc worst_through {pins} {
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}
proc reach_pins {instance} {
    set pins {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend pins {*}[get_pins -quiet [sta_name [$instance getName]]/[[$iterm getMTerm] getName]]
        } else {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend pins {*}[get_pins -quiet [sta_name [[$other getInst] getName]]/[[$other getMTerm] getName]]
                }
            }
        }
    }
    return $pins
}
proc free_in_channel {kind area} {
    global free_spares
    regexp {^(pc\d+)_} $area -> pseudo_channel
    set spares {}
    dict for {key list} $free_spares {
        if {[lindex $key 1] eq $kind && [string match ${pseudo_channel}_* [lindex $key 0]]} {
            lappend spares {*}$list
        }
    }
    return $spares
}

set spared_gates [dict create]
foreach use $spare_uses {
    dict set spared_gates $origin([$block findInst [lindex $use 0]]) 1
}
set piece_count [dict create]
foreach instance $new_gates {
    dict incr piece_count $origin($instance)
}
set tried {}
foreach instance $new_gates {
    if {[dict get $piece_count $origin($instance)] > 1 && ![dict exists $spared_gates $origin($instance)]} {
        continue
    }
    set kind [cell_kind [[$instance getMaster] getName]]
    foreach spare [free_in_channel $kind $area_of($instance)] {
        lappend tried [list [distance $spare_center($spare) $target($instance)] $instance $spare]
    }
}
set extended 0
set timed 0
set far_uses {}
foreach instance $new_gates {
    set taken($instance) 0
}
foreach candidate [lsort -integer -index 0 $tried] {
    lassign $candidate spare_distance instance spare
    if {$taken($instance) || $spare ni [free_in_channel [cell_kind [[$spare getMaster] getName]] $spare_area($spare)]} {
        continue
    }
    set pins [pin_nets $instance]
    set before [worst_through [reach_pins $instance]]
    set ties [pin_nets $spare]
    foreach iterm [$instance getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            $iterm disconnect
        }
    }
    foreach {pin net} $pins {
        [$spare findITerm $pin] disconnect
        [$spare findITerm $pin] connect $net
    }
    set after [worst_through [reach_pins $spare]]
    foreach {pin net} $pins {
        [$spare findITerm $pin] disconnect
    }
    foreach {pin net} $ties {
        [$spare findITerm $pin] connect $net
    }
    incr timed
    if {$after < $setup_margin && $after < $before} {
        foreach {pin net} $pins {
            [$instance findITerm $pin] connect $net
        }
        continue
    }
    lappend far_uses [format "%s on %s, %.1f um, worst path %.1f ps before and %.1f ps after" [$instance getName] \
        [$spare getName] [expr {double($spare_distance) / $dbu}] $before $after]
    take_spare $spare $spare_area($spare) $pins $spare_distance $instance
    dict set spared_gates $origin($instance) 1
    remove_gate $instance
    set taken($instance) 1
    incr extended
}
set kept {}
foreach instance $new_gates {
    if {!$taken($instance)} {
        lappend kept $instance
    }
}
set new_gates $kept
puts "patch: $extended of $timed spares timed beyond the reach taken"

# Gates that found no spare
# A gate of the patched synthesis none of whose pieces took a spare goes back to its own
# master, one new cell in place of up to five, with fewer levels on the select. It is
# rebuilt only where its pieces read nothing but its inputs and each other.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}
proc driven_net {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
set pieces_of [dict create]
foreach instance $new_gates {
    dict lappend pieces_of $origin($instance) $instance
}
foreach use $spare_uses {
    dict unset pieces_of $origin([$block findInst [lindex $use 0]])
}
set reverted {}
dict for {gate pieces} $pieces_of {
    lassign $synthesized($gate) master pins area is_deep
    if {[llength $pieces] < 2} {
        continue
    }
    set inputs {}
    set output NULL
    foreach {pin net} $pins {
        if {$pin in [master_outputs [$master getName]]} {
            set output $net
        } else {
            lappend inputs $net
        }
    }
    set closed 1
    foreach piece $pieces {
        set net [driven_net $piece]
        if {$net ne $output} {
            foreach load [loads_of $net] {
                if {$load ni $pieces} {
                    set closed 0
                }
            }
        }
        foreach iterm [$piece getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ni $inputs && [net_driver $net] ni $pieces
                && !([dict exists $inverse $net] && [dict get $inverse $net] in $inputs)} {
                set closed 0
            }
        }
    }
    if {!$closed} {
        continue
    }
    set x 0
    set y 0
    set inner {}
    foreach piece $pieces {
        incr x [lindex $target($piece) 0]
        incr y [lindex $target($piece) 1]
        set net [driven_net $piece]
        if {$net ne $output} {
            lappend inner $net
        }
        remove_gate $piece
    }
    foreach net [lsort -unique $inner] {
        odb::dbNet_destroy $net
    }
    set instance [odb::dbInst_create $block $master $gate]
    foreach {pin net} $pins {
        [$instance findITerm $pin] connect $net
    }
    set target($instance) [list [expr {$x / [llength $pieces]}] [expr {$y / [llength $pieces]}]]
    set area_of($instance) $area
    unset -nocomplain deep($instance)
    if {$is_deep} {
        set deep($instance) 1
    }
    foreach piece $pieces {
        set new_gates [lsearch -all -inline -not -exact $new_gates $piece]
    }
    lappend new_gates $instance
    lappend reverted $gate
}

# Pieces and spares that the rebuilt gates left without loads, such as an inverter that
# served one of them. A spare goes back to its ties and is free again.
proc unloaded {instance} {
    set net [driven_net $instance]
    return [expr {$net eq "NULL" || ([llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0)}]
}
set swept 0
set released 0
while {1} {
    set dead {}
    foreach instance $new_gates {
        if {[unloaded $instance]} {
            lappend dead $instance
        }
    }
    set kept_uses {}
    foreach use $spare_uses {
        set spare [$block findInst [lindex $use 0]]
        if {![unloaded $spare]} {
            lappend kept_uses $use
            continue
        }
        set net [driven_net $spare]
        foreach iterm [$spare getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                $iterm disconnect
            }
        }
        foreach {pin tie} $spare_ties($spare) {
            [$spare findITerm $pin] connect $tie
        }
        if {$net ne "NULL" && [$net getITermCount] == 0} {
            odb::dbNet_destroy $net
        }
        dict lappend free_spares [list $spare_area($spare) [cell_kind [[$spare getMaster] getName]]] $spare
        incr released
        lappend dead {}
    }
    set spare_uses $kept_uses
    if {[llength $dead] == 0} {
        break
    }
    foreach instance $dead {
        if {$instance eq ""} {
            continue
        }
        set net [driven_net $instance]
        remove_gate $instance
        if {$net ne "NULL" && [$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        set new_gates [lsearch -all -inline -not -exact $new_gates $instance]
        incr swept
    }
}
puts "patch: [llength $reverted] gates kept as synthesized, $swept pieces and $released spares left unloaded"

# Unlegalized places, for the placement stage
set placed_cells [concat $new_registers $new_gates $new_clock_gates]
foreach instance $placed_cells {
    set master [$instance getMaster]
    lassign $target($instance) x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
}
global_connect

# Check against the patched netlist
set patched_layout [db_netlist $block]
set differing {}
foreach key [compare_ends patched patched_layout] {
    if {!([lindex $key 0] eq "port" && [string match $layout_inserted_ports [lindex $key 1]])} {
        lappend differing $key
    }
}
if {[llength $differing] > 0} {
    error "patch: [llength $differing] ends differ from the patched netlist, first [lrange $differing 0 9]"
}

# Names
# Netlists written from the layout keep nets and cells in one name space
set clashes {}
foreach instance $placed_cells {
    if {[$block findNet [$instance getName]] ne "NULL"} {
        lappend clashes [$instance getName]
    }
}
if {[llength $clashes] > 0} {
    error "patch: [llength $clashes] new cells share their name with a net, first [lrange $clashes 0 9]"
}

write_db $build/1_patch.odb

# Cells and nets for the later stages: the new cells, and every net whose pins changed
set touched_nets [changed_nets $start_layout $patched_layout]
set channel [open $build/1_patch.nets w]
puts $channel [join [lsort -unique $touched_nets] \n]
close $channel
set channel [open $build/1_patch.cells w]
foreach instance $placed_cells {
    puts $channel [$instance getName]
}
close $channel

# Report
set channel [open $report.rpt w]
puts $channel "changed ends [llength $changed_ends]"
foreach key $changed_ends {
    puts $channel "  $key"
}
puts $channel "reclocked registers [llength $reclocked]"
puts $channel "new registers [llength $new_registers]"
foreach instance $new_registers {
    puts $channel "  [$instance getName] [[$instance getMaster] getName]"
}
puts $channel "new clock gates [llength $new_clock_gates]"
puts $channel "spare gates used [llength $spare_uses]"
foreach use [lsort -index 0 $spare_uses] {
    lassign $use spare master area distance
    puts $channel "  $spare [$master getName], $distance um from its place, for [set origin([$block findInst $spare])]"
}
puts $channel "area spares_used new_gates new_registers"
foreach area [lsort -unique [concat [lmap use $spare_uses {lindex $use 2}] [lmap instance $placed_cells {set area_of($instance)}]]] {
    set counts {0 0 0}
    foreach use $spare_uses {
        if {[lindex $use 2] eq $area} {
            lset counts 0 [expr {[lindex $counts 0] + 1}]
        }
    }
    foreach instance $new_gates {
        if {$area_of($instance) eq $area} {
            lset counts 1 [expr {[lindex $counts 1] + 1}]
        }
    }
    foreach instance $new_registers {
        if {$area_of($instance) eq $area} {
            lset counts 2 [expr {[lindex $counts 2] + 1}]
        }
    }
    puts $channel "  $area [join $counts { }]"
}
puts $channel "touched nets [llength [lsort -unique $touched_nets]]"
puts $channel "new gates [llength $new_gates]"
foreach instance $new_gates {
    puts $channel "  [$instance getName] [[$instance getMaster] getName]"
}
puts $channel "spares timed beyond the reach $timed, taken $extended"
foreach line $far_uses {
    puts $channel "  $line"
}
puts $channel "gates kept as synthesized [llength $reverted]"
puts $channel "pieces swept $swept, spares released $released"
puts $channel "registers of the frozen netlist gone from the patched one [llength $removed_registers]"
foreach cell $removed_registers {
    puts $channel "  $cell"
}
close $channel
puts "patch: [llength $new_registers] registers, [llength $spare_uses] spares used,\
    [llength $new_gates] new gates, [llength $new_clock_gates] new clock gates"
