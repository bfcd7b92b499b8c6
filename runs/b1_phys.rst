Revision B1 layout
==================

Revision B1's layout of the engine is made from A0's database by
``flow/b1_map.py`` and ``flow/b1_eco.tcl`` (targets in ``eco/b1.mk``).
The mapper synthesizes B1's ``weight`` module with ``flow/synth.tcl`` and
the spare groups' gates alone, cuts out the fan-in cone of ``w2_q``, maps
that cone again for area with abc and proves the two cones equal by SAT. In
each lane it then takes a gate from an A0 cell where one already has the
same function on the same nets, and puts every other gate on the free spare
of its type nearest to the mean place of its drivers and of the pins it
feeds. A changed register that A0 feeds through hold or repair buffers
takes its new input at the head of that chain. The edit script applies the
mapper's plan, removes the wires of every net whose pins changed, routes
them with an incremental ``detailed_route`` (every other net keeps its wires
and the router's patches; no extraction in the session) and fails on a
moved or added cell, an unrouted net or a marker on a touched net.

The runs below are on copies of the engine's databases of this rebuild
(working tree on 12ba5d3), made in a separate build folder. B1's engine
netlist (``slice_engine_b1/1_synth.v``) is B1's RTL (``make b1-tree``)
synthesized by the rule of ``eco/b1.mk``: 79,250 cells against A0's 79,150.
OpenROAD 26Q2 at 4 threads.

Q1: the clamp mapped onto the placed engine
-------------------------------------------

``flow/b1_map.py --limit 30`` on a copy of ``3_place.odb`` (1,365 free spare
gates in 21 groups). The synthesized cone of the 12 ``w2_q`` registers has
33 cells, 17 after the area mapping (10 NOR2, 4 INV, 3 NAND2; proved equal).
Three of the inverters exist in A0 (``w1_q[9]`` to ``[11]`` from their flops'
``QN``) and are reused, so each lane takes 14 spare gates:

==================== ======= ======================== ========== ================= ==========
lane                 spares  types                    group      distance (um)     rewired
==================== ======= ======================== ========== ================= ==========
``g_lane[0]``        14      10 NOR2, 3 NAND2, 1 INV  spare_g17  median 0.8, 9.7   9 D pins
``g_lane[1]``        14      10 NOR2, 3 NAND2, 1 INV  spare_g16  median 1.3, 4.2   9 D pins
engine               28                                                            limit 30
==================== ======= ======================== ========== ================= ==========

Distance is from each spare to the mean place of the pins it joins. Every
spare comes from the group that ``flow/spares.tcl`` places beside the lane's
``w1_q`` registers. The group holds 10 NOR2, so each lane uses all of them.
The farthest gate (9.7 um, lane 0) is the NOR2 of ``inwin1_q`` and
``w1_q[10]``, whose two drivers stand apart. The nine registers ``in_w[0]``
to ``[8]`` of each lane (B1's ``w2_q``, named after the accumulator's port)
move their D pins onto the spares, and A0's inverters for bits 0 to 8 are
left without a load. No hold or repair buffer stood between those inverters
and the registers in this database or the next two.

The specification counts 30 gates per instance of a change. The mapper
judges the engine as one instance (both lanes, 28), which also bounds a lane
(14). ``--limit 10`` on the same copy fails, as it must::

  FAIL weight clamp: 28 spare gates in one slice_engine (2 instances of weight: 14 + 14), limit 10

Q2: the edits and their proof on the placed engine
--------------------------------------------------

``flow/b1_eco.tcl`` with ``B1_ROUTE=0`` applied Q1's plan (128 lines) to the
copy in 2 s: 28 new nets, 90 nets touched, 18 left with one pin (A0's
inverters of bits 0 to 8), 0 cells moved or changed, 0 added. For the
sign-off command's netlist writer, the tie nets that share a name with their
tie cell took the suffix ``_net`` in both copies first, as ``flow/final.tcl``
does in A0's final stage (without it, yosys stopped on ``spare_g0_tie_lo_0``
in both ``frozen`` and ``equiv``).

``signoff run signoff/slice_engine_b1.toml --only equiv,frozen -j 4`` in
B1's tree, with ``-D build`` on a folder that holds the edited copy as
``slice_engine_b1/6_final.odb`` and the placed A0 copy as
``slice_engine/6_final.odb``:

=========== ======== ====================================================================
check       result   items
=========== ======== ====================================================================
equiv       pass     8,630 of 8,630 registers' next states, 78 outputs, 600 SRAM inputs,
                     clocks and resets proved equal to B1's netlist (52 s, scan_en = 0)
frozen      pass     placement, clock_tree, base_layers, ports, pins, pin_order,
                     outline, M1, V0: 0 changes; cells added, removed, resized and
                     moved 0 (40 s)
rtl         pass     7 of 7 items against B1's RTL; 17 of 26,922 compare points
                     (``u_coord_gen.a_beam_pos``) rest on 20,000 random cycles (152 s)
structure   pass     6 of 6 items (34 s), with A0's 18 inverters left without a load
=========== ======== ====================================================================

The same ``equiv`` on A0's unedited placed copy against B1's netlist fails
on exactly the clamp's registers, ``in_w[0]`` to ``[8]`` of both lanes
(92 s)::

  fail registers: 18 of 8630 registers' next states differ from the synthesised netlist: g_lane[0].u_accumulator.in_w[0], g_lane[0].u_accumulator.in_w[1], g_lane[0].u_accumulator.in_w[2], g_lane[0].u_accumulator.in_w[3], g_lane[0].u_accumulator.in_w[4] and 13 more

Q3: the clamp's timing after the tree (estimate)
------------------------------------------------

Q1's mapping and Q2's edits repeated on a copy of ``4_cts.odb`` give the
same count (28, from the same groups; the tree's legalization had moved
some spares, so one INV and one NAND2 of lane 1 differ) and again no cell
moved. With placement parasitics
(``estimate_parasitics -placement``), the func SDC and SS and FF loaded, the
paths into the 24 ``in_w`` registers read:

=========================== ============ ============ ============ ============
                            A0 lane 0    A0 lane 1    B1 lane 0    B1 lane 1
=========================== ============ ============ ============ ============
worst setup slack (ps)      +796.9       +790.6       +620.8       +648.6
worst hold slack (ps)       +18.4        +19.2        +24.5        +21.7
=========================== ============ ============ ============ ============

B1's worst path runs from ``inwin1_q`` through four spares (NOR2, NAND2,
the INV that drives the nine loads of the clamp, NOR2) in 244 ps. These are
estimates before routing, not sign-off figures.

Q4: the edit script's route, on the globally routed engine
----------------------------------------------------------

``flow/b1_eco.tcl`` with routing on, on a copy of ``5_1_grt.odb``, as the
script then stood: it cleared the guides of every untouched net, so that
with no wires yet only the 90 touched nets were routed. Pin access over all
89,658 instances took 8:51, track assignment 7 s; 22 markers after the
first pass and none after the second, 0 unrouted nets, 0 cells moved, 9:55
in all, 2.7 GB peak. This shows the script's steps and checks, not the cost
of the route on the routed engine, where every net has wires. The script
now keeps every net's guides, as the routed-database ECO stage does
(``flow/eco_route.tcl``: the router leaves a net that has wires alone),
stops after the router's three incremental passes, and judges a marker by
its sources: one on a touched net or a cell on one fails, one among kept
nets and cells alone is counted and left to sign-off's ``routing`` check
(run X6p of ``runs/eco_stage.rst``).

``signoff ... --only equiv,frozen`` on that result passed ``equiv`` (62 s)
and failed ``frozen`` on ``layer/M1`` alone::

  fail layer/M1: 72 changes: _000777_ (VIA12 new at 122.013 57.051), _000778_ (VIA12 new at 121.905 56.655), ...

A ``VIA12`` has an M1 enclosure (0.018 x 0.022 um), so every pin that B1
connects anew (the spares' inputs and outputs, the registers' D pins)
counts as an M1 change in ``frozen``, whether or not that enclosure lies
inside the cell's own M1 pin. Here the start had no wires at all, so all 72
routed nets show. On the routed A0 database the same holds for the touched
nets; see the open items.

Q5: the clamp mapped onto A0's final engine
-------------------------------------------

``make build/slice_engine_b1/map/plan.txt build/slice_engine_b1/1_synth.v``
on the signed-off A0 engine (run A0's ``6_final.odb``) at commit 8404f63
with these scripts in the working tree: B1's engine synthesized in 88 s,
and the mapper found the same cone (33 cells, 17 after the area mapping,
proved equal) and the same spares as Q1: 14 gates a lane (1 INV, 3 NAND2,
10 NOR2) from ``spare_g17`` for lane 0 (farthest 9.7 um from the mean place
of its pins) and ``spare_g16`` for lane 1 (farthest 4.0 um), 3 A0 cells
reused and 9 register inputs rewired in each::

  PASS weight clamp: 28 spare gates in one slice_engine (2 instances of weight: 14 + 14), limit 30

Q6: B1's engine on the routed A0 engine of run W1
-------------------------------------------------

On the engine that run W1 built and signed off (``runs/signoff_all.rst``),
with the scripts of the working tree over bb63d16 that the commit after
it holds: ``make b1-engine NUM_CORES=6 B1_REPAIR_ROUNDS=0
B1_ACCEPT_MARKERS=1`` at 00:09 UTC on 2026-12-23, 6 threads.

- B1's engine synthesized in 67 s; the mapper found Q5's cone and spares
  again (14 gates a lane, 28 in the engine, ``PASS weight clamp: 28 spare
  gates in one slice_engine``).
- The edits (``flow/b1_eco.tcl``, ``B1_ROUTE=held``): 28 spare gates used,
  18 input pins of A0 cells moved onto them, 90 nets touched (28 new, 62
  wires removed, 18 left with one pin), 0 cells moved or added, 10 s.
- The held route (``flow/eco_held_route.sh``): 85,374 kept nets held, 90
  nets routed in 162 s, no marker of the router's own; the window check
  found 10 markers added (corner spacings on M2 and M3 beside
  ``spare_g16`` and ``spare_g17``), all 10 confirmed in boxes centred on
  them (X8 of ``runs/eco_stage.rst``). With ``B1_ACCEPT_MARKERS=1`` the
  database was kept with them, and the report says so. The whole target
  took about 11 minutes.
- Flow's figures after the final stage: setup +1.8 ps at SS, hold +4.3 ps
  (A0 of W1: +1.7 ps, +4.3 ps).

Layer XOR through M1 (``make xor XOR_LEVEL=slice_engine
XOR_B1=build/slice_engine_b1/6_final.gds``, 33 s): every layer through V0
equal, M1 not::

  M1 drawing                 19/0           99         0.0184
  LAYER XOR FAIL: 1 layer(s) through M1 differ

The 99 shapes (0.0184 um2 in all) lie at the pins that B1 connects or
disconnects: a V1 via's M1 enclosure is part of the wire, so a rewired pin
changes M1 wherever the enclosure reaches beyond the cell's own pin shape.
The specification's acceptance (no difference through M1) is not met by
B1's engine; ``signoff/pending`` held the row. The pin landings of
``runs/b1_m1.rst`` (L9, L10) keep every A0 via and put new ones inside
their pins, and their XOR finds M1 equal.

Q6s: ``signoff run signoff/slice_engine_b1.toml -j 6 --out
build/signoff/slice_engine_b1_full -D build=BUILD`` in B1's tree (``make
b1-tree`` of W1), on Q6's layout, 1,620 s (signoff 1.6d)::

  SIGNOFF FAIL slice_engine_b1 (not signed off): 26 passed; failed: frozen, routing, record; not applicable: lock, antenna, rebuilt, levels, faults

- ``equiv`` (B1's netlist against B1's resynthesized RTL), ``lvs``,
  ``slack`` (36 items), ``bench``, ``gatesim``, ``rtl``, ``coverage``,
  ``mutants``, ``drc``, ``ir``, ``power`` and the rest passed.
- ``routing`` failed on the 10 corner spacings of the held route, 3 on M2
  and 7 on M3, the same that the stage's check reported::

    fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: _000765_ and g_lane_0_u_weight_b1_n1 at 121.885 56.907 um, _001041_ and spare_g16_tie_lo_56_net at 113.569 31.185 um, _071148_ and spare_g16_tie_lo_0_net at 110.046 31.491 um

- ``frozen`` passed 9 of its 10 items (placement, clock tree, base layers,
  ports, pins, pin order, outline, M1 within the except list, V0) and
  failed on the list itself::

    fail listed: 3 frozen.except names that match no change: _000780_, _001040_, spare_g17_tie_lo_64_net
    note: layer/M1: frozen.except allows 87 changes

  ``flow/b1_eco.tcl`` lists every touched net; three of them kept their M1
  shapes. The list is to be taken from the layouts instead.
- ``record``: ``runs/signoff.csv`` has no row for ``slice_engine_b1``; it
  gets one from a run that signs off.

Each miss stands in ``signoff/pending``.

``make weight-paths`` on Q6s's netlist and SS parasitics (review row R10,
``WEIGHT_NETLIST`` and ``WEIGHT_SPEF`` set to B1's sign-off files): the
weight register paths through the clamp have 639.4 ps of setup slack at
worst (lane 0; lane 1 648.4 ps), against 790.0 ps on A0 of W1 and the
400 ps that the review allowed the clamp.

Q7: B1's top: the flag is not mapped
------------------------------------

``make b1-top NUM_CORES=2`` on W1's top stopped in the mapper::

  b1_map: build/slice_compounder/6_final.odb: 287 free spare gates (41 AO22, 41 BUF, 41 INV, 41 NAND2, 41 NOR2, 41 OA22, 41 XOR2)
  b1_map: underrun flag: 75 cells in the synthesized cone of 2 registers, 49 after the area mapping (proved equal)
  b1_map: no instance of reg_file found in build/slice_compounder/6_final.odb

``flow/b1_map.py`` finds a changed module's instances by the names of the
registers that its cone reads, and maps a cone of combinational gates whose
inputs are registers; it was written for the engine's clamp and had not run
on the top before. It found no instance of ``reg_file`` in the top's
database. Beyond that, the flag needs a new flop (``make b1-gates``: 12
gates and one flop), which the mapper does not place, and the cone that it
cut holds the register read path (49 cells after the area mapping), which
would have to be mapped as a change to A0's multiplexer, reusing its gates,
to stay within 30. So B1's top has
no layout, and its sign-off, the top's XOR and the hand-off views of B1's
top have not run.

Q8: B1's top on W1's top
------------------------

``make b1-top NUM_CORES=2`` on copies of W1's top (``slice_compounder``)
and Q6's B1 engine views (``slice_engine_b1``), with ``flow/b1_map.py`` of
commit 592d076, 2 threads, 17:52 of wall time.

The mapper no longer looks for ``reg_file`` by a cone cut from B1's
synthesized module. It finds each part of the change in the top's database
by the names that synthesis gave the registers and by the function of the
nets between them. Each net is evaluated through the Liberty functions of
its gates over the registers and ports that it reads:

================== ============================================== =============================================
part               how it is found                                in W1's top
================== ============================================== =============================================
STATUS             the one register set named ``*.status_q``,     ``u_regs.u_file.status_q[3:0]``
                   bits 0 to 3, no bit 4
write data         the bus of which each STATUS bit reads its     ``u_regs.req_wdata``, bit 4 for the flag
                   own bit and no other
write strobe       the net that every STATUS bit reads, true in   ``_06216_``: ``req_sync`` 1, ``req_seen_q``
                   exactly one state of its registers             0, ``req_write`` 1, ``req_index`` 2
reset              the nearest net, apart from the strobe's       ``net2678``, active at 1
                   registers, at one of whose states every
                   STATUS bit's next state is 0
read register      the register of its own bit that every         ``u_regs.core_rdata[4]`` (``clk``, gated)
                   STATUS bit reaches through the read
                   multiplexer
crossing           the register of its own bit that each read     ``apb_prdata[4]`` (``apb_clk``)
                   register bit 0 to 4 reaches
read strobe,       nets in the read register's cone and the       ``net2673`` (``req_sync`` and
index decode       write strobe's that are true in exactly the    ``req_seen_q``), ``_06215_`` (index 2)
                   write strobe's state of their registers
flop               the free spare scan flop (D on a tie cell)     ``spare_g14_flop_clk`` on
                   on STATUS's clock nearest to STATUS            ``clknet_leaf_8_clk_leaf0_regs``, 10.4 um
================== ============================================== =============================================

A0's synthesis kept bit 4 of the read path and of its crossing, since
``read_value[4]`` carries the exponents, the geometry words and the
starvation counters at other indices. So neither is rebuilt, and the
crossing stays under the ``u_regs.core_rdata`` entry of
``signoff/slice_compounder_b1.toml``; the write data stays under
``u_regs.req_wdata``. The mapper checks that A0's next state of
``core_rdata[4]`` is 0 at STATUS's index on 512 random states of the other
registers, and ORs the flag in at its D pin. The flag's logic, written from
B1's RTL on these nets, was mapped by abc and proved equal by SAT::

  b1_map: underrun flag: 13 gates after the area mapping (proved equal to the flag's logic)
  b1_map: underrun flag: 13 spare gates (3 INV, 3 NAND2, 7 NOR2) from spare_g1, spare_g13, spare_g14, spare_g15, spare_g2, spare_g27, spare_g28, farthest 57.9 um from the mean place of its pins, and the flop spare_g14_flop_clk; u_regs.core_rdata[4]$_SDFFCE_PN0P_/D rewired (0 buffers ahead of u_regs.core_rdata[4]$_SDFFCE_PN0P_)
  PASS underrun flag: 13 spare gates and one spare flop in one slice_compounder, limit 30

The same mapper with ``--limit 10`` fails, as it must, and with the limit
of 30 on the reverted script of 94d47a6 it writes Q8's plan again, line for
line::

  FAIL underrun flag: 13 spare gates and one spare flop in one slice_compounder, limit 10

The mapper's stop on a read path or crossing without bit 4 has not been
seen to fail, since W1's top has both.

A spare group holds one gate of each type, so seven NOR2 came from seven
groups. The edits touched 31 nets (13 new and 18 of A0's, among them the
strobe ``net2673`` with 25 pins and the reset ``net2678`` with 11), moved
one A0 input pin (``core_rdata[4]/D``) and no cell. The held route routed
the 31 nets in 400 s with no marker of its own (5.98 GB). The window check
confirmed one M2 corner spacing between ``_00298_`` and a new net beside
``spare_g1``, and repair round 1 routed those two nets again (54 s); the
check then found none. The final stage took 38 s, each timing view 13 s.
The window check is the costly step at the top: each of its four sessions
read the whole top and peaked at 19.1 to 19.6 GB, against 6.0 GB for the
route. So the run's peak was 19.6 GB, over the 8 GB that this run was
given.

``make xor XOR_LEVEL=slice_compounder XOR_A0=build/slice_compounder/6_final.gds
XOR_B1=build/slice_compounder_b1/6_final.gds`` (4 threads, 293 s)::

  M1 drawing                 19/0          437         0.0812
  LAYER XOR FAIL: 1 layer(s) through M1 differ

Every other layer through M1 is equal. The top's GDS holds the engines, so
the figure counts B1's engine four times. Splitting the XOR of M1 by the
engines' boxes (a KLayout probe, not committed) gives 396 shapes
(0.0736 um2) inside the engines, Q6's 99 in each, and 41 shapes
(0.0076 um2) of the top's own, all V1 enclosures at the pins of the spares,
``core_rdata[4]`` and the rerouted nets.

Q8s: ``signoff run signoff/slice_compounder_b1.toml -j 2 --out
build/signoff/q8s -D build=BUILD --only`` every check but ``drc``, in
B1's tree (``make b1-tree`` of 592d076), with Q6s's ``report.json``
copied to the tree's ``build/signoff/slice_engine_b1``:

  SIGNOFF FAIL slice_compounder_b1 (not signed off): 27 passed; failed: levels, record; not applicable: lock, antenna, rebuilt, faults; not run: drc

The run took 40:43 with a peak of 13.0 GB.

- ``equiv`` (B1's layout netlist against B1's synthesized RTL, with the
  spare flop as ``status_q[4]``), ``rtl``, ``frozen`` (10 of 10: placement,
  clock tree, base layers, ports, pins, pin order, outline, V0, and M1 within
  the 31 nets of the except list), ``crossings`` (6 of 6), ``lvs``,
  ``routing`` (6 of 6), ``structure``, ``gatesim``, ``bench``,
  ``coverage``, ``mutants``, ``ir`` and the timing checks passed.
- Slack: setup +9.8 ps (func, SS, ``s_axis_tdata[11]`` into its port
  register, the path that bounds W1's A0 at +12.0 ps), hold +6.6 ps (FF, as
  W1). The flag's own paths at SS: the flop's D +123.5 ps (from
  ``req_index[1]``, the ``apb_clk`` to ``clk`` bound of 943 ps) and
  ``core_rdata[4]/D`` +333.6 ps; its worst hold is ``core_rdata[4]/D``
  from the flag, +46.2 ps at FF.
- ``levels`` failed on the engine::

    fail slice_engine: no run of its own has judged this GDS; see 'signoff help levels'

  The report that it read is Q6s's (``SIGNOFF FAIL``, copied unchanged),
  B1's engine's only run, whose inputs list no GDS. The GDS itself is
  Q6's, byte for byte. B1's top needs a passing run of B1's engine first.
- ``record``: ``runs/signoff.csv`` has no row for ``slice_compounder_b1``.
- ``drc`` did not run. In W1's run of A0's top it took 2,379 s over 404
  windows at 8 jobs, about 19,000 s of work, which at 2 jobs is more than
  the time this run had.

Q9: fewer groups, stopped
-------------------------

Commit 950a9dc mapped the flag by the spare groups' stock instead of
abc's area mapping (two AO22 for the starvation OR, one OA22 each for the
flag's next state and the read OR, 10 gates from ``spare_g1``,
``spare_g2`` and ``spare_g14``, proved equal by SAT) and took each A0
signal from the buffered or inverted copy whose pins span least (the
strobe from ``net6453`` with 2 pins instead of ``net2673`` with 25, and
the reset from an inverted copy, which saves its inverter). ``make b1-top
BUILD_ROOT=build/q9 NUM_CORES=2`` on the same copies touched 24 nets, and
the held route left none of its own markers (210 s). The window check
shrank to 4,412 um2 and its sessions peaked at 8.8 GB instead of 19.6 GB,
but it
confirmed 7 corner spacings on M2 and M3, each between a rerouted net and
a held one beside ``spare_g1`` and ``spare_g14``, where the new wires run
among the read and exponent registers. Repair round 1 (14 nets) left 14,
and the make was ended by a SIGTERM from outside it during round 2.
Since the rounds did not converge, the mapping was reverted, and
``flow/b1_map.py`` stands as it made Q8. The same corner spacings against
held wiring stand open for B1's engine (``slice_engine_b1:routing``).

Q10: pin landings on the top, stopped
-------------------------------------

The pin landings of commit 91f2321 (``flow/eco_landing.py``: each M1 pin of
a changed net reached through A0's own V1 via or a new via inside a spare's
M1 pin), which are not on this branch, were tried on the top: that commit's
tree with this ``flow/b1_map.py`` and ``make b1-top NUM_CORES=2`` on fresh
copies of the same databases. The mapper wrote Q8's plan, and the held
route's export stopped on one spare output::

  eco: landing_fault spare_g1_NAND2x1_0/Y (NAND2x1_ASAP7_75t_L): 5 points with the M1 enclosure inside the pin, none clear of the M2 and V1 shapes around it
  eco: result FAIL: held route export: 1 pins of changed nets without a landing: spare_g1_NAND2x1_0/Y (NAND2x1_ASAP7_75t_L)

So the top's layer XOR stands at Q8's figure. Another spare NAND2, or a
landing that may clear a held M2 shape, would be needed there.

Not run and open
----------------

(Written before Q6.) B1's edits and route on A0's routed engine had not run. An incremental
detailed route of the routed engine builds a worker for every tile in its
first pass, so it costs the time and memory of a whole first pass (about
26 GB at 8 threads, run X6n of ``runs/eco_stage.rst``), and the machine's
memory went to A0's own route and sign-off first. So B1 has no routed
database, no GDS, no views, and none of these has run on it: its sign-off
(``signoff/slice_engine_b1.toml``, ``signoff/slice_compounder_b1.toml``),
the layer XOR against A0 (``make xor``), and the top's B1 layout on the B1
engine's views. Whether ``frozen`` can pass on M1 with the V1 enclosures of
the rewired pins, given the nets that ``flow/b1_eco.tcl`` lists for it in
``5_3_b1_frozen.toml``, is open with it.

Q11: B1's engine on the new A0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b1-engine NUM_CORES=2 B1_REPAIR_ROUNDS=0 B1_ACCEPT_MARKERS=1`` on
O2e2's engine (``runs/engine_outline.rst``), with the pin landings of
``runs/b1_m1.rst``. The mapper found 1,540 free spare gates and put each
lane's clamp on 14 of them (spare_g16 and spare_g17, at most 4.4 um from
the mean place of their pins), with 9 register inputs rewired in each lane.
The edits landed 402 M1 pins on V1 vias (374 kept from A0, 28 new inside
their pins) and held 84,556 kept nets as special wiring. The held route of
the 90 changed nets went from 106 router markers after its first pass to
43, 18, 13 and then 9, where it stayed for more than 30 passes, and it was
stopped about 50 minutes in at 5.5 GB. B1 has no layout on the new A0, and
its sign-off, layer XOR and top have not run on it.

QT1: B1's top on the derived outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b1-top NUM_CORES=4`` on A0's top of FH1t with its second ECO
(``runs/flat_hold.rst``) and B1's engine of CR6 (``runs/b1_corner.rst``),
whose views carry the engine's derates. On this top the mapper first
stopped:

::

  b1_map: STATUS write strobe net2884, true in one of 4 states: scan_mode 0, u_core_reset/sync$_DFF_PN0_ 0 (index 0)
  b1_map: no net shared by the STATUS bits clears them

The first shared net with one true state in the STATUS bits' cone was the
reset's gating, not the write strobe. The mapper now takes the candidate
that reads the most registers, and found the strobe (``u_regs.req_index``
at 2 with ``req_write``), the reset ``net2884``, the read strobe and a
spare flop on a ``clk`` leaf 9.7 um from STATUS:

::

  PASS underrun flag: 13 spare gates and one spare flop in one slice_compounder, limit 30

The recipe's first route left two end-of-line keep-outs on M2 between the
routed ``_00049_`` and the held reset net ``net2884``; its second attempt,
with ``net2884`` routed too, routed 27 nets with no router marker. The
window check then confirmed 4 corner spacings on M3 between routed and
held wires, which the corner repair mended, and the check after it found
none:

::

  landings 125 M1 pins of changed nets landed on V1 vias: 112 kept from A0 (19 with A0's stack of vias above), 13 new inside their pins
  corner_repair 4 of 4 markers mended on 3 routed nets (5_3_eco_corner_repair.rpt)
  corner_repair_check 0 markers left; repair_rounds 0

A dry run of the same target on FH1t's first top had been killed by the
kernel's out-of-memory killer in its window check, beside the top's ECO
route and two sign-off runs; the target needs about 20 GB there.

QT1s: B1's top sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/slice_compounder_b1.toml -j 6 -D build=BUILD
--record`` from B1's tree at 95b17d1, 3,486 s: 26 checks passed, equiv
against B1's RTL, frozen, lvs, routing, slack, bench, gatesim, mutants
and drc among them, and three could not run:

::

  ERROR power        0 of 1 items passed, 618 s
          error run: macro.report: there is no file build/signoff/slice_engine_b1/report.json
  ERROR levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL slice_compounder_b1 (not signed off): 26 passed; failed: power, ir, levels

The configuration looked for B1's engine run in the tree's own default
folder, while ``make signoff`` (``scripts/signoff_all.sh``) writes it to
``BUILD/signoff/slice_engine_b1_full``, where CR6f had run. The
configuration now names that folder, and the whole run was started
again (QT1s2).

QT1s2: the whole run again
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same run at 2f77fa9's configuration fix (``-j 8``), 2,854 s in drc:
power (B1's engine counted from CR6f), ir, drc, lvs, equiv, frozen,
routing, slack and the rest passed, 28 checks, and ``levels`` failed:

::

  FAIL  levels       0 of 1 items passed, 0 s
          fail slice_engine: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL slice_compounder_b1 (not signed off): 28 passed; failed: levels

CR6f ran with ``-D build=`` an absolute folder outside B1's tree, and its
report lists the hashes of the project's own inputs only, so it holds no
hash of the engine GDS that it judged; A0's engine run, with its layouts
under the project's ``build``, lists its GDS. B1's tree now has a
``build`` link to the checkout's build folder (``make b1-tree``), both B1
configurations default to it, and ``scripts/signoff_all.sh`` runs them
so. A check of the link (``--only placement`` from the tree) recorded
``build/slice_engine_b1/6_final.odb`` among its inputs. Its figures: setup
+24.5 ps, hold +3.2 ps, and a power of 38.6 mW with a drop of 1.07%,
which leave out the four engines, since a top counts a block's power only
from a run of its own that judged the same GDS (as in T16s). B1's engine
sign-off was started again on that form (CR6f2); B1's top sign-off has
not been run again on it.
