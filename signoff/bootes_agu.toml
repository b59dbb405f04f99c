include = "signoff/bootes_agu.limits.toml"
design = "designs/bootes_agu.json"

[files]
synth = "build/bootes_agu/1_2_yosys.v"
odb = "build/bootes_agu/6_final.odb"
gds = "build/bootes_agu/6_final.gds"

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
lef = "build/agu_slice/agu_slice.lef"
gds = "build/agu_slice/6_final.gds"
lib = { SS = "build/agu_slice/agu_slice_SS.lib", TT = "build/agu_slice/agu_slice_TT.lib", FF = "build/agu_slice/agu_slice_FF.lib" }
