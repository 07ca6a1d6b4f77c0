source [file dirname [info script]]/open.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC)
source $platform/setRC.tcl
load_extraction_rules $platform/rcx_patterns.rules
file mkdir $results/reports

# The final stage reports mode func, and the routed repair of mode shift runs at the fast corner, so
# mode shift at the slow corner is reported here, in a session of its own: slack and the limits of
# the shift constraints, the 80 ps on clock paths among them.
extract_routed_parasitics
report_wns > $results/reports/final_shift_summary.rpt
report_tns >> $results/reports/final_shift_summary.rpt
report_worst_slack -min >> $results/reports/final_shift_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_shift_summary.rpt

# the scan_clk edge from its port buffer to the root muxes, which no tree stands on
set report [open $results/reports/final_shift_summary.rpt a]
puts $report "\nscan_clk from its port buffer to the root muxes, slow corner"
foreach mux {u_mux_core u_mux_div2 u_mux_div4} {
    set scan_input [get_pins -hierarchical *u_clkgen?${mux}?u_out/B1]
    puts $report [format "  %-32s %6.1f ps" [get_full_name $scan_input] [get_property $scan_input slew_max]]
}
close $report
