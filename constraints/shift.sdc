# times in ps, loads in fF

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode
# scan_mode high makes the root muxes pass scan_clk to every flop, the dividers included.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that its fall before the capture edge and its rise after it are timed at
# scan_clk under the 3.0 ns port budget below: the scan enable pins, the functional D paths, the clock
# gate enables and the bank and queue enable gates.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the banks and descriptor queues have a typical Liberty view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# design rules
set_max_fanout 32 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# every port
set scan_edge [at_mean_arrival scan_clk]
set test_inputs [all_inputs -no_clocks]
set test_outputs [all_outputs]
set_input_delay {*}$scan_edge -max 3000 $test_inputs
set_input_delay {*}$scan_edge -min 0 $test_inputs
set_output_delay {*}$scan_edge -max 3000 $test_outputs
set_output_delay {*}$scan_edge -min 0 $test_outputs
