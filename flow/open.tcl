# Reads the level's settings, libraries and design for one layout stage
# LEVEL names the level, and STAGE_INPUT the netlist or checkpoint to start from.

set level $::env(LEVEL)
set build build/$level
source flow/$level.cfg.tcl
source flow/kit.tcl

if {[string match *.odb $::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}
foreach lib $liberty_files {
    read_liberty $lib
}
if {![string match *.odb $::env(STAGE_INPUT)]} {
    read_verilog $::env(STAGE_INPUT)
    link_design $top_module
}

# Constraints
# The layout times the shift paths with the functional ones: scan_en is left free, so
# that its tree is buffered for slew and the chains and enables get hold repair. Its
# latest arrival is taken at the clock's mean, which leaves the tree a whole 900 ps
# cycle where shift gives it 5.4 ns; at the budget of a functional port, setup repair
# spent itself on the 26,000 enable pins. The timing views keep the case analysis.
proc read_constraints {} {
    read_sdc $::sdc_file
    if {![info exists ::timing_model_views] || !$::timing_model_views} {
        set scan_enable [get_ports scan_en]
        unset_case_analysis $scan_enable
        set_input_delay {*}[at_mean_arrival clk] -max 0 $scan_enable

        # Flat timing reads every input against the mean of all registers, the
        # partitions' included, which at FF lies ahead of a level's own; the layout
        # asks the level's inputs for more hold than their budget, by port group.
        if {[info exists ::input_hold_margins]} {
            foreach {patterns margin} $::input_hold_margins {
                set ports {}
                foreach port [get_ports -filter "direction == input" $patterns] {
                    if {[get_full_name $port] ni $::input_hold_skip} {
                        lappend ports $port
                    }
                }
                set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] $ports
            }
        }

        # The same mean lies later at SS, so some inputs are repaired against a larger
        # input delay than their budget, which also bounds the hold buffers put on them.
        if {[info exists ::input_setup_delays]} {
            foreach {patterns delay} $::input_setup_delays {
                set ports {}
                foreach port [get_ports -filter "direction == input" $patterns] {
                    if {[get_full_name $port] ni $::input_hold_skip} {
                        lappend ports $port
                    }
                }
                set_input_delay {*}[at_mean_arrival clk] -max $delay $ports
            }
        }

        # Outputs whose hold reads worse in flat timing ask for more
        if {[info exists ::output_hold_delays]} {
            foreach {patterns delay} $::output_hold_delays {
                set ports {}
                foreach port [get_ports -filter "direction == output" $patterns] {
                    if {[get_full_name $port] ni $::input_hold_skip} {
                        lappend ports $port
                    }
                }
                set_output_delay {*}[at_mean_arrival clk] -min $delay $ports
            }
        }
    }
}
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

# Settings of the layout tool's own, where the make include names a hook
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
}
