include = "signoff/slice_compounder.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the hardened engine; its views come from its own placed or routed database
[[macro]]
name = "slice_engine"

[files]
synth = "build/slice_compounder/1_synth.v"
odb = "build/slice_compounder/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/slice_compounder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_compounder_shift.sdc"]
