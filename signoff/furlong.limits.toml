# furlong: the block, with sixteen furlong_tile partitions and nine SRAMs
kind = "block"
kit = "asap7"
cells = 26000                      # ceiling on the top's own cells, twice the estimate of 13,000

[limits]
ir_drop_pct = 1.5                  # the top's share of 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram_256x64 = 1.2

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets by interface
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "homography_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pixel_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Throughput at two query lanes per tile
[[goal]]
figure = "bench_match_cycles"
max = 4200

[[goal]]
figure = "bench_round_cycles"
max = 2400
