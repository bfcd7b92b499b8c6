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

The picture is revision A0's routed top of run RL8 (one `make signoff`
at f772deb from an empty build folder; `runs/signoff_all.rst`), on the outlines derived from the
netlist, written by `flow/final.tcl` and scaled down by `make pictures`.
The engine's own picture from the same run is
`doc/images/slice_engine_final.png`, and
`doc/images/slice_compounder_b1_final.png` is B1's top of RL8.

Status. RL9, one `make signoff` at a1b36ee from an empty build folder
(`runs/signoff_all.rst`), laid out both revisions from the RTL at this
commit (the APB slave of 05481c1) and passed every one of its 24 lines:
all four configurations give `SIGNOFF PASS` with `--record` (both engines
28 checks, both tops 29) and with `--release` (29 and 30), and the
project's own checks pass on the same layouts. The design is signed off.
a1b36ee gave `geo_bad` rows wider than the window in plane 1 and added
`make row-extent-bad` (`runs/row_extent.rst`); RL9's sign-off ran the
bench with those vectors on the RTL and on the netlists of all four
configurations (`bench`, `gatesim`). Every sign-off figure of RL9 equals
RL8's (f772deb, the same RTL and flow), so the table below, which names
RL8, holds for RL9 too. The commits after a1b36ee change records only.
`signoff/pending` holds no row.

| level | run | verdict | figures |
|---|---|---|---|
| A0 engine | RL8 | `SIGNOFF PASS`, 28 checks; release run 29 | setup +9.0 ps, hold +1.3 ps, port skew 22.4 ps, drop 0.53%, 78.1 mW; `scan_en` timed in shift, +2.93 ns |
| A0 top | RL8 | `SIGNOFF PASS`, 29 checks; release run 30 | setup +20.4 ps, hold +4.8 ps, port skew on `clk` 36.0 ps against 47.15 ps, drop 1.59%, 351.0 mW; `scan_en` timed in shift, +1.24 ns |
| B1 engine | RL8, on RL8's A0 | `SIGNOFF PASS`, 28 checks; release run 29 | frozen, equiv against B1's RTL, lvs, routing, drc; setup +9.0 ps, hold +1.3 ps, 78.3 mW; layer XOR through M1 equal |
| B1 top | RL8, on RL8's A0 | `SIGNOFF PASS`, 29 checks; release run 30 | frozen, equiv against B1's RTL, lvs, routing, drc; setup +20.3 ps, hold +4.8 ps, port skew on `clk` 35.9 ps, drop 1.59%, 351.9 mW; layer XOR through M1 equal |

RL8's A0 engine layout is byte for byte RL4's, RL6's and RL7's (the
engine's inputs did not change), its B1 engine's is RL5's, and the
engines' sign-off figures equal RL7's. RL8's top is a new layout: its
placement is byte for byte RL7's, and its clock tree stage's detailed
placement mirrored 5,127 cells where RL7's mirrored 5,133. On RL8's
layouts scan shift through the engine's 8 chains and the top's 40
passes, as do both final floorplan checks, the four-state reset check,
both layer XORs through M1 and B1's gate count. Flat timing across the
hierarchy passes in both modes at SS and FF (setup +9.0 ps, hold +1.3 ps
inside an engine and +7.9 ps at the engines' pins). `make handoff` and
`make handoff-b1` wrote the views of both levels of each revision from
RL8's layouts (10 files and a `MANIFEST` a level).

## Targets and results

Timing is sign-off's (extracted parasitics, SS and FF, 5% OCV derates, the
specification's uncertainty) where the run column names `signoff`; other
rows name the flow stage or the project's own check that measured them.
Figures are of revision A0's layouts on the derived outlines: rows that
name RL8 are of that run's layouts and their sign-off runs (B1's rows of
B1's layouts made in it on its A0), and the rest name the earlier
run that measured them (W2, FT1, O2e2 and others,
whose layouts were lost with the machine that held them). Rows that name
W1 are of the outlines of RTL freeze (commit bb63d16) and were not measured
again on the new ones. `runs/README.rst` gives each run's commit.

| target | specification | measured | run |
|---|---|---|---|
| engine sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks; release run 29 | `signoff` RL8 (RL7, RL6, RL4, RL3, RL2 and W2es passed before) |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; release run 30 | `signoff` RL8 (RL7, RL4 and RL3 passed before; RL6 failed `slack` and `electrical`, mended in 819b4b3 and 2bf0347; RL2 failed `clocks` on one register's port skew, fixed in SK1) |
| B1 sign-off, engine | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks (frozen, equiv against B1's RTL, lvs, routing and drc among them); release run 29 | `signoff` RL8 (RL7, RL6, RL5, RL4, RL3, RL2, CR6f and CR6f2 before) |
| B1 sign-off, top | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks (frozen, equiv against B1's RTL, lvs, routing and drc among them); release run 30 | `signoff` RL8 (RL7 and RL5 before; RL6 made no layout: end-of-line keep-outs at a kept landing with A0's stack, mended in 6240530) |
| B1 layer XOR through M1 | no difference at either level | every layer through M1 equal at both levels | `make xor` RL8 |
| B1 gates a change | at most 30 in each instance | clamp 28 spare gates an engine (14 a lane); flag 13 spare gates and one spare flop at the top | `b1_map.py` CR6, QT1 |
| B1 hand-off | views of both levels | 10 files and a `MANIFEST` a level | `make handoff-b1` RL8 |
| engine setup at 943 ps | met at SS, TT, FF | met in func and shift at every corner, worst +9.0 ps (func, SS); in shift `scan_en` is timed from half the shift period outside, +2.93 ns at SS | `signoff` RL8 (`slack`) |
| engine hold | met at every corner | met in func and shift at every corner, worst +1.3 ps (FF); input ports +6.2 ps (SS, `scan_in[3]`) | `signoff` RL8 (`slack`) |
| engine clock slew | 60 ps at TT | met, worst 47.1 ps | `signoff` RL8 (`clocks`) |
| engine LVS, equivalence, RTL against netlist, crossings, DRC, routing | clean | pass (routing 0 violations) | `signoff` RL8 |
| engine gate-level simulation | bench passes on the netlists | pass | `signoff` RL8 (`gatesim`) |
| static IR drop | 3% per rail (1.0% engine, 2.0% top) | engine 0.53% (3.72 mV, VSS); top 1.59% (11.1 mV, VDD) with the engines' power counted | `signoff` RL8 (`ir`) |
| weight register paths (review R10) | room for a B1 clamp of 180 to 400 ps at SS | 790.0 ps of setup slack at worst (lane 1), against the clamp's 400 ps | `make weight-paths` on W1 |
| top setup at 943 ps | met at SS, TT, FF | met, worst +20.4 ps (func, SS, `s_axis_tdata[33]` to its input register); in shift `scan_en` +1.24 ns at SS | `signoff` RL8 (`slack`) |
| top hold | met at every corner | met, worst +4.8 ps (FF, `u_port2.band_pix_last` to the scan input of `u_port3.band_sts_error`, in both modes) | `signoff` RL8 (`slack`) |
| top clock and data slew | 60 ps on clocks at TT, the kit's 320 ps on data; port skew 5% of the period | clock pins met, worst 47.4 ps; no data pin over (worst 283.2 ps at SS); port skew on `clk` 36.0 ps at SS against 47.15 ps over 254 port registers (RL2: 53.3 ps) | `signoff` RL8 (`clocks`, `electrical`) |
| top LVS, equivalence, crossings, routing, DRC | clean | pass | `signoff` RL8 |
| flat timing across the hierarchy | met | met in both modes at SS and FF: setup +9.0 ps (func, SS), hold +1.3 ps (FF, inside an engine), +7.9 ps at the engines' pins; shift setup +1,022 ps (SS) | `make flat-timing` RL8 on RL8's sign-off netlists and SPEF |
| slice time | `slice_ns * lanes / 2 <= 124,000` | 123,247 ns at 2 lanes | `signoff` A0 (`bench`) |
| ready rule | ready falls at most 4 cycles after the last beat with a free slot | the bench judges the rule at every stall of every volume: 277 stalls in 10 volumes, none failed; `make ready-rule-bad` fails on ready four cycles late | bench of bd68e39 (`make bench`) |
| engine outline | 1.4:1 at 52% | 151.362 x 211.95 um (1.40:1), derived from the netlist; 52.1% once placed, 54.3% after the tree, repair and routing (without fill), against 52% within a point and at most 57% | `check_floorplan.py` on O1's 3_place and O2e2's 6_final |
| top outline | 2:1, channels at most 12 um | 641.628 x 320.76 um (2:1), 10.014 um channels, 205,809 um2 against at most 211,300 | `check_floorplan.py` on FT1's 6_final |
| engine cells | about 80,000 at 2 lanes (first estimate 26,000) | 86,250 standard cells (without taps, fill and decap) routed; 1,890 hold buffers for 8,631 flops (W1: 3,556) | O2e2 |
| SRAMs | 38 | 38 (8 per engine, 6 at the top) | RTL |
| SLVT share | at most 25% | 1.9% of the engine's (O2e2) and 1.3% of the top's (FT1) standard cells (without taps, fill and decap) | `check_floorplan.py` on O2e2 and FT1 |
| spare cells | about 2%, every cell within 30 um | engine 1,782 cells in 22 groups, 2.07% of its routed cells, worst 25.59 um (O2e2); top 420 cells in 42 groups, 2.48%, worst 28.67 um (FT1) | `check_floorplan.py` on O2e2's and FT1's 6_final |
| scan | full scan, 8 engine chains, the top's own on each clock | engine 8 chains of 1,078 to 1,079 flops, all 8,630 scan flops on chains, shift simulation passes (1,207 cycles, W1 and W2); top 40 chains (32 through the engines, 6 on `clk`, 2 on `apb_clk`), shift simulation passes (1,208 cycles, FT1) | `make scan-sim-engine` (W2), `scan-sim-top` (FT1) |
| four-state reset | no control output unknown after reset | passes (and fails on its broken-reset input) | `make xcheck`, `make xcheck-bad` |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.2% branches (engine's run of the top's bench); 99.4% lines, 99.0% branches at the top | `signoff` W1 (`coverage`) |
| mutants | 85% of 30, 70% of 20 in control | engine 90% and 95% in control; top 86.7% and 100% in control | `signoff` W1 |
| power | (recorded) | engine 78.1 mW in the workload; top 351.0 mW with its four engines | `signoff` RL8 (`power`) |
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
| `rtl/apb_slave.sv` | A flag kept through `apb_rst_n` marks that the access the master holds has raised its request. While the master holds it, the transfer waits through the reset and is answered once after the release. | the bench's `held_resets` run on the slave before the change: a `GEOM_DATA_HI` write held across `apb_rst_n` stored its entry twice (`GEOM_ADDR` stepped by two), and a held `STATUS` clear ran twice and lost an event (`make held-reset-bad`) |
| `rtl/apb_slave.sv` | The held transfer is kept only while the core domain is out of reset, and the flag is cleared while it is in reset. A held access that meets a core reset is dropped by the slave and starts again as a new access at the APB release, and the flag never rests on its power-on value. | the bench's `held_core_resets` run on the slave before the change: every one of 16 accesses held across an APB reset with a core reset inside it went unanswered; its `power_on_held` runs from all ones: an access driven through power-on was answered with the slave's power-on state (`make held-core-reset-bad`) |

## Open items

Each miss of a `signoff` check stands in `signoff/pending` with its figure
and cause; the project's own targets that are not met stand there under keys
of their own (`targets:...`).

- The top's flow does not repeat exactly from one run to the next. RL7's
  and RL8's tops have the same placement byte for byte; in the clock tree
  stage, whose inputs were the same files at 8 threads in both, the
  detailed placement mirrored 5,127 cells in RL8, 5,133 in RL7 and
  5,131 in RL9, and the routes differ from there (166,147 vias in RL8,
  166,401 in RL7 and RL9). RL7's ECO stage needed the retry with the
  router's passes 0 to 4 and a second hold pass; RL8's and RL9's routed
  in their first attempt and needed one pass, and their sign-off figures
  are equal. The cause of the difference in the mirroring was not
  found.
- Hold margins are thin: +1.3 ps inside the engine (its sign-off and flat
  timing, FF) and +4.8 ps at the top (FF, RL8).
- In shift, `scan_en` now reaches its 8,631 SE pins in an engine through a
  chain of about 40 buffers that the flow's repair laid (1.9 ns), and the
  top's own chain adds more: flat timing leaves +1,022 ps of the 10 ns
  shift period at SS (RL8). The budget is met; a balanced scan enable tree was
  not built.
- The engine's clock tree is balanced by branch after the tree builder
  (`flow/clock_balance.tcl`), the SRAMs are clocked ahead of their
  launching registers, and the interpolator's wide operand nets are split
  by their loads (`flow/fanout_tree.tcl`): at global route the flop spread
  fell from 129.9 to 39.6 ps at SS and the hold buffers from 2,801 to
  1,886 on the new placement (O1, O2), against the plan's 26 ps at SS,
  which global route still misses (`runs/clock_balance.rst`).
- The routed-database ECO stage (`5_3_eco`: `flow/extract.tcl`,
  `flow/eco.tcl`, then the route) runs in `make` between detailed routing
  and the final stage. It repairs hold by threshold swaps first, so that
  no wire changes, and routes new cells with the router's incremental
  route. That route stopped on W2's engine with DRT-1231 at pins of
  untouched nets: kept wires that end truncated on an M2 pin at a router
  worker's edge, with all the pin's access points in the next worker.
  `flow/eco_access.py` now gives such ends their default extension before
  the route (X6r, `runs/eco_stage.rst`). At the top the stage routed
  2 and then 4 hold buffers to the end (FH1t, FT1, `runs/flat_hold.rst`);
  on the engine a route with new buffers needs about 28 GB and has only
  been seen past the pass where W2 stopped (X6r1), not to its end. RL2's
  top routed seven new hold buffers by that route to the end; RL2's engine
  needed none (two threshold swaps).
- Revision B1 (`eco/`, `flow/b1_map.py`, `flow/b1_eco.tcl`, targets
  `b1-engine` and `b1-top`). The clamp and the flag are mapped onto spare
  gates by query, every M1 pin of a changed net is reached through A0's
  own V1 via or a new one inside the pin (`flow/eco_landing.py`), the
  nets that only lose pins keep A0's wire without the departed branches
  (`flow/eco_trim.py`), and the held route holds every other net as
  special wiring. A trimmed net that a router marker names is routed in
  full in the next attempt, and the corner repair after the window check
  mends the corner spacings and minimum areas that the held route leaves
  against held wiring (`flow/eco_corner_repair.py`). No clock net is
  routed again. On W2e's engine (CR6), FT1's top (QT1) and RL2's engine
  the window check ends clean and every layer through M1 is equal; on
  RL2's top the held route left a short against a held clock wire, which
  the recipe cannot route again (`runs/signoff_all.rst`, RL2). RL8 made
  both B1 levels on its A0 and `make handoff-b1` wrote their views.
- Design review row R14 (the clamp outside the window) is run by B1's
  bench, which passed on B1's layouts in CR6f and QT1s (`bench`,
  `gatesim`); R11 (the top's drop) is judged on FT1s (`ir`); R10 (the clamp's room) is read on W1 and on
  B1's engine (790.0 ps on A0, 639.4 ps with the clamp placed).
- Mutant survivors are argued from the RTL in `runs/mutants_first.rst`;
  only engine draw 90 is proved (k-induction on a copy).

## Tools

The project needs the installed OpenROAD, OpenSTA, Yosys (with `read_slang`),
Verilator, Icarus Verilog, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts read where it lies (`/opt/orfs/flow/platforms/asap7`),
and the machine's `signoff` command, which is the project's sign-off.
ImageMagick's `convert` serves `make pictures` alone. Only
`SIGNOFF PASS` is signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them (about 22 minutes on 15 cores) |
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make bench` | the bench on RTL with Verilator, each run timed |
| `make function` | `signoff` function checks at the top |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make signoff` | both levels of A0 to GDS, B1 made from them, the sign-off command's whole run on all four configurations, and the project's own checks on the same layouts (scan shift, flat timing, floorplan on the final databases, four-state reset, layer XOR, B1's gate count), one line a check, independent work side by side (`scripts/signoff_all.sh`) |
| `make signoff-b1` | B1's part of `make signoff` alone, on the A0 layouts that the build folder holds, as a metal respin is made on the database of the revision before it: B1's tree, both B1 levels, their sign-off runs with `--record` and `--release`, the layer XOR of both levels, B1's gate count and `make handoff-b1`; without A0's final databases, GDS and hand-off it fails on its first line and makes nothing |
| `make signoff-b1-bad` | `make signoff-b1` in a copy of the checkout with an empty build folder, which must fail on that first line, name the missing database and make nothing |
| `make check-floorplan-final`, `check-floorplan-top-final` | the floorplan, scan and spare check on each level's final database |
| `make engine`, `make top` | the flow to GDS and the hand-off views at each level (engine first) |
| `make engine-place`, `make top-place` | the flow through detailed placement, with reports and pictures |
| `make engine-grt`, `make top-grt` | the flow through global routing and its repair |
| `make build/LEVEL/5_3_eco.odb` | the routed-database ECO stage alone (a second pass on its own routed database when its route leaves hold below 0 ps; a data net over its slew limit split by a buffer, the kept nets on its moved loads' other inputs routed with it; an incremental route that leaves markers on changed nets alone attempted again with the router's passes 0 to 4) (`ECO_MAX_HOLD_BUFFERS`, `ECO_HOLD_MARGIN`, `ECO_EXTRA_NETS`, `ECO_CLOCK_SLEW`, `ECO_REPAIR_ROUNDS`, `ECO_ACCEPT_MARKERS` in `flow/flow.mk`); `make engine` runs it with no option |
| `make views-bad` | the engine's timing view step on its SS view given as the FF one, which must be refused (the views carry the engine's derates in their input checks, `flow/views.tcl`) |
| `make eco-check-bad` | the ECO's window check on a routed database with a wire drawn across routed nets, which must fail on that wire's markers |
| `make check-floorplan`, `check-floorplan-top` | a placed level against the floorplan, scan and spare-cell targets |
| `make check-floorplan-bad` | the same check on two bad inputs, which it must reject |
| `make scan-sim-engine`, `scan-sim-top`, `scan-sim-bad` | scan shift simulation of the final netlists through every chain, and its bad inputs |
| `make flat-timing`, `flat-timing-bad`, `flat-timing-reference-bad` | flat timing across the hierarchy in OpenSTA, every mode at SS and FF, with the port budgets from the top's sign-off reference pins; its bad inputs (a late derate, a second reference pin) |
| `make ready-rule-bad` | the bench on a copy of the RTL whose ready reaches the port four cycles late, which must fail on the ready rule alone |
| `make held-reset-bad` | the bench on a copy of the RTL whose APB slave requests an access held across `apb_rst_n` again after the release, which must fail on every held `GEOM_DATA_HI` write and `STATUS` clear and on the rows of tilt_a that read an entry stored twice |
| `make held-core-reset-bad` | the bench on a copy of the RTL whose APB slave keeps a held transfer through a core reset and from its power-on state, which must fail on every access of `held_core_resets` and on the power-on access of each kind from all ones |
| `make row-extent-bad` | the bench's `zoom_resets` run at the top and in the engine's bench on a copy of the RTL whose coordinate generator keeps a stale row maximum (`tb/row_extent_bad.patch`), which must fail, through the watchdog or on plane 1's rows of `geo_bad` that are wider than the window |
| `make power-on-states` | the bench's `power_on_held` runs (an access driven from before the first `apb_clk` edge of power-on) built with `--x-initial unique`, from all ones and from four random starts, as gate simulation starts |
| `make b1-tree`, `b1-bench`, `b1-bench-bad`, `b1-gates`, `b1-gates-bad`, `xor`, `xor-self`, `xor-bad` | revision B1: the patched copy, its bench and bad inputs, the gates each change adds, and the layer XOR through M1 |
| `make b1-engine`, `b1-top`, `b1-map-bad` | revision B1's layout of each level from A0's final database (the clamp and the flag mapped onto spare gates, the touched nets routed again by the held route; `B1_TRIM`, `B1_CORNER_REPAIR`, `B1_DROUTE_END_ITER`, `B1_REPAIR_ROUNDS`, `B1_ACCEPT_MARKERS` in `eco/b1.mk`), and the mapper's failure on a gate limit of 10 |
| `make eco-repair-bad` | the corner repair after the held route on the window check's bad wire, which it cannot mend, so the check after it must fail |
| `make weight-paths`, `weight-paths-bad` | setup slack of the engine's weight register paths against a B1 clamp's 400 ps (review row R10), and its bad input |
| `make handoff`, `handoff-b1`, `handoff-bad` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, a MANIFEST of sha256 sums) for A0 and B1 in `build/handoff/`, and the copy's failure on a missing view; `doc/integration.rst` tells chip integration how to use them |
| `make pictures` | the README's layout pictures, scaled with ImageMagick's `convert` from each level's final-stage picture (`build/LEVEL/6_final.png`) into `doc/images/` |
| `make bumps` | the top's supply feed points for sign-off's drop analysis (`signoff/slice_compounder.bumps.toml`) |

The views of a level are in `build/LEVEL/`: `6_final.gds`, `6_final.lef`,
`6_final.v`, `6_final.spef`, `6_final_SS.lib`, `6_final_TT.lib` and
`6_final_FF.lib`; the SDC by mode is `constraints/LEVEL_MODE.sdc`.

`make test` is the test command. It runs the model's self-check, the vector
check, `signoff --only lock,design,bench,coverage,mutants` at both levels, the
engine through global placement with its landing checks, `signoff --early` at
both levels, the floorplan check with its bad-input case, `make
held-reset-bad`, `make held-core-reset-bad`, `make power-on-states`, `make
row-extent-bad` and `make signoff-b1-bad`. Steps that do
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
