# Synthesis of one level: gatesyn tools/synth.tcl LEVEL THREADS

set level [lindex $argv 0]
set threads [lindex $argv 1]
set build build/$level
source flow/$level.cfg.tcl
source flow/kit.tcl
set_thread_count $threads

# Libraries
read_liberty -dont_use $synth_dont_use {*}$liberty_files

# Registers stay as written, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Clock gates on shared enables, besides those the RTL places
set_clock_gating -cells $clock_gate_cell -min_bits 4

# Sources
set channel [open $build/synth.f]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel
set rtl_options [list -top $top_module]
foreach box $black_boxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$rtl_files

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $build/synth_stages
write_hints $build/synth_hints
write_netlist $build/synth.v
write_register_record $build/synth_registers.tsv

# Reports
report_cell_usage > $build/synth_cells.rpt
report_design_area > $build/synth_area.rpt
report_checks -path_count 20 > $build/synth_timing.rpt
report_wns > $build/synth_wns.rpt
report_tns >> $build/synth_wns.rpt
