include = "signoff/agu_slice.limits.toml"
design = "designs/agu_slice.json"

# The routed database and GDS of flow/run_agu_slice.sh finish and eco
[files]
synth = "build/agu_slice/results/1_2_yosys.v"
odb = "build/agu_slice/results/6_final.odb"
gds = "build/agu_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/agu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/agu_slice_shift.sdc"]

# Slice port budgets, derived from the top's timing by
# scripts/port_budgets.sh (doc/budgets.rst; estimates from the tree databases
# of top run 9 and slice run I, widened where the routed slice run N and top
# run 20, slice run P and top run 23, and slice run P and top run 24 (the
# configuration inputs), take more). Each entry names the share of the period
# that the top takes outside the slice, -min first and -max second, and the
# SDC's figures are the same. Where the early figure is negative, the top
# changes an input, or needs an output held, before the slice's registers
# see the edge.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [9, 60]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_pct = [-1, 50]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_pct = [-1, 45]

[[timing.port]]
name = ["sc_valid", "sc_bank*", "sc_row*", "sc_tag*"]
modes = ["func"]
input_pct = [-1, 34]

[[timing.port]]
name = ["sc_ret_*"]
modes = ["func"]
output_pct = [-6, 26]

[[timing.port]]
name = ["ex_*"]
modes = ["func"]
input_pct = [4, 40]

[[timing.port]]
name = ["dr_*"]
modes = ["func"]
input_pct = [3, 48]
output_pct = [-2, 51]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [8, 57]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_pct = [-2, 36]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 63]
output_pct = [0, 62]

# The rest, scan ports in func and functional ports in shift, keep the first
# guess of 65%; nothing captures them in that mode.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# the testbench around the slice holds the PLL
[[macro]]
name = "core_pll"
model = ["views/core_pll/core_pll_model.sv"]

# Scan chains are stitched after placement; the RTL declares the ports and
# ties scan_out low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
