# Notornis-CMP live-slice compounder

The adaptive-weight live-slice compounder of a matrix-probe cardiac ultrasound
SoC, in ASAP7 at 1.06 GHz. It takes the beamformed samples of four steered
volume firings on a 64-bit AXI4-Stream input, renders four live planes of
256 x 256 pixels in four slice engines (one partition placed four times),
weights every firing by its coherence factor, and merges the planes into one
64-bit pixel stream. Software configures it over APB3. The specification is
`doc/plan.rst` with `doc/interface.rst`, and the review of the plan is
`doc/design_review.rst`.

![routed engine: eight SRAMs in two groups along the north edge, the logic
in the south half](doc/images/slice_engine_final.png)

The picture is the routed engine (`make engine`, written by `flow/final.tcl`
and scaled down). The design is **not signed off**. This is the first full
pass: the engine has been taken to GDS and through a whole `signoff` run
(E1 in `runs/README.rst`). That run ended `SIGNOFF FAIL`: its misses were
written to `signoff/pending` from its results while it ran, and the run was
not repeated with the list. The top level has been placed, given its clock tree and
globally routed on views of the engine written before the engine's detailed
routing (run T5); its detailed routing, GDS and `signoff` run were not
finished in this pass.

RTL freeze is not declared yet. Coverage passes (99.4% of lines, 99.0% of
branches at the top's bench), but the gate-level simulation of run E1 calls
for one more RTL change: the RTL assertions must start checking only once
reset has reached them (see the open items). Freeze follows once that change
has passed the bench, the mutants and the gate-level simulation.

## Targets and results

Timing is sign-off's (extracted parasitics, SS and FF, 5% OCV derates, the
specification's uncertainty) where the run column names `signoff`; other
rows name the flow stage that measured them.

| target | specification | measured | run |
|---|---|---|---|
| engine setup at 943 ps | met at SS, TT, FF | met in func and shift at every corner, worst +12.1 ps (func, SS) | `signoff` E1 (`slack`) |
| engine hold | met at every corner | 3 of 17,864 endpoints miss by up to 2.9 ps at FF, all scan shift paths (QN to SI) | `signoff` E1 (`slack`), pending |
| engine clock slew | 60 ps at TT | one pin over: a spare flop's clock at 110.5 ps | `signoff` E1 (`clocks`), pending |
| engine LVS, equivalence, crossings | clean | pass | `signoff` E1 |
| engine gate-level simulation | bench passes on the netlists | fails at the first clock edge from random and all-ones power-up states (an RTL assertion of the top, not the netlist) | `signoff` E1 (`gatesim`), pending |
| top timing | met at every corner | setup -2.0 ps, hold -28.6 ps after global-route repair (flow estimate) | T5, `flow/global_route.tcl` |
| slice time | `slice_ns * lanes / 2 <= 124,000` | 123,247 ns at 2 lanes | `signoff --only bench`, workload run |
| engine outline | 1.4:1 at 52% | 147.0 x 205.74 um; 55.1% after placement, 59.7% after the tree, repair and routing (without fill) | `make check-floorplan` on 3_place and 6_final |
| top outline | 2:1, channels at most 12 um | 624 x 312 um, 10 um channels | `make check-floorplan-top` (placement) |
| engine cells | about 26,000 | 95,936 routed (9,967 hold buffers after the tree) | E1 |
| SRAMs | 38 | 38 (8 per engine, 6 at the top) | RTL |
| SLVT share | at most 25% | 1.2% of the engine's cells | `check_floorplan.py` on 6_final |
| spare cells | about 2%, every cell within 30 um | engine 1,617 cells in 21 groups, 1.69% of its routed instances, worst 25.4 um; top 410 cells in 41 groups, about 3.2% | `check_floorplan.py` on 6_final; T5 placement log |
| scan | full scan, 8 engine chains, the top's own on each clock | engine 8 chains of 1,078 to 1,079 flops, all 8,630 scan flops on chains, shift simulation passes | `make scan-sim-engine` on 6_final.v |
| routing | no violation | engine: 4 router markers (M4 spacing at the rdata[0] pins of the lower SRAMs) | `flow/detail_route.tcl` |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.2% branches (engine's run of the top's bench) | `signoff` E1 (`coverage`) |
| mutants | 85% of 30, 70% of 20 in control | engine 86.7% and 95% (E1); top 26 of 30 and 19 of 20 (M5) | `signoff` E1; runs/mutants_first.rst |
| static IR drop | 3% per rail (1.0% engine, 2.0% top) | engine 1.10% (VDD) and 1.06% (VSS), open; top not run | `signoff` E1 (`ir`), pending |
| engine power | (recorded) | 78.2 mW in the workload, 44.3 mW of it the SRAMs at 2.5 mW each plus Liberty | `signoff` E1 (`power`) |
| engine size | `files.synth` at most 1.5 x 52,000 logic cells | 77,386 logic cells | `signoff` E1 (`size`) |

The engine is about three and a half times the planned 26,000 cells. The
datapath that the specification fixes bit for bit (nine fraction multiplies,
two 20-bit squares, the log, exponent and exp2 chain, and the 28-bit product
of each lane) needs about 20,000 cells a lane at 943 ps, the write buffer,
coordinate generator and pipeline registers add about 10,000 flops, and hold
repair after the tree added about 10,000 buffers. The outlines are sized from
the measured area at the specified ratios and utilization rather than from
the estimate. `LANES` stays at 2: one lane halves the cell count but cannot
share bank reads with a partner, and its write stalls break the slice-time
goal on full-width rows.

## Open items

Each miss of a `signoff` check stands in `signoff/pending` with its figure
and cause; the project's own targets that are not met stand there under keys
of their own (`NAME:own:...`).

- Engine hold: three scan shift paths miss by up to 2.9 ps at FF, between
  flops on clock branches about 100 ps apart. The fix is an ECO stage on the
  routed database (hold buffers on those paths), not written yet.
- Engine clock slew: one spare flop's clock pin at 110.5 ps. The same ECO
  can buffer it.
- Gate-level simulation: the RTL's assertions (for example in
  `row_buffers.sv`) check state at the first clock edge, before the reset
  has reached them from a random or all-ones power-up state. The fix is to
  enable each module's checks from its first reset cycle on. The netlists
  are not at fault: the synthesized and the final netlist fail the same way
  at the same time.
- Engine utilization after routing is 59.7% against 52%, and its routed
  instance count grew to 95,936, so the spare share fell to 1.69%.
- The engine's router left 4 spacing markers on M4 where the lower SRAMs'
  `rdata[0]` pins lie next to the upper SRAMs of the same column; a gap
  between stacked SRAMs in the floorplan is the fix.
- The top's spare groups take about 3.2% of its instances: covering its
  105 um band within reach needs about 40 groups, and the least mix is ten
  cells.
- The top's clock tree is about 860 ps deep at SS, because the tree builder
  balances its registers to the engines' pins plus their longest insertion
  delay; its 5% derates then leave the sample input's port registers with
  about 100 ps between hold and setup (runs/clock_tree.rst). The top was
  globally routed with setup -2.0 ps and hold -28.6 ps on estimates.
- The top's detailed routing, GDS, views and `signoff` run, the scan shift
  simulation of the top, the flat timing across the hierarchy and the top's
  drop analysis with the bump feed points (review row R11) have not been
  done. The top was placed on engine views written from the engine's
  global-routed database, not its final one.
- Design review rows R10 (slack of the weight register paths) and R14 need
  revision B1; R11 needs the top's `signoff` run.
- Revision B1 (metal-only respin) has not started.

## Tools

The project needs the installed OpenROAD, OpenSTA, Yosys (with `read_slang`),
Verilator, Icarus Verilog, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts read where it lies (`/opt/orfs/flow/platforms/asap7`),
and the machine's `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` is signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them (about 50 minutes) |
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make bench` | the bench on RTL with Verilator, each run timed |
| `make function` | `signoff` function checks at the top |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make engine`, `make top` | the flow to GDS and the hand-off views at each level (engine first) |
| `make engine-place`, `make top-place` | the flow through detailed placement, with reports and pictures |
| `make engine-grt`, `make top-grt` | the flow through global routing and its repair |
| `make check-floorplan`, `check-floorplan-top` | a placed level against the floorplan, scan and spare-cell targets |
| `make check-floorplan-bad` | the same check on two bad inputs, which it must reject |
| `make scan-sim-engine`, `scan-sim-top`, `scan-sim-bad` | scan shift simulation of the final netlists through every chain, and its bad inputs |
| `make flat-timing`, `flat-timing-bad` | flat timing across the hierarchy in OpenSTA, every mode at SS and FF, and its bad input |
| `make bumps` | the top's supply feed points for sign-off's drop analysis (`signoff/slice_compounder.bumps.toml`) |

The views of a level are in `build/LEVEL/`: `6_final.gds`, `6_final.lef`,
`6_final.v`, `6_final.spef`, `6_final_SS.lib`, `6_final_TT.lib` and
`6_final_FF.lib`; the SDC by mode is `constraints/LEVEL_MODE.sdc`.

`make test` is the test command. It runs the model's self-check, the vector
check, `signoff --only lock,design,bench,mutants` at both levels, the engine
through global placement with its landing checks, `signoff --early` at both
levels, and the floorplan check with its bad-input case, and ends with a line
`N passed, M failed`.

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
