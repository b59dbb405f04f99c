include = "signoff/agu_slice.limits.toml"
design = "designs/agu_slice.json"

[files]
synth = "build/agu_slice/1_2_yosys.v"
odb = "build/agu_slice/6_final.odb"
gds = "build/agu_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# the bench around the slice holds the PLL
[[macro]]
name = "core_pll"
model = ["views/core_pll/core_pll_model.sv"]
