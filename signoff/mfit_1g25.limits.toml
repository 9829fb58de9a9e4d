# Metaltail-MFIT limits of the 1.25 GHz speed grade (800 ps)
# The same block, function, outline, pins and pin order as the 1.11 GHz grade
# (signoff/mfit.limits.toml), so that a chip can take either grade. Every
# other limit is the 1.11 GHz grade's, the port budgets in ps included. The
# SRAM power for IR analysis scales with the clock (2.0 and 3.5 mW at
# 1.11 GHz). Release 1.3 adds a ceiling on the power over the bench's
# workload at TT.
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.25, fakeram_256x128 = 3.94 }

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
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

# Parameters back in the lanes within 500 cycles, over every run
[[goal]]
figure = "bench_max_param_latency"
max = 500

# The outline of the 1.11 GHz grade, never grown: die 241.920 x 151.200 um
[[goal]]
figure = "die_area_um2"
max = 36578.4

# Power recovery: the power over the bench's workload at TT, SRAM abstracts
# included, at most three quarters of release 1.2's 89.34 mW
[[goal]]
figure = "power_mw"
max = 67.0
