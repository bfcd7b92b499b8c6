include = ["signoff/slice_engine.limits.toml", "$build/slice_engine_b1/6_final_frozen.toml"]
design = "designs/slice_engine.json"

# revision B1 of the engine: a metal-only ECO on A0's final database
# (eco/b1.mk, flow/b1_map.py, flow/b1_eco.tcl). It runs from a copy of the
# checkout with eco/b1_rtl.patch applied (make b1-tree), so that the RTL is
# B1's. build is the copy's link to the checkout's build folder, so that
# the layouts lie inside the project and the run records their hashes,
# which the top's levels check compares.
[vars]
build = "build"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# B1's RTL synthesized with the flow's settings, against which equivalence
# proves the ECO's netlist
[files]
synth = "$build/slice_engine_b1/1_synth.v"
odb = "$build/slice_engine_b1/6_final.odb"
gds = "$build/slice_engine_b1/6_final.gds"

# metal-only: every cell of A0 in its place, the tree, ports, pins, pin
# order and outline as they were, and V0 and M1 unchanged. Every M1 pin
# that B1 wires keeps A0's V1 via, or takes a new one whose M1 enclosure
# lies inside the pin (flow/eco_landing.py), so M1 itself is unchanged, and
# the layer XOR of A0 and B1 through M1 (make xor) judges that. The
# comparison counts a V1 via as an M1 shape of its net, so a net whose vias
# changed hands is listed, with its reason, in 6_final_frozen.toml, which
# flow/eco_frozen.py takes from the two layouts. The netlist and its logic
# change by design, so they are not kept.
[frozen]
start = "$build/slice_engine/6_final.odb"
keep = ["placement", "clock_tree", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V0"]
reason = "revision B1 is a metal-only respin: its new logic uses placed spare cells, wired above M1; a net listed took over A0's V1 via on a pin that changed nets, handed one over, or took a new via inside a spare's M1 pin"

# scan is inserted in the layout: every flop but none of a reset
# synchronizer becomes a scan flop, chained from scan_in to scan_out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis"

# the engine's own port budgets: the top registers every signal that faces an
# engine pin, and each side of such a path takes half the period
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/slice_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_engine_shift.sdc"]
