# Metaltail-MFIT limits of the three-lane derivative (LANES = 3) at 1.11 GHz
# The block's function, clocks, modes, port budgets, SRAMs, pin edge and pin
# order (signoff/mfit.limits.toml), with three residual lanes, so that a tile
# row retires in at most 1,200 cycles. Its outline is its own: 1.6 times as
# wide as tall at a starting utilization of 63%, fixed at the derivative's RTL
# freeze and never grown. The cell ceiling is twice the estimate of about
# 115,000 cells at three lanes.
kind = "block"
kit = "asap7"
cells = 230000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.5 }

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.010, 0.027]

# Register port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Vector link from the matcher
[[timing.port]]
name = ["vec_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Parameter link to the warper
[[timing.port]]
name = ["par_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: 1,800 cycles a tile row at two lanes, scaling with the lane count
[[goal]]
figure = "lane_cycles_per_row"
value = "bench_row_cycles * bench_lanes"
max = 3600

# Three lanes, read from the block's build register by the bench
[[goal]]
figure = "bench_lanes"
min = 3
max = 3

# Parameters back in the lanes within 500 cycles, over every run
[[goal]]
figure = "bench_max_param_latency"
max = 500
