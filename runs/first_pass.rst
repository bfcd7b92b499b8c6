First full pass: E1 and E2 (engine), T5 and T6 (top)
====================================================

E1: the engine to GDS and its whole sign-off run
------------------------------------------------

``make engine NUM_CORES=8`` on the flow of f902f67 (the stages from
``4_cts`` on were run by the commits before it, with the same scripts apart
from comments and the GDS step's folder), then
``signoff run signoff/slice_engine.toml -j 6 --out
build/signoff/slice_engine_full --record``.

Flow, in order:

- Scan: 8,609 flops replaced by ``SDFHx1``; 8 chains of 1,078 to 1,079 flops
  (spare flops included); no chain ends on a synchronizer.
- Spares: 21 groups of 66 gates with their ties and one ``clk`` flop,
  1,617 cells (1.97% of 81,956 instances after global placement).
- Global placement 742 s, detailed placement 186 s, setup +3.3 ps with ideal
  clocks.
- Clock tree (C4 in ``clock_tree.rst``): 9,967 hold buffers; setup +8.5 ps,
  hold -7.5 ps on placement estimates. 527 s.
- Global route: no overflow (20.1% of resources used); setup -47.2 ps, hold
  -34.8 ps before repair, -1.8 ps and +7.0 ps after it (223 buffers, 1,182
  hold buffers). 1,029 s.
- Detailed route: 15,414 markers after the first pass, 4 from the 9th pass to
  the 64th (M4 spacing at the ``rdata[0]`` pins of the lower SRAMs beside the
  SRAM stacked above). About 2 hours at 8 threads, up to 20 GB.
- Final: 95,936 standard cells without fill, 59.7% of the core without fill
  and decap; the flow's report read setup +103.3 ps and hold -45.9 ps at
  SS, but without wire parasitics (see the correction after E2).
  GDS, LEF, SPEF and a Liberty view for SS, TT and FF.

Sign-off (E1) took 3,208 s at 6 jobs and ended ``SIGNOFF FAIL``:
``signoff/pending`` was written from its results while it ran, so the run
read no pending list, and it was not repeated. Its figures are in
``runs/signoff.csv`` (setup +12.1 ps at SS against the flow's own +103.3 ps,
power 78.2 mW, 77,386 logic cells in the synthesized netlist, 95,936 placed
cells, 4 router markers). Check by check: lock, design, size, structure, placement,
electrical, parasitics, corners, grid, lvs, equiv, exceptions, constrained,
sdc, crossings, macros, bench, coverage, power and drc pass. Failed, each in
``signoff/pending``:

- slack: hold at FF in func and shift, -2.9 ps at 3 of 17,864 endpoints,
  all scan shift paths (QN to SI). Setup is met in both modes at every
  corner.
- clocks: one clock pin's slew at TT, 110.5 ps at ``spare_g15_flop_clk``.
- gatesim: every run fails at time 0 from the random (seed3) and all-ones
  power-up states, with the top's RTL assertion in ``row_buffers.sv`` (line
  137) firing before the reset has reached it; the synthesized and the final
  netlist fail alike.
- routing: the 4 M4 spacing markers above.
- rtl: 3,290 of 8,670 registers' next states and 36 of 600 SRAM inputs
  differ from the RTL in the random runs; ``points.txt`` lists RTL registers
  with no match in the netlist (``acc_esum[28]`` to ``[47]`` among them).
  ``equiv`` (final against synthesized netlist) passes. The cause was not
  found in this pass.
- ir: VDD 1.10% and VSS 1.06% against the engine's 1.0%, worst at a clock
  delay buffer at (51.1, 153.6) um between the SRAM groups.

A second run with the pending list, ``signoff run signoff/slice_engine.toml
--only routing,ir,clocks,slack -j 4``, on the same databases, read the rows:
slack, clocks and routing ended OPEN; ir had not finished when this record
was written. gatesim and rtl were not run again, so their rows are not yet
seen to match.

The project's own checks on the final database: ``make scan-sim-engine``
passed all 8 chains (Icarus, 1,207 shift cycles); ``check_floorplan.py``
passed 35 of 36 (utilization 59.7% against 52% failed; spare share 1.69%,
worst reach 25.4 um, SLVT 1.2%).

E2: the engine's whole sign-off run again, with its pending list
----------------------------------------------------------------

The layout of E1 unchanged, the RTL of b044dbd (each module's checks start at
its first reset cycle; both synthesized netlists byte-identical to E1's),
and ``signoff/pending`` written from E1's misses:
``signoff run signoff/slice_engine.toml -j 6 --record --out
build/signoff/slice_engine_full``, 3,154 s. It ended ``SIGNOFF OPEN``:
22 checks pass, gatesim among them now (8 of 8: seeds 1 to 3 and all-ones
on the synthesized and the final netlist), and every miss stands on its
row:

- slack: hold at FF in func and shift, -2.9 ps at 3 of 17,864 endpoints (scan
  shift paths, QN to SI); setup +12.1 ps at SS.
- clocks: ``spare_g15_flop_clk/CLK`` at 110.5 ps against 60 ps at TT.
- routing: the 4 M4 spacing markers at the lower SRAMs' ``rdata[0]``.
- rtl: 3,290 of 8,670 registers and 36 of 600 SRAM address inputs. The cause
  is in synthesis, not the RTL: the memory passes inside ``synth`` turn the
  interpolator's ``bank_q`` and the window banks' sideband stages into
  memories, fold the registered parity index into the read ports and merge
  those address flops across components (so that one component's crossbar
  reads another's parity flops; equal in operation, but not what the RTL
  names), and join ``side_partner``'s two words into one register. The
  check then withdraws its guesses for the registers that synthesis merged
  legitimately (lane 1's control pipes into lane 0's, shared SRAM address
  bits), and 127 RTL registers and their loads are left unmatched. With
  ``proc``, ``memory_collect`` and ``memory_map`` before ``synth`` the same
  RTL passed rtl 7 of 7 on a floorplan database (run R1 below); the netlist
  changes (four flops renamed, the crossbars read their own flops), so the
  engine is to be synthesized and laid out again.
- ir: VDD 1.10% (7.67 mV) and VSS 1.06% against 1.0%, at ``delaybuf_13_clk``
  (51.1, 153.6) um beside the west SRAM group.

``make weight-paths`` on this run's netlist and SS parasitics (review row
R10): the weight register paths (``w1_q`` to ``w2_q``, which synthesis names
``u_accumulator.in_w``) have 789.4 ps of setup slack at worst in lane 0 and
761.6 ps in lane 1, against the 180 to 400 ps that a B1 clamp would cost.
``make weight-paths-bad`` (a need of 943 ps) fails as it must.
Correction to E1's flow figures
-------------------------------

``flow/final.tcl`` of f902f67 extracts and writes the SPEF but does not read
it back, so its reports (``6_final.rpt``: setup +103.3 ps, hold -45.9 ps) are
timed without wire parasitics and are not figures of the layout. The ECO
trial below read the same extraction back on the routed database: setup
+21.9 ps and hold -12.8 ps, the worse of SS and FF. The fix (read the SPEF
back) is in ``flow/final.tcl`` from the next layout on.

X4: an ECO trial on the routed engine
-------------------------------------

An ECO stage (``flow/eco.tcl``, not part of the flow) on ``5_route.odb`` of
E1, at 6 threads: the kit's extraction read back and timed at SS and FF;
one flop clock pin above 65 ps at SS (``spare_g15_flop_clk/CLK``,
119.1 ps), buffered; 522 hold endpoints below the 10 ps margin, repaired
with 550 buffers and none left below 0 ps; only the new cells legalized
(551 cells, at most 13.9 um); the wires of the 549 nets whose pins changed
and of the 4 marked nets removed; fill; incremental global route; detailed
route. The detailed router read a guide for every net (748,030 guides),
assigned tracks for the whole block and counted 790,046 markers halfway
through its first pass, at 30 GB: it routed the block again over the wires
it kept rather than the changed nets alone. The run was stopped there and
nothing was written. The engine's hold and clock-slew misses stand, and the
stage stays out of the flow until its routing is incremental. The committed
script adds what X4 did not run: setup repair without a margin, up to four
rounds of hold buffers, and legalization of resized cells.

X5 ran that script again on the same database, now with the guides of every
unchanged net cleared before detailed routing, at 6 threads. Setup repair
changed nothing (+21.9 ps), hold repair again left no endpoint below 0 ps,
and the router read 8,311 guides of the 1,100 changed or marked nets and
assigned tracks for them alone. Its first pass had no marker at 10% and 20%,
and 790,053 at 30% and 40%, nearly the count of X4: the markers come from
the wiring that the router keeps and reads back, not from routing every net
again. It was stopped there at 29 GB, which the top's sign-off run beside it
could not spare.

R1: the rtl check on synthesis variants
---------------------------------------

Each variant synthesized in a scratch folder, taken to ``2_1_init.odb`` and
judged by ``signoff run --only rtl -j 4`` through a copy of the engine's
configuration whose ``[files]`` name that netlist and database (about
265 s each):

- the flow unchanged (netlist byte-identical to E1's): FAIL, 3,289 of 8,648
  registers and 36 SRAM inputs, as in E1;
- ``synth -nordff``: FAIL, 3,103 registers; the 370 points of the parity
  crossbars gone, ``side_partner`` and the unmatched registers left;
- ``proc``, ``memory_collect`` and ``memory_map`` ahead of ``synth``: PASS,
  7 of 7 (17 of 26,895 points rest on the random runs). 8,609 flops as
  before, four renamed (``side_first[0][0]`` to ``side_first[0]``,
  ``side_last[0][0]`` to ``side_last[0]``, ``side_partner[0][2..3]`` to
  ``side_partner[1][0..1]``), cell area 15,248 to 15,150 um2.

The last is the change now in ``flow/synth.tcl``.

N1: the engine's next flow to global routing
--------------------------------------------

``make BUILD_ROOT=build/next build/next/slice_engine/5_1_grt.odb
NUM_CORES=6`` on the flow changes committed with this record: synthesis
with the arrays mapped to registers first (R1), 2 um between stacked SRAMs,
M5 straps on 2.7 um, and the tree's legalization allowed 400 rows of
displacement (the first try stopped with DPL-0036 on four of the SRAMs'
delay buffers, which the tree builder placed in the gap between stacked
SRAMs, more than 100 rows from a row).

- Synthesis: 79,150 cells, 15,150 um2, 8,609 flops.
- Placement: 55.2% of the core; ``check_floorplan.py`` on ``3_place.odb``
  passed 36 of 36. Setup -0.4 ps with ideal clocks.
- Clock tree: 6,875 hold buffers (E1: 9,967); setup +9.6 ps, hold -8.9 ps
  on placement estimates. 447 s.
- Global route: no overflow (19.9% used); setup -39.3 ps and hold -32.3 ps
  before repair. Setup repair reached +9.7 ps, but after hold repair (1,406
  buffers), legalization and the incremental route setup read -41.9 ps
  (TNS -355 ps) and hold -4.1 ps. 1,015 s.

It stopped there: with setup 42 ps short, detailed routing was not
started. The worst paths (read on ``5_1_grt.odb`` with the global-route
estimate) run inside one interpolator component, from ``fr_1[5]`` to
``delta[25]``, ``[29]`` and ``[31]`` of lane 1, component 2: the launching
flop's clock arrives at 430 ps and the capturing flop's at 377 ps, so 53 ps
of skew between two branches of the gated interpolator clock, and a
``NOR2x1`` behind a buffer of fanout 41 takes 120 ps. E1 lost nothing
there; the skew between those branches is the next thing to read.

F1: the function checks at the top on the guarded RTL
-----------------------------------------------------

``make function SIGNOFF_CORES=6`` (lock, design, bench, coverage and mutants
of ``signoff/slice_compounder.toml``) on the RTL of b044dbd:
``SIGNOFF PARTIAL`` with all five passing. Bench 8 of 8; coverage 99.4% of
lines (1,162 of 1,169) and 99.1% of branches (422 of 426), the misses in
``apb_slave.sv``, ``coord_gen.sv`` and ``divider.sv``; mutants 26 of 30
(86.7%) and 20 of 20 in control. ``make xcheck`` passed and ``make
xcheck-bad`` failed on its broken-reset input, as it must.

T6: the top on the final engine views
-------------------------------------

``make top NUM_CORES=8`` on the flow of 5f69a1d, with the engine's final
views of E1 (abstract LEF, a Liberty view for each corner, GDS).

- Spares, scan and placement as in T5.
- Clock tree: engine clock pins at 384.7 to 399.5 ps against targets of
  385.6 to 387.2 ps at SS (2 to 4 buffers each); 3,288 hold buffers
  (RSZ-0064: not every hold path repaired); setup +1.4 ps, hold -5.8 ps on
  placement estimates. 205 s.
- Global route: no overflow (4.95% used); setup -49.8 ps and hold -33.8 ps
  before repair, setup -19.0 ps (at ``scan_out[25]`` and the APB register
  file's clock gate enable, RSZ-0062) and hold -20.2 ps (at the sample input's
  port registers ``u_input.port_data_q``, RSZ-0064) after it, with 447 hold
  buffers. 359 s.
- Detailed route: 6,486 markers after the first pass, 1,773 after the
  second, 133 after the 13th, 94 after the 16th and none after its last
  pass. From the 4th pass on each pass ran on one thread for about 6
  minutes, so the router worked through one region at a time. 10,839 s.
- Final: 19,920 standard cells without taps, fill and decap; the flow's own
  extraction, read back, gave setup -54.2 ps (``m_axis_tready`` to the
  merge's skid register) and hold -9.9 ps, the worse of SS and FF. GDS with
  the engine's GDS, LEF, SPEF and a Liberty view for each corner.
- ``check_floorplan.py`` on ``6_final.odb``: 38 of 38 pass: 624 x 312 um,
  10.0 um channels, spare share 2.06% (410 cells in 41 groups of 19,920
  cells; 3.23% after global placement, before the tree's and repair's
  buffers), worst reach 28.5 um, SLVT 1.0% of the cells without taps, fill
  and decap, 32 engine chains and 8 own chains.

.. image:: ../doc/images/slice_compounder_t6.png
   :alt: routed top: four engines in a row along the north edge, the top's
         logic and its six SRAMs in the band below

The picture is ``6_final.png`` of ``flow/final.tcl``, scaled to 1,000 pixels
wide with ImageMagick.

T6's sign-off: ``signoff run signoff/slice_compounder.toml -j 8 --record
--out build/signoff/slice_compounder_full`` with the engine's views of E1,
started before the top's rows were in ``signoff/pending``; 5,122 s, most of
it DRC over 404 windows of the merged GDS. It ended ``SIGNOFF FAIL`` (24
passed; failed: ir, slack, clocks, electrical, whose rows were written while
it ran; levels open, as the engine's own run is OPEN). Its figures are in
``runs/signoff.csv`` (power 352.1 mW with the four engines). Check by check:
lock, size, structure, design, equiv, parasitics, corners, crossings,
placement, constrained, exceptions, sdc, grid, power, coverage (99.4% and
99.1%), bench, gatesim, rtl, macros, routing, lvs, mutants, drc and goals
pass. Failed, each now a row of ``signoff/pending``:

- slack: setup -68.8 ps at SS in func (149 of 8,483 endpoints), from
  ``m_axis_tready`` through the merge's ready logic to its skid register;
  the port's 424 ps budget counts from the pixel port registers' clock,
  698 ps into the tree, and hold repair had put three buffers (65 ps) on the
  port. Hold -6.6 ps at FF (28 endpoints), -5.0 ps at TT and -3.2 ps at SS,
  on scan shift paths; the top repairs hold with a 2 ps margin.
- clocks: 26 of 3,726 clock pins above 60 ps at TT, worst 161.2 ps at
  ``spare_g31_flop_apb_clk``: the spare groups' ``apb_clk`` flops stand
  across the band, far from the small ``apb_clk`` tree.
- electrical: slew 404.9 ps against 320 at SS on ``place3547/Y`` (10 pins at
  SS, 1 at TT and FF), long nets from the sample router to the engines'
  sample registers.
- ir: VSS 5.08% and VDD 4.66% against 2.0%, fed at the 360 bump points of
  ``signoff/slice_compounder.bumps.toml``, worst inside the engines'
  outlines: each engine's current reaches its M6 pin straps only through
  the top's M7 straps on 10.8 um (review row R11).

With those rows, ``signoff run signoff/slice_compounder.toml --only
electrical,slack,clocks,ir -j 4 --out
build/signoff/slice_compounder_pending_keys`` read all four as ``OPEN``.

A second whole run, begun once the rows were in ``signoff/pending`` (T6b:
``signoff run signoff/slice_compounder.toml -j 15 --record --out
build/signoff/slice_compounder_full2``, same databases and views), ended
``SIGNOFF OPEN``: 24 passed; open: ir, slack, clocks, electrical (the
top's rows) and levels (the engine's own run is OPEN); not applicable:
frozen, antenna, rebuilt, faults, record. It took 4,088 s at 15 jobs, DRC
ending last.

The project's own checks on the top's final netlists:

- ``make scan-sim-top``: all 40 chains pass (32 through the engines, 6 on
  ``clk`` and 2 on ``apb_clk``; Icarus, 1,207 shift cycles, 1,589 s).
- ``make flat-timing`` on sign-off's netlists and parasitics of E2 (engine)
  and T6 (top), one OpenSTA session a mode and corner, every engine copy with
  its own SPEF: it fails, as the layouts do. func SS setup -94.2 ps (171
  endpoints; -68.8 ps at the top with the engine's views), worst path through
  an engine's pins -5.7 ps setup; hold -6.6 ps at FF (40 endpoints) and
  -3.2 ps at SS; no unannotated net. The first try stopped on a spare gate's
  output that has no net; ``scripts/flat_timing.tcl`` now counts such a pin
  as driving nothing. ``make flat-timing-bad`` (a late derate of 1.5) fails
  on setup as it must.
- ``check_floorplan.py`` on ``6_final.odb``: 38 of 38 (above).

T5: the top to global routing
-----------------------------

``make build/slice_compounder/6_final.odb NUM_CORES=6`` with the engine's
views replaced on the command line by views written from the engine's
global-routed database (``5_1_grt.odb``, placement estimates), because the
engine's detailed routing had not finished. Its abstract LEF differs from the
final one only in the extent of the routing-layer obstructions at the north
edge (204.683 against 205.133 um).

- Scan: 3,634 flops replaced; chains 32 to 37 on ``clk`` (592 to 600 flops),
  38 and 39 on ``apb_clk``.
- Spares: 41 groups, 410 cells, 3.2% of 12,677 instances.
- Clock tree: engine clock pins delayed by 2 to 3 buffers each to 378 to 398
  ps against targets of 385 to 387 ps at SS; 3,798 hold buffers; setup
  -2.5 ps, hold -17.5 ps.
- Global route: no overflow (4.95% used); after repair setup -2.0 ps, hold
  -28.6 ps (484 hold buffers, RSZ-0064: not every hold path repaired).
- Detailed route: 6,140 markers after the first pass, 371 after the sixth,
  still running when this record was written.
