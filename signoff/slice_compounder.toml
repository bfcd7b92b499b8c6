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

# port budgets that the specification leaves to the design: the functional
# budgets kept in shift, the scan chains with half their clock's period
# outside, and the kit's port driver on clocks, resets and test controls
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "frame_sync"
modes = ["shift"]
input_ns = [0.0, 0.472]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/slice_compounder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_compounder_shift.sdc"]
