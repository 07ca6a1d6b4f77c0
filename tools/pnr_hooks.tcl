# commands of the place-and-route tool that OpenROAD lacks, behind the names the layout scripts call

# extraction of routed wires with the platform's rules, for timing
proc load_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

proc extract_routed_parasitics {} {
    extract_parasitics -for_timing
}

# clock trees, with the skew inside each tree bounded so that the builder does not trade it for slack
proc build_clock_trees {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

proc route_details {drc_report time_limit} {
    detailed_route -output_drc $drc_report -droute_time_limit $time_limit -verbose 1
}

proc check_routed_drc {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}

# setup and hold repair on the extracted routed design; an empty setup margin leaves the tool's own
proc repair_routed_design {rounds hold_margin {setup_margin ""}} {
    if {$setup_margin eq ""} {
        repair_routed_timing -rounds $rounds -hold_margin $hold_margin
    } else {
        repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin
    }
}
