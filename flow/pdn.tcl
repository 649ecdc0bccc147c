# Power grid

source flow/open.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} $straps {
    set first {}
    if {[dict exists $strap starts_with]} {
        set first [list -starts_with [dict get $strap starts_with]]
    }
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset] {*}$first
}
foreach {lower upper cut_pitch} $strap_connections {
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# Macros
# The memories bring their supplies on M4, under the M5 straps. A partition brings
# them on its M6 pins, under the top's M7 straps.
foreach {cells lower upper cut_pitch} $macro_connections {
    define_pdn_grid -name macros_$lower -macro -cells $cells -halo [list $macro_halo $macro_halo]
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid macros_$lower -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid macros_$lower -layers [list $lower $upper] -cut_pitch $cut_pitch
    }

    # Denser straps over the macros, joined to the core's straps above
    if {[info exists macro_straps]} {
        foreach {layer strap} $macro_straps {
            add_pdn_stripe -grid macros_$lower -layer $layer -width [dict get $strap width] \
                -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
                -offset [dict get $strap offset]
        }
        foreach {strap_lower strap_upper} $macro_strap_connections {
            add_pdn_connect -grid macros_$lower -layers [list $strap_lower $strap_upper]
        }
    }
}

pdngen

# Supply pins as pads where the top's straps cross
# The solver at the top feeds a hardened block's current in at the centre of each of its
# supply pin shapes. Whole-width M6 pins put every pin's centre on one column at the
# partition's middle, between two of the top's straps. Pads under each strap make the top
# draw the current where the partition really hands it over.
if {[info exists supply_pin_pads]} {
    set pad_pitch [expr {round([dict get $supply_pin_pads pitch] * $dbu)}]
    set pad_half [expr {round([dict get $supply_pin_pads length] * $dbu / 2)}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set first [expr {round([dict get $supply_pin_pads $net_name] * $dbu)}]
        foreach bterm [$net getBTerms] {
            set straps_of_pin {}
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend straps_of_pin [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                odb::dbBPin_destroy $pin
            }
            set pads [odb::dbBPin_create $bterm]
            foreach strap $straps_of_pin {
                lassign $strap layer x_min y_min x_max y_max
                for {set x $first} {$x + $pad_half <= $x_max} {incr x $pad_pitch} {
                    if {$x - $pad_half >= $x_min} {
                        odb::dbBox_create $pads $layer [expr {$x - $pad_half}] $y_min [expr {$x + $pad_half}] $y_max
                    }
                }
            }
            $pads setPlacementStatus FIRM
            puts "supply pads: $net_name [llength [$pads getBoxes]] on [llength $straps_of_pin] straps"
        }
    }
}

# The top's straps must land on every pad of the partitions
if {[info exists block_pads]} {
    lassign $block_pads block_master pad_layer strap_layer
    set landed 0
    set missed 0
    foreach net_name {VDD VSS} {
        set straps {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $block_master} {
                continue
            }
            foreach geometry [[$inst findITerm $net_name] getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] ne $pad_layer} {
                    continue
                }
                set center_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
                set center_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
                set found 0
                foreach strap $straps {
                    lassign $strap x_min y_min x_max y_max
                    if {$center_x >= $x_min && $center_x <= $x_max && $center_y >= $y_min && $center_y <= $y_max} {
                        set found 1
                        break
                    }
                }
                incr [expr {$found ? "landed" : "missed"}]
            }
        }
    }
    puts "partition supply pads under a $strap_layer strap of their net: $landed, missed: $missed"
    if {$missed > 0 || $landed == 0} {
        error "$missed partition supply pads have no $strap_layer strap of their net over them"
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/1_pdn.odb
