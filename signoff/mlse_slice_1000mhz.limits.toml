# mlse_slice_1000mhz: top level of the MLSE detector slice, 1000 MHz grade, revision A and B

kind = "block"
kit = "asap7"
cells = 18000                      # twice the top's own estimate of 9,000

[timing]
max_delay_ns = 1.0                 # asynchronous reset inputs into their synchronizers

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode: the neighbours' delays as at 800 MHz
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets, scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each partition has 1%

# The top holds no memory of its own; each partition's power, its memories
# included, is taken from the partition's own run.

# Outline: partitions at 50% utilization (a group's 4,024 um2 and the window
# former's 4,950 um2 of cells, taps and macros after routing need 8,050 and
# 9,900 um2 of core), channels of at most 12 um and the top's strips give
# 249 x 226 um, 56,300 um2; the bound allows about 1% for rounding to rows
# and tracks. Revision B's outline is 92% of revision A's height.
[[goal]]
figure = "die_area_um2"
max = 57000

# Throughput and latency
[[goal]]
figure = "bench_lane_decisions_per_kcycle"
min = 6000

[[goal]]
figure = "bench_max_latency_cycles"
max = 300

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
