include = "signoff/bootes_agu.limits.toml"
design = "designs/bootes_agu.json"

# The routed database and GDS of flow/run_bootes_agu.sh finish
[files]
synth = "build/bootes_agu/results/1_2_yosys.v"
odb = "build/bootes_agu/results/6_final.odb"
gds = "build/bootes_agu/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/bootes_agu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bootes_agu_shift.sdc"]

# The forwarded core clock is timed like core_clk in func, and follows
# scan_clk through the clock mux in shift.
[[timing.clock]]
name = ["core_clk_out"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { SS = "views/core_pll/core_pll_ss.lib", TT = "views/core_pll/core_pll_tt.lib", FF = "views/core_pll/core_pll_ff.lib" }
model = ["views/core_pll/core_pll_model.sv"]

[[macro]]
name = "agu_slice"
lef = "build/agu_slice/views/agu_slice.lef"
gds = "build/agu_slice/results/6_final.gds"
lib = { slow = "build/agu_slice/views/agu_slice_slow.lib", typical = "build/agu_slice/views/agu_slice_typical.lib", fast = "build/agu_slice/views/agu_slice_fast.lib" }

# Scan chains are stitched after placement; the RTL declares the ports and
# ties scan_out low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
