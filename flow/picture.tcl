# Picture of a placed level, drawn by OpenROAD's viewer from the DEF

set level $::env(LEVEL)
source flow/$level.cfg.tcl
source flow/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Supply straps would hide the cells
save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
