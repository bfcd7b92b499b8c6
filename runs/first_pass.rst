First full pass: E1 (engine) and T5 (top)
==========================================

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
  and decap; the flow's own extraction read setup +103.3 ps and hold -45.9 ps
  at SS on scan shift paths (sign-off, below, reads those paths differently).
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
