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

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]
