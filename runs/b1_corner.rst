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
spacings that the repair mends. Not yet looked into further.
