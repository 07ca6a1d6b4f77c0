# limits of the specification for moonstone_tl
kind = "block"
kit = "asap7"
# planned size: about 50,000 cells, held here at twice that as a ceiling on synthesis
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 3.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# clocks: setup uncertainty 3% of each period, hold uncertainty 10 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets by interface
[[timing.port]]
name = ["ll_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# clock, reset and phase pins on clk_core
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput from the testbench's workload
[[goal]]
figure = "bench_tx_cycles_per_packet_256"
max = 16.25

[[goal]]
figure = "bench_rx_cycles_per_packet_256"
max = 16.25

[[goal]]
figure = "bench_tx_cycles_per_packet_short"
max = 1.0

[[goal]]
figure = "bench_rx_cycles_per_packet_short"
max = 1.0

# outline fixed at RTL freeze: 56% utilization, 1.3:1, core 188.136 x 244.620 um in a die of 190.296 x 246.780 um
[[goal]]
figure = "die_area_um2"
max = 46962
