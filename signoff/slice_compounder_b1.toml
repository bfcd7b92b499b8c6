include = ["signoff/slice_compounder.limits.toml", "signoff/slice_compounder.bumps.toml",
  "$build/slice_compounder_b1/6_final_frozen.toml"]
design = "design.json"

# revision B1 of the top: a metal-only ECO on A0's final database
# (eco/b1.mk, flow/b1_map.py, flow/b1_eco.tcl) that reads the B1 engine's
# views. It runs from a copy of the checkout with eco/b1_rtl.patch applied
# (make b1-tree), so that the RTL is B1's. build is the copy's link to the
# checkout's build folder.
[vars]
build = "build"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the hardened B1 engine: its abstract, layout and one timing view a corner,
# each written from its database after the ECO, and its sign-off run
[[macro]]
name = "slice_engine"
lef = "$build/slice_engine_b1/6_final.lef"
gds = "$build/slice_engine_b1/6_final.gds"
lib = { slow = "$build/slice_engine_b1/6_final_SS.lib", typical = "$build/slice_engine_b1/6_final_TT.lib", fast = "$build/slice_engine_b1/6_final_FF.lib" }
# the B1 engine's whole run, in the folder that make signoff gives it: A0's
# run of the engine is on another GDS and RTL
report = "$build/signoff/slice_engine_b1_full/report.json"

# B1's RTL synthesized with the flow's settings, against which equivalence
# proves the ECO's netlist
[files]
synth = "$build/slice_compounder_b1/1_synth.v"
odb = "$build/slice_compounder_b1/6_final.odb"
gds = "$build/slice_compounder_b1/6_final.gds"

# metal-only: every cell of A0 in its place, the trees, ports, pins, pin
# order and outline as they were, and V0 and M1 unchanged. Every M1 pin
# that B1 wires keeps A0's V1 via, or takes a new one whose M1 enclosure
# lies inside the pin (flow/eco_landing.py), so M1 itself is unchanged, and
# the layer XOR of A0 and B1 through M1 (make xor) judges that. The
# comparison counts a V1 via as an M1 shape of its net, so a net whose vias
# changed hands is listed, with its reason, in 6_final_frozen.toml, which
# flow/eco_frozen.py takes from the two layouts. The netlist and its logic
# change by design, so they are not kept.
[frozen]
start = "$build/slice_compounder/6_final.odb"
keep = ["placement", "clock_tree", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V0"]
reason = "revision B1 is a metal-only respin: its new logic uses placed spare cells, wired above M1; a net listed took over A0's V1 via on a pin that changed nets, handed one over, or took a new via inside a spare's M1 pin"

# scan is inserted in the layout: the top's own chains are stitched after
# synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis"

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

# clock domain crossings (doc/plan.rst, Clocks and resets): the register
# request and acknowledge toggles cross through two-flop synchronizers, the
# request's address, write flag and data and the read snapshot are held
# while the toggle crosses, and both resets are asserted at once and
# released through their own synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.ack"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_wdata", "u_regs.req_index", "u_regs.req_write"]
reason = "held by the APB side from the request toggle until the acknowledge returns; the core reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read snapshot held by the core from the synchronized request until the acknowledge; the APB side reads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "asynchronous resets, asserted at once and released through reset synchronizers"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer at psel in its idle state, so that a setup phase that fell in its own reset is still answered, and the access phase adds nothing it reads"

[[mode]]
name = "func"
sdc = ["constraints/slice_compounder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_compounder_shift.sdc"]
