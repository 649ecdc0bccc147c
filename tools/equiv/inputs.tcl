# Libraries and black boxes of a level, as synthesis reads them

set level [lindex $argv 0]
source flow/$level.cfg.tcl
source flow/kit.tcl

foreach file $liberty_files {
    puts "library $file"
}
foreach box $black_boxes {
    puts "box $box"
}
