# DTS sign-off configuration

include = "signoff/dts.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dts/1_synth.v"
odb = "build/dts/6_final.odb"
gds = "build/dts/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dts_shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]
