# bootes_agu: the specification's limits for the top level
kind = "block"
kit = "asap7"

# planned size 16,000 cells of its own; ceiling at twice that
cells = 32000

[limits]
# VDD: 2% of the 3% budget (the slice holds 1%); VDDPLL: 2%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
core_pll = 3.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func", "shift"]
period_ns = 7.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, as shares of the period of each delay's clock
[[timing.port]]
name = ["noc_wr_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["tok_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["wt_in*", "wt_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained gather rate on the irregular-list workload
[[goal]]
figure = "bench_sustained_blocks_per_cycle"
min = 3.5
