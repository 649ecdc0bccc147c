# Picture of a level, drawn by OpenROAD's viewer from the DEF
# With CONGESTION set, the picture is a congestion map of the global-route stage instead.

set level $::env(LEVEL)
source flow/$level.cfg.tcl
source flow/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Supply straps would hide the cells
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Congestion map
# The viewer's heat map needs routes in this session. The checkpoint's own routes cannot
# be read here (read_guides fills no heat map), so the same placement is routed again on
# the level's layers. The stage's own crowded places stay in 4_groute.crowded.rpt.
if {[info exists ::env(CONGESTION)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend options -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {double($value) / $dbu}
    }]
}

# Cells to mark, such as the spare gates, with the other cells dimmed
# The viewer draws an image only for an area that it is given.
if {[info exists ::env(HIGHLIGHT)]} {
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name $::env(HIGHLIGHT) -highlight 0
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend options -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {double($value) / $dbu}
    }]
}

save_image -width $picture_width {*}$options $::env(PICTURE)
