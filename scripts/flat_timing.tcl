# Flat setup and hold across the top and every partition copy, one mode and corner a session

set start [clock milliseconds]
set mode $::env(MODE)
set top_source $::env(FLAT_TOP_SOURCE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set report_file $::env(FLAT_REPORT)
set summary_file [file rootname $report_file].summary
set failures {}
file mkdir [file dirname $report_file]
file delete -force $report_file $summary_file

# Settings of both levels
# The top's settings name the partition and its copies, the partition's its memories.
# The kit then gives the Liberty of one corner for both.
source flow/$::env(LEVEL).cfg.tcl
set top $top_module
set partition $partition_master
set copies [dict size $partition_slots]
set flavours $vt_flavours
source flow/$partition.cfg.tcl
foreach vt $flavours {
    if {$vt ni $vt_flavours} {
        lappend vt_flavours $vt
    }
}
source flow/kit.tcl
set sdc constraints/${top}_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc $::env(FLAT_SDC)
}

# Report
set channel [open $report_file w]

proc note {text} {
    global channel
    puts $channel $text
    puts $text
}

proc fail {text} {
    global failures
    lappend failures $text
    note "FAIL $text"
}

proc finish {} {
    global failures channel summary_file summary start
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set status [open /proc/self/status]
    regexp -line {^VmHWM:\s+(\d+)} [read $status] -> peak
    close $status
    set peak [expr {$peak / 1048576.0}]
    set result [expr {[llength $failures] ? "FAIL" : "pass"}]
    note [format "\nrun time %.0f s, peak memory %.1f GB" $seconds $peak]
    note "result $result"
    close $channel
    set line [format "%-6s %s, %.0f s, %.1f GB" $result $summary $seconds $peak]
    if {[llength $failures]} {
        append line " ([lindex $failures 0])"
    }
    set out [open $summary_file w]
    puts $out $line
    close $out
    puts $line
    exit [expr {[llength $failures] > 0}]
}

# A step passes only without errors and with no warnings but those allowed by code.
# A net or pin that a file names and the design lacks then stops the run instead of
# scrolling by. The step's messages are kept in step_text.
proc step {name allowed script} {
    global step_text
    set text ""
    set failed [catch {with_output_to_variable text $script} message]
    if {$failed} {
        append text "$message\n"
    }
    set step_text $text
    set bad {}
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR|CRITICAL) ([A-Z]+-\d+)\]} $line -> level code]} {
            if {$level ne "WARNING" || $code ni $allowed} {
                lappend bad $line
            }
        } elseif {[regexp {^(Error|Warning)} $line]} {
            lappend bad $line
        }
    }
    if {$failed || [llength $bad]} {
        note "\n== $name"
        note [string trimright $text]
        fail "$name: [expr {$failed ? $message : [lindex $bad 0]}]"
        return 0
    }
    return 1
}

note "flat timing of $top, mode $mode, corner $corner"
note "constraints $sdc"
note "top $top_netlist"
note "    $top_spef"
note "partition $partition_netlist"
note "    $partition_spef"
if {$top_source eq "estimated"} {
    note "NOTE the top's wires are estimated from its placement: no sign-off figure"
} elseif {$top_source ne "extracted"} {
    fail "the top's parasitics are either extracted or estimated, not '$top_source'"
}
set summary "$mode $corner, top $top_source:"

# An error anywhere still ends with the report and the summary line
if {[catch {
    # Inputs
    foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc \
            $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$liberty_files] {
        if {![file readable $file] || [file size $file] == 0} {
            fail "missing or empty input $file"
        }
    }
    if {[llength $failures]} {
        append summary " inputs missing"
        finish
    }

    # Libraries and netlists
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        step "read_lef [file tail $lef]" {} [list read_lef $lef]
    }
    foreach lib $liberty_files {
        step "read_liberty [file tail $lib]" {} [list read_liberty $lib]
    }
    step "read_verilog [file tail $top_netlist]" {} [list read_verilog $top_netlist]
    step "read_verilog [file tail $partition_netlist]" {} [list read_verilog $partition_netlist]

    # Hierarchy kept, so that each copy takes the partition's parasitics by its path
    # Taps and fillers have no Liberty. That warning passes for masters that the LEF
    # gives as physical only.
    set linked [step "link_design $top" {ORD-2011} [list link_design -hier $top]]
    foreach line [split $step_text \n] {
        if {![string match {\[WARNING ORD-2011\]*} $line]} {
            continue
        }
        foreach word [regexp -all -inline {[\w.]+} $line] {
            set master [[ord::get_db] findMaster $word]
            if {$master ne "NULL" && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
                fail "link_design $top: $word ([$master getType]) has no Liberty"
                set linked 0
            }
        }
    }
    set copy_names {}
    foreach module_instance [[ord::get_db_block] getModInsts] {
        if {[string match $partition* [[$module_instance getMaster] getName]]} {
            lappend copy_names [$module_instance getHierarchicalName]
        }
    }
    set copy_names [lsort $copy_names]
    if {[llength $copy_names] != $copies} {
        fail "$copies copies of $partition expected, [llength $copy_names] found"
        set linked 0
    }
    if {!$linked} {
        append summary " not linked"
        finish
    }

    # Parasitics
    step "read_spef [file tail $top_spef]" {} [list read_spef $top_spef]
    foreach copy $copy_names {
        step "read_spef -path $copy" {} [list read_spef -path $copy $partition_spef]
    }

    # Constraints
    # The SDC sets the port delays at the registers' mean clock arrival, which needs the
    # tree's latencies, so it is read after the parasitics.
    set ::clock_tree_built 1
    step "read_sdc [file tail $sdc]" {} [list read_sdc $sdc]
    set_propagated_clock [all_clocks]

    # Annotation
    # Every driver of a loaded net must have its wires from one of the files. Outputs
    # that drive nothing (a full adder's unused carry, unread input ports) are passed by.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set counts [dict create $top {0 0}]
    foreach copy $copy_names {
        dict set counts $copy {0 0}
    }
    set missing {}
    set kind 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ partially} $line]} {
            set kind 1
            continue
        }
        if {![regexp {^\s+(\S+)} $line -> name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
            continue
        }
        set region $top
        foreach copy $copy_names {
            if {[string match $copy/* $name]} {
                set region $copy
            }
        }
        dict set counts $region [lreplace [dict get $counts $region] $kind $kind \
            [expr {[lindex [dict get $counts $region] $kind] + 1}]]
        lappend missing $name
    }
    note "\n== drivers of loaded nets without parasitics"
    note [format "%-14s %8s %8s" "" none partly]
    dict for {region count} $counts {
        note [format "%-14s %8d %8d" $region {*}$count]
        if {[lindex $count 0] + [lindex $count 1] > 0} {
            fail "$region: drivers without parasitics [lindex $count 0], with part [lindex $count 1]"
        }
    }
    foreach name [lrange $missing 0 49] {
        note "  $name"
    }

    # Slack
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    with_output_to_variable unconstrained_text {check_setup -unconstrained_endpoints -verbose}
    set unconstrained 0
    regexp {(\d+) unconstrained endpoint} $unconstrained_text -> unconstrained

    note "\n== slack (ps)"
    note [format "setup  worst %8.1f  total %10.1f" $setup_wns $setup_tns]
    note [format "hold   worst %8.1f  total %10.1f" $hold_wns $hold_tns]
    note "unconstrained endpoints $unconstrained"
    append summary [format " setup %.1f ps (total %.1f), hold %.1f ps (total %.1f), %d unconstrained" \
        $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained]
    if {$setup_wns < 0} {
        fail [format "setup slack %.1f ps" $setup_wns]
    }
    if {$hold_wns < 0} {
        fail [format "hold slack %.1f ps" $hold_wns]
    }

    note "\n== checks by group"
    with_output_to_variable text {report_check_types -max_delay -min_delay -recovery -removal}
    note [string trimright $text]
    note "\n== clock skew"
    with_output_to_variable text {report_clock_skew}
    note [string trimright $text]
    with_output_to_variable text {report_clock_skew -hold}
    note [string trimright $text]

    # Worst paths
    note "\n== worst setup paths"
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1
    }
    note [string trimright $text]
    note "\n== worst hold paths"
    with_output_to_variable text {
        report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1
    }
    note [string trimright $text]

    note "\n== unconstrained endpoints"
    note [string trimright $unconstrained_text]
} message]} {
    fail "stopped: $message"
}
finish
