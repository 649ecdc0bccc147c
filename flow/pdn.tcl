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
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/1_pdn.odb
