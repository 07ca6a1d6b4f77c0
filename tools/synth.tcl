set results $env(SYNTH_RESULTS)
file mkdir $results

# libraries, slow corner, cells first so that times are in ps
foreach lib $env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_CELL_LEFS) {
    read_lef $lef
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the scan pass swaps for SDFH.
# scan flops, the asynchronous flop and the tiny cells the router dislikes stay out as well.
# clock gates are inferred from the RVT ICGs only, so the gates take no SLVT share.
set_dont_use {*DFFHQx4_* *DFFASRHQN* *SDF* *ICG*DC_* *ICG*_L *ICG*_SL *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $env(SYNTH_THREADS)

# registers pair by name with the RTL for the rtl check and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# gatesyn only warns on an SDC command that fails, so a clock lost to a missing mux stops the run here
foreach clock {clk_core clk_div2 clk_div4} {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        error "synthesis: clock $clock is not defined by $env(SYNTH_SDC)"
    }
}

# clock gates on the registers' own load enables, for groups of four bits or more
set_clock_gating -min_bits 4

synthesize -effort medium -stages $results/stages

report_results > $results/results.txt
report_cell_usage > $results/cell_usage.txt
report_design_area > $results/area.txt
report_checks -group_path_count 5 > $results/checks.txt
write_netlist $results/moonstone_tl.v
