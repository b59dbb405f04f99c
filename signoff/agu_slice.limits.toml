# agu_slice: the specification's limits for the gather slice partition
kind = "block"
kit = "asap7"

# planned size 24,000 cells; ceiling at twice that
cells = 48000

[limits]
# VDD drop budget of 3% split: 1% inside the slice, 2% in the top grid
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_256x32 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
