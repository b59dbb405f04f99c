include = "signoff/agu_slice.limits.toml"
design = "designs/agu_slice.json"

# The flow stops at placement for now; the routed database and GDS paths
# are the ones the routing stages will write.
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

# Slice port budgets: every slice port is registered at the pin edge, so the
# top keeps 65% of the period for its launch or capture register and the
# wire across the spine, and the slice the rest.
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
