source [file dirname [info script]]/open.tcl
read_db $results/15_eco_shift.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $platform/setRC.tcl
load_extraction_rules $platform/rcx_patterns.rules
file mkdir $results/reports

# route state
check_routed_drc $results/reports/final_drc.rpt
check_antennas -report_file $results/reports/final_antenna.rpt

# the database and DEF are written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
write_sdc $results/final.sdc

# timing on extracted wires, slow corner
extract_routed_parasitics
report_clock_latency -digits 1 > $results/reports/final_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/final_hold.rpt
report_wns > $results/reports/final_summary.rpt
report_tns >> $results/reports/final_summary.rpt
report_worst_slack -min >> $results/reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_summary.rpt
report_design_area >> $results/reports/final_summary.rpt

