source [file dirname [info script]]/open.tcl
read_db $results/10_hold.odb
set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports

# shift mode, fast corner: scan paths and the ports on scan_clk
estimate_parasitics -placement
report_worst_slack -min > $results/reports/hold_shift_before.rpt
report_tns -min >> $results/reports/hold_shift_before.rpt

repair_timing -hold -hold_margin $fast_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/reports/hold_shift.rpt
report_worst_slack -min > $results/reports/hold_shift_summary.rpt
report_tns -min >> $results/reports/hold_shift_summary.rpt
report_design_area >> $results/reports/hold_shift_summary.rpt

write_db $results/10_hold_shift.odb
