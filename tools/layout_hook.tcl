# Layout tool settings, sourced by flow/open.tcl in every stage

# The router's own cures against coupling buffer every net into or over a hardened
# partition (RSZ-9972). No limit of the specification asks for them, and at the top
# they took 44,522 buffers and 250 ps of setup at global route.
set_signoff_parts -noise_cures 0

# Repair after detailed routing, on extracted wires at every corner loaded, with the
# router's own command, two rounds of repair and incremental routing.
proc routed_repair {hold_margin rules time_limit} {
    repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_time_limit $time_limit]
}

# Places that detailed routing may not fill, written to a report; 1 when there are none
proc crowded_places {report_file} {
    check_routability -report_file $report_file
}

# Wiring faults of the routed nets, and how many of them are rings (a wire that closes
# on itself)
proc wiring_faults {} {
    set faults [check_wiring]
    with_output_to_variable report { check_wiring -verbose }
    return [list $faults [regexp -all -line {^Loop } $report]]
}
