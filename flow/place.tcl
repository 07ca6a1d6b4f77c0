source [file dirname [info script]]/open.tcl
read_db $results/7_stitch.odb
read_sdc $env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports

# every port meets a buffer, so that the block's pins load and drive the same whatever lies behind them
buffer_ports -inputs -outputs

# placement with the chains in
global_placement -density $place_density -skip_io -timing_driven
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split" -setup_margin $place_setup_margin

# Fanout repair can leave a load straight on an input port's net beside the buffers that it built
# there (a scan enable pin on scan_en), so such loads get a buffer of their own. Ports without any
# buffer are left alone: clk_core, a clock in mode func, meets the tree that the clock tree stage
# builds from its pin, and scan_mode meets the root muxes directly. scan_clk, no clock in mode func,
# has its port buffer, which the clock tree stage sets to the trees' root buffer.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set buffered 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        } else {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$buffered && [llength $loads]} {
        insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -buffer_name port_input -net_name port_input
        incr port_buffers
    }
}
puts "input ports given their buffer again after repair: $port_buffers"
detailed_placement
check_placement
global_connect
source [file dirname [info script]]/supply_check.tcl
check_supplies placement
estimate_parasitics -placement

source [file dirname [info script]]/setup_check.tcl
check_constraints_complete placement $results/reports/placed_check_setup.rpt

# placed timing, ideal clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/placed_hold.rpt
report_checks -path_delay max -group_path_count 100000 -format end > $results/reports/placed_endpoints.rpt
report_wns > $results/reports/placed_summary.rpt
report_tns >> $results/reports/placed_summary.rpt
report_worst_slack -min >> $results/reports/placed_summary.rpt
report_design_area >> $results/reports/placed_summary.rpt

write_db $results/8_placed.odb
write_def $results/8_placed.def
write_verilog -remove_cells {TAPCELL*} $results/8_placed.v
