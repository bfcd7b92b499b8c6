Engine outline from the netlist (O1)
====================================

Run W1 signed the engine off on the outline fixed at RTL freeze,
147.0 x 205.74 um, which had been sized on 9,700 um2 of placed cells. The
netlist that signs off places 10,659 um2 of cells, taps and spares beside
5,618 um2 of SRAMs, so W1 stood at 55.2% once placed and 57.6% at the end,
against the specification's 52%.

Change
------

``flow/floorplan.tcl`` now derives the outline from the linked netlist. The
synthesized cell area (9,646.7 um2) is grown by ``PLACE_GROWTH`` (1.105,
W1's placed over synthesized area), the SRAMs are added, and the core holds
the sum at 52%. The die is 1.4:1 with a 1.08 um margin, its core on the site
and row grid. The top's width follows from the engine's abstract.

::

  floorplan: 9646.7 um2 of cells, 16277.5 um2 placed with 5617.9 um2 of srams, core of 31302.8 um2 at 52%
  floorplan: die 151.362 x 211.950 um (32081.2 um2), core 149.202 x 209.790 um (31301.1 um2)

The spare groups are sized for the instances expected at the end
(``SPARE_GROWTH`` 1.09, from W1's 8.0% growth after global placement and a
point of margin):

::

  spares: 22 groups of 70 gates, 1782 cells, 2.20 % of 80923 instances, 2.02 % of the 88046 expected at the end

The floorplan check now holds placed utilization within a point of 52% and
the final database to at most 57%, and the die area to the limits' goal. On
W1's databases it fails as it must, at 55.2% placed and 57.6% final.

Figures
-------

O1 is commit 5c6f0a1 at 8 threads, with W1's synthesized netlist. Through
global route it used the clock tree flow of A0 unchanged.

===================================== =========== ===========
figure                                W1 (= A0)   O1
===================================== =========== ===========
die (um)                              147.0 x     151.362 x
                                      205.74      211.950
utilization once placed               55.2%       52.1%
spare cells                           1,596       1,782
flop insertion at SS, mean (ps)       367.7       395.5
flop arrival spread at SS (ps)        92.6        126.6
hold buffers after the tree           1,906       1,417
slack after the tree, setup (ps)      +7.9        -2.8
slack after the tree, hold (ps)       -15.9       -9.6
hold buffers after global route       3,556       2,801
slack at global route, setup (ps)     -16.3       -2.9
slack at global route, hold (ps)      +6.3        -6.0
global route overflow                 0           0
===================================== =========== ===========

The larger core stretches the tree: mean insertion rose by 28 ps and the
spread between gated and free branches by 34 ps, so the engine's clock
balance stays the next change. Global routing used 19.6% of the routing
resource (M3 36.4%, M2 24.7%) with no overflow.

O1 was routed in detail (passes 17,917, 3,212, 2,558, 135, 1, 1 and 0
markers, about 67 minutes at 8 threads). Its extraction missed setup by
33.6 ps at SS on 14 endpoints of lane 1's interpolator (worst
``g_lane[1].u_interp.g_component[2].twist[19]``), which one resized gate
repaired in the ECO stage's edit session (+3.4 ps), and hold by 2.7 ps on
3 endpoints. The held route of those 11 nets then left one corner spacing
on M3 that the window check confirmed (``_002972_`` against ``net10117``),
and the run was stopped in the stage's first repair round, since O2 was
ready to replace it.

U1: the top on the derived outline
----------------------------------

To try the top's outline before O2 was routed, an abstract of O1's routed
database (``write_abstract_lef``) and timing views from its extraction
were written into a folder of their own, and the top ran through global
routing on them at 4 threads:

::

  floorplan: four engines of 151.362 um at a pitch of 161.376 um
  floorplan: die 641.628 x 320.760 um (205808.6 um2), core 639.468 x 318.600 um (203734.5 um2)

The channels are 10.014 um, the die area 205,809 um2 against at most
211,300 um2, and global routing ended without overflow at setup -1.1 ps
and hold +13.4 ps with 1,815 hold buffers. The floorplan check on its
placement passed every item but the spare share, 3.26% of the instances
placed then, which falls to about 2.4% once the tree and buffers are in
(W1: 3.30% placed, 2.44% final). ``make bumps`` on U1's floorplan wrote the
bump points for this outline (390 VDD and 360 VSS points).

O2: the balanced tree on the new outline
----------------------------------------

O2 is O1's placement with the clock tree stage of ``runs/clock_balance.rst``
(each clock branch brought to the free registers' mean, the SRAM clocks
ahead of their launching registers, the wide operand nets split by their
loads), at 8 threads.

===================================== =========== ===========
figure                                O1          O2
===================================== =========== ===========
flop insertion at SS, mean (ps)       409.5       422.6
flop arrival spread at SS (ps)        129.9       39.6
flop arrival spread at FF (ps)        83.4        25.5
hold buffers after the tree           1,417       1,341
hold buffers after global route       2,801       1,886
hold buffers a flop                   32.5%       21.9%
slack at global route, setup (ps)     -2.9        -0.1
slack at global route, hold (ps)      -6.0        +2.9
global route overflow                 0           0
===================================== =========== ===========

The figures of O2 at global route equal K4's, which ran the same scripts
on the same placement at 4 threads.

O2 was routed in detail in 67 minutes (passes 17,791, 3,148, 2,461, 128,
5, 2, 2 and 0 markers). Its extraction met setup by 19.7 ps at SS and hold
by 2.9 ps at FF, so the ECO stage had nothing to repair and copied the
routed database. The final database holds 54.3% of the core (16,991 of
31,301 um2) and 1,782 spare cells, 2.07% of its 86,246 standard cells,
every cell within 25.59 um of a group:

::

  PASS utilization: 54.3% of the core (cells, taps and macros, without filler and decap, 16991 of 31301 um2) against at most 57.0% after routing
  PASS spare share: 1782 spare cells in 22 groups of 86246 standard cells without taps, fill and decap (2.07%) against 1.5% to 2.5%

Sign-off on O2 (O2s, stopped once its timing was read) failed ``slack`` on
hold at two input ports, which the stage's extraction had read 9 to 10 ps
better, because sign-off takes the port budget from its own reference
pin's arrival:

::

  fail hold/func/SS: -0.006106 ns (at least 0), scan_in[2] to u_coord_gen.a_range_step[16]$_DFF_P_/SI; 1 of 17964 endpoints miss
  fail hold/func/FF: -0.002036 ns (at least 0), smp_data[35] to in_smp_data[35]$_DFF_P_/D; 2 of 17964 endpoints miss

The same endpoints head the stage's own list (``smp_data[35]`` +2.9 ps,
``scan_in[2]`` +3.4 ps, ``smp_data[41]`` +4.4 ps). The engine's ECO stage
therefore now gives its four worst hold endpoints below 10 ps a buffer
(``slice_engine_ECO_HOLD_MARGIN``, ``slice_engine_ECO_MAX_HOLD_BUFFERS``).
On O2 (O2e1) that placed four BUFx2 and routed 8 nets by the held route.
The window check then confirmed one M3 corner spacing between two kept
nets, ``_002972_`` and ``net10117`` at (96.282, 117.352) um, which neither
the routed database nor the edited one before the route shows in a box
centred on it (checked by hand with the stage's confirm session). Three
repair rounds that routed those two nets again kept it, which is where O1's
stage stood too, at the same place. O2e1 was stopped in its fourth round.

O2e2 is O2e1's edits once more with the markers kept for sign-off to judge
(``ECO_REPAIR_ROUNDS=0 ECO_ACCEPT_MARKERS=1``): four hold buffers, 8 nets
routed by the held route, the same confirmed M3 corner spacing kept. Its
extraction reads setup +19.7 ps at SS and hold +17.0 ps at SS and +5.2 ps
at FF.

O2e2s, ``signoff run signoff/slice_engine.toml -j 6 --record`` (2,046 s):

::

  FAIL  routing      5 of 6 items passed, 1612 s
          fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _068529_ and eco_hold_1_net14107 at 41.429 34.623 um
  SIGNOFF FAIL slice_engine (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, slack among them (36 of 36 items: setup
+19.7 ps, hold +3.2 ps), and so did ``drc``. The one marker lies at the new
hold buffer ``eco_hold_114115`` on ``scan_in[2]``'s path, between its
output net and a kept net, the kind that the held route is known to leave
(runs X8 and V1 to V2). The window check had confirmed a different corner
spacing and missed this one, so the check does not cover every corner that
a held route leaves. The figures that ``--record`` wrote were not kept,
since the run did not sign off; ``runs/signoff.csv`` keeps W1's engine rows.

T16: the top on the new engine
------------------------------

T16 is ``make top`` at 8 threads on the derived outline, placed, given its
tree and routed against O2's views (before the engine's ECO stage added its
four hold buffers), with the ECO stage, the final stage, the GDS and the
views written after O2e2's views and GDS had replaced them. The detailed
route took 2,601 s and ended at 0 markers. The ECO stage found four hold
endpoints below 0 ps (-19.2 ps at FF), repaired them with 8 buffers and
routed 16 nets by the held route, whose window check confirmed no marker;
its second extraction read setup +29.3 ps at SS and hold +0.3 ps at FF.
A later ``make check-floorplan-top-final`` started the top's flow again
from its floorplan, because the engine's views were newer than the top's
first stages, and was stopped in its detailed route, so the top's
databases from ``2_1_init.odb`` to ``5_1_grt.odb`` in the build folder are
of that stopped rerun; the routed, ECO and final databases are T16's.

T16s, ``signoff run signoff/slice_compounder.toml -j 8 --record``:

::

  FAIL  slack        40 of 42 items passed, 66 s
          fail hold/func/FF: -0.002074 ns (at least 0), s_axis_tdata[22] to u_input.port_data_q[22]$_DFF_P_/D; 1 of 8506 endpoints miss
  FAIL  clocks       15 of 16 items passed, 178 s
          fail port_skew/func/SS/clk: 0.052526 ns (at most 0.04715), spare_g12_flop_clk/CLK at 0.4721, mean 0.5246; 1 of 254 port registers over

  FAIL  drc          3 of 4 items passed, 3014 s
          fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (528.58, 142.35) in slice_compounder
  FAIL  levels       0 of 1 items passed, 0 s
          fail slice_engine: no run of its own has judged this GDS
  SIGNOFF FAIL slice_compounder (not signed off): 25 passed; failed: drc, slack, clocks, levels

The hold miss is the engine's kind again: a port path that the stage's
extraction reads better than sign-off. The port skew counts a spare flop
of the band among the port registers, and its leaf arrives 52.5 ps before
their mean. The DRC marker lies in ``u_engine3`` (placed at 487.15,
107.73 um) exactly at the engine's routing marker of O2e2s, so it is the
engine's corner spacing; the engine's own ``drc`` sampled windows that
missed it. ``levels`` fails because the engine's GDS has no passing run
of its own. Setup is met (+38.3 ps). The run reported 38.4 mW of power
against W1's 348.3 mW, and its static drop of 1.07% (W1: 1.59%) is low by
the same cause. Its ``power/instances.tsv`` gives each of ``u_engine0`` to
``u_engine3`` 0.0 W, and the 32.9 mW of macro power is the top's own six
SRAMs: a top counts each hardened block with the power of that block's own
run, and only of a run that says PASS on the same GDS (``signoff help
levels``), which O2e2s did not. The engines' power returns with an engine
that signs off (W2es in ``runs/signoff_all.rst``). The figures
that ``--record`` wrote were not kept. Neither level of the new outline is
signed off.
