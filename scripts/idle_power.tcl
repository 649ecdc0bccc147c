# Power of one level for each window's activity file, by cell group and for its macros
# POWER_READS holds triples of name, scope and file, and POWER_OUT the report folder.

source flow/open.tcl
set out $::env(POWER_OUT)

# Wires
if {$::env(PARASITICS) eq "extract"} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# Macros and partitions
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros [$instance getName]
    }
}

# One reading a window
# Each file names every pin of the level, so a later read replaces all of an earlier one.
foreach {name scope file} $::env(POWER_READS) {
    read_saif -scope $scope $file
    report_activity_annotation > $out/$name.annotation.rpt
    report_power -digits 6 -format json > $out/$name.groups.json
    if {[llength $macros] > 0} {
        report_power -instances [get_cells $macros] -digits 6 -format json > $out/$name.macros.json
    } else {
        set channel [open $out/$name.macros.json w]
        puts $channel {[]}
        close $channel
    }
    report_power -highest_power_instances [expr {[llength $macros] + 10}] -digits 6 > $out/$name.highest.rpt
}
