# Penwortham-RTR torus router: the specification's limits
kind = "block"
kit = "asap7"

# About 50,000 cells are estimated. Synthesis settings alone move the count
# by half, so the size check's base is twice the estimate.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 5.0 }

[timing]
max_delay_ns = 1.25

# Clocks, by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# Port budgets in functional mode, by edge
[[timing.port]]
name = ["xp_*", "xm_*", "yp_*", "ym_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["zp_*", "zm_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["mu0_*", "mu1_*"]
modes = ["func"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: every port against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput and head-flit latency from the testbench
[[goal]]
figure = "bench_flits_in_per_cycle"
min = 8.0

[[goal]]
figure = "bench_flits_out_per_cycle"
min = 8.0

[[goal]]
figure = "bench_head_latency_cycles"
max = 8

# Destinations that change with every packet, every output offered one flit a cycle
[[goal]]
figure = "bench_shuffle_flits_in_per_cycle"
min = 8.0

[[goal]]
figure = "bench_shuffle_flits_out_per_cycle"
min = 8.0

# Outline: die 1.5:1 east-west around a core at 44% of the frozen, scan-inserted
# netlist (cells 11,289.7 um2 and banks 2,247.2 um2), its core height rounded
# up to whole row pairs: 225.99 x 150.66 um
[[goal]]
figure = "die_area_um2"
max = 34048
