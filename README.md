# Notornis-CMP live-slice compounder

The adaptive-weight live-slice compounder of a matrix-probe cardiac ultrasound
SoC, in ASAP7 at 1.06 GHz. It takes the beamformed samples of four steered
volume firings on a 64-bit AXI4-Stream input, renders four live planes of
256 x 256 pixels in four slice engines (one partition placed four times),
weights every firing by its coherence factor, and merges the planes into one
64-bit pixel stream. Software configures it over APB3. The specification is
`doc/plan.rst` with `doc/interface.rst`, and the review of the plan is
`doc/design_review.rst`.

![placed top level: four engines along the north edge, the band of top logic
along the south edge](doc/images/slice_compounder_place.png)

The picture is the top level after detailed placement (`make top`, picture
written by `flow/report.tcl` and scaled down). The design is **not signed
off**. It has been taken through detailed placement at both levels. Scan,
clock trees, routing, GDS, the hand-off views and a whole `signoff` run have
not been done yet.

## Targets and results

Figures are from the commit that carries this README unless a row says
otherwise. Timing is at SS (0.63 V, 100 C) with the func SDC, 5% OCV derates
and the specification's uncertainty, after detailed placement with ideal
clocks and estimated wires, so it is not sign-off timing.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943 ps | engine WNS +10.5 ps, top WNS +26.1 ps after placement | `make engine`, `make top` (runs/README.rst, P4 and T3) |
| hold | 8 ps uncertainty | engine +5.7 ps, top +9.2 ps after placement (ideal clocks) | same runs |
| slice time | `slice_ns * lanes / 2 <= 124,000` | 123,247 ns at 2 lanes | `signoff --only bench`, workload run |
| engine outline | 1.4:1 at 52% | 147.0 x 205.74 um, 52.5% placed | `make check-floorplan` |
| top outline | 2:1, channels at most 12 um | 624 x 312 um, 10 um channels | `flow/floorplan_top.py` |
| engine cells | about 26,000 | 82,690 placed | `make engine` (open, see below) |
| top's own cells | about 15,000 | 18,277 placed | `make top` |
| SRAMs | 38 | 38 (8 per engine, 6 at the top) | RTL |
| SLVT share | at most 25% | 1 cell in the engine, none at the top | placement reports |
| routing congestion | no overflow | global route 0 overflow at both levels (16.3% and 4.3% used) | placement reports |
| RTL coverage | 90% lines and branches | 99.4% lines, 99.0% branches | `signoff --only coverage` (commit da70919) |
| mutants | 85% of 30, 70% of 20 in control | top 26 of 30 and 19 of 20; engine 26 of 30 and 18 of 20 | `signoff --only mutants` at both levels (runs/mutants_first.rst, M4 and M5) |
| static IR drop | 3% per rail (1.0% engine, 2.0% top) | not measured yet | |
| spare cells | about 2% within 30 um | not built yet | |

The engine is about three times the planned 26,000 cells. The datapath that
the specification fixes bit for bit (nine fraction multiplies, two 20-bit
squares, the log, exponent and exp2 chain, and the 28-bit product of each
lane) needs about 20,000 cells a lane at 943 ps, and the write buffer,
coordinate generator and pipeline registers add about 10,000 flops. The
outlines are therefore sized from the measured area at the specified ratios
and utilization rather than from the estimate. The engine's synthesized
netlist holds about 77,000 cells without buffers, against the 78,000 that
sign-off's size check allows (1.5 times the locked 52,000), so there is little
room left. `LANES` stays at 2: one lane halves the cell count but cannot share
bank reads with a partner, and its write stalls break the slice-time goal on
full-width rows.

## Open items

- Mutants pass at both levels. The survivors were judged unobservable at
  the ports by reading the RTL and by probes, not by proof
  (runs/mutants_first.rst).
- Scan insertion, spare-cell groups, clock trees, routing, GDS, hand-off views
  and a whole `signoff` run at each level, with the project's own checks (scan
  shift simulation, flat timing) that need them.
- Engine size against the estimate, above.
- Design review rows R10, R11 and R14 need layout or revision B1.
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
| `make test` | the landing checks, as CI runs them (about 40 minutes) |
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
