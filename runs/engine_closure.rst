Engine closure
==============

Runs of the engine's flow after the first pass (E1, E2) and the next-pass
trial N1, each fixing a cause that the first pass's records named. Figures
are the flow's own at the stage named (placement or global-route
parasitics, SS and FF loaded in one session) unless a row says sign-off.
Insertion and spread are from ``flow/clock_report.tcl`` (latest rising
arrival at each flop's clock pin); hold buffers by class from
``flow/hold_buffers.tcl``.

A1: clock gates beside their registers, chains in tree order
-------------------------------------------------------------

Start: N1's placed database (flow of 39038c5: arrays mapped before
synthesis, 2 um between stacked SRAMs, M5 straps on 2.7 um), run from the
clock tree stage on with the flow of b043e83 (6 threads for the tree and
global route).

Diagnosis, read from N1's clock tree database:

- The RTL gives each enable one clock gate. 17 of the 33 gates clock
  registers spread over more than 50 um (half perimeter), up to 898 flops over
  97 x 92 um for a lane's interpolator. The tree below such a gate is four
  levels deep, and its branches arrived 62 ps apart at SS; the window banks'
  eight entry gates each spread 70 to 90 ps. N1's worst path at global route
  (-41.9 ps, ``fr_1[5]`` to ``delta[25]`` in lane 1's interpolator) ran
  between two branches of one gate, 53 ps apart.
- The chains were stitched by location after global placement: 32.0% of
  neighbours in a chain hung on one leaf. Of N1's 6,875 hold buffers after
  the tree, 5,396 served shift paths only and 612 shift and functional
  paths; E1's 9,967 were 4,993, 2,453 and 2,521.

Fix:

- ``flow/clock_gates.tcl``, before the tree: each gate whose registers span
  more than 50 um is cut at the median of the longer side until each part
  spans at most 50 um or holds fewer than 48 registers; each part gets a copy
  of the gate (same clock, enable and test enable) at its centre. 17 gates
  were cloned into 94 copies. Sign-off proves clock gates as enables and
  allows cloned gates (``signoff help logic``, equiv and rtl).
- ``flow/scan_reorder.tcl``, after the tree and before repair: each domain's
  scan flops in depth-first order of the built tree, cut into its chains at
  equal lengths (1,078 or 1,079), each between its own scan_in and scan_out
  ports. Neighbours on one leaf: 89.4%.

Figures:

===================================== =========== =========== ===========
figure                                E1          N1          A1
===================================== =========== =========== ===========
flop insertion at SS, mean (ps)       443.3       426.5       367.7
flop arrival spread at SS (ps)        101.1       107.1       92.6
flop insertion at FF, mean (ps)       280.8       271.3       210.9
hold buffers after the tree           9,967       6,875       1,906
  of which shift only                 4,993       5,396       14
  functional only                     2,453       867         1,891
  both                                2,521       612         1
slack after the tree, setup (ps)      +8.5        +9.6        +7.9
slack after the tree, hold (ps)       -7.5        -8.9        -15.9
hold buffers after global route       --          8,281       3,556
slack at global route, setup (ps)     -1.8        -41.9       -16.3
slack at global route, hold (ps)      +7.0        -4.1        +6.3
===================================== =========== =========== ===========

E1's and N1's tree figures were read from their clock tree databases with
the same two scripts. At global route A1's insertion was 381.2 ps (mean)
and its spread 93.8 ps at SS. The hold misses left after the tree are SRAM
write data (``wd_in``) of the lower bank of copy 1, whose clock pin arrives
up to 55 ps after the launching flops at FF; global-route repair mended
them with most of its 1,650 buffers.

Left open after A1:

- The spread between gated and free branches stays near 93 ps: A1's worst
  path at global route (-16.3 ps, lane 1's ``fb_2[1]`` to ``ip_e[23]``) is
  launched by an interpolator gate's branch at 438 ps and captured by a free
  branch at 348 ps at SS. The tree builder balances gated branches coarsely
  (``signoff help closing``, clock gates).
- The same path's first gate (NOR2x1, 126 ps) sits at the end of a
  fanout-34 net from ``fb_2[1]`` through one BUFx10.

A1b and A2: the tree builder's own settings
-------------------------------------------

Both start from A1's placement with A1's flow and change one argument of
``clock_tree_synthesis`` in the clock tree stage; both were judged at the
end of that stage and not taken further.

- A1b, ``-balance_levels``: the tree, the hold buffers and the slack came
  out the same as A1's (insertion 367.7 ps mean, spread 92.6 ps at SS,
  1,906 hold buffers). Why the flag changed nothing was not read.
- A2, ``-macro_clustering_size 16 -macro_clustering_max_diameter 40``
  (smaller clusters on the macro tree, which carries the clock gates and the
  SRAMs): insertion 382.1 ps, spread 112.8 ps, 2,344 hold buffers and setup
  -6.5 ps after the tree, each worse than A1.

A1's settings stay.

A0's engine flow, A3 and A4: the SRAMs' and the gated groups' clock arrival
---------------------------------------------------------------------------

The engine was built again from synthesis with A1's flow (commit 12ba5d3;
the build folder had been lost). Placement reproduced A1's figures exactly:
after the tree setup +7.9 ps, hold -15.9 ps and 1,906 hold buffers; at
global route, after repair, setup -16.3 ps (TNS -90.2 ps), hold +6.3 ps,
3,556 hold buffers (14 shift, 3,540 functional), no overflow; placement
utilization 55.2% (83,592 cells, 10,659 um2 of cells and 5,618 um2 of
SRAMs in 29,484 um2). This database is the one routed as A0.

A3: A0's placement, and after the tree ``flow/sram_clock.tcl``: each SRAM's
clock pin gets a clock buffer beside it, driven from a net further up its
clock path, moved up one net at a time until the pin's arrival at FF lies
10 ps before the earliest register that launches one of its inputs. The
cause it removes: at global route in A1 most of the 1,650 hold buffers were
on SRAM inputs (``wd_in``), whose clock pins arrived up to 55 ps after the
launching registers at FF, while those inputs had 71 to 205 ps of setup
slack. Seven of eight SRAMs moved (for example copy 1, bank 2: 223.9 to
162.7 ps at FF).

=================================== =========== ===========
figure                              A0 (= A1)   A3
=================================== =========== ===========
hold buffers after the tree         1,906       1,248
slack after the tree, setup (ps)    +7.9        +10.6
slack after the tree, hold (ps)     -15.9       +8.7
hold buffers after global route     3,556       1,280
  share of the 8,630 flops          41.2%       14.8%
global route before repair (ps)     -43.4       -47.4
global route after repair, setup    -16.3       -42.6
  TNS (ps)                          -90.2       -239.2
global route after repair, hold     +6.3        +0.3
cells after global route            86,903      84,638
flop insertion at SS, mean (ps)     381.2       383.2
flop arrival spread at SS (ps)      93.8        99.0
SRAM clock at SS, mean (ps)         374.4       315.6
=================================== =========== ===========

A3 removes 64% of the hold buffers, but its setup repair left lane 1's
interpolator at -42.6 ps (``fr_1[5]`` to ``delta[25]`` of component 2, the
path that N1 missed): launched at 402.4 ps by a copy of the interpolator's
gate and captured at 359.6 ps, with a NOR2x1 of 117 ps behind the
``fr_1[5]`` buffers; the data path alone is about 909 ps against 909 ps
allowed, so the path passes only without skew. A0 repaired this path and
missed elsewhere by less. ``flow/sram_clock.tcl`` is kept behind
``SRAM_CLOCK = 1`` and is off in the flow until the skew between the
gate copies is removed.

The gated groups at the end of A3's tree stage (placement estimate, SS,
read by a script of the build folder that is not kept): the gates' clock
pins arrive at 268 to 333 ps and their registers at 365 to 416 ps (group
means); the 884 free registers have a mean of 395.7 ps, most leaves at 380
to 405 ps and a few leaves of 2 to 7 flops at 415 to 462 ps. The copies of
one gate (lane 1's interpolator: 17 copies) spread over about 40 ps.

A4: A3 with a balance step before ``sram_clock.tcl``: every group (the
registers behind one gate, or on one free leaf) whose mean arrival lay more
than 10 ps after the mean of all registers had its root pin moved onto the
net one level up, a level a round, for six rounds. It did not converge:
each round found 82 to 127 late groups, since each move loaded the upper
net, and the tree's spread at SS rose to 210.7 ps (mean 379.8 ps), with
4,451 hold buffers after the tree and hold at -131.9 ps. It was stopped
after the tree stage and its script was not kept. Balancing the gate copies
needs delay matched per branch, not moves onto shared nets.

A0: the engine to GDS and its sign-off
--------------------------------------

A0's engine was built from an empty build folder with ``make engine`` at
commit b220e7e (its engine flow is that of 0309ab0 and 12ba5d3), 8 threads
for every stage, on a machine about half as fast per thread as the one of
A1. Every stage to global routing reproduced A1's and the earlier A0
build's figures (after the tree setup +7.9 ps, hold -15.9 ps, 1,906 hold
buffers; after global-route repair setup -16.3 ps, TNS -90.2 ps, hold
+6.3 ps, 3,556 hold buffers, no overflow). Stage times: synthesis 116 s,
grid 144 s, global placement 746 s, detailed placement 182 s, clock tree
689 s, global route 1,734 s, detailed route 8,626 s, final 218 s, each
timing view 78 to 87 s.

Detailed routing, markers at the end of each pass:

======= ======= ======= ======= ======= =============
pass 0  pass 1  pass 2  pass 3  pass 4  pass 5 (tiles)
======= ======= ======= ======= ======= =============
13,230  2,788   2,324   104     5       0
======= ======= ======= ======= ======= =============

The router's resident memory reached about 28 GB. No marker is left at the
lower SRAMs' ``rdata[0]`` pins: the 2 um gap between stacked SRAMs
removed E1's four M4 spacing markers (finding of E1, ``routing``). The
flow's own extraction of the routed database gives setup +1.7 ps
(``fr_1[5]`` to ``delta[25]`` of lane 1's interpolator) and hold +3.3 ps,
the worse of SS and FF. An earlier build of the same commit's flow on the
faster machine, whose folder was lost, had routed in 4,635 s with 0
markers and +2.0 ps and +3.1 ps; the router's result differs between the
two runs at the same thread count.

``scripts/check_floorplan.py`` on ``6_final.odb``: 35 of 36 pass. It fails
on utilization, 57.6% of the core against 52% and 5 points (placement
55.2%, then the tree, hold and repair buffers, ``signoff/pending``). The
spare share is 1.84% (1,596 cells in 21 groups of 86,903 standard cells),
inside the check's band of 1.5% to 2.5% and below the 2% that closure
asks for, and every cell lies within 25.72 um of a group. SLVT is 2.4% of
the standard cells. The eight chains hold all 8,630 scan flops.

Sign-off of A0: ``signoff run signoff/slice_engine.toml -j 8 --out
build/signoff/slice_engine_full --record`` from the checkout of b5f973e
(``signoff/pending`` with the two ``targets:`` rows of this record), on the
build above: ``SIGNOFF PASS``, 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record not applicable, in 46:31. Its figures:

================================== ==========================================
figure                             A0
================================== ==========================================
setup slack, func at SS            +1.7 ps (TT +132.0 ps, FF +208.3 ps)
setup slack, shift at SS           +4,538.0 ps
hold slack, func and shift         +4.2 ps at FF (TT +10.5 ps, SS +14.6 ps)
clock slew, worst                  46.2 ps
clock latency at SS, skew          323.9 ps, 91.8 ps
static drop                        0.64% (4.45 mV)
router markers, DRC                0, 0
power in the workload              77.5 mW
logic cells, synthesized cells     76,438, 79,142
placed cells, utilization          86,903, 57.6%
coverage (lines, branches)         99.7%, 99.2%
mutants (all, control)             90%, 95%
================================== ==========================================

The worst setup path is the one that N1 and A1 missed, now met, from
``timing/func/SS/setup.rpt``::

  Startpoint: g_lane[1].u_interp.g_component[2].fr_1[5]$_DFF_P_
  Endpoint: g_lane[1].u_interp.g_component[2].delta[25]$_DFF_P_
      17    8.8939    0.0188    0.0273    1.2376 ^ clkbuf_2_2__f_g_lane[1].u_interp.data_clk_part11/Y (BUFx12_ASAP7_75t_L)
                        0.0197    0.0021    1.2396 ^ g_lane[1].u_interp.g_component[2].delta[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2096   clock uncertainty
                                  0.0194    1.2290   clock reconvergence pessimism
                                 -0.0301    1.1990   library setup time
                                           -1.1972   data arrival time
                                            0.0017   slack (MET)

The worst hold path (``timing/func/FF/hold.rpt``) is a functional one
inside the window banks, ``entry_flat[1355]`` to ``entry_flat[1291]``,
+4.2 ps. The scan shift simulation (``make scan-sim-engine`` on
``6_final.v``) passed on all eight chains in 1,207 shift cycles, and
``make weight-paths`` on sign-off's netlist and SS parasitics read 790.2 ps
of setup slack at worst on the weight register paths (review row R10).
The top has not been built on these views to GDS, so flat timing across the
hierarchy has not run on A0.

A0r: A0's routed engine through the ECO stage
----------------------------------------------

A0 was built before the routed-database ECO stage joined the flow, and its
final stage then read ``5_route.odb`` with one ``read_spef`` for both
corners. To check that A0's sign-off stands for the flow as it now is, the
stages after detailed routing ran again on a copy of A0's ``5_route.odb``
(flow of e0e5a6f, 2 threads, a build folder of its own): the ECO stage
found nothing to repair (setup +1.7 ps at SS, hold +4.2 ps at FF on its
extraction, no clock pin above 65 ps) and copied the database, then the
final stage, the three timing views and the GDS ran. ``6_final.odb``, the
DEF, the netlist, the abstract LEF and the SS, TT and FF views compared
equal to A0's byte for byte; the SPEF differed only in its date line, and
the GDS only in its header's date (klayout's ``LayoutDiff`` found the
layouts equal). So A0's sign-off run stands for this flow, and the
engine's stages were not run again in the main build.
The final stage, the views and the GDS ran once more on that copy with the
port-name rename of acf6975 in ``flow/final.tcl`` (run T15 of
``runs/top_closure.rst``): it renamed no engine net, and the database,
DEF, netlist, LEF and views were again equal to A0's byte for byte.
