Routed-database ECO stage
=========================

X6: the ECO stage on the routed engine
--------------------------------------

X6a and X6b, and the two experiments on the cause of X4's markers, ran on
copies of E1's routed engine (``5_route.odb`` of f902f67, the database of
X4 and X5) in ``build/eco/slice_engine``, with the environment that
``level_env`` of ``flow/flow.mk`` gives the engine's stages and
``BUILD_DIR`` on the copy; OpenROAD 26Q2 at 4 threads, timed by
``/usr/bin/time -v``, with the scripts of earlier states of this record's
working tree. X6c ran such a state on a small routed block in a scratch
folder. X6d ran the stage as it now stands (``make`` on ``flow/flow.mk``,
with ``flow/extract.tcl``, ``flow/eco.tcl`` and ``flow/eco_route.tcl`` of
this record's working tree, uncommitted over 66b8395) on that small block.
X6 and X6n ran it on a copy of A0's routed engine at 8 threads; X6n was
stopped in its route.

Cause of X4's and X5's markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X4 and X5 ran ``extract_parasitics`` in the ECO session, before the edits and
before ``detailed_route``. Two small experiments on ``5_route.odb`` show what
that did (``signoff help layout``, routing: the database is to be written
before ``extract_parasitics``, which drops the router's patches):

- Counting the wire opcodes of every signal net with ``odb::dbWireDecoder``
  in one session: 140,109 ``RECT`` entries (the router's patches) and
  1,533,380 paths before ``extract_parasitics``; no ``RECT`` entry and 94,253
  paths after it, since the extraction rewrites each net's wire in its own
  order. OpenDB's wire path iterator, which that rewriting reads, skips
  ``RECT`` entries (its source says the wire ordering does not understand
  them).
- The router's checker (``drt::check_drc``) in a fresh session over a window
  of 25 x 25 um (60 to 85 um by 130 to 155 um): 36 markers on ``5_route.odb``
  (27 end-of-line keep-out, 1 end-of-line spacing, 8 metal spacing: the
  checker's markers at its own tile edges, which ``signoff help layout`` says
  a bare ``check_drc`` reports) and 42,239 on the same database written after
  an in-session extraction (10,000 each of min area, rect only and short,
  which is the report's cap for a type, 5,072 metal spacing, 3,496
  end-of-line keep-out, 2,505 end-of-line spacing, 832 corner spacing and
  334 enclosure). The core is about 47 such windows, the order of X4's
  790,046 and X5's 790,053. A ``check_drc`` in the same session after the
  extraction still reported 36: the checker keeps the design that it read
  first, so the comparison needs fresh sessions.

So the markers were the kept wiring without its patches. The edit session
now reads its parasitics from a SPEF that ``flow/extract.tcl`` writes from
``5_route.odb`` in a session of its own (read with ``read_spef -corner`` for
SS and FF, the corners that ``flow/load.tcl`` defines), and no session of
the stage extracts before its database is written.

Reading the SPEF at each corner also changes the count of hold endpoints
below the engine's 10 ps margin from X4's 522 (one ``read_spef`` without a
corner) to 312; the worst hold slack is -12.8 ps and the worst setup slack
+21.9 ps either way.

X6a: the router's first pass over the whole block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the patches kept (SPEF read back, no extraction in the session) and
``ECO_MAX_HOLD_BUFFERS=8``: one clock buffer at ``spare_g15_flop_clk/CLK``
(119.1 ps at SS) and 8 hold buffers at the worst endpoints, legalized with
every other cell LOCKED (9 cells moved, at most 2.3 um); 22 nets to route
(9 new, 9 whose pins changed, the 4 nets of ``5_2_route``'s markers), 13
wires removed; guides kept on those 22 nets only (168 guides read). The
router's pin access over the whole block took 28:41, track assignment 16 s;
its first pass reported no marker at 10% (3:50) but grew to 11.9 GB there
and to 22.2 GB 11 minutes in, below 20%, where it was stopped (limit
21 GB). The first pass of OpenROAD's detailed router builds a worker for
every tile of the block, and each worker takes up the wiring of every
regular net in its box, whether or not the net has a guide (``FlexDR.cpp``
and ``FlexDR_init.cpp`` of the router's source: no worker is skipped in the
first pass, and ``initNetObjs`` reads every routing object of the box). So
an incremental route of 22 nets costs the memory of a whole route's first
pass (E1: 17 GB at 20%, 24 GB at its end).

X6b: unchanged nets held as special wiring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router reads a special net's wiring only as an obstruction. Before the
route, every net that keeps its wires got a special-wire copy of them (path
segments as boxes without end extension, vias, and the patches taken from
the wire's ``RECT`` entries) and was made special: 94,240 nets, 1,533,119
boxes with 140,091 patches, in 39 s. The router then read 94,242 special
nets and 24 regular ones; pin access covered only the pins of those 24
(58,618 pins, 2:03), the first pass took 3:47 and 9.4 GB and left 26
markers, 5 from the third pass on (4 metal spacing on M4, 1 short on M2),
which the remaining passes did not remove (64 passes, 51:18, peak 10.8 GB
resident). On writing its result the router crashed (signal 11 in
``io::Writer::updateDbAccessPoints``): its pin access had been redone for
the changed nets' pins alone, and the access points that it wrote back for
the cells' other pins referred to ones it had deleted. The router's writer
also destroys every wire in the block that is not of type FIXED before it
writes its own nets (``io.cpp``), which would have taken the held nets'
wires with it.


X6c: the guides of the kept nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X6a cleared the guides of every net that kept its wires, so that the
router would take up only the changed ones. Its later passes, which repair
markers, rip up any net beside a marker, and a kept net then has no guide
to be routed again on. That was tried on a small routed block, in a scratch
folder and at 4 threads: the installed flow's own ASAP7 example (``gcd``,
443 nets, routed by that flow with no marker left), with the stage's
scripts, ``ECO_MAX_HOLD_BUFFERS=3`` and a hold margin of 80 ps (its worst
hold slack is 57 ps at FF, so that there are endpoints to buffer): 3 hold
buffers, 6 nets routed again (3 wires removed, 3 new nets), 428 nets kept.

- Guides of the kept nets cleared: 9 markers after the first pass, 4 after
  the second and third, then up to 72 from the eleventh pass on as the
  repair passes took up kept nets; 255 of the 428 kept nets had their wires
  changed; 852 s of routing, 2.6 GB. The stage failed with 72 markers.
- Guides kept: 8 markers after the first pass, 4 after the second and
  third, none after the fourth; 5 kept nets had their wires changed (those
  beside the markers); 27 s of routing, 1.4 GB; setup and hold after the
  ECO within 1 ps of before at SS, hold at FF from 57.3 to 60.7 ps.

So every net keeps its guides now. The router's first three passes skip a
net that has wires (its incremental mode, taken when any net has wires at
the start), so the guides of kept nets cost only their reading.

X6d: the stage's cases on the small block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage as it now stands (``make -f flow/flow.mk`` with
``BUILD_ROOT`` on a scratch folder, ``NUM_CORES=4``, the level's
``SDC_FUNC``, ``MAX_ROUTING_LAYER=M7`` and ``HOLD_MARGIN=10`` given on the
command line, and ``-o`` on its ``5_route.odb`` so that ``make`` does not
build it), on the installed flow's ASAP7 ``gcd`` routed by that flow at 4
threads with ``ASAP7_USE_VT = LVT SLVT RVT`` (420 nets, no marker left).
A first build with the kit's default RVT cells alone crashed
``repair_timing`` (signal 11 in the resizer's buffer list): that database
holds no LVT or SLVT cells, whose libraries ``flow/load.tcl`` reads. The
constraints: clock on ``clk`` at 3 ns (310 ps for the setup case),
propagated, inputs and outputs at 20% of the period. Each case's report
and logs were kept; ``t6``, ``t7``, ``t9`` and ``t10`` are the stage's
failures on bad inputs, ``t8`` its count of old markers.

==== ====================================== ================================================ ======== ============ ========= ======== ==========================
case options                                result                                           nets     kept nets    markers   route    slack before / after
                                                                                             routed   changed      by pass   (s, GB)  (ps)
==== ====================================== ================================================ ======== ============ ========= ======== ==========================
t1   none (3 ns)                            copy: setup +1,772.1, hold +41.7, nothing to do  0        --           --        --       --
t2   ``ECO_MAX_HOLD_BUFFERS=3``,            3 hold buffers                                   6        2 of 414     7 7 7 0   46, 1.4  hold FF 41.7 / 44.9,
     ``ECO_HOLD_MARGIN=80``                                                                                                           SS 74.9 / 82.6
t3   ``ECO_HOLD_MARGIN=50``                 ``repair_timing -hold``: 9 buffers               18       2 of 408     11 8 8 0  48, 1.4  hold FF 41.7 / 50.2
t4   none (310 ps)                          setup repair: 48 cells resized, 33 pin swaps     146      6 of 202     90 16     87, 1.4  setup SS -379.9 / -379.1,
                                                                                                                   27 0               TNS -13,544.2 / -13,415.4
t5   ``ECO_EXTRA_NETS="_286_/Y net42"``     one net (a pin and its net's name)               1        2 of 416     7 7 7 0   42, 1.4  unchanged
t6   as t2, ``ECO_DROUTE_END_ITER=1``       FAIL: 7 markers that 5_2_route did not have,     6        2 of 414     7         27, 1.4  --
                                            ``5_3_eco_markers.odb``; ``make`` exit 2
t7   ``ECO_EXTRA_NETS=no_such_net``         error ``no net or pin named no_such_net``;       --       --           --        --       --
                                            ``make`` exit 2, no ``5_3_eco.odb``
t8   ``flow/eco_route.tcl`` alone on t6's   7 markers, all 7 in ``5_2_route_drc.rpt``:       6        2 of 414     7         30, --   --
     database, t6's markers as              ``routed, no new marker``, exit 0
     ``5_2_route``'s report, one pass
t9   none; ``5_3_eco_routed.spef`` emptied  error ``... is missing or empty``; ``make`` exit 2 --       --           --        --       --
t10  none; the SPEF without ``net42``       error ``1 routed nets have no parasitics ...      --       --           --        --       --
                                            (drivers _286_/Y)``; ``make`` exit 2
==== ====================================== ================================================ ======== ============ ========= ======== ==========================

Every session before the route took 21 to 27 s and 0.7 to 0.8 GB, most of
it reading the libraries. The 7 markers of the first passes in t2, t5 and
t6 are metal spacing on M1 beside ``clknet_0_clk``, found with one net
routed again as with six: the router's own view of the kept wiring near
the changed pins, which its fourth pass repairs by routing two kept nets
again. In t4 every net of a resized cell had lost its wires in
``repair_timing`` before the stage removed any (146 nets without wires,
none removed by the stage), and the gcd's setup at 310 ps is out of reach
of sizing (-379.1 ps after). In t3 and t4 the setup and hold figures after
come from ``flow/extract.tcl`` on ``5_3_eco.odb``.

The stage as it stands
~~~~~~~~~~~~~~~~~~~~~~

``make`` target ``BUILD/LEVEL/5_3_eco.odb`` (``flow/flow.mk``), between
``5_route.odb`` and ``6_final.odb``; ``flow/final.tcl`` loads
``5_3_eco.odb``. Up to four OpenROAD sessions, each timed by
``/usr/bin/time -v``:

1. ``flow/extract.tcl`` on ``5_route.odb`` (target
   ``5_3_eco_routed.spef``): the kit's extraction, written as SPEF, read
   back at SS and FF, and the slack into ``reports/5_3_extract.rpt``.
2. ``flow/eco.tcl``: ``5_route.odb`` with that SPEF read at each corner;
   what to repair (below); the edits; every cell that was placed before
   LOCKED while the new and resized cells are legalized; the wires of the
   nets whose pins changed or whose cells moved, of the nets of
   ``5_2_route``'s markers and of those that ``ECO_EXTRA_NETS`` names,
   destroyed; every net keeps its guides; fill, ``global_connect``,
   ``global_route -end_incremental``; then ``5_3_eco_placed.odb`` and the
   list of nets to route. With nothing to repair it copies
   ``5_route.odb`` as ``5_3_eco.odb`` (dated now, so that ``make`` takes
   it as made), says why in the report, and no later session runs.
3. ``flow/eco_route.tcl``: ``detailed_route`` on ``5_3_eco_placed.odb``
   with its own pin access, up to the router's pass 2 (its three
   incremental passes, ``ECO_DROUTE_END_ITER``). Every marker whose sources
   in the router's report name a changed net or a cell on one, and every
   changed net left without wires, fails the stage (the database is then
   written as ``5_3_eco_markers.odb``); markers among kept nets and cells
   alone are counted and left to sign-off's ``routing`` check (run X6p);
   else ``5_3_eco.odb``, before any extraction.
   When the router stops with DRT-1231 (a pin without access point, on a
   net that kept its wires), the recipe runs sessions 2 and 3 once more
   with the pins that the log names added to ``ECO_EXTRA_NETS``, keeping
   the first attempt's log and report as ``5_3_eco_route_1.log`` and
   ``5_3_eco_1.rpt``. A crash fails the stage, and the report says that
   the route ended without a result.
4. ``flow/extract.tcl`` on ``5_3_eco.odb``: ``5_3_eco.spef`` and the slack
   after the ECO at each corner.

What the stage repairs, on the SPEF of ``5_route.odb``:

- with no option, what sign-off would fail there: setup slack below 0 ps
  at SS or FF (``repair_timing -setup`` without a margin, by sizing,
  threshold swaps and pin swaps alone), hold endpoints below 0 ps at SS or
  FF (``repair_timing -hold``, then a buffer at each endpoint that it
  leaves below 0 ps, up to four rounds), and flop clock pins above
  ``ECO_CLOCK_SLEW`` (65 ps) at SS (a clock buffer beside each);
- ``ECO_HOLD_MARGIN`` (ps) raises the hold bar from 0 ps;
- ``ECO_MAX_HOLD_BUFFERS = N``: a hold buffer at each of the N worst
  endpoints below that bar, no ``repair_timing`` and no setup repair;
- ``ECO_EXTRA_NETS``: nets, or pins standing for their nets, routed again.

With none of these, the stage copies. The markers of ``5_2_route``'s
report are counted in the report (``markers_of_5_2_route``) but start no
ECO of their own; their nets are routed again only with a route that the
edits need. A hold buffer goes at its endpoint's pin shapes (for an SRAM,
on the macro's edge, not at its origin). The changed nets are estimated
from placement while the edits run (``est::set_parasitics_src
placement``); every other net keeps the SPEF.

Setup repair without buffer removal: on the installed flow's gcd (X6d)
``repair_timing -setup`` stopped with RSZ-0074 (``Failed to build tree
from global routes``, a net whose guides do not reach a pin that straddles
a gcell edge) in its buffer removal, with the incremental global route
started; with ``-skip_buffering -skip_gate_cloning -skip_buffer_removal``
it ran.

A missing or empty SPEF, a routed net without parasitics in it, a name in
``ECO_EXTRA_NETS`` that is neither a net nor a pin, a session's error and
a crash each stop ``make`` with the stage's target deleted.
``reports/5_3_eco.rpt`` collects the slack before and after at each
corner, the edits, the nets routed again, the markers left, and each
session's time and peak memory; the recipe prints it.

X6 figures
~~~~~~~~~~

X6 and X6n ran on a copy of A0's engine rebuilt from synthesis with the
flow of b220e7e (``5_route.odb``, ``reports/5_2_route_drc.rpt``, its
``5_2_route`` log and ``1_synth.v``, copied once its final stage had run):
its detailed route took 8,626 s at 8 threads and left no marker, so
``5_2_route_drc.rpt`` is empty. The stage ran as it now stands (the
scripts of X6d, unchanged) in ``build/eco/slice_engine``, by
``make -f flow/flow.mk BUILD_ROOT=build/eco NUM_CORES=8 -o
build/eco/slice_engine/5_route.odb build/eco/slice_engine/5_3_eco.odb``
from the repository's root, each session timed by ``/usr/bin/time -v``.

X6, no option: the extraction of ``5_route.odb`` took 228 s and 2.4 GB,
the edit session 140 s and 2.3 GB. On that SPEF read at each corner:
setup +1.7 ps at SS and +206.1 ps at FF, hold +14.6 ps at SS and +4.2 ps
at FF, no hold endpoint below 0 ps (96 below the engine's 10 ps margin),
no flop clock pin above 65 ps at SS, no marker in ``5_2_route``. The
stage wrote ``nothing to repair (worst setup slack 1.7 ps, worst hold
slack 4.2 ps at SS and FF, ...): 5_3_eco.odb is a copy of 5_route.odb``
into ``reports/5_3_eco.rpt``, ran no route and no second extraction, and
``5_3_eco.odb`` compared equal to ``5_route.odb`` byte for byte. (The
flow's final stage on the same database reported setup +1.7 ps and hold
+3.3 ps: it reads its SPEF once for both corners, the stage once a
corner.)

X6n, ``ECO_MAX_HOLD_BUFFERS=4 ECO_HOLD_MARGIN=10``, started at 20:38 UTC
with 33 GB of the machine's 47 available (``free -g``); a watch on the route
session (every 20 s) was to stop it above 26 GiB resident or below 3 GB
available. The edit session (179 s, 3.3 GB) found the same slack, 96
endpoints below 10 ps, and put a hold buffer at each of the four worst
(the worst, ``u_window_banks.entry_flat[1291]``, +4.2 ps at FF); the four
new cells were legalized with every other cell locked (2.2 um moved in
all, at most 0.7 um); 8 nets to route (4 wires removed, 4 new nets). The
route session then did what X6a did over the whole block: pin access 7:56
at 8 threads, 698,853 guides read (every net keeps its guides), track
assignment 29 s, and a first pass over every tile:

=========== ========= ======== ==========
first pass  elapsed   memory   markers
=========== ========= ======== ==========
10%         1:44      11.8 GB  0
20%         5:01      22.1 GB  0
30%         6:17      25.1 GB  337
40%         9:41      25.6 GB  337
50%         11:23     25.6 GB  337
=========== ========= ======== ==========

It was stopped at 26.1 GiB resident (27.4 GB, ``/usr/bin/time``), 22:33
into the session, with 9.5 GB still available; the stage then failed as
it should (``result FAIL: the route session ended without a result``, no
``5_3_eco.odb``). So there is no slack after, no count of nets routed
again or kept nets changed, and no marker count after the later passes.
The route of 8 nets cost the memory of A0's whole route (23.9 GB at the
end of its first pass, 27.7 GB at its peak, at 8 threads): the
whole-block first pass was not avoided. Where the 337 markers that
appeared between 20% and 30% lie, and whether later passes would have
removed them, is not known.

X6n2, X6n again with the memory for it (commit 3619ba8's scripts, nothing
else heavy on the machine at its start, 44 GB available). The edit
session (125 s) made X6n's four hold buffers. The first route session
stopped 15:50 into its first pass, at 70% of it, with DRT-1231 on
``u_pixel_out.fifo_word[468]$_DFF_P_/SE``, a pin of a net that had kept
its wires (session 25:15, 27.0 GB peak); the recipe ran the edits and the
route once more with that net among the changed ones (``nets_named 1``,
9 nets to route: 5 wires removed, 4 new nets). The second route session:
pin access 10:37, track assignment 35 s, a first pass over every tile in
23:44 (peak 27.9 GB) that ended with 884 markers, and a second pass of
23:27 (peak 28.4 GB) that ended with 858. It was stopped there, 69 minutes
into the session, because the markers fell by 3% a pass at about 24
minutes a pass. The route of 9 nets had put markers on about 850 places
across the block, so the router's repair passes take up kept nets there,
as in X6c with the guides cleared; where the markers lie, and which nets
the first pass changed, was not read. So X6n2 wrote no ``5_3_eco.odb``,
and no slack, count of nets routed again, or sign-off figure after an ECO
exists. The stage's proof with a real edit on the routed engine stays
open, with the cause of the first pass's markers as the next thing to
read (``check_drc`` on a window of ``5_3_eco_placed.odb`` and of the
stopped route).

X6p: the router's markers on the routed engine read back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X6n2's first pass left 884 markers after the route of 9 nets. To see
whether the edits made them, ``detailed_route -droute_end_iter 1`` ran on
an unchanged copy of A0's ``5_route.odb`` (no edit, no net without wires,
every guide kept; OpenROAD 26Q2 at 4 threads, by a scratch script that
reads the kit's LEFs and the database and sets the routing layers to M2
to M6). Its first pass found markers where X6n's and X6n2's did:

=========== ======== ======== ========= =========
first pass  X6p      X6n      X6n2      memory X6p
=========== ======== ======== ========= =========
10%         0        0        0         --
20%         0        0        0         --
30%         331      337      344       23.9 GB
=========== ======== ======== ========= =========

X6p was stopped at 35% of its first pass (23.9 GB resident at 4 threads),
because the top's detailed route was running beside it. So on a routed
database read back the router's first pass, which checks every tile,
marks kept wiring that its own route had ended clean, which is what
``signoff help layout`` says of a bare ``drt::check_drc`` (markers at its
tiles' edges), and what the 25 x 25 um window above found (36 markers on
``5_route.odb``). On the installed flow's gcd the same probe (one pass,
4 threads, 2 s) gave exactly the 7 markers that t2, t5 and t6 had after
their route (metal spacing on M1 beside ``clknet_0_clk``, same types and
boxes), on the database without any edit.

Fix. The stage now judges a marker by its sources in the router's report:
a marker whose sources name a changed net or a cell on a changed net fails
the stage; a marker among kept nets and cells alone is counted and left to
sign-off's ``routing`` check, which runs the checker afresh and leaves its
tile-edge markers out. The route stops after the router's three
incremental passes (``ECO_DROUTE_END_ITER=2``), which leave kept nets
alone; its repair passes from pass 3 on would take up kept nets beside
each of the block's read-back markers, as X6n2's numbers suggest. Cases on
the gcd with the new rule (the scripts of this record's working tree,
``make -f flow/flow.mk`` as in X6d, 4 threads):

==== ================================================ ============================================== ======== ============ ========= ========
case options                                          result                                         nets     kept nets    markers   route
                                                                                                     routed   changed      by pass   (s)
==== ================================================ ============================================== ======== ============ ========= ========
u1   ``ECO_MAX_HOLD_BUFFERS=3``,                      routed: 0 markers on changed nets or their     6        2 of 414     7 7 7     43
     ``ECO_HOLD_MARGIN=80``                           cells, 7 among kept nets alone (``make`` 0)
u2   as u1, ``ECO_DROUTE_END_ITER=1``                 as u1 (``make`` 0)                             6        2 of 414     7 7       29
u3   ``flow/eco_route.tcl`` alone on u2's placed      FAIL: 15 markers on changed nets or their      6        2 of 414     107 107   39
     database with routing obstructions on M2 to M4   cells (``Short (net:ctrl.state.out[2]                                105
     over one hold buffer (bad input)                 net:eco_hold_0_net576)`` on M2, ...), 90
                                                      among kept nets; ``5_3_eco_markers.odb``,
                                                      exit 1
==== ================================================ ============================================== ======== ============ ========= ========

``-droute_end_iter N`` runs passes 0 to N: with 3, u1's route ran a fourth
pass (the first of the repair passes), which cleared the 7 markers by
routing kept nets again, as t2 did. The rule by sources replaces the rule
of t6 and t8 (a marker not in ``5_2_route_drc.rpt`` by type and box),
which would fail every ECO on the engine. Not yet run: the stage with the
new rule on the routed engine (X6n3).

X6n3: the stage with the rule by sources on the routed engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X6n's edits (``ECO_MAX_HOLD_BUFFERS=4 ECO_HOLD_MARGIN=10``) on the copy of
A0's routed engine with the scripts of 9d1e6bf, at 8 threads beside the
top's route. The first attempt stopped again with DRT-1231 on
``u_pixel_out.fifo_word[468]$_DFF_P_/SE`` 30 minutes into the route
session (27.6 GB), as in X6n2; the recipe's second attempt, with that
pin's net ``net1429`` (the engine's scan enable) among the changed ones,
was killed by the kernel's out-of-memory killer in its first pass while
the top's final stage and sign-off started (the route session had been
given the highest ``oom_score_adj``, so that the top's runs kept their
memory).

X6n3b ran the stage once more with ``ECO_EXTRA_NETS=net1429`` from the
start, so that no DRT-1231 attempt came first, and with
``ECO_DROUTE_END_ITER=0`` (one pass) to end within the session. The edit
session took 181 s; the route session: pin access, a first pass over
every tile of 32:33 at 27.5 GB peak, 2,807 s in all. The ``make`` process
was stopped by a memory watch at 03:06 UTC; the route session went on and
wrote its own report::

  nets_rerouted 9 (reports/5_3_eco_nets.txt)
  nets_kept 85431 (264 of them with wires changed by the router)
  markers_left 884 (router's count; 884 in 5_3_eco_drc.rpt: 31 on changed nets or their cells, 853 among kept nets and cells alone; ...)
  result FAIL: 31 markers on changed nets or their cells (...)

The 853 markers among kept nets alone are metal spacing on M2 (527) and M1
(325) and one on M3, the kinds of X6p's read-back markers. Of the 31 on
changed nets, 20 are on ``net1429``, the scan enable, routed again across
the block because of DRT-1231 (recheck, metal spacing, shorts and
end-of-line keep-outs on M2 and M3, two cut shorts on V3), 9 on one hold
buffer's net (``eco_hold_1_net15103``) and 2 on ``_010072_``. A single
pass does not repair its own markers, so this run shows the stage's
sessions, its report and its failure on markers of the changed nets on
the routed engine, not a successful ECO. The stage wrote
``5_3_eco_markers.odb`` and no ``5_3_eco.odb``; the second extraction
did not run. Open: the default three incremental passes on the engine
(about 85 minutes and 28 GB at 8 threads), and DRT-1231 on the scan
enable's pin, which brings a 100-pin net into every ECO of the engine.

X6n4: the three incremental passes to their end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X6n's edits once more (``ECO_MAX_HOLD_BUFFERS=4 ECO_HOLD_MARGIN=10
ECO_EXTRA_NETS=net1429``) on the copy of A0's routed engine with the
scripts of 60d9597, at 8 threads with nothing else heavy on the machine,
``ECO_DROUTE_END_ITER`` at its default (passes 0 to 2). The edit session
took 155 s (the same slack before as X6, 96 endpoints below 10 ps, four
hold buffers, no cell moved; 10 nets to route: 6 wires removed, 4 new
nets). The first route session stopped 70% into pass 2, 78:21 in (peak
28.9 GB), with DRT-1231 on ``u_divider.g_stage[0].shift_q[12]$_DFF_P_/SI``,
a pin of a kept net that a repair pass had taken up: so the statement in
``flow/eco_route.tcl`` that the first three passes leave a net with wires
alone is not true of pass 1 and pass 2 (X6n3b had already shown 264 kept
nets changed after pass 0). The recipe's second attempt, with that pin's
net among the changed ones (``nets_named 2``), ran all three passes
(session 4,636 s, 1:17:23, peak 29.0 GB at 711% CPU):

======= ========= ============================================================
pass    markers   elapsed
======= ========= ============================================================
0       884       29:37 (after pin access 8:22 and track assignment 0:31)
1       858       25:26 (325 M1 and 527 M2 metal spacing, 2 on M3, 3 shorts,
                  1 end-of-line keep-out)
2       855       12:20 (325 M1, 527 M2 and 2 M3 metal spacing, 1 M2 short)
======= ========= ============================================================

Its report: ``nets_rerouted 10``, ``nets_kept 85430 (264 of them with wires
changed by the router)``, 855 markers: 853 among kept nets alone (the
read-back markers of X6p) and 2 on changed nets or their cells, a metal
spacing of ``net1429`` (the scan enable, routed again because of
DRT-1231) to ``VSS`` on M3 and a short on M2 between a kept clock leaf net
(``clknet_2_0__leaf_u_window_banks.g_entry[2].entry_clk_part7``) and the
net of the fourth hold buffer. So the stage failed as it must and wrote
``5_3_eco_markers.odb``; no ``5_3_eco.odb``. The incremental route of the
whole block costs about 78 minutes and 29 GB for 10 nets, takes up 264
kept nets and, with the read-back markers, leaves the router's repair
passes no way to finish without taking up kept nets at 853 places.

X6h: the held route
~~~~~~~~~~~~~~~~~~~

The stage now routes the changed nets on a copy of the design in which
every kept net is special wiring (``ECO_ROUTE=held``, the default; the
router's incremental passes of X6n to X6n4 stay as ``ECO_ROUTE=incremental``).
Three sessions replace the route session, each timed like the others:

1. ``flow/eco_hold.py`` (OpenDB in Python) reads ``5_3_eco_placed.odb`` and
   turns each kept net's wire into special wiring of the same shapes: each
   path segment with its end extensions and each via as OpenDB's wire path
   iterator gives them, and each patch (a ``RECT`` entry, which that
   iterator skips) at the point that it follows, its deltas read from the
   wire's raw entries. It writes ``5_3_eco_held.def`` and the changed
   nets' guides from the database (``5_3_eco_held.guide``).
2. ``flow/eco_route_held.tcl`` reads that DEF (not a database: the router
   that read a routed database's access points crashed on writing in X6b),
   the guides, and runs ``detailed_route`` (up to pass 64, as the flow's
   route). Only the changed nets are regular, so its pin access and its
   workers cover them alone. Markers are judged by their sources as before;
   the held signal nets named in markers of the changed nets go to
   ``reports/5_3_eco_marker_nets.txt``, and the recipe's second attempt
   routes them with the changed nets, as it does the nets of DRT-1231 pins.
3. ``flow/eco_splice.py`` copies the changed nets' wires, entry by entry,
   from that routed design into ``5_3_eco_placed.odb`` and writes
   ``5_3_eco.odb``. Every kept net keeps the wire that it had in
   ``5_route.odb``, entry for entry, with its patches and guides.

``tests/eco/held_check.py`` checks the two conversions (OpenROAD 26Q2,
single-threaded):

- ``splice``: every signal wire of a routed database copied by the
  splice's own function into a copy without wires, and compared decoded
  entry by entry: the installed flow's gcd, 417 wires, 0 differ; A0's
  routed engine (``build/eco/slice_engine/5_route.odb``), 85,436 wires,
  0 differ, in about 100 s. With ``--bad`` (the copy drops each patch, the
  loss that OpenDB's path iterator would cause) it fails on the gcd: 284
  of 417 wires differ.
- ``roundtrip``: the held DEF read back, each kept net's special boxes
  against its wire's shapes: gcd, 414 nets, 0 differ; the engine's held DEF
  of X6h below, 85,432 nets, 0 differ. On a copy of the gcd's DEF with one
  segment's end moved by 1 nm it fails (1 net differs).

On the gcd (as u1: ``ECO_MAX_HOLD_BUFFERS=3 ECO_HOLD_MARGIN=80``, 4 threads,
``make -f flow/flow.mk`` on the scratch folder): 6 nets routed in 3 s of
``detailed_route`` with no marker at all (the incremental route of u1 left
7 read-back markers among kept nets and changed 2 kept nets); sessions 22 s
(edits), 3 s (hold), 28 s (route), 1 s (splice); hold at FF 41.7 to
44.9 ps, as in t2. The router's one-pass probe of X6p on the spliced
``5_3_eco.odb`` gave the same 7 markers that it gives on the gcd's
``5_route.odb`` (all on the kept ``clknet_0_clk``), none on a changed net.

X6h on A0's routed engine (scripts of this record's working tree, 8
threads, ``ECO_MAX_HOLD_BUFFERS=4 ECO_HOLD_MARGIN=10``, no net named): the
edit session 201 s (3.3 GB; 8 nets to route: 4 wires removed, 4 new nets);
the hold session 43 s (0.5 GB): 85,432 kept nets held (581,514 segments,
773,553 vias, 130,361 patches), a DEF of 98 MB; the route session 637 s,
peak 6.9 GB against X6n4's 29.0 GB: 8 regular nets, pin access and track
assignment in under a minute, pass 0 with 4 markers in about 30 s, then 1
marker from pass 1 to pass 64 (603 s of routing): a short on M2 between the
kept clock leaf net ``clknet_2_0__leaf_u_window_banks.g_entry[2].entry_clk_part7``
and the fourth hold buffer's net ``eco_hold_3_net15105``, the short that
X6n4 also left. The held wire lies where the new net has to reach its pin,
and a held wire cannot move, so the stage failed as it must (``make``
exit 2). The recipe did not then retry, since it retried only on
DRT-1231; it now also retries with the held nets of such markers (X6h2).

X6h2: the held route with its second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X6h again with the scripts of 138c16b (the recipe's second attempt also
takes the held signal nets of markers on changed nets), same options and
threads, started 18:08 UTC. The first attempt ended as X6h did (one M2
short between ``clknet_2_0__leaf_u_window_banks.g_entry[2].entry_clk_part7``
and ``eco_hold_3_net15105``); the recipe printed ``held nets in markers of
the changed nets 'clknet_2_0__leaf_u_window_banks.g_entry\[2\].entry_clk_part7'``
and ran the edits and the route once more with that clock leaf net among
the changed ones (``nets_named 1``). The second attempt, from
``reports/5_3_eco.rpt``:

- edits: the same four hold buffers, no cell moved; 9 nets to route (5
  wires removed, 4 new nets); edit session 126 s, 3.3 GB;
- hold: 85,431 kept nets held (581,481 segments, 773,509 vias, 130,348
  patches), 33 s, 0.5 GB;
- route: 9 regular nets, 130 s of ``detailed_route``, no marker left
  (``markers_left 0``), session 167 s, peak 5.3 GB;
- splice: 9 nets' wires copied (612 entries, no generated via), 5 s;
- ``nets_rerouted 9``; every other net keeps the wire of ``5_route.odb``;
- slack on the extraction after (``flow/extract.tcl`` on ``5_3_eco.odb``,
  131 s): setup +1.7 ps at SS and +206.1 ps at FF (unchanged), hold
  +14.6 to +17.5 ps at SS and +4.2 to +6.7 ps at FF, no hold endpoint
  below 0 ps, 83 below 10 ps (96 before).

The whole target took about 19 minutes (18:08 to 18:27 UTC, first attempt
included), against 2 h 41 min for X6n4's two attempts, which ended without
a database. This is the stage's first ECO'd engine (``5_3_eco.odb``).
The stage's reports of both attempts and the list of nets routed, as the
stage wrote them, are kept in ``runs/eco_x6h2/`` (``5_3_eco_1.rpt``, the
first attempt; ``5_3_eco.rpt``; ``5_3_eco_nets.txt``).

The flow's final stage on ``5_3_eco.odb`` took 198 s. ``signoff run
signoff/slice_engine.toml -D build=build/eco --only slack,routing -j 4``
on it (signoff 1.6d): ``slack`` PASS, 36 of 36 items (setup +1.7 ps, hold
+6.3 ps, 625 s); ``routing`` FAIL, 5 of 6 items (1,385 s): one
``Corner_Spacing`` marker on M2 between the clock leaf net that the second
attempt routed again
(``clknet_2_0__leaf_u_window_banks.g_entry[2].entry_clk_part7``) and the
held net ``net1661`` at (67.889, 170.163) um, which the router did not
mark. So the ECO'd engine is not signed off; ``drc`` and the other checks
did not run. Next: read that corner against the router's rules, and have
the stage give the clock net's neighbour near the new route to the router
as well.

X7: the router's checker on windows after the held route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause of X6h2's corner spacing: in the route session the held net
``net1661`` was special wiring, which the router reads as fixed shapes, and
its own check passed the new clock route beside it; sign-off's routing
check, which runs the router's checker afresh on the final database where
both are regular nets, marked the corner. So the route session's own
markers cannot stand for the stage's result. ``flow/eco_check.tcl`` (commit
bb63d16) now runs after the copy of the wires: it takes a window around
each changed net (its guides and its cells, 1 um wider, overlapping windows
merged), runs ``drt::check_drc`` on each window of ``5_3_eco.odb`` in one
fresh session and on the same windows of ``5_route.odb`` in another (the
checker keeps the design that it read first), and fails on every marker
(type, layer and box) that the database after adds. The other signal nets
of such markers go to ``reports/5_3_eco_marker_nets.txt``, and the
recipe's next attempt routes them among the changed nets, up to three
attempts. The window's box is in database units: on the installed flow's
ASAP7 example ``gcd``, routed by that flow in a scratch folder (4 threads),
a box of 2 to 10 um given as ``2000 2000 10000 10000`` marked 1 of the 5
markers of the whole block.

The bare checker marks kept wiring at its tiles' edges, which is why each
window is compared with itself before the ECO. On that ``gcd``, with the
nets of those tile-edge markers given as changed nets and the same
database before and after, both sessions found the same 4 markers in one
window of 48 um2 and the check passed (0 new). ``make eco-check-bad`` draws
a new net's 4 um M2 wire across the middle of the core of a routed
database (``tests/eco/check_bad.py``) and checks it against the database
itself: on ``gcd`` it found 7 new markers (shorts with the cells' pins and
the clock nets), 0 before, and failed, as it must::

  check_markers_after 7 in 1 windows (2 s)
  check_markers_before 0 in 1 windows (1 s)
  check_markers_new 7 ({Short (inst:dpath.b_reg.out\[3\]$_DFFE_PP_ net:eco_check_bad) bbox = (2.3350, 4.1580) - (2.4710, 4.1760) on Layer M2} ...)
  eco-check-bad: fails on the bad net, as it must

X8: the check on B1's engine, tile-edge markers and repair rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO that the check judged was revision B1's engine in run W1
(``runs/signoff_all.rst``), on the engine that W1 built: 90 nets routed by
the held route in 149 s, no marker of the router's own, and 10 markers
that the check found added (35 in the window after, 30 before), every one
a ``Corner Spacing`` on M2 or M3 beside the spare groups ``spare_g16`` and
``spare_g17``, each between a net that the route had just routed and a
kept net held as special wiring, for example (``_071148_`` kept,
``spare_g16_tie_lo_0_net`` routed)::

  Corner Spacing (net:_071148_ net:spare_g16_tie_lo_0_net) bbox = (110.0440, 31.4820) - (110.0470, 31.5000) on Layer M2

The box is 3 nm by 18 nm: two line ends on neighbouring tracks, 3 nm apart
along the track, so that their corners stand about 18 nm apart against the
rule's 20 nm (``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02`` on M2
and M3 in the kit's technology LEF). The make recipe's next attempts,
which routed the held nets of those markers among the changed ones, left 3
and then 2 (W1's ``build_engine_b1``).

Tile-edge markers. The bare checker marks shapes at its tiles' edges that
are not faults, and a new wire can make new ones. On the installed flow's
``gcd`` (routed with no marker left), the corner spacing that a box from 2
to 10 um marks at (5.93, 3.99) um is marked in no box centred on it (2, 1
and 0.2 um wide). ``flow/eco_check.tcl`` therefore has a third session
(``confirm``) that checks each added marker again in a box of 2 um centred
on it, on the database after, and counts only those marked again there.
On ``gcd`` the tile-edge corner spacing given as a candidate is not marked
again (0 confirmed of 1), and ``make eco-check-bad`` still fails on all 7
shorts of its bad wire (7 confirmed of 7). On B1's engine all 10 markers
were confirmed (0 of 10 not marked again): they are faults, which the
router's own passes leave unmarked.

Repair rounds. ``flow/eco_held_route.sh`` now runs the held route and the
check as one command for the ECO stage and for B1, and while the check
finds markers it takes the wires of every signal net in them off the
routed database (``flow/eco_unroute.py``), routes those nets alone on
everything else held, copies them back and checks again, up to
``ECO_REPAIR_ROUNDS`` (4). On B1's engine the rounds did not converge: the
first round routed 17 nets (among them the clock net
``clknet_4_15_0_g_lane[1].u_weight.data_clk``) and left 8 markers, the
second 7 nets and left 9, by the check without its confirm session; with
it, the first round found the same 10 confirmed markers. Each round puts
new line ends beside the spare groups' pins, and the router marks none of
its own corner spacings there. Why the router's passes leave these corners
unmarked, when its full route of the same block leaves none (W1, A0), is
not known; the router's corner-spacing check skips a corner whose shapes
are both fixed, and the held route's pin access covers the changed nets'
pins alone, which are candidates that have not been read through.

The router's own output (``5_3_eco_held.odb``, the changed nets regular
and every kept net special) shows none of them to the same checker in the
same window (0 markers), and a route in the router's single-step mode with
three passes that take up every net in their tiles (``step_dr`` with the
first three passes of the router's own schedule, offsets 0, -2 and -5)
ended with 0 markers of its own (34, 4, 0) and left the same 10 after the
copy back. So the router does not judge corner spacing between its wires
and special wiring, in either mode; the markers are found once the kept
net is regular wiring again. Sign-off's routing check on B1's engine
(Q6s of ``runs/b1_phys.rst``) found the same 10 corner spacings, 3 on M2
and 7 on M3, at the same places.

So that B1's layout can still be carried to its views and sign-off, which
judge it, ``ECO_ACCEPT_MARKERS=1`` (``B1_ACCEPT_MARKERS=1`` in
``eco/b1.mk``) keeps the routed database with the markers that remain and
records them in ``reports/5_3_eco.rpt``; the default fails. B1's engine was
then made with ``make b1-engine B1_REPAIR_ROUNDS=0 B1_ACCEPT_MARKERS=1``
(below), so its routing carries those 10 corner spacings into sign-off.
That target ran once more with the scripts as committed after bb63d16 and
wrote B1's DEF and netlist equal byte for byte to the first. Its reports,
as the stage wrote them, are kept in ``runs/eco_b1_q6/``
(``5_3_b1_eco.rpt``, the edits; ``5_3_eco.rpt``, the route and the check;
``5_3_eco_new_markers.txt``, the 10 markers).

X9: kept nets near the change left regular
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the router misses corner spacing only against special wiring, the kept
nets beside the change can be left regular with their wires and guides,
so that the router judges its new wires against them, and only the nets
farther away be held. ``flow/eco_hold.py`` does so with ``ECO_HOLD_NEAR``
(um): every kept signal net whose guides meet a changed net's guides
widened by that much stays regular, and ``flow/eco_splice.py`` copies back
those whose wires the router changed. On B1's engine (Q6's edited
database, scratch folder, 6 threads, ``ECO_HOLD_NEAR=1``): 2,081 near nets
left regular, 2,171 regular nets in the route, markers after each pass
290, 234, 234, 5, 3, 3, 0 (751 s, against 162 s held), 65 near nets
rerouted. The check's window grew to 10,630 um2 with them, and it
confirmed 9 corner spacings (14 candidates, 5 not marked again), now
between the rerouted near nets and held nets away from the spare groups,
for example at (71.98, 14.71) um on M3 between ``_057617_`` and
``net10996``. The missed corners moved to the new edge between regular and
special wiring instead of going away, so the option is off by default and
the run was stopped in its first repair round (its report and markers
as ``x9_5_3_eco.rpt`` and ``x9_new_markers.txt`` in ``runs/eco_b1_q6/``). What would remove them is
not found: the held route needs special wiring for the memory and time it
saves (X6b), and the router's passes do not judge corner spacing against
it.

Against X4 and X5
~~~~~~~~~~~~~~~~~

From the runs above.

====== ========================= ============== ============ ================== ============================ =========================
run    database and change       nets routed    guides read  router's passes    markers                      memory, time, end
====== ========================= ============== ============ ================== ============================ =========================
X4     E1; in-session            553            748,030      first, half        790,046                      30 GB; stopped
       extraction; 550 buffers
X5     E1; as X4, guides of      1,100          8,311        first, 40%         none at 10% and 20%,         29 GB; stopped
       unchanged nets cleared                                                   790,053 at 30% and 40%
X6a    E1; SPEF read back; 8     22             168          first, below 20%   none at 10%                  22.2 GB; pin access
       hold buffers, 1 clock                                                                                 28:41; stopped
       buffer
X6b    E1; as X6a, kept nets     24 regular     --           64                 26 after the first,          10.8 GB, 51:18; crash
       held as special wiring                                                   5 from the third             on writing
X6d t2 gcd; 3 hold buffers,      6              every net's  4                  7 7 7 0                      1.4 GB, 46 s; written
       guides kept
X6     A0; no option             0              --           --                 --                           2.4 GB, 228 + 140 s;
                                                                                                             copy
X6n    A0; 4 hold buffers,       8              698,853      first, 50%         none at 10% and 20%,         26.1 GiB; pin access
       guides kept                                                              337 at 30% to 50%            7:56; stopped
X6n2   A0; as X6n, and the       9              every net's  second             884 after the first,         28.4 GB; pin access
       net of a DRT-1231 pin                                                    858 after the second         10:37; stopped
X6n3b  A0; as X6n2, rule by      9              every net's  first (one pass)   884: 31 on changed nets,     27.5 GB, 2,807 s;
       sources                                                                  853 kept alone               FAIL as it must
X6n4   A0; as X6n3b, three       10             every net's  0 to 2             855: 2 on changed nets,      29.0 GB, 4,636 s;
       passes                                                                   853 kept alone               FAIL as it must
X6h    A0; held route, 4 hold    8              changed      0 to 64            1 on changed nets (M2        6.9 GB, 637 s;
       buffers                                  nets'                           short to a held clock net)   FAIL as it must
X6h2   A0; as X6h, second        9              changed      0 to 64            0                            5.3 GB, 167 s;
       attempt with the held                    nets'                                                        written
       clock net
====== ========================= ============== ============ ================== ============================ =========================

Not run and open
~~~~~~~~~~~~~~~~

- X6n's route to its end (X6n2 reached its second pass with 858 markers
  and was stopped): it needs more than 26 GiB at 8 threads, beside
  other work on the machine, and about the time of a whole route's first
  pass before any later pass. Its command, from the repository's root,
  with ``5_route.odb`` and ``reports/5_2_route_drc.rpt`` of A0's engine in
  ``BUILD/slice_engine``: ``make -f flow/flow.mk BUILD_ROOT=BUILD
  NUM_CORES=8 -o BUILD/slice_engine/5_route.odb ECO_MAX_HOLD_BUFFERS=4
  ECO_HOLD_MARGIN=10 BUILD/slice_engine/5_3_eco.odb``. The stage has no
  way to route fewer tiles than the whole block in the router's first
  pass (X6a, X6n); until one is found, an ECO on the engine costs the
  memory of its whole route.
- A sign-off run (``slack``, ``routing``, ``drc``) of an ECO'd engine: no
  ECO'd engine was written. X6's database is ``5_route.odb`` itself.
- The rerun on DRT-1231 in the recipe: no run stopped with DRT-1231, so
  that path has not run.
- The stage reports, and does not fail, setup or hold that stays below
  0 ps after the ECO (t4: setup -379.1 ps at SS); sign-off judges it.
- Setup repair is by sizing, threshold and pin swaps alone (RSZ-0074 with
  buffer removal, above); a setup miss that needs buffers is left to an
  earlier stage.
- The runs of X6d are by hand in a scratch folder, not a target of the
  repository.
