source [file dirname [info script]]/open.tcl
read_db $results/10_hold_shift.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# overflow is reported here rather than stopping the stage
global_route -allow_congestion -congestion_report_file $results/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_wns > $results/reports/grt_before_repair.rpt
report_tns >> $results/reports/grt_before_repair.rpt
report_worst_slack -min >> $results/reports/grt_before_repair.rpt

# setup and limits on global routes, at the slow corner; hold repair here keeps the fast corner's
# margin in mind by keeping the slow one at zero only
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental -guide_file $results/11_grt.guide

# antennas on the global routes
# The kit's LEFs give no antenna rules or gate areas, so this finds nothing on ASAP7, and it stays
# so that the stage repairs on a kit that has them.
repair_antennas
check_antennas -report_file $results/reports/grt_antenna.rpt
estimate_parasitics -global_routing

# timing on global routes
report_clock_latency -digits 1 > $results/reports/grt_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/grt_hold.rpt
report_wns > $results/reports/grt_summary.rpt
report_tns >> $results/reports/grt_summary.rpt
report_worst_slack -min >> $results/reports/grt_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/grt_summary.rpt
report_design_area >> $results/reports/grt_summary.rpt

write_db $results/11_grt.odb
