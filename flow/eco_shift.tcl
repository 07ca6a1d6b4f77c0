source [file dirname [info script]]/open.tcl
read_db $results/14_eco_fast.odb
set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC)
source $platform/setRC.tcl
load_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports

# shift-mode hold on extracted wires at the fast corner, because the session before repairs mode func only
extract_routed_parasitics
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/eco_shift_before.rpt
report_wns >> $results/reports/eco_shift_before.rpt
report_worst_slack -min >> $results/reports/eco_shift_before.rpt

repair_routed_design $eco_rounds $eco_shift_hold_margin

# fillers again where repair moved cells
filler_placement $filler_masters
global_connect
check_placement

write_db $results/15_eco_shift.odb
