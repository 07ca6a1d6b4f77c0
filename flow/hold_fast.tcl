source [file dirname [info script]]/open.tcl
read_db $results/9_cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports

# This session holds the fast libraries alone, because a divided clock timed with two corners loaded
# takes the slow latency up to its divider and hides hold misses from the divided domains.
estimate_parasitics -placement
report_worst_slack -min > $results/reports/hold_fast_before.rpt
report_tns -min >> $results/reports/hold_fast_before.rpt

repair_timing -hold -hold_margin $fast_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/reports/hold_fast.rpt
report_worst_slack -min > $results/reports/hold_fast_summary.rpt
report_tns -min >> $results/reports/hold_fast_summary.rpt
report_design_area >> $results/reports/hold_fast_summary.rpt

write_db $results/10_hold.odb
