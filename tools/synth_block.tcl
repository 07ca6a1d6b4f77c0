set results $env(BLOCK_RESULTS)
file mkdir $results

# libraries, cells first as in synth.tcl
foreach lib $env(BLOCK_LIBS) {
    read_liberty $lib
}

set_dont_use {*DFFHQx4_* *DFFASRHQN* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $env(BLOCK_THREADS)

# registers keep their RTL names, which the proof's relation is written in
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $env(BLOCK_TOP) {*}$env(BLOCK_RTL)
synthesize -effort medium -stages $results/stages
write_netlist $results/net.v
