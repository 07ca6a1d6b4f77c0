# floorplan
set utilization 0.3219
set aspect_ratio 1.3
# core outline fixed at RTL freeze, from the frozen netlist at the utilization and ratio above
set core_width 167.994
set core_height 218.430
set die_margin 1.08
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo 1.08
set row_min_width 14.0

# macros
set bank_master fakeram_256x128
set queue_master fakeregfile_128x64
set west_band 30.0
set pair_channel 17.28
set clock_gap 17.28
set macro_halo 1.08
# the macros' pins are on M4
set pin_track_pitch 0.048

# pins
set fabric_layers {M4 M6}
set east_layers {M4 M6}
set south_layers {M5 M7}

# power grid
set m5_pitch 5.4
set m6_pitch 5.4
set m6_bank_pitch 10.8
set m7_pitch 10.8

# scan
set scan_chains 16
set scan_strip 5.4

# placement
# the tiny x1p and xp cells crowd pin access, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_* *DFFASRHQN* *ICG*}
set place_density 0.62
# setup repair at placement aims above zero, because the tree and routing take some back
set place_setup_margin 20
set port_buffer_cell BUFx2_ASAP7_75t_R
set threads $::env(FLOW_THREADS)

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree
# clock wires are estimated on M5, whose resistance is far below the platform's default for clocks
set cts_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size 20
set cts_cluster_diameter 60
# skew within a tree, half the specification's 80 ps, the rest for routing and the fast corner
set cts_max_skew 40
set cts_dividers_on_root 1
set cts_gate_master ICGx4_ASAP7_75t_SL
set cts_fast_gates *.u_icg
set cts_mux_master AO22x2_ASAP7_75t_SL
set cts_divider_master DFFHQNx3_ASAP7_75t_SL
# core registers at the crossings are delayed to within this of the divided tree's mean arrival,
# which leaves 18 ps of the specification's 80 ps for routing, and keeps a register that needs two
# buffers under the 350 ps insertion limit
set cts_crossing_skew 62
set cts_crossing_rounds 3
set cts_skew_buffer BUFx2_ASAP7_75t_SL
set macro_clock_pins {clk rclk wclk}
set cts_macro_buffer BUFx4_ASAP7_75t_SL
set cts_setup_margin 10
# hold is repaired at the slow corner only, so it keeps a margin for the fast one
set cts_hold_margin 20

# hold at the fast corner, after the tree
set fast_hold_margin 10

# global route
set route_layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.3 M6 0.3 M7 0.3}
# setup repair on global routes keeps a little for detailed routing
set grt_setup_margin 10

# detailed route
set route_time_limit 5400
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# repair on the routed design
set eco_rounds 3
set eco_hold_margin 5
# a top's flat timing reads hold a few ps worse than the block alone, so the fast corner keeps
# about 10 ps in both modes
set eco_fast_hold_margin 12
set eco_shift_hold_margin 12
