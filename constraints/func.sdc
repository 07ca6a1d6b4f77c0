# times in ps, loads in fF

proc clock_mux_output {mux} {
    set pins [get_pins -quiet -hierarchical *u_clkgen?${mux}?u_out/Y]
    if {[llength $pins] != 1} {
        error "clock mux u_clkgen.${mux}: expected one pin u_out/Y, found [llength $pins]"
    }
    return $pins
}

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_div2 and clk_div4
# the divided clocks are defined on the root muxes after the divider flops, because the tree builder
# crashes on a generated clock placed on a register's own output.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 [clock_mux_output u_mux_div2]
# clk_div4 likewise, on the mux after its divider flop, for the same crash of the tree builder.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 [clock_mux_output u_mux_div4]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# functional mode
# scan_mode low makes the root muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low makes every scan flop take its D input and releases the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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

# logical layer
set core_edge [at_mean_arrival clk_core]
set link_inputs [get_ports ll_* -filter "direction == input"]
set link_outputs [get_ports ll_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 450 $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max 400 $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# resets, phase and scan
set core_inputs [get_ports {rst_div_n rst_core_n scan_clk scan_en scan_mode scan_in*}]
set core_outputs [get_ports {div_phase* scan_out*}]
set_input_delay {*}$core_edge -max 450 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 400 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# fabric
set fabric_edge [at_mean_arrival clk_div4]
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay {*}$fabric_edge -max 2000 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 2000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# control port
set control_edge [at_mean_arrival clk_div2]
set control_inputs [get_ports axil_* -filter "direction == input"]
set control_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$control_edge -max 900 $control_inputs
set_input_delay {*}$control_edge -min 0 $control_inputs
set_output_delay {*}$control_edge -max 900 $control_outputs
set_output_delay {*}$control_edge -min 0 $control_outputs
