# Notornis-CMP live-slice compounder

The adaptive-weight live-slice compounder of a matrix-probe cardiac ultrasound
SoC, in ASAP7 at 1.06 GHz. It takes the beamformed samples of four steered
volume firings on a 64-bit AXI4-Stream input, renders four live planes of
256 x 256 pixels in four slice engines (one partition placed four times),
weights every firing by its coherence factor, and merges the planes into one
64-bit pixel stream. Software configures it over APB3. The specification is
`doc/plan.rst` with `doc/interface.rst`, the review of the plan is
`doc/design_review.rst`, and chip integration reads `doc/integration.rst`.

![routed top of revision A0: the four engines side by side along the north
edge, the band with its six SRAMs, the sample input and the merge along the
south](doc/images/slice_compounder_final.png)

The picture is revision A0's routed top (run T15, written by
`flow/final.tcl` and scaled down). The engine's own picture is
`doc/images/slice_engine_final.png`.

Status. Revision A0 is signed off at both levels, each in a run of its
own. The engine: `signoff run signoff/slice_engine.toml` ended `SIGNOFF
PASS` on the layout of run A0 (a whole run of 46 minutes at 8 threads, from
the checkout of b5f973e, on the engine built by `make engine` at b220e7e).
The top, built to GDS on A0's engine views (run T15: the top's flow of
9d1e6bf, with the final stage of acf6975): `signoff run
signoff/slice_compounder.toml` ended `SIGNOFF PASS` (30 checks) in a whole
run of 92 minutes at 8 threads from the checkout of d79a7ea. The two levels
were built and signed off in separate runs; one `make signoff` from a clean
build has not been run. The project's own checks on these layouts: the scan
shift simulation passes at both levels, flat timing across the hierarchy
passes in both modes at SS and FF (setup +1.7 ps, hold +0.4 ps), and the
floorplan check passes at the top (38 of 38) and misses the engine's
utilization (35 of 36). Open items are listed below. Revision B1 has its
RTL, model and bench patches, gate count, layer XOR and layout scripts, and
no layout yet.

## Targets and results

Timing is sign-off's (extracted parasitics, SS and FF, 5% OCV derates, the
specification's uncertainty) where the run column names `signoff`; other
rows name the flow stage or the project's own check that measured them.
Engine figures are of revision A0's engine layout (run A0, flow of
b220e7e); top figures are of run T15 (A0's top on A0's engine views).
`runs/README.rst` gives each run's commit.

| target | specification | measured | run |
|---|---|---|---|
| engine sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, every check of `signoff/slice_engine.toml` | `signoff` A0 |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, every check of `signoff/slice_compounder.toml` (30) | `signoff` T15 (whole run from d79a7ea) |
| engine setup at 943 ps | met at SS, TT, FF | met in func and shift at every corner, worst +1.7 ps (func, SS) | `signoff` A0 (`slack`) |
| engine hold | met at every corner | met in func and shift at every corner, worst +4.2 ps (FF) | `signoff` A0 (`slack`) |
| engine clock slew | 60 ps at TT | met, worst 46.2 ps | `signoff` A0 (`clocks`) |
| engine LVS, equivalence, RTL against netlist, crossings, DRC, routing | clean | pass | `signoff` A0 |
| engine gate-level simulation | bench passes on the netlists | pass | `signoff` A0 (`gatesim`) |
| static IR drop | 3% per rail (1.0% engine, 2.0% top) | engine 0.64% (4.45 mV) on the worse rail; top 1.59% (11.10 mV) on the worse rail at the 360 bump points of the grid as it stands |  `signoff` A0 and T15 (`ir`) |
| weight register paths (review R10) | room for a B1 clamp of 180 to 400 ps at SS | 790.2 ps of setup slack at worst (lane 1), against the clamp's 400 ps | `make weight-paths` on A0 |
| top setup at 943 ps | met at SS, TT, FF | met in func and shift at every corner, worst +14.6 ps (func, SS, `s_axis_tlast` into its port register) | `signoff` T15 (`slack`) |
| top hold | met at every corner | met in func and shift at every corner, worst +0.4 ps | `signoff` T15 (`slack`) |
| top clock and data slew | 60 ps on clocks at TT, the kit's 320 ps on data | met, worst clock pin 47.1 ps; no data pin over | `signoff` T15 (`clocks`, `electrical`) |
| top LVS, equivalence, crossings, routing, DRC | clean | pass (DRC on 404 of 2,016 windows, as sign-off draws them; 0 router markers) | `signoff` T15 |
| flat timing across the hierarchy | met | met in func and shift at SS and FF: setup +1.7 ps (func, SS, inside engine 1), hold +0.4 ps (FF); port budgets from the reference pins of the top's sign-off | `make flat-timing` on T15's sign-off netlists and SPEF |
| slice time | `slice_ns * lanes / 2 <= 124,000` | 123,247 ns at 2 lanes | `signoff` A0 (`bench`) |
| ready rule | ready falls at most 4 cycles after the last beat with a free slot | the bench judges the rule at every stall of every volume: 277 stalls in 10 volumes, none failed; `make ready-rule-bad` fails on ready four cycles late | bench of bd68e39 (`make bench`) |
| engine outline | 1.4:1 at 52% | 147.0 x 205.74 um (1.40:1); 55.2% after placement, 57.6% after the tree, repair and routing (without fill), over the check's 5 points | `check_floorplan.py` on A0's 3_place and 6_final, pending |
| top outline | 2:1, channels at most 12 um | 624 x 312 um (2:1), 10.0 um channels | `check_floorplan.py` on T15's 6_final |
| engine cells | about 80,000 at 2 lanes (first estimate 26,000) | 86,903 standard cells (without taps, fill and decap) routed; 3,556 hold buffers for 8,630 flops | A0 |
| SRAMs | 38 | 38 (8 per engine, 6 at the top) | RTL |
| SLVT share | at most 25% | 2.4% of the engine's and 1.1% of the top's standard cells (without taps, fill and decap) | `check_floorplan.py` on A0 and T15 |
| spare cells | about 2%, every cell within 30 um | engine 1,596 cells in 21 groups, 1.84% of its routed cells against the 2% asked, worst 25.72 um; top 410 cells in 41 groups, 2.45% of its routed cells, worst 28.39 um | `check_floorplan.py` on A0's and T15's 6_final, pending for the engine |
| scan | full scan, 8 engine chains, the top's own on each clock | engine 8 chains of 1,078 to 1,079 flops, all 8,630 scan flops on chains, shift simulation passes (1,207 cycles); top 40 chains (32 through the engines, 6 on `clk`, 2 on `apb_clk`), all 38,239 scan flops of the hierarchy on chains, shift simulation passes (1,208 cycles) | `make scan-sim-engine` on A0, `scan-sim-top` on T15 |
| four-state reset | no control output unknown after reset | passes (and fails on its broken-reset input) | `make xcheck`, `make xcheck-bad` |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.2% branches (engine's run of the top's bench); 99.4% lines, 99.0% branches at the top | `signoff` A0 (`coverage`), F4 |
| mutants | 85% of 30, 70% of 20 in control | engine 90% and 95% in control; top 86.7% and 100% in control | `signoff` A0 and T15 |
| power | (recorded) | engine 77.5 mW in the workload; top 348.3 mW with its four engines | `signoff` A0 and T15 (`power`) |
| engine size | `files.synth` at most 1.5 x 160,000 logic cells | 76,438 logic cells (79,142 synthesized) | `signoff` A0 (`size`) |

The engine's planned size is about 80,000 cells at two lanes, and its cell
limit is twice that, 160,000. The first estimate of 26,000 was corrected on
the synthesized full-size engine, which measured 70,800 to 80,090 cells over
runs S1 to N1. The datapath that the specification fixes bit for bit (nine
fraction multiplies, two 20-bit squares, the log, exponent and exp2 chain,
and the 28-bit product of each lane) needs about 20,000 cells a lane at
943 ps, the write buffer, coordinate generator and pipeline registers add
about 10,000 flops, and hold repair after the tree added about 10,000
buffers. The outlines are sized from the measured area at the specified
ratios and utilization. `LANES` stays at 2, because one lane cannot deliver
a pixel every 4 cycles. Its 16 bank reads a pixel use every cycle of its four
banks and leave none for writes, so each block's 64 write groups stall it,
4,096 cycles a slice against about 850 that the slice-time goal leaves at one
lane (`doc/plan.rst`, Size).

## RTL freeze

The RTL is frozen from the commit that declares it (its message says so).
On that RTL the top's bench passes, coverage at the top's bench is 99.4%
of lines and 99.1% of branches (run F1), the mutant draws pass at both
levels, the engine's gate-level simulation passes from four power-up states
(E2), and the
four-state reset check passes. The outlines measured on the placed
databases: engine die 147.0 x 205.74 um (core 144.83 x 203.58 um, 1.40:1),
top die 624.0 x 312.0 um (core 621.81 x 309.69 um, 2:1). From here on an
RTL change needs a reason from a report, a review or a failing test, named
in its commit. The synthesis change below is not an RTL change.

The RTL changes after freeze, each with its reason:

| file | change | reason |
|---|---|---|
| `rtl/output_merge.sv` | `m_axis_tready` drives one flop, and the output and skid registers become a two-entry buffer whose head entry drives the port (review row C1). Nothing changes at the port. | run T6's setup report: -68.8 ps at SS from `m_axis_tready` into the merge's skid register, 149 endpoints |

## Open items

Each miss of a `signoff` check stands in `signoff/pending` with its figure
and cause; the project's own targets that are not met stand there under keys
of their own (`targets:...`).

- The two levels were signed off in separate runs on separate builds (A0,
  T15); the whole `make signoff` from a clean build, which builds both and
  runs both sign-offs and the project's checks in one go, has not run.
- Engine utilization after routing is 57.6% against 52% and the check's 5
  points, and the spare share 1.84% against the 2% asked
  (`signoff/pending`). Placement alone is at 55.2%; the tree, 3,556 hold
  buffers and repair add the rest. Clocking the SRAMs ahead of their
  launching registers (run A3) removed 2,276 hold buffers but cost 26 ps of
  setup at global route, so it is off until the skew between the
  interpolator gate's copies is removed.
- The routed-database ECO stage (`5_3_eco`: `flow/extract.tcl`,
  `flow/eco.tcl`, then the held route `flow/eco_hold.py`,
  `flow/eco_route_held.tcl`, `flow/eco_splice.py`) is part of `make`
  between detailed routing and the final stage. By default it repairs only
  what sign-off would fail, so on A0's engine and on T15's top it copied
  the routed database unchanged. The held route makes every kept net
  special wiring in a DEF, routes only the changed nets on it and copies
  their wires back, so every kept net keeps its wire entry for entry
  (`tests/eco/held_check.py` checks both conversions on A0's engine). On
  A0's routed engine with four hold buffers (run X6h) it routed 8 nets in
  637 s at 6.9 GB, against 4,636 s and 29 GB for the router's incremental
  passes (X6n4, which failed on 2 markers and took up 264 kept nets), and
  failed as it must on one M2 short between a new net and a held clock
  net. With that net routed again in the recipe's second attempt (X6h2)
  it routed 9 nets with no marker (130 s of routing, 5.3 GB, the whole
  target about 19 minutes) and wrote the first ECO'd engine: hold at FF
  +4.2 to +6.7 ps, setup unchanged. `nets_rerouted` is in
  `reports/5_3_eco.rpt`. On it `signoff --only slack,routing` passes
  `slack` (setup +1.7 ps, hold +6.3 ps) and fails `routing` on one M2
  corner spacing between the rerouted clock net and a held net, so no
  ECO'd engine is signed off (`runs/eco_stage.rst`).
- Revision B1 has its RTL, model and bench patches (`eco/`), its gate count,
  the layer XOR script and its layout scripts (`flow/b1_map.py`,
  `flow/b1_eco.tcl`, targets `b1-engine` and `b1-top`). On A0's final
  engine the mapper puts the weight clamp on 28 spare gates (14 a lane)
  against the limit of 30 an instance; B1's edits and route on the routed
  engine, its GDS and views, the top's B1 layout and B1's sign-off have not
  run (`runs/b1_phys.rst`).
- Design review row R14 (B1's layout) is open; R11 (the top's drop) is
  judged on T15 (`ir`).
- Mutant survivors are argued from the RTL in `runs/mutants_first.rst`;
  only engine draw 90 is proved (k-induction on a copy).

## Tools

The project needs the installed OpenROAD, OpenSTA, Yosys (with `read_slang`),
Verilator, Icarus Verilog, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts read where it lies (`/opt/orfs/flow/platforms/asap7`),
and the machine's `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` is signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them (about 22 minutes on 15 cores) |
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make bench` | the bench on RTL with Verilator, each run timed |
| `make function` | `signoff` function checks at the top |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make signoff` | both levels to GDS, the sign-off command's whole run on each, and the project's own checks on the same layouts (scan shift, flat timing, floorplan on the final databases, four-state reset), one line a check (`scripts/signoff_all.sh`) |
| `make check-floorplan-final`, `check-floorplan-top-final` | the floorplan, scan and spare check on each level's final database |
| `make engine`, `make top` | the flow to GDS and the hand-off views at each level (engine first) |
| `make engine-place`, `make top-place` | the flow through detailed placement, with reports and pictures |
| `make engine-grt`, `make top-grt` | the flow through global routing and its repair |
| `make build/LEVEL/5_3_eco.odb` | the routed-database ECO stage alone (`ECO_MAX_HOLD_BUFFERS`, `ECO_HOLD_MARGIN`, `ECO_EXTRA_NETS`, `ECO_CLOCK_SLEW` in `flow/flow.mk`); `make engine` runs it with no option |
| `make check-floorplan`, `check-floorplan-top` | a placed level against the floorplan, scan and spare-cell targets |
| `make check-floorplan-bad` | the same check on two bad inputs, which it must reject |
| `make scan-sim-engine`, `scan-sim-top`, `scan-sim-bad` | scan shift simulation of the final netlists through every chain, and its bad inputs |
| `make flat-timing`, `flat-timing-bad`, `flat-timing-reference-bad` | flat timing across the hierarchy in OpenSTA, every mode at SS and FF, with the port budgets from the top's sign-off reference pins; its bad inputs (a late derate, a second reference pin) |
| `make ready-rule-bad` | the bench on a copy of the RTL whose ready reaches the port four cycles late, which must fail on the ready rule alone |
| `make b1-tree`, `b1-bench`, `b1-bench-bad`, `b1-gates`, `b1-gates-bad`, `xor`, `xor-self`, `xor-bad` | revision B1: the patched copy, its bench and bad inputs, the gates each change adds, and the layer XOR through M1 |
| `make b1-engine`, `b1-top`, `b1-map-bad` | revision B1's layout of each level from A0's final database (the clamp and the flag mapped onto spare gates, the touched nets routed again), and the mapper's failure on a gate limit of 10 |
| `make weight-paths`, `weight-paths-bad` | setup slack of the engine's weight register paths against a B1 clamp's 400 ps (review row R10), and its bad input |
| `make handoff`, `handoff-b1`, `handoff-bad` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, a MANIFEST of sha256 sums) for A0 and B1 in `build/handoff/`, and the copy's failure on a missing view; `doc/integration.rst` tells chip integration how to use them |
| `make bumps` | the top's supply feed points for sign-off's drop analysis (`signoff/slice_compounder.bumps.toml`) |

The views of a level are in `build/LEVEL/`: `6_final.gds`, `6_final.lef`,
`6_final.v`, `6_final.spef`, `6_final_SS.lib`, `6_final_TT.lib` and
`6_final_FF.lib`; the SDC by mode is `constraints/LEVEL_MODE.sdc`.

`make test` is the test command. It runs the model's self-check, the vector
check, `signoff --only lock,design,bench,coverage,mutants` at both levels, the
engine through global placement with its landing checks, `signoff --early` at
both levels, and the floorplan check with its bad-input case. Steps that do
not depend on each other run side by side with fixed thread counts that add
up to 15 cores (`runs/ci.rst`). Each step keeps its log in `build/ci/`, and
the run ends with a line `N passed, M failed`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the SRAM model |
| `model/` | bit-accurate reference model and vector generator |
| `tests/cases/` | vectors written by the model, and the floorplan check's bad input |
| `tests/xcheck/` | the four-state reset check |
| `scripts/` | the project's own checks (floorplan and spares, scan simulation, flat timing) and the bump generator |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, scan, spare cells, placement, clock tree, routing and view stages |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
