Top closure: the misses of T6 at their causes (G1, T6c, T7 to T12)
==================================================================

The first top layout (T6, sign-off T6b) left five misses at the top: the
static drop, the clock and data slew, the depth of the top's clock tree, hold
at FF, and a detailed route of 10,839 s. Each is taken to its cause below and
the flow changed there: ``flow/pdn_top.tcl``, ``flow/top_clock.tcl`` (new),
``flow/top_trunk.tcl`` (new), the top's guarded lines in ``flow/cts.tcl``,
``flow/floorplan_top.py`` and ``slice_compounder_HOLD_MARGIN`` in
``flow/flow.mk``. The new flow was run to global routing only; no detailed
route, no GDS and no whole sign-off run was made, so every figure below is
the flow's estimate at placement, clock tree or global route unless it names
``signoff``.

The runs use the E1 engine's final views (the engine was not rebuilt) and
T6's synthesized netlist, under ``BUILD_ROOT = build/toptry`` with make's
``-o`` on the engine's views and the netlist so that neither is made again.

Static drop (ir)
----------------

Before (T6b, ``signoff``): VSS 5.08% (35.5 mV), VDD 4.66%, against the top's
2.0%; worst inside the engines' outlines.

Diagnosis. Sign-off's drop analysis applies each engine's 78.24 mW (111.8 mA
at 0.7 V) where the engine's 38 M6 pin straps of a rail cross its vertical
centre line: in T6b's ``ir/VSS.current.csv`` the M6 segments next to
x = 233.43 um (engine 1's centre) carry 2.4 to 3.1 mA each to the nearest
M7 straps 4.6 and 6.3 um away, and the engine instance's voltage is read at
that line (35.5 mV at (233.4, 206.5) um). The path to the bumps was thin at
every layer: 10.8 um between M7 straps of a rail (the M6 pin, 1.32 ohm a um,
carries each point's current up to 5.4 um), 25 um between M8 straps (the two
M7 straps beside the centre carry 0.27 mA a um each over 12.5 um), and an M8
and M9 mesh of 1.6 um straps on 25 um (6.27 ohm a square).

Fix. The grid of ``flow/pdn_top.tcl`` is sized layer by layer against the
14 mV (doc/plan.rst, Power, Top grid): M7 0.544 um straps on 2.7 um a rail,
M8 and M9 1.5 um straps 1.0 um apart on 5 um a rail, V7 and V8 arrays at
0.156 and 0.228 um cut pitch. The bounds sum to 13.5 mV.

Runs:

- The flow's own estimate (``analyze_power_grid`` on a floorplan database
  with the engines at 78.24 mW and the SRAMs at 2.5 mW, fed at the same bump
  points; the script is kept in the build folder, not in the flow): T6's
  grid 37.8 mV at engine 0 and 35.8 mV at engine 1 on VSS (sign-off read
  35.5 mV), so the estimate tracks sign-off within a few percent. A first
  candidate with M8 and M9 at 1.8 um on 10 um read 15.8 mV (VSS, engine 0)
  and 14.8 mV (VDD, engine 3), over the 14 mV; the grid now committed reads
  12.1 mV (VSS, engine 0) and 11.8 mV (VDD, engine 3).
- G1: ``--early`` cannot run ``ir`` (``signoff run ... --only ir --early``
  answers ``SIGNOFF ERROR: --early has its own checks, and goes without
  --only``), so the grid was judged on a copy of T6's routed database: every
  supply shape taken up and the grid of ``flow/pdn_top.tcl`` built again
  (``pdngen -ripup``, ``pdngen``), its bump points written by
  ``scripts/bump_sources.py`` from that copy, and ``signoff run
  <copy of signoff/slice_compounder.toml naming that database and those
  points> --only ir -j 2`` (1,391 s with the power run it needs). Result:
  VSS 1.60% (11.2 mV), VDD 1.59% (11.1 mV), both under 2.0%. The check
  itself then fails only on the pending row ``slice_compounder:ir:drop/*``,
  under which nothing fails any more.

The new straps took the flow's grid stage to 424 s (T7, 4 threads on a
loaded machine) against 259 s in T6 (8 threads), and
took the global route's M7 resources from 1,233,434 to 795,023 after
derating, with 0.16% of them used (T7). The committed
``signoff/slice_compounder.bumps.toml`` still holds T6's points: ``make
bumps`` writes it again from the new floorplan, and the pending row goes
once a layout with the new grid has been signed off.

Clock depth and balance (clk)
-----------------------------

Before (T6, flow estimate at global route, SS): engine pins at 396.8 to
419.1 ps (22.2 ps apart), the top's 3,603 flops at 694.7 to 832.8 ps, mean
747.1 ps; at sign-off (T6b) the mean register arrival was 654 ps and the
tree about 860 ps deep. The tree builder balanced the top's registers to the
engines' pins plus the view's insertion delay, and the flow then delayed the
engine pins by 2 to 4 buffers to meet the registers' mean.

Fix: the trunk of ``flow/top_clock.tcl`` (doc/plan.rst, Top clock trunk):
a one-dimensional H-tree of ``BUFx12`` from the ``clk`` pin to the four
engine pins along the band's top edge; four leaf taps for the top's own
sinks by region and two for the port registers on ``clk``, each fed by a
buffer of its own beside its engine's tap; trees built only below the taps
and the clock gates; long leaf nets cut after the tree; and each leaf tap
delayed until its registers' mean arrival is its engine's pin arrival plus
the engine's mean insertion (340 ps at SS; the port leaves: the mean of the
four).

Measured with ``flow/clock_report.tcl`` (the project's own figures; the
sign-off command's clock figures count only the top's registers). The trunk is
balanced by construction: on the clock tree stage's placement estimate the
four engine pins arrive within 3.0 ps of each other (T10, T11). On the
global-route estimate after repair:

============================== ================ ================= =================
figure (SS unless said)        T6               T10               T11
============================== ================ ================= =================
engine pins                    396.8 to 419.1   265.0 to 276.8    275.5 to 290.3
top flops, min to max          694.7 to 832.8   525.3 to 709.0    561.5 to 732.2
top flops, mean                747.1            614.6             622.7
engine pins' mean + 340 ps     748.4            613.0             622.6
latest flop after the mean     85.7             94.4              109.5
top flops at FF                410.2 to 505.5   325.2 to 434.9    342.9 to 455.8
top flops at TT                514.8 to 622.8   398.2 to 535.9    422.8 to 557.8
============================== ================ ================= =================

The mean register arrival, which the port budgets count from, fell by 125 ps
at SS and the latest flop by 100 ps; the engines' registers (pin plus 340 ps)
stand within 2 ps of the top's mean. Against the targets of doc/plan.rst:
the engine pins lie 14.8 ps apart on the global-route estimate (3.0 ps on
the placement estimate; the target is 10 ps): the east branch's routed
wires are slower (its taps' inputs at 240.9 and 242.8 ps, the west's at
230.6 and 231.4 ps), which a routing rule for the trunk's nets would have to
hold equal; and the latest flop lies 109.5 ps after the mean (target
100 ps). Both stay open. The depth stays above
600 ps because the trunk itself takes about 280 ps at SS (five ``BUFx12``
and 350 um of wire to the farthest pin) and the engines' own insertion
340 ps; the trunk took out what the tree builder added on top of that.

Clock slew
----------

Before (T6b, ``signoff``): 26 of 3,726 register clock pins over 60 ps at TT,
worst 161.2 ps at ``spare_g31_flop_apb_clk/CLK``. On T6's global-route
estimate the spare flops read up to 253.5 ps at TT (54 flops over 60 ps),
so the estimate is pessimistic by about half again, but it ranks the same
pins.

Diagnosis. The tree builder's H-tree stops dividing a region at 15 sinks, so
where sinks are sparse a branch's last net runs across the whole region: on
T7's global route (trunk in place, clusters held to 40 um) 88 register clock
pins (82 flops, 6 SRAMs) still read over 60 ps at TT, on leaf nets with a half perimeter of 77
to 175 um, among them ``clknet_4_6__leaf_apb_clk`` (10 pins over 167 um,
spare groups' ``apb_clk`` flops with APB registers) and
``clknet_2_2__leaf_u_port1.pix_clk`` (8 pins over 175 um). A wire of L um on
M5 alone gives about 0.9 r c L^2 of slew (30 ps at 100 um, 120 ps at 200 um
with the kit's 19.3 ohm and 0.172 fF a um).

Fix: after the tree, ``top_clock::split_leaves`` cuts every register leaf
net whose registers and driver span more than 45 um (half perimeter) at the
median of its longer side into parts of at most 25 um, each behind a
``BUFx4`` at its centre, before the regions are balanced (T11: 44 nets cut
into 165 parts; T8 to T10 cut at 60 um into 30 um parts). Result on the
global-route estimate at TT (the same script over all register clock pins):

============================== ========= ========= ========= =========
figure                         T6        T7        T10       T11
============================== ========= ========= ========= =========
flop clock pins over 60 ps     54        82        8         1
worst flop clock pin (ps)      253.5     208.9     77.4      70.9
SRAM clock pins over 60 ps     4         6         6         6
============================== ========= ========= ========= =========

The one flop left in T11 is ``spare_g7_flop_apb_clk`` at 70.9 ps on a leaf of four pins; T6's estimate
read 253.5 ps where sign-off read 161.2 ps, so sign-off is expected lower,
but that is not measured. The SRAMs' clock pins (67.8 to 109.3 ps) are left
out of the cut on purpose, since their inputs are timed against them; they
are not among the pins that sign-off's clock slew counted on T6.

Data slew
---------

Before (T6b, ``signoff``): 10 pins over the kit's 320 ps at SS, worst
404.9 ps at ``place3547/Y``: a ``BUFx2`` from placement repair driving
222.7 um to ``u_engine3/cfg_exp[2]`` (likewise ``place3560`` and
``place3540``, 221 to 223 um to engine 2's ``cfg_exp``), and two
``AO21x1`` of the merge driving 103 um under the row buffers. On the flow's
estimate these nets met the limit; sign-off's extraction read them up to 25%
slower.

Fix: ``flow/top_trunk.tcl``, sourced before repair in the top's clock tree
stage, gives every net a repeater at least every 80 um (``repair_design
-max_wire_length``). The spacing is derived there from the drivers' slope of
transition against load at SS and M4's wire resistance and capacitance, for
200 ps at the end of a segment (the 320 ps limit less the 25% of T6 and the
input slew): 172 um behind a ``BUFx4``, 128 um behind a ``BUFx2`` and 80 um
behind an ``AO21x1``, the weakest driver on these nets. In T7 it put 1,213
repeaters on 1,084 nets, the router's buses to the engines among them.
Result: no data pin over the 320 ps limit at SS on the global-route estimate after repair in T7, T10 and
T11 (T6's estimate had one, ``place2811/A`` at 327.4 ps, and sign-off ten).
Sign-off's extraction is not run on these layouts.

Hold margin
-----------

Before (T6b, ``signoff``): hold -6.6 ps at FF on 28 endpoints (-5.0 ps at
TT, -3.2 ps at SS), scan shift paths, with the top repairing hold to a 2 ps
margin.

Measurement: T6's global-routed database (``5_1_grt.odb``, after its repair)
read at FF with the global-route estimate, endpoint by endpoint against
T6b's ``timing/func/FF/sta.tsv``, over the 5,467 endpoints within 30 ps of
failing at sign-off. The flow read more slack than sign-off on the 28
failing endpoints by 3.0 to 20.7 ps (median 7.0 ps), and over the 229
endpoints within 5 ps of failing by a median of 1.4 ps, a 95th percentile
of 12.6 ps and a 98th of 13.5 ps (12.7 ps at the 95th percentile for the
192 scan inputs among them, 7.0 ps for the rest). Of the 28 failing
endpoints, 5 had a gap above 10 ps, 4 above 12 ps and 2 above 15 ps.

Fix: ``slice_compounder_HOLD_MARGIN`` is 14 ps, the 98th percentile rounded
up. The 2 ps of T6 had been chosen because the 860 ps tree's derates set the
sample input's port registers' hold against their setup (run X3); the trunk
removes most of that depth. Result: hold repair at 14 ps leaves 1,350 hold
buffers after the tree and 1,401 after global routing in T11 (T6: 3,288 and
3,735 at a 2 ps margin on the deep tree); the repair cannot reach the margin
everywhere (RSZ-0064) and the worst hold on the global-route estimate is
+4.6 ps (T11), so by the gaps above sign-off may still read a few
endpoints below zero; that is open until a routed layout is signed off.

Detailed route time
-------------------

Before (T6): 10,839 s in detailed routing: 6,486 markers after the first
pass (32 minutes at 8 threads, 13 to 14.9 GB), 1,773 after the second, and
from the fourth pass on one thread for 3 to 7 minutes a pass, the passes
ending with 657 down to 94 markers, mostly M2 to M4 shorts, end-of-line
keep-outs and spacing
(``logs/5_2_route.log``). The log gives no marker's place.

Where: the routed database shows where the router worked hardest. Signal
vias a placed pin, by 10 um bin of T6's ``5_route.odb``: about 2.7 over the
band, 5.3 to 5.4 in the south-east corner (x 600 to 622 um, y 0 to 20 um),
the strip between the last row buffer SRAM (east edge at 592.9 um) and the
die edge, where the merge's entry registers, the pixel port registers and
their hold buffers stood (466 of the 1,672 cells in x 595 to 622 um, y 5 to
30 um were hold buffers); about 3.1 at the
mouths of the SRAM channels (x 60 to 90 um and 510 to 560 um, y 40 to 50 um).
The densest placement bins were the sample input's entry buffer at the west
edge (x 10 to 50 um, y 70 to 90 um: up to 91% of a 5 x 5 um bin in cells,
and 441 of the area's 1,944 cells hold buffers); the most pins, 540 in a
5 x 5 um bin, lay just above the geometry tables (x 70 um, y 45 um). Not the
engines' pins:
the 10 um strip below each engine held 3 to 7% cells. The common cause is
the pile of hold buffers, 5,788 cells named ``hold*`` in T6's
``5_1_grt.odb``, put where the port registers at the far end of the deep
tree met their ports.

Fix: the clock trunk (above) takes the depth away and the balance puts each
engine's facing registers with the engine, and the floorplan stands the row
buffers 50 um from the east edge (30 um before) so that the merge's corner is
no dead end (``flow/floorplan_top.py``). Result, not a routing time
(detailed routing was not run): on T11's global-routed database 5 bins of 5 x 5 um hold more than
400 pins (T6: 15), 9 bins are more than 65% cells (T6: 28), and 1,401 cells
are named ``hold*`` (T6: 5,788); global routing has no overflow and 5.37%
of the resources in use (T6: 4.95%). Whether the router's single-threaded
passes go away is only known from a detailed route of the new flow.

Runs
----

G1
  The grid on a copy of T6's routed database and sign-off's ``ir`` (above).

T6c
  ``flow/cts.tcl`` with the first trunk on a copy of T6's placement
  (``3_place.odb``), to try the trunk before the new floorplan was placed:
  the first try stopped at the leaf tap's delay buffer (RSZ-3017, the leaf
  tap was ``dont_touch``); the second built the tree: engine pins at 311.0
  to 313.5 ps at SS before the flow's own loop added a buffer to each,
  943 hold buffers after the tree, setup -4.9 ps and hold +9.5 ps on
  placement estimates.

T7
  The new flow (grid, floorplan, trunk, leaf balance summed from the delay
  buffers, ``flow/top_trunk.tcl``, hold margin 14 ps) from the floorplan to
  global routing under ``build/toptry``: grid stage 424 s, global placement
  475 s, clock tree 327 s, global route 188 s. Clock tree: 1,424 hold
  buffers; setup -11.4 ps, hold +9.6 ps on placement estimates. The region
  balance summed the delay buffers' steps and counted only the registers
  whose names hold no bracket (an odb name lookup that failed on escaped
  names), so the flow's own engine-pin loop then added one buffer to each
  pin (344.5 to 345.3 ps). Global route: no overflow (5.36% used); before
  repair setup -30.4 ps, hold +4.0 ps; after repair setup -24.1 ps (TNS
  -268.3 ps; ``m_axis_tready`` to the merge's skid register, and the sample
  input's port registers) and hold +8.3 ps, 58 hold buffers; 82 flop clock
  pins over 60 ps at TT (above).

T8
  T7's placement with the leaf balance measured again after each round (the
  registers found through their database pins) and the leaf cut at 60 um.
  Clock tree: engine pins 305.0 to 307.3 ps and the regions' means 632.5 to
  656.2 ps at SS, so the flow's engine-pin loop added nothing; 1,239 hold
  buffers; setup +0.7 ps and hold +9.6 ps on placement estimates. Global
  route: before repair setup -36.9 ps and hold -5.3 ps at
  ``u_input.port_last_q``; the end of the incremental route after repair
  stopped with GRT-0228 (an edge's usage read 65535, a counter run below
  zero) at gcell (34, 119), x 19.4 um and y 67.8 um, beside the sample
  input's port registers, where the repair had worked. It stopped the same
  way on one thread, and with the leaf cut left out (a trial on a copy of
  the flow). A trial that marked the cut's new nets as clock nets stopped
  earlier: ``insert_buffer`` appends a number to the net name it is given,
  so the script did not find the net by that name.
  The port registers then hung on region 0's leaf, whose mean they do not
  follow; T9 gives them leaves of their own.

T9
  T8 with the port registers of ``s_axis_*``, ``m_axis_*`` and
  ``frame_sync`` on leaf taps of their own (69 west, 139 east), balanced to
  the mean of the engines' targets. Clock tree: leaves at 632.5 to 653.4 ps,
  engine pins 305.1 to 306.7 ps, 1,034 hold buffers, setup -4.3 ps and hold
  +11.3 ps on placement estimates. Global route: no overflow; before repair
  setup +4.6 ps, hold -27.8 ps; after repair setup -5.9 ps (TNS -53.2 ps,
  the sample input's port registers) and hold +1.9 ps, 312 hold buffers;
  engine pins 269.0 to 293.9 ps on the global-route estimate, the outer two
  taps also driving the port leaves' long wires.

T10
  T9 with every leaf tap fed by a buffer of its own beside its engine's tap
  (the engine taps drive their pins alone) and each delay buffer halfway
  along the wire ahead of its leaf tap. Clock tree: engine pins 304.2 to
  307.2 ps, 1,300 hold buffers, setup +0.5 ps and hold +4.1 ps. Global
  route: no overflow (5.37% used); before repair setup -16.9 ps, hold
  +4.6 ps; after repair setup +2.1 ps and hold +2.3 ps, TNS 0, 83 hold
  buffers; clock figures in the table above.

T11
  T10 with leaves cut above 45 um (parts of 25 um) instead of 60 um (30 um),
  and a second cut after the repeaters of ``flow/top_trunk.tcl`` (it found
  no leaf to cut). This is the flow as it stands. Clock tree: 44 leaf nets
  cut into 165 parts, regions' means 632.5 to 652.8 ps against targets of
  644.8 to 648.9 ps, engine pins 304.2 to 307.2 ps, 1,350 hold buffers,
  setup +0.5 ps and hold +4.2 ps (203 s). Global route (188 s): no overflow
  (5.37% used); before repair setup -16.3 ps (TNS -293.2 ps), hold -2.1 ps;
  after repair setup +0.5 ps at the sample input's port registers, hold
  +4.6 ps, TNS 0, 122 hold buffers. ``check_floorplan.py`` on its
  ``5_1_grt.odb``: 38 of 38 pass (spare share 2.46%, worst reach
  28.37 um, 82 spare flops on clock buffers' outputs); on its
  ``3_place.odb``, 37 of 38, the spare share being 3.14% before the tree's
  and repair's cells, as in T6 (3.23%). ``signoff run
  signoff/slice_compounder.toml --early <T11's 3_place.odb> --out
  build/toptry/so_early``: ``SIGNOFF PARTIAL``, lock, placement (taps),
  exceptions, constrained and sdc pass.

T12
  The flow of 0309ab0 (T11's) from synthesis to global routing on the
  routed A0 engine's views (``runs/engine_closure.rst``), in the main build
  folder, 4 threads: grid 233 s, global placement 168 s, clock tree 109 s,
  global route 161 s. The leaf taps' targets are the engine pins' arrival
  plus A0's insertion from its views (about 297 ps at SS, against E1's
  340 ps). Clock tree: 36 leaf nets cut into 147 parts, engine pins at 253.3
  to 255.5 ps (2.2 ps apart), regions' means 534.2 to 552.4 ps against
  targets of 549.2 to 551.4 ps, 1,260 hold buffers, setup -8.8 ps and hold
  +9.1 ps on placement estimates. Global route: no overflow (5.17% used);
  before repair setup -67.2 ps (TNS -1,738.6 ps), hold -7.0 ps; after
  repair setup -16.6 ps (TNS -35.0 ps) and hold +5.1 ps, 1,586 hold
  buffers. Clock at SS on the global-route estimate: engine pins 245.5 to
  251.6 ps, the top's flops 465.8 to 609.4 ps (mean 542.0 ps; T11: 622.7
  ps), ``apb_clk`` flops 470.8 to 639.7 ps.

  The misses after repair are the ``func`` paths from each engine's
  ``scan_out[0]`` to the top's ``scan_out`` ports (``scan_out[24]`` -16.6
  ps, ``scan_out[8]`` -10.0 ps): the engine's view gives 612 to 614 ps from
  its ``clk`` pin to ``scan_out[0]`` at SS, and the top adds about 150 ps
  of buffers to the south edge, against the port's 472 ps budget counted
  from the registers' mean arrival. The top's registers now arrive 80 ps
  earlier than in T11 (mean 542.0 ps against 622.7 ps), which takes the
  same from these ports' budget, while the engine's arc, its insertion
  delay plus the last chain flop's clock to output and its wire to the
  pin, stays near 613 ps. In ``func`` the scan outputs carry the last chain
  flop's state and are timed like any output; bounding the engine's arc in
  its constraints, or keeping the chain's last flop beside its pin, is the
  next step. Not routed: the top is to be taken to GDS on these views
  next.

T13s
  The chain tails (``SCAN_TAILS``, ``flow/scan_stitch.tcl``) tried from the
  top's synthesis to its clock tree, at 4 threads, on a scratch abstract of
  A0's placed engine (``flow/abstract.tcl`` on ``3_place.odb`` with
  ``CORNERS=SS``, its one slow view copied for the three corners, ideal
  clocks inside the engine), in a build folder of its own. Its timing is
  no figure of the design and is not recorded. Global placement had put a
  buffer on the wire from ``u_engine1/scan_out[0]`` to its port, which the
  tail step now removes. The 32 tails stand 8.9 to 33.5 um from their
  engine pins (port, router and band registers such as
  ``band_pix_data[123]``); the top's own chains hold 594 to 595 ``clk``
  flops and 59 to 60 ``apb_clk`` flops, and the chain order after the tree
  (``flow/scan_reorder.tcl``) kept the tails off them.
  ``scripts/check_floorplan.py`` on ``3_place.odb``: 37 of 38 pass, with
  32 of 32 engine chains joined to their ports through their tails (the
  spare share, 3.19% of a placed top, fails before the tree as in T5). On a
  copy with one tail's ``SI`` disconnected the check failed, as it must::

    FAIL engine chains at the top ports: 31 of 32 engine chains joined to their scan_in and scan_out ports
    FAIL scan chains: 3719 scan flops; 8 chains from scan_in[k] to scan_out[k] through the level's own flops and 31 through an engine, against 8 and 32

T13g
  The flow of 66b8395 (with the chain tails) from synthesis to global
  routing, at 4 threads, in a build folder of its own, on engine views
  written from A0's globally routed engine (``5_1_grt.odb``, parasitics
  from the global route, one corner a session, by a scratch copy of
  ``flow/views.tcl``), because A0's routed engine was being built again.
  Those views give 630 ps from ``clk`` to ``scan_out[0]`` at SS, against
  613 ps from the routed engine. Clock tree: 1,001 hold buffers, setup
  +5.2 ps and hold +11.9 ps on placement estimates. Global route: no
  overflow (5.14% used), before repair setup -32.3 ps and hold -31.6 ps,
  after repair setup +4.3 ps and hold +11.0 ps with 1,052 hold buffers
  (T12: -16.6 ps, +5.1 ps, 1,586). Clock at SS: engine pins 252.3 to
  258.2 ps, the top's flops 522.9 to 637.1 ps (mean 590.4 ps), ``apb_clk``
  flops 458.2 to 728.6 ps. The scan outputs no longer limit setup. A
  detailed route of this database at 6 threads, to learn the router's time
  before A0's views existed, was stopped 31 minutes into its first pass
  (60% of it, 2,743 markers, 15.0 GB), because with the engine's route at
  27.4 GB the machine had 1 GB left.

T13
  The flow of b5f973e (the top's as in 66b8395) from synthesis to global
  routing on the routed A0 engine's final views, in the main build folder,
  4 threads. The chain tails stand 6.9 to 35.0 um from their engine pins.
  Clock tree: 1,265 hold buffers, setup -1.6 ps and hold +9.0 ps on
  placement estimates. Global route: no overflow (5.17% used), before
  repair setup -21.9 ps and hold -5.9 ps, after repair setup +2.6 ps and
  hold +11.8 ps with 1,529 hold buffers (T12 on the same engine's earlier
  views: -16.6 ps, +5.1 ps, 1,586). Clock at SS on the global-route
  estimate: engine pins 246.5 to 250.8 ps, the top's flops 470.0 to
  611.0 ps (mean 542.9 ps), ``apb_clk`` flops 454.8 to 632.6 ps. Not
  routed in detail: the engine's ECO stage and sign-off run needed the
  machine's memory, and a top route (T6: 10,839 s on a faster machine)
  would not end in the time left.

T14
  T13's global-routed database (flow of b5f973e, A0's final engine views)
  routed in detail in the main build folder at 8 threads, with the flow
  of 7770f7f. Markers after each pass: 4,802, 731, 365, 52, 37, 37, 34,
  34, 31 (six passes), 37, then 28 for nine passes. The first pass took
  25:21 (15.4 GB peak), the second 28:43, the third 5:53; from the fourth
  on each pass took 1 to 5 minutes, mostly on one thread. The last passes
  all left the same 28 markers, 24 of them rect-only (6 on M4, 18 on M5)
  and 4 metal spacing on M5. The run was stopped after 23 passes and
  1:58 h with no progress over nine passes, so it wrote no database.

  Cause. Every routing layer of the kit, M2 to M7, carries
  ``LEF58_RECTONLY`` in its technology LEF, and the clock trunk's nets had
  a non-default rule of twice the width and spacing (since T12). Where a
  wide wire joins a default-width via or pin, the shape is no longer a
  rectangle. On the installed flow's gcd (its ``5_1_grt.odb``, 4 threads,
  at most 10 passes) a rule on every clock net gave:

  ========================== ============================== ======== =======
  rule on the clock nets     markers after each pass        passes   time
  ========================== ============================== ======== =======
  none                       46, 11, 19, 0                  4        1:13
  width and spacing x2       194, 89, 76, 32, 20, 16, 8,    9        5:20
                             8, 0
  spacing x2                 91, 27, 25, 0                  4        1:40
  ========================== ============================== ======== =======

  With twice the width, most markers of every pass were rect-only (57 on
  M2, 13 on M3, 6 on M4 and 9 on M5 after the first), as on T14's last
  passes. Fix: the trunk keeps twice the spacing and the default width
  (``flow/top_clock.tcl``), run T15.

T15
  T13's placement (``3_place.odb``) with the flow of 9d1e6bf from the
  clock tree on, the trunk at twice the spacing and the default width, at
  8 threads in a build folder of its own, then copied into the main build
  folder. Clock tree: 1,357 hold buffers, setup -2.9 ps and hold +9.0 ps
  on placement estimates. Global route: no overflow (5.17% used), before
  repair setup -25.0 ps and hold -5.9 ps, after it setup +4.1 ps and hold
  +11.4 ps with 1,599 hold buffers (T13: +2.6 ps, +11.8 ps, 1,529). Clock
  at SS on the global-route estimate: engine pins 286.6 to 290.3 ps
  (T13: 246.5 to 250.8 ps), the top's flops 513.3 to 647.5 ps, mean
  582.9 ps (T13: 470.0 to 611.0, 542.9). The narrower trunk adds about
  40 ps of insertion and keeps the engine pins within 3.6 ps of each other.

  Detailed route: 4,774, 581, 284, 9 and 0 markers after its five passes,
  in 1:08:59 (passes of 26:05, 30:59, 7:13, 4:17 and 0:22), 16.3 GB peak.
  The ECO stage found nothing to repair on its extraction (setup +14.8 ps
  at SS, hold +1.4 ps at FF, no flop clock pin above 65 ps) and copied the
  routed database; the final stage and the views followed.

  The scan shift simulation (``make scan-sim-top``) then failed to trace
  engine 0's eight chains: "net after flop 1078 (``u_engine0/...``)
  reaches 2 scan inputs: ``u_port2.band_crd_release$_SDFF_PN0_/SI``,
  ``scan_out[0]``". Where no buffer stood between an engine's
  ``scan_out`` pin and the port, the chain tail's net is the port's old
  net, cut from the port but still named ``scan_out[0]``, and the
  netlist writer printed that name bare, so in ``6_final.v`` engine 0's
  pins drove the port bits as well as the tail flops (which also drive
  them, through ``assign``). Engines 1 to 3 had placement buffers on that
  wire, and their nets other names. The database itself was right:
  ``scripts/check_floorplan.py`` found every chain joined to its port
  through its tail. Fix: the final stage renames a net that bears the name
  of a port it does not hold, as it already did for a net named like an
  instance (``flow/final.tcl``; 8 nets here, none in the engine, whose
  final outputs came out equal to A0's again). The final stage, the GDS
  and the views were run again on the same routed database.

  Flat timing (``make flat-timing``, on sign-off's netlist and SPEF of
  T15's whole run): hold met in every session (+8.9 ps at SS, +1.6 ps at
  FF, the worst at FF on a path through an engine pin), setup met in
  ``shift`` at both corners and in ``func`` at FF (+125.1 ps), and missed
  in ``func`` at SS: -21.9 ps, TNS -520.4 ps over 54 endpoints. The five
  worst paths all run from the ``s_axis`` input ports into the input's port
  registers (``s_axis_tlast`` to ``u_input.port_last_q``), and on the
  flat netlist the port budgets count from a register inside engine 2
  (``u_engine2/g_lane[1].u_weight.env_scaled[10]``), since the mean clock
  arrival that the SDC's ``at_mean_arrival`` finds now takes in the
  engines' flops. The top's own sign-off counts those budgets from
  ``u_input.entry_data[189]`` and reads +14.6 ps on the same endpoint.
  Paths through the engines' pins met setup by 71.3 ps at SS. The other
  49 failing endpoints were not read. Open: the flat check is to count the
  port budgets from the top level's own registers, as the delivered SDC
  does, or the input paths are to carry that difference.

  Sign-off of T15: ``signoff run signoff/slice_compounder.toml -j 8
  --out build/signoff/slice_compounder_full`` from the checkout of
  a302d9e, 92 minutes beside other runs, ended ``SIGNOFF FAIL``: 28
  checks passed and two failed::

    ERROR ir           0 of 2 items passed, 1084 s
            error drop/VSS: power.sources: ['M9', 56.08, 42.0] lies on no wire of VSS
    FAIL  record       15 of 18 items passed, 0 s
            fail setup_slack_ns: 0.014582, recorded as -0.068831 (within 0.0189)
    SIGNOFF FAIL slice_compounder (not signed off): 28 passed; failed: ir, record; ...

  ``signoff/slice_compounder.bumps.toml`` still held the points of T6's
  grid, which lie on no M9 strap of the grid as it stands, and
  ``runs/signoff.csv`` still held T6's figures. ``make bumps`` on the
  floorplan database of T13 and T15 wrote the points anew (360 a rail), and
  ``signoff run ... --only ir -j 2 --out build/signoff/top_ir_t15`` then
  passed: 1.59% (11.10 mV) on the worse rail against 2.0%.
  ``runs/signoff.csv`` now holds this run's figures
  (``scripts/signoff_figures.py``). No whole run has been made since.

  ================================== ==========================================
  figure                             T15
  ================================== ==========================================
  setup, worst (func, SS)            +14.6 ps (``s_axis_tlast`` to
                                     ``u_input.port_last_q``)
  hold, worst                        +0.4 ps
  clock slew, worst                  47.1 ps against 60 at TT
  static drop                        1.59% (11.10 mV), ``--only ir``
  router markers, DRC                0, 0 (404 of 2,016 windows)
  power in the workload              348.3 mW
  standard cells (without taps,      16,717, 2,597 um2
  fill and decap), cell area
  coverage (lines, branches)         99.4%, 99.0%
  mutants (all, control)             86.7%, 100%
  ================================== ==========================================

  Besides: equivalence, LVS (traced, the kit has no deck), crossings,
  gate-level simulation, bench, routing and clocks passed in the same run.
  The project's checks on T15: ``make scan-sim-top`` passed on all 40
  chains (38,239 scan flops, 1,208 shift cycles, 2,117 s), the floorplan
  check on ``6_final.odb`` passed 38 of 38, and flat timing is above.

T15, whole sign-off run after the fixes
  ``signoff run signoff/slice_compounder.toml -j 8 --out
  build/signoff/slice_compounder_full`` from the clean checkout of d79a7ea
  (the bump points of ``make bumps`` and ``runs/signoff.csv`` from T15's
  first run), on T15's layout and A0's engine views, 92 minutes at 8
  threads with flat timing sessions beside it. It ended::

    PASS  ir           2 of 2 items passed, 1428 s
    PASS  drc          3 of 3 items passed, 4519 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slice_compounder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its figures equal those of the first run (setup +14.6 ps, hold +0.4 ps,
  power 348.26 mW, 2,597.1 um2 of cells); ``scripts/signoff_figures.py``
  on its ``report.json`` wrote ``runs/signoff.csv`` byte for byte as
  committed. DRC ran on 404 of the die's 2,016 windows, as sign-off draws
  them; the notes of ``mutants`` list four survivors at the top (86.7% of
  the draw killed against 85%).

Flat timing with the top's reference pins
  Cause of the -21.9 ps above: the top's sign-off reads the layout from
  its database, where the engines and SRAMs are macros, so the SDC
  helper's mean clock arrival is that of the top's own registers; in the
  flat OpenSTA session there is no database, every register of the four
  engines counts, and the mean moves into an engine. Fix
  (``scripts/flat_timing.tcl``): each session reads the reference pin of
  each clock from the top's sign-off constraints of the same mode and
  corner (``timing/MODE/CORNER/effective.sdc`` of the whole run), and
  reads a run-time copy of the top's SDC in which each ``[at_mean_arrival
  CLOCK]`` names that pin; it then propagates the clocks, as
  ``at_mean_arrival`` does once the tree is built. The committed SDC is
  unchanged, so the sign-off run above stands for it. The reference pins:
  ``u_input.entry_data[189]`` (clk) and ``apb_prdata[9]`` (apb_clk) at SS,
  ``u_geom.addr_mid_q[21]`` and ``u_regs.req_wdata[19]`` at FF.

  A first attempt, which gave the pins to the SDC without propagating the
  clocks, timed them ideal (``clock network delay (ideal)`` in every
  path) and read hold -2.2 ps at FF on SRAM write data; the session now
  propagates them. The committed SDC without a copy, read in the new
  session, failed as it should: both reference pins chosen by the flat
  mean arrival, setup -21.9 ps.

  ======= ======= ========== ======== ======== ======== ======== ========
  mode    corner  setup      hold     pulse    edge     edge     verdict
                                      width    setup    hold
  ======= ======= ========== ======== ======== ======== ======== ========
  func    SS      +1.7 ps    +8.2 ps  361.6    107.7    39.7     pass
  func    FF      +152.8     +0.4     409.2    226.6    1.6      pass
  shift   SS      +4427.1    +8.2     4890.1   4636.7   39.7     pass
  shift   FF      +4633.7    +0.4     4937.7   4755.6   1.6      pass
  ======= ======= ========== ======== ======== ======== ======== ========

  (ps; edge: the worst path through an engine's pins. Run of the
  committed script on the inputs of the whole run above, two sessions at
  a time, 416 to 575 s and 4.3 GB each; a development run that gave the
  pins to the SDC through a variable read the same figures.) The worst
  setup path is
  inside engine 1 (``g_lane[1].u_interp.g_component[2].fr_1[5]`` to
  ``delta[25]``), the engine's own worst at sign-off (+1.7 ps); the worst
  hold, +0.4 ps at FF, is the top's own sign-off figure. ``make
  flat-timing-bad`` (late derate 1.5) failed as it must on setup
  -449.5 ps; ``make flat-timing-reference-bad`` gives a second reference
  pin for ``clk`` and failed on it, as it must ("clock clk has 2
  reference pins").

NT1: the trunk's rule alone
---------------------------

Since W2t the top's clock nets routed without any non-default rule,
because with the tree's root rules global routing stopped on GRT-0228.
NT1 took W2t's tree stage (``4_cts.odb``, with W2e's engine views of that
time) and ran the global-route stage of df417bd with ``CLOCK_NDR=trunk``,
which takes the rules off the tree's nets and leaves ``top_trunk_ndr``
(double spacing) on the trunk, at 2 threads in a scratch folder:

::

  global route: non-default rules taken off 117 nets, kept on 10
  Total         10827657        540999            5.00%             0 /  0 /  0
  worst slack max 2.5
  worst slack min 6.9
  hold buffers after global route: 1756 (shift 37, functional 1704, both 1) for 3731 flops, 47.1%

The stage ended without GRT-0228 and with no overflow, at setup +2.5 ps
and hold +6.9 ps (W2t with no rule at all: +1.8 ps, +6.9 ps, 1,742 hold
buffers). The top's default is now ``trunk``. The tree's root rules stay
off; only the detailed route and sign-off of the next top show whether
the trunk's rule costs anything there.
