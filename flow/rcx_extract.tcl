# Parasitics of a finished level by OpenRCX, in OpenROAD
# The layout tool's own extraction was seen to read the top's long clock trunks up to
# 17 ps a stage faster at FF than OpenRCX, which sign-off uses, and a hold path across
# axi_clk and clk 45 ps better. The hold ECO and flat timing read these parasitics instead.
# LEVEL names the level, STAGE_INPUT its DEF, and RCX_SPEF the file to write.

set level $::env(LEVEL)
set build build/$level
source flow/$level.cfg.tcl
source flow/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Via resistance per cut, from the platform's RC settings, in the units of its Liberty
read_liberty [lindex $liberty_files 0]
source $platform_dir/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    puts "$layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm a cut"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
