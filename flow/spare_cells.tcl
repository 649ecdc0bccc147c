# Spare gates for changes on the routed partition, in the range-table and return areas
#
# A change the size of the poison bit needs about 120 gates a partition. We spread twice
# that, in clusters of twelve beside the cells of each pseudo-channel's range table and
# return merge, every input tied low by the cluster's own tie cell. The clusters are
# fixed once legalised, so later stages place around them. A change's flops go into the
# free area beside the clusters when it is made.

set spare_mix {AO21x1 2 AO22x1 2 AND2x2 2 OR2x2 2 NAND2x2 1 NOR2x1 1 INVx1 1 BUFx2 1}
set spare_tie TIELOx1
set spare_areas {range u_range_table return u_return_merge}
set spare_clusters 5

proc spare_master {name} {
    set master [$::db findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "spare cells: no master ${name}_ASAP7_75t_R"
    }
    return $master
}

# Cluster points: the cells of one unit sorted by height, and a point at the middle of
# each of equal shares, at that share's mean x
proc spare_points {prefix count} {
    set centers {}
    foreach instance [$::block getInsts] {
        if {![string match $prefix* [$instance getName]]} {
            continue
        }
        set box [$instance getBBox]
        lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $centers] < $count} {
        error "spare cells: only [llength $centers] cells match $prefix"
    }
    set centers [lsort -integer -index 1 $centers]
    set share [expr {[llength $centers] / $count}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set members [lrange $centers [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
        set x_sum 0
        foreach member $members {
            incr x_sum [lindex $member 0]
        }
        set middle [lindex $members [expr {[llength $members] / 2}]]
        lappend points [list [expr {$x_sum / [llength $members]}] [lindex $middle 1]]
    }
    return $points
}

set spare_instances {}
set spare_cluster_count 0
foreach pseudo_channel {0 1} {
    foreach {area unit} $spare_areas {
        set cluster 0
        foreach point [spare_points u_pc_$pseudo_channel.$unit. $spare_clusters] {
            lassign $point x y
            set stem spare_pc${pseudo_channel}_${area}_$cluster
            set tie [odb::dbInst_create $block [spare_master $spare_tie] ${stem}_tie]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            lappend spare_instances $tie
            set tie_net [odb::dbNet_create $block ${stem}_low]
            [$tie findITerm L] connect $tie_net

            foreach {kind count} $spare_mix {
                for {set copy 0} {$copy < $count} {incr copy} {
                    set gate [odb::dbInst_create $block [spare_master $kind] ${stem}_[string tolower $kind]_$copy]
                    $gate setLocation $x $y
                    $gate setPlacementStatus PLACED
                    foreach iterm [$gate getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                    lappend spare_instances $gate
                }
            }
            incr cluster
            incr spare_cluster_count
        }
    }
}
puts "spare cells: [llength $spare_instances] placed in $spare_cluster_count clusters"
