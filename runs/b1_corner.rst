Revision B1: trimmed nets and corner repair after the held route
================================================================

B1's engine on the new A0 (O2e2's engine, ``runs/engine_outline.rst``)
had no layout: Q11's held route stalled at 9 router markers, and on W1's
engine (L10, ``runs/b1_m1.rst``) the window check confirmed 12 corner
spacings that the router had left against held wiring. The held route now
routes fewer nets, gives every landing pad its fill, and mends the corner
spacings that the window check confirms. B1's own wiring then leaves no
marker in sign-off's routing check.

Cause
-----

The held route holds every kept net as special wiring, and the router
judges no corner spacing against it. The corners it leaves are line ends
on neighbouring tracks (18 nm apart across the track) whose ends stand a
few nm apart along it. The router's checker measures such a corner by the
larger of its two distances, not diagonally. A pair 19 nm apart along the
track and 18 nm across was marked (run CR2 below), and a 3 nm end moved
back to 9 nm was marked again. So a line end must stand the full 20 nm
off along the track, or overlap the other end.

The tie nets made things worse. Every spare input that B1 uses leaves its
tie net, and the edits removed the whole wire of each of the 18 tie nets,
so the held route routed them again in full inside the crowded spare
groups (Q6: 72 nets with wires routed, 90 touched).

Fixes
-----

Trimmed nets (``flow/eco_trim.py``, ``B1_TRIM``). A net that only loses
pins takes A0's wire back without the pieces that served only the departed
pins. A piece goes when the remaining pins stay joined without it, and a
V1 via on a remaining pin always stays. Where a register input moved to a
spare, its old net keeps its driver's V1 via with A0's M2 around it,
clipped to the minimum area. A net is routed in full instead when its
remaining wire passes within 18 nm of a departed pin's landing (A0's stack
of vias there with its pad fill), or when it leaves a new landing no
room. The wires are read and written piece by piece (``flow/eco_wire.py``),
which gave back every shape of 301 sampled nets unchanged.

Pad fills (``flow/eco_landing.py``). A landing pad that the route reaches
from above gets its fill in every case now, the option with the fewest
shapes in the way where none keeps clear. L10's bare pad had failed V1's
enclosure and the minimum area. The fill keeps clear of the net's own
other landings end to end too (CR2 had two fills of one tie net 25 nm apart
on one track).

Corner repair (``flow/eco_corner_repair.py``, ``B1_CORNER_REPAIR``), run
from ``flow/eco_held_route.sh`` after the window check. For each confirmed
corner spacing, the line end of the net that the ECO routed or trimmed is
pulled back along its track to 20 nm, taking only end extension or patch
metal beyond its last connection. Where a via pad or a segment's own end
point is in the way, the end is extended by a patch until the two ends
overlap by 1 nm along the track, where the corner rule does not apply. A
kept net is never touched. The check then runs again on the same windows,
and the stage fails if any marker remains (unless ``B1_ACCEPT_MARKERS=1``).
Each marker, with what moved and by how much, goes to
``reports/5_3_eco_corner_repair.rpt``.

Runs
----

On copies of O2e2's final engine in a separate build folder,
``make build/slice_engine_b1/5_3_eco.odb B1_TRIM=1 B1_CORNER_REPAIR=1
B1_REPAIR_ROUNDS=0 B1_ACCEPT_MARKERS=1`` with every A0 file given to make
as old (``-o``), 4 threads, the router's last pass 10 (20 in CR1, given
as ``ECO_DROUTE_END_ITER``). The mapper's plan is Q11's (28 spare gates,
90 touched nets). CR1 ran an earlier form of e719a20's trim, without its
pad fills, which no commit holds; CR2 ran commit e719a20 and CR3 commit
f5bdc32. The defaults of ``eco/b1.mk`` are now CR3's settings
(``B1_TRIM``, ``B1_CORNER_REPAIR`` and ``B1_DROUTE_END_ITER``), so
``make b1-engine`` runs them.

====== ==================================== ========= ======= ======== ======== ========== ==========
run    change                               nets      router  check    after    sign-off   M1 (layer
                                            routed    markers markers  repair   routing    XOR)
====== ==================================== ========= ======= ======== ======== ========== ==========
Q11    none (new A0)                        72 of 90  9,      --       --       --         --
                                                      stopped
CR1    trim                                 61 of 90  3,      --       --       --         --
                                                      stopped
CR2    trim, repair at 9 nm along           64 of 93  0       13       12       --         --
CR3    trim with landings, repair at 20 nm  66 of 93  0       6        0        1 (A0's)   equal
====== ==================================== ========= ======= ======== ======== ========== ==========

"Nets routed" counts the nets that the held route routed, of those that
the edits touched (the recipe adds held nets that a router marker names).
Q6 on W1's engine had routed the same 72 of 90.

CR1's first attempt stopped on a new landing (``spare_g17_NOR2x1_43/Y``)
that a trimmed tie net left no room, and its second routed that tie net in
full. The router then stayed at 3 markers from its third pass to its
sixteenth, where the run was stopped: two end-of-line keep-outs against
the held lane-1 ``w1_q[9]`` and a short against the held ``_071215_``.

CR2's recipe routed those two held nets too (second attempt), and the
router ended with none. The window check confirmed 13 markers: 4 corner
spacings, and 9 shorts and end-of-line markers where a trimmed tie net's
wire passed a departed pin's landing, whose stack and fill the trim had
not yet counted, and where two fills of ``spare_g17_tie_lo_8_net`` faced
each other. The repair pulled two ends back from 3 to 9 nm and extended
one by 4 nm, and the check still found 12::

  g_lane_0_u_weight_b1_n5: pulled back 6 nm (3 to 9 nm along the track) at (113760, 38816)
  Corner Spacing (net:_000079_ net:g_lane_0_u_weight_b1_n5) bbox = (113.7420, 38.8130) - (113.7600, 38.8220) on Layer M3

The repair with the 20 nm rule, with trimmed nets allowed to move, run
on CR2's repaired database and checked again on the same window, mended
the three corner spacings left (one by 1 nm, two past their 9 nm) with no
new marker (12 to 9). That led to CR3's settings.

CR3 took three attempts of the recipe. The first routed 63 nets and kept
3 router markers (the same as CR1's), the second routed 65 with one short
against the held ``_010472_``, and the third routed 66 in 89 s with none.
Its trim and check::

  trim 27 of 93 changed nets trimmed to their remaining pins (746 of A0's pieces kept, 205 cut, 14 fills at bare V1 pads); 66 nets left to route
  check_markers_new 6 confirmed in boxes of 2.0 um centred on each, 0 of 6 candidates not marked again there
  corner_repair 6 of 6 markers mended on 5 routed nets (5_3_eco_corner_repair.rpt)
  check_markers_new 0 confirmed in boxes of 2.0 um centred on each, 0 of 0 candidates not marked again there ()

The repair's report::

  Corner Spacing (inst:g_lane\[0\].u_accumulator.in_w\[3\]$_DFF_P_ net:g_lane\[0\].u_weight.w1_q\[3\]) bbox = (114.8010, 35.7660) - (114.8200, 35.7840) on Layer M2
    g_lane\[0\].u_weight.w1_q\[3\]: pulled back 1 nm (19 to 20 nm along the track) at (114801, 35766)
  Corner Spacing (net:_000785_ net:_022370_) bbox = (119.1420, 43.9430) - (119.1600, 43.9460) on Layer M3
    _000785_: pulled back 17 nm (3 to 20 nm along the track) at (119160, 43946)
  Corner Spacing (net:_071163_ net:spare_g16_tie_lo_64_net) bbox = (115.5880, 40.1220) - (115.5910, 40.1400) on Layer M2
    spare_g16_tie_lo_64_net: extended 4 nm by a patch, since the VIA23 pad at (115569, 40149) reaches the end, at (115588, 40140)

The other three were extensions by 4 nm at via pads, on
``spare_g17_tie_lo_48_net`` (two) and lane 1's ``b1_n5``. Nine tie nets
were routed in full, since their wire passes a departed pin's landing, and
nine were trimmed with the 18 nets of the registers' old inputs. The
landings took 28 new V1 vias, all inside spare outputs, and kept 225 of
A0's.

The final stage, the GDS and the except list followed
(``make build/slice_engine_b1/6_final.gds
build/slice_engine_b1/6_final_frozen.toml``, 2:41)::

  eco_frozen: 28 nets whose M1 shapes changed (28 new vias, 0 removed; 54 vias kept in place on another net)

``make xor XOR_LEVEL=slice_engine XOR_B1=build/slice_engine_b1/6_final.gds``
(35 s)::

  M1 drawing                 19/0            0         0.0000
  LAYER XOR PASS: every layer through M1 is the same

Sign-off of CR3
---------------

CR3s: ``signoff run signoff/slice_engine_b1.toml --only routing,drc,frozen
-j 4`` in B1's tree (``make b1-tree``) with ``-D build`` on the separate
build folder::

  PASS  frozen       10 of 10 items passed, 135 s
          note: layer/M1: frozen.except allows 28 changes
  OPEN  routing      5 of 6 items passed, 812 s
          fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _068529_ and eco_hold_1_net14107 at 41.429 34.623 um

The one marker is A0's own, beside the hold buffer of A0's ECO stage
(``slice_engine:routing``, O2e2s), which B1 inherits with A0's database.
None lies at B1's change. The routing check held its tiles to about 8 GB,
and the whole run peaked near 13 GB.

The drc check found no class of error beyond a stock block's in its
sampled windows, and failed only on the pending row that L10 had left for
it, which is now removed::

  FAIL  drc          3 of 4 items passed, 1153 s
          fail pending/*: nothing fails under the pending row slice_engine_b1:drc: remove the row
          note: the deck ran on 71 of the die's 352 windows; --seed draws others

Of those 71 windows, one (103.5 to 114.1 um by 37.9 to 48.8 um) covers
the west third of the two spare groups that B1 uses (111.6 to 119.4 um by
37.0 to 48.1 um), and one more touches their north edge, so the deck
judged only part of the change.

A second draw (``--only drc --seed 2``, 711 s) judged four windows that
together cover the groups and every cell of a changed net (103.5 to
123.6 um by 28.3 to 58.4 um), and passed::

  PASS  drc          3 of 3 items passed, 711 s
          note: the deck ran on 71 of the die's 352 windows; --seed draws others

``--only lvs,equiv`` on CR3 (1:42) passed both. The metal and vias of the
GDS trace to every pin, so no trimmed net lost a pin or joined another::

  PASS  equiv        6 of 6 items passed, 51 s
  PASS  lvs          7 of 7 items passed, 100 s

CR4: A0's corner spacing routed again in B1
-------------------------------------------

CR4 is CR3 with ``B1_EXTRA_NETS=eco_hold_1_net14107``, the net of A0's hold
buffer on the scan input of ``u_coord_gen.a_range_step[16]`` that holds
A0's own corner spacing, run on commit 68eecf1 with ``eco/b1.mk``'s
defaults. A metal-only respin may route that net again above M1, and its
two pins keep A0's vias as landings. The recipe again took three attempts
and routed 67 nets. The window check now has a second window at the hold
buffer, where A0's database holds the corner and CR4's does not::

  check_windows 2 around 94 changed nets, 243 um2 (margin 1.0 um)
  check_markers_after 16 in 2 windows (14 s)
  check_markers_before 17 in 2 windows (14 s)

The other 6 markers were the same as CR3's, and the repair mended them
again, so the check after it found none.

CR4s: ``signoff run signoff/slice_engine_b1.toml --only routing -j 4`` on
CR4's layout passed every rule item and failed only on the pending row,
which the check asks to remove::

  FAIL  routing      6 of 7 items passed, 363 s
          fail pending/*: nothing fails under the pending row slice_engine_b1:routing: remove the row

The row stays, because ``eco/b1.mk`` leaves ``B1_EXTRA_NETS`` empty: the
net's name is the name that A0's ECO stage gave it, and a rebuilt A0 may
name it otherwise. ``make b1-engine B1_EXTRA_NETS=eco_hold_1_net14107``
makes CR4's layout on this A0.

The repair's bad input
----------------------

``make eco-repair-bad`` draws the window check's bad wire (1 um of M2
across routed nets, ``tests/eco/check_bad.py``) into a copy of a routed
database, checks it, runs the repair and checks again on the same window.
The repair mends only corner spacings, so the spacing and end-of-line
markers of that wire must stay and fail the check after it.

On O2e2's final engine (1:13)::

  eco: corner_repair 0 of 4 markers mended on 0 routed nets (corner_repair.rpt)
  check_markers_new 4 confirmed in boxes of 2.0 um centred on each, 0 of 4 candidates not marked again there ({Metal Spacing (net:_034737_ net:eco_check_bad) ...
  eco-repair-bad: the markers that the repair cannot mend fail the check after it, as they must

Not run and open
----------------

The router's incremental route of the touched nets was not run, since no
marker of B1's own remained. CR4's layout has had its routing check, its
except list (28 new vias, none removed) and its layer XOR through M1
(every layer equal), not its drc, lvs or frozen check. Timing, the bench and the other checks of
B1's sign-off have not run on CR3, nor B1's top on CR3's engine. The
final stage reads hold at +3.8 ps on CR3 against +5.2 ps on A0, an
estimate that sign-off has not judged. A0's own corner spacing stays open under
``slice_engine:routing``, though CR4 routes it away in B1. The same
repair could serve A0's ECO stage
(``ECO_CORNER_REPAIR=1`` for ``flow/eco_held_route.sh``), but there the
window check had not confirmed that corner (O2e2), so the repair would not
see it, and A0 was not rebuilt here.

CR5: B1's engine on W2e's engine
--------------------------------

``make b1-engine`` at fafeb97 (4 threads) on a copy of W2e's final engine,
with the trim and the corner repair on. The held route itself left
markers between changed nets and held ones in each of the recipe's three
attempts, so the window check and the corner repair never ran:

::

  eco: markers_left 3 ... Short (net:_003262_ net:_000779_) on Layer M3,
       Lef58EolKeepOut (net:g_lane\[0\].u_weight.w1_q\[6\] net:_000783_) on Layer M2 (two)
  eco: markers_left 4 ... (second attempt, with _003262_ and w1_q[6] routed too)
  eco: markers_left 2 ... (third attempt), the same two end-of-line keep-outs
  slice_engine_b1: 5_3_b1_eco failed

These are end-of-line keep-outs and a short, which the router does judge
against held wiring, beside ``g_lane[0].u_weight``, not the corner
spacings that the repair mends.

The markers of CR5
------------------

The router's report of CR5's third attempt
(``reports/5_3_eco_drc.rpt``)::

  violation type: Lef58EolKeepOut
          srcs: net:g_lane\[0\].u_weight.w1_q\[6\] net:_000783_
          bbox = (118.2110, 42.6060) - (118.2370, 42.6060) on Layer M2
  violation type: Lef58EolKeepOut
          srcs: net:g_lane\[0\].u_weight.w1_q\[6\] net:_000783_
          bbox = (118.2110, 42.6240) - (118.2370, 42.6240) on Layer M2

The two markers are the two corners of one pair of M2 line ends that face
each other on the track at y = 42.606 to 42.624 um, on either side of the
A0 cell ``_073622_``. The routed net is ``_000783_``. Its pin
``_073622_/A`` takes A0's stack of VIA12 and VIA23 at (118.197, 42.615) um
as its landing, whose M2 ends at x = 118.211 um. The held one is the old
net ``w1_q[6]`` of lane 0's weight register, whose register input moved
to a spare. It only loses pins, so the trim had kept of it the V1 via on
its driver's output ``_073622_/Y`` at (118.269, 42.615) um with A0's M2
clipped to the minimum area, 118.246 to 118.283 um. The clip reaches back
towards the input's landing, where A0's wire had run the other way. Both
ends are fixed shapes in the held route (the landing is a pin, and the
trimmed wire is held as special wiring like every kept net), so no pass of
the router can move either. Its counts over its seven passes were 77, 18,
7 and then 2 in each of the last four.

The recipe did name ``w1_q[6]`` after each attempt, as a held net in a
marker, and the nets named so are routed again. But ``w1_q[6]`` is a
changed net already, so the name added nothing, and the trim kept it
trimmed, and held, in every attempt.

The short of the first attempt was of the same kind, a held A0 wire
against a fixed landing: ``_000779_``'s new landing on
``spare_g16_NOR2x1_50/A`` at (115.317, 39.069) um is reached from M3,
where the held M3 wire of ``_003262_`` passes (115.344 to 115.362 um by
39.055 to 39.149 um). That net is not a changed one, so the recipe's
second attempt routed it too and the short went. Routing ``_003262_``
then left an end-of-line keep-out against the held ``net10781`` at the
two input pins of ``_103679_``, which the third attempt's route of
``net10781`` removed.

Fixes of CR6
------------

Trimmed nets in the router's markers (``flow/eco_held_route.sh``,
``flow/eco_trim.py``). When the held route fails, every trimmed net that
a router's marker on the routed nets names is routed in full in the next
route, as a trimmed net in the way of a new landing already was. The
list is kept in ``reports/5_3_b1_full_nets.txt`` for the recipe's later
attempts too (``ECO_FULL_NETS``), so that an attempt that ends on another
net's marker does not trim the net again. A net routed in full with one
pin left, such as ``w1_q[6]``, keeps only its landing: A0's V1 via with
a pad fill that the landing code places clear of the other landings.
The recipe now has up to five attempts (``B1_ROUTE_ATTEMPTS``), since
W2e's engine used all three of the old limit.

Minimum areas (``flow/eco_corner_repair.py``). With the route clean, the
window check confirmed a minimum area on M2 at the kept VIA12 and VIA23
landing of ``g_lane_1_u_weight_b1_n1`` on ``spare_g17_NOR2x1_57/B``,
joined by the route from M3. The landing keeps A0's patches on its inner
M2 but not A0's wire there, and the checker marked the pad. Four repair
rounds routed the net again to the same result. The repair now lengthens
a routed net's shape at a confirmed minimum area on M2 or M3 by a patch to
24 nm each way of the marker's centre along the track, as a landing's top
pad is filled. On a copy of the first database, a check of a 2 um box
around it found the marker before the patch and nothing after it.

Clock nets. No clock net is routed again in B1. ``flow/b1_eco.tcl`` stops
with an error when a net to be routed again is a clock net, and with
``ECO_KEEP_CLOCKS=1``, which ``eco/b1.mk`` sets, the window check leaves
clock nets out of the nets of its repair rounds. In CR6 one confirmed
corner spacing was between the clock net
``clknet_4_9_0_g_lane[1].u_weight.data_clk`` and the tie net
``spare_g17_tie_lo_8_net``, and the repair moved the tie net's end.

CR6: B1's engine on W2e's engine
--------------------------------

``make BUILD_ROOT=build/w2e NUM_CORES=4 b1-engine`` at 943fad6 on a copy
of W2e's engine (``release_build/slice_engine``) with every A0 file given
to make as old (``-o``), ``eco/b1.mk``'s defaults, no net named by hand.
The mapper's plan was CR5's (28 spare gates, 92 touched nets). The recipe
took three attempts and four routes::

  attempt 1, route 1  61 nets, 3 markers (CR5's short and two keep-outs)
    eco_held_route: trimmed nets in the router's markers, routed in full next: g_lane\[0\].u_weight.w1_q\[6\]
  attempt 1, route 2  62 nets, 1 marker (the short against the held _003262_)
  attempt 2           63 nets, 2 markers (keep-outs of _003262_ against the held net10781)
  attempt 3           64 nets, 0 markers

The last route and the checks after it::

  trim 28 of 92 changed nets trimmed to their remaining pins (854 of A0's pieces kept, 257 cut, 12 fills at bare V1 pads); 64 nets left to route
  markers_left 0 (router's count; 0 in 5_3_eco_drc.rpt: 0 on changed nets or their cells, 0 among held nets alone)
  check_markers_new 15 confirmed in boxes of 2.0 um centred on each, 3 of 18 candidates not marked again there
  corner_repair 15 of 15 markers mended on 12 routed nets (5_3_eco_corner_repair.rpt)
  check_markers_new 0 confirmed in boxes of 2.0 um centred on each, 3 of 3 candidates not marked again there ()
  corner_repair_check 0 markers left; repair_rounds 0

The 15 were 14 corner spacings on M2 and M3 (eight ends extended by a
patch at a via pad, six pulled back) and the minimum area::

  Min Area (net:g_lane_1_u_weight_b1_n1) bbox = (118.5430, 45.4680) - (118.5710, 45.4860) on Layer M2
    g_lane_1_u_weight_b1_n1: lengthened from 37 to 48 nm along the track by a patch at (118557, 45477)

The final stage, the views and the GDS followed in the same make run::

  eco_frozen: 28 nets whose M1 shapes changed (28 new vias, 0 removed; 54 vias kept in place on another net)

``make xor XOR_LEVEL=slice_engine XOR_A0=build/w2e/slice_engine/6_final.gds
XOR_B1=build/w2e/slice_engine_b1/6_final.gds`` (37 s)::

  V0 drawing                 18/0            0         0.0000
  M1 drawing                 19/0            0         0.0000
  LAYER XOR PASS: every layer through M1 is the same

CR6s: sign-off of CR6
---------------------

In B1's tree (``make b1-tree``), ``signoff run signoff/slice_engine_b1.toml
-D build=<CR6's build folder>`` with ``--only routing -j 4`` and, as a
second run, ``--only frozen,drc,lvs,equiv -j 2``, each with its own
``--out``. The routing check found no marker on any rule, and failed only
on the pending row that CR5 had left::

  FAIL  routing      6 of 7 items passed, 422 s
          fail pending/*: nothing fails under the pending row slice_engine_b1:routing: remove the row

With the row removed, in a tree made again, it passed::

  PASS  routing      6 of 6 items passed, 448 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The other four::

  PASS  equiv        6 of 6 items passed, 89 s
  PASS  frozen       10 of 10 items passed, 132 s
          note: layer/M1: frozen.except allows 28 changes
  PASS  lvs          7 of 7 items passed, 196 s
  PASS  drc          3 of 3 items passed, 1436 s
          note: the deck ran on 71 of the die's 352 windows; --seed draws others

The drc windows are those of CR3s, so one of them (103.5 to 114.1 um by
37.9 to 48.8 um) covers the west part of the two spare groups and one
more (112.9 to 123.5 um by 47.6 to 58.4 um) their north edge; the
changed nets reach from 112 to 121.3 um by 27.5 to 48 um. A second draw
(``--only drc --seed 2 -j 2``) judged five windows that together cover
103.5 to 133.0 um by 28.3 to 58.4 um, every changed net but the southern
end of ``_003262_`` (pins down to 27.5 um), and passed::

  PASS  drc          3 of 3 items passed, 1346 s
          note: the deck ran on 71 of the die's 352 windows; --seed draws others

CR7: the same on O2e2's engine
------------------------------

``make BUILD_ROOT=build/o2e2 NUM_CORES=2 b1-engine`` at 41a9ed3 (the
same scripts as 943fad6 with up to five attempts) on a copy of O2e2's
engine (``build/slice_engine``), again with every A0 file old. It took
CR3's path: the router's markers named the held ``_071215_`` and lane 1's
``w1_q[9]`` after the first attempt and ``_010472_`` after the second,
none of them a trimmed net, and the third routed 66 nets (in 196 s) with
none left::

  trim 27 of 93 changed nets trimmed to their remaining pins (746 of A0's pieces kept, 205 cut, 14 fills at bare V1 pads); 66 nets left to route
  markers_left 0 (router's count; 0 in 5_3_eco_drc.rpt: 0 on changed nets or their cells, 0 among held nets alone)
  check_markers_new 6 confirmed in boxes of 2.0 um centred on each, 0 of 6 candidates not marked again there
  corner_repair 6 of 6 markers mended on 5 routed nets (5_3_eco_corner_repair.rpt)
  check_markers_new 0 confirmed in boxes of 2.0 um centred on each, 0 of 0 candidates not marked again there ()
  eco_frozen: 28 nets whose M1 shapes changed (28 new vias, 0 removed; 54 vias kept in place on another net)

The six repairs are CR3's. ``make xor`` on its GDS against O2e2's::

  V0 drawing                 18/0            0         0.0000
  M1 drawing                 19/0            0         0.0000
  LAYER XOR PASS: every layer through M1 is the same

CR7s, the routing check in B1's tree without the pending row, found the
one marker of CR3s, A0's own::

  FAIL  routing      5 of 6 items passed, 772 s
          fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _068529_ and eco_hold_1_net14107 at 41.429 34.623 um

``--only frozen,drc,lvs,equiv -j 2`` on CR7 passed all four (drc on
CR3s's windows)::

  PASS  equiv        6 of 6 items passed, 93 s
  PASS  frozen       10 of 10 items passed, 135 s
  PASS  lvs          7 of 7 items passed, 198 s
  PASS  drc          3 of 3 items passed, 1440 s

The corner spacing lies beside the hold buffer of O2e2's ECO stage, far from B1's change
(112 to 121 um), and O2e2's own sign-off had it (O2e2s). B1 inherits it
with A0's database, and no net is named by hand to route it away. The
fault is A0's. W2e's engine, the A0 that B1 is now built on, has no such
marker, so no pending row covers it, and on O2e2's engine B1's routing
check fails on it.

Before and after
----------------

====== ====== ========== ======== ======= ======== ======== =========== ==========
run    A0     attempts   nets     router  check    after    sign-off    M1 (layer
              (routes)   routed   markers markers  repair   routing     XOR)
====== ====== ========== ======== ======= ======== ======== =========== ==========
CR5    W2e    3 (3)      63 of 92 2       --       --       --          --
CR6    W2e    3 (4)      64 of 92 0       15       0        0           equal
CR3    O2e2   3 (3)      66 of 93 0       6        0        1 (A0's)    equal
CR7    O2e2   3 (3)      66 of 93 0       6        0        1 (A0's)    equal
====== ====== ========== ======== ======= ======== ======== =========== ==========

The final stage reads setup at +9.9 ps and hold at +1.1 ps on CR6, as on
W2e's engine, and +19.7 ps and +3.8 ps on CR7, as on CR3; these are the
flow's estimates, not sign-off's.

An earlier form of the fix (37b914e, without the kept list and the
minimum-area repair) had routed ``w1_q[6]`` in full and then trimmed it
again in the recipe's next attempt. Its third attempt routed clean, and
its first repair round routed ``g_lane_1_u_weight_b1_n1`` again to the
same minimum area, so it was stopped in the second; it is not counted as
a run.

The clock guard's bad input: ``flow/b1_eco.tcl`` on CR6's plan with
``B1_EXTRA_NETS`` naming ``clknet_4_9_0_g_lane[1].u_weight.data_clk``
stopped, as it must::

  Error: b1_eco.tcl, 165 b1_eco: clknet_4_9_0_g_lane\[1\].u_weight.data_clk in B1_EXTRA_NETS is a clock net, whose wires B1 keeps

``make eco-repair-bad`` on W2e's routed engine with the repair of
943fad6, which now mends minimum areas too, still mended none of the bad
wire's 4 markers, and the check after it failed, as it must::

  eco: corner_repair 0 of 4 markers mended on 0 routed nets (corner_repair.rpt)
  eco-repair-bad: the markers that the repair cannot mend fail the check after it, as they must

Not run and open after CR7
--------------------------

B1's engine on W2e's engine is not signed off: only routing, drc, frozen,
lvs and equiv have run on CR6, and timing, the bench, the gate-level
simulation and the other checks have not, nor has the record check.
B1's top has not been made on CR6's engine. CR6's drc judged the change
in two draws of 71 windows, not the whole die, and missed the southern
end of ``_003262_``. The window check's leaving clock nets out of repair
rounds (``ECO_KEEP_CLOCKS``) has not been seen to act, since neither run
needed a repair round. A0's held route (``ECO_ROUTE=held`` in
``flow/flow.mk``) does not set ``ECO_TRIM`` or ``ECO_FULL_NETS``, so its
behaviour is unchanged, and it was not run here. The minimum-area repair
has been judged on CR6's one marker alone.

CR6f: B1's engine signed off
----------------------------

The whole sign-off of CR6's engine, from B1's patched tree as ``make
signoff`` runs it (``make b1-tree``, then in ``build/b1/tree``
``signoff run signoff/slice_engine_b1.toml -j 5 -D build=BUILD --record``),
at 95b17d1 with the pending list without B1's rows, 2,025 s:

::

  PASS  frozen       10 of 10 items passed, 176 s
  PASS  equiv        6 of 6 items passed, 234 s
  PASS  slack        36 of 36 items passed, 366 s
  PASS  routing      6 of 6 items passed, 1513 s
  PASS  drc          3 of 3 items passed, 1891 s
  SIGNOFF PASS slice_engine_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +9.9 ps (func, SS), hold +1.1 ps (FF), drop 0.53% (3.72 mV), 78.3
mW in B1's workload, port skew 21.4 ps. ``record`` had no B1 row to
compare with; the run's rows are now B1's engine rows of
``runs/signoff.csv``. ``make xor`` on CR6 against W2e: ``LAYER XOR PASS:
every layer through M1 is the same``. A first start of this run, with
the pending rows for B1's record and levels still listed, was stopped
after 26 minutes, since a row under which nothing fails fails the run.

CR6f2: the same, from B1's tree with its build link
---------------------------------------------------

The whole sign-off of CR6's engine again, at 113368c, which gives B1's
tree a ``build`` link (``signoff run signoff/slice_engine_b1.toml -j 12
--out build/signoff/slice_engine_b1_full --record`` in ``build/b1/tree``):

::

  SIGNOFF PASS slice_engine_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The same figures as CR6f (setup +9.9 ps, hold +1.1 ps, 78.3 mW), and its
report now lists ``build/slice_engine_b1/6_final.gds`` among its inputs,
which B1's top's ``levels`` check needs. B1's top was not signed off again
after it.
