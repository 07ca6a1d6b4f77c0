source [file dirname [info script]]/open.tcl
read_db $results/13_eco.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $platform/setRC.tcl
load_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports

# hold on extracted wires at the fast corner, in a session that holds the fast libraries alone
extract_routed_parasitics
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/eco_fast_before.rpt
report_wns >> $results/reports/eco_fast_before.rpt
report_worst_slack -min >> $results/reports/eco_fast_before.rpt

repair_routed_design $eco_rounds $eco_fast_hold_margin

# fillers again where repair moved cells
filler_placement $filler_masters
global_connect
check_placement

write_db $results/14_eco_fast.odb
