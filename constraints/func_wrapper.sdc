# times in ps, loads in fF

# clocks
# The timing view has one clock pin, clk_core, and its arcs hold the divided clocks' latency from that
# pin, so clk_div2 and clk_div4 are generated on the same port as clk_core and rise with it.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 -add -master_clock clk_core [get_ports clk_core]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 -add -master_clock clk_core [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]
set_propagated_clock [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
# The view's arcs are written without the block's derates, so they are derated here as a top derates
# its own cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The block's budgets count from the clock's arrival at a reference register inside the block. The check
# measures that arrival in the flat run of the same corner and sets reference_late for the setup budgets
# and reference_early for the hold budgets, as the flat timing takes them.

# logical layer
set link_inputs [get_ports ll_* -filter "direction == input"]
set link_outputs [get_ports ll_* -filter "direction == output"]
set_input_delay -clock clk_core -max [expr {450 + $::reference_late(clk_core)}] $link_inputs
set_input_delay -clock clk_core -min [expr {0 + $::reference_early(clk_core)}] $link_inputs
set_output_delay -clock clk_core -max [expr {400 - $::reference_late(clk_core)}] $link_outputs
set_output_delay -clock clk_core -min [expr {0 - $::reference_early(clk_core)}] $link_outputs

# resets and phase
set core_inputs [get_ports {rst_div_n rst_core_n}]
set core_outputs [get_ports div_phase*]
set_input_delay -clock clk_core -max [expr {450 + $::reference_late(clk_core)}] $core_inputs
set_input_delay -clock clk_core -min [expr {0 + $::reference_early(clk_core)}] $core_inputs
set_output_delay -clock clk_core -max [expr {400 - $::reference_late(clk_core)}] $core_outputs
set_output_delay -clock clk_core -min [expr {0 - $::reference_early(clk_core)}] $core_outputs

# fabric
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay -clock clk_div4 -max [expr {2000 + $::reference_late(clk_div4)}] $fabric_inputs
set_input_delay -clock clk_div4 -min [expr {0 + $::reference_early(clk_div4)}] $fabric_inputs
set_output_delay -clock clk_div4 -max [expr {2000 - $::reference_late(clk_div4)}] $fabric_outputs
set_output_delay -clock clk_div4 -min [expr {0 - $::reference_early(clk_div4)}] $fabric_outputs

# control port
set control_inputs [get_ports axil_* -filter "direction == input"]
set control_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay -clock clk_div2 -max [expr {900 + $::reference_late(clk_div2)}] $control_inputs
set_input_delay -clock clk_div2 -min [expr {0 + $::reference_early(clk_div2)}] $control_inputs
set_output_delay -clock clk_div2 -max [expr {900 - $::reference_late(clk_div2)}] $control_outputs
set_output_delay -clock clk_div2 -min [expr {0 - $::reference_early(clk_div2)}] $control_outputs
