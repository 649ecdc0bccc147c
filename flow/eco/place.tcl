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
