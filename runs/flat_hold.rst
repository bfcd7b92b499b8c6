Flat hold at the engines' boundary
==================================

FH1: where the levels' accounts differ
--------------------------------------

``make flat-timing`` on W2's sign-off netlists and parasitics (W2es and
W2ts in ``runs/signoff_all.rst``) failed on hold in ``u_engine0`` alone,
while each level signed off on its own:

::

  func FF: hold_wns -7.6, 3 endpoints
    u_port0.geo_ack to u_engine0/in_geo_ack                      -7.6
    scan_in[3] to u_engine0/u_coord_gen.a_range_pos[239]         -4.8
    scan_in[2] to u_engine0/u_coord_gen.a_range_step[16]         -3.8
  func SS: hold_wns -2.5, 1 endpoint (scan_in[3])

The same boundary paths were read in three OpenSTA sessions at c9771dd, on
the same files: the flat session of the check, the
top's own session as sign-off times it (the top's netlist and parasitics,
each engine as its timing view ``6_final_CORNER.lib``), and the engine's
own session with its port budgets. For every input pin of every engine
instance, the worst hold slack of the paths that end behind that pin was
taken in the top's session and in the flat one (164 pins an instance):

======== ====== ================================ =========================== ==================
corner   engine flat slack lower than the top's   worst pin, flat             top's worst pin
         copy   by (min, median, max)
======== ====== ================================ =========================== ==================
FF       0      6.3, 10.7, 12.5 ps               ``geo_ack`` -7.6 ps         +4.0 ps
FF       1      4.4, 11.0, 13.1 ps               ``smp_data[39]`` +3.5 ps    +14.8 ps
FF       2      3.3, 11.1, 13.2 ps               ``scan_in[2]`` +15.3 ps     +21.8 ps
FF       3      2.0, 9.6, 12.5 ps                ``smp_valid`` +4.7 ps       +15.8 ps
SS       0      13.1, 20.0, 23.2 ps              ``scan_in[3]`` -2.5 ps      +15.2 ps
SS       1      9.8, 20.3, 23.1 ps               ``scan_in[2]`` +25.9 ps     +41.0 ps
SS       2      9.4, 20.4, 23.2 ps               ``scan_in[2]`` +31.8 ps     +46.0 ps
SS       3      4.0, 17.4, 21.9 ps               ``scan_in[3]`` +24.1 ps     +40.4 ps
======== ====== ================================ =========================== ==================

So every copy loses about the same 10 ps at FF and 20 ps at SS between the
top's account and the flat one. ``u_engine0`` fails alone because its
boundary paths had the least margin in the top's own timing (4.0 to 4.9 ps
at FF, against 14.8 ps and more for the other three).

The loss is in the view. At ``geo_ack`` the top's session times the
engine's pin against the view's hold arc, 155.0 ps (falling data) after
the engine's clock pin, while the flat session needs 168.5 ps: the clock
from the engine's pin to ``in_geo_ack`` takes 224.7 ps late-derated and
the data path from the pin 61.2 ps early-derated, with a 5.0 ps hold time.
Without the derates the same sums give 154.6 ps. ``write_timing_model``
writes its setup and hold arcs without the OCV derates of the SDC, and the
top's derates act on cell and wire delays (the view's clock-to-output arcs
among them: 248.4 ps at FF early, 0.95 of the view's 261.5 ps), not on
check arcs. The block's own clock insertion and input paths therefore went
into the top's hold checks at their nominal delays.

The engine's port budget was no kinder than the flat netlist here: in the
engine's own session ``geo_ack`` has +12.9 ps at FF. The top's tree had
put region 0's register mean 7.8 ps under its target (``top_clock: region
0 ... target 635.1 ps ... mean now 627.3 ps (SS)`` in the tree stage's
log), within the half step of a delay buffer that the balance allows, and
the top's own hold repair found nothing to do at those pins, since the
view asked 12 to 16 ps less than the engine needs.

Fix
~~~

``flow/views.tcl`` now writes each view's input checks with the block's
derates. After ``write_timing_model`` the same session sets an input
delay of 0 at every input and no clock uncertainty, and times the hold
and setup check behind each input for a rising and a falling edge, once
with the SDC's derates and once without. The view gets the written value
plus the difference. The value timed without derates must equal the
written one within 0.5 ps, or no view is written. ``make views-bad`` gives
the step the engine's SS view as the FF one, which it must refuse:

::

  Error: views.tcl, 113 views: hold_rising at cfg_exp[0] is 230.03573 ps in the written view and 144.071 ps as timed here
  views-bad: the SS view is refused as the FF one, as it must be

On W2e's engine (the layout unchanged) each corner's view ran in about
220 s at one thread; all 656 checks of the 164 timed inputs matched the
written values (the largest difference 0.003 ps) and moved by:

====== ==================================== ==================================
corner hold checks (min, median, max)        setup checks (min, median, max)
====== ==================================== ==================================
FF     +12.1, +12.9, +16.0 ps               +11.8, +12.6, +15.7 ps
TT     largest change 19.9 ps
SS     largest change 26.3 ps
====== ==================================== ==================================

``geo_ack`` at FF now reads 160.0 ps (rising data) and 168.6 ps (falling)
where the view had 146.5 and 155.0, the flat session's figure to 0.1 ps.
The engine's sign-off (W2es) does not read its views and stands.

The engine's budgets are left as they were: the top meets them, and with
the corrected view the top's own hold repair and sign-off see each
boundary path as the flat netlist does, with whatever delay the top adds
timed against the view. The tree's targets are unchanged.

FH1t: the top on the corrected views
------------------------------------

The top's flow ran again from its floorplan on W2e's engine with the
corrected views, at 8 threads, with ``CLOCK_NDR=trunk`` (NT1 in
``runs/top_closure.rst``): tree stage 129 s, global route 209 s (setup
+5.1 ps, hold +12.5 ps on the estimate after repair, 1,710 hold buffers),
detailed route 1,908 s ending at 0 violations. The ECO stage's extraction
now showed the boundary paths that the flat netlist had failed, in the
top's own timing:

::

  eco: hold_wns_before_FF_ps -11.1
  eco: u_engine0/scan_in[2] hold -4.8 ps after threshold swaps
  eco: u_engine0/scan_in[3] hold -1.8 ps after threshold swaps
  eco: u_engine2/scan_in[3] hold 1.8 ps after threshold swaps

Six threshold swaps and two hold buffers by ``repair_timing`` (the
router's incremental route, 29 markers among kept nets alone) repaired
them on the stage's extraction. The top's sign-off on that layout
(``signoff run signoff/slice_compounder.toml -j 8``) passed every check
that it reached (equiv, electrical, clocks, lvs, ir, routing, mutants and
the rest) except ``slack``:

::

  fail hold/func/FF: -0.000895 ns (at least 0), scan_in[19] to u_engine2/scan_in[3]; 2 of 8507 endpoints miss, by 0.001125 ns in all

That endpoint read +1.8 ps on the stage's extraction, 2.7 ps kinder than
sign-off. The top's ECO stage now repairs hold to 5 ps
(``slice_compounder_ECO_HOLD_MARGIN``), and the sign-off run was stopped
in ``drc``, since the layout was to change.

FT1f: flat timing on the corrected layouts
------------------------------------------

The top's ECO stage at 5 ps ran again on FH1t's routed top (16 threshold
swaps and 4 hold buffers, routed by the incremental route with the access
check, 1,628 s and 14.9 GB at 8 threads; hold after it +5.1 ps at FF on
its extraction), and the top's sign-off on it (FT1s) passed ``slack``
42 of 42. ``make flat-timing`` on FT1s's netlist and parasitics with
W2es's engine then passed in all four sessions:

::

  mode   corner     setup   setup TNS      hold    hold TNS     pulse   edge su   edge ho unannot   time      MB  verdict
  func   SS           9.9         0.0       9.3         0.0     360.4      65.1      18.0       0  254.4    4304  pass
  func   FF         153.7         0.0       1.1         0.0     406.0     226.3       6.0       0  246.6    4307  pass
  shift  SS        4377.5         0.0       9.3         0.0    4888.9    4630.2      18.0       0  254.8    4304  pass
  shift  FF        4612.3         0.0       1.1         0.0    4934.5    4755.3       6.0       0  249.6    4306  pass
  FLAT TIMING PASS: 4 sessions

========================== =================== ====================
worst hold through an      W2 (before)         FT1f (after)
engine's pins, func
========================== =================== ====================
``u_engine0``, FF          -7.6 ps             +6.0 ps
``u_engine1``, FF          +3.5 ps             +7.0 ps
``u_engine2``, FF          +15.3 ps            +9.0 ps
``u_engine3``, FF          +4.7 ps             +7.4 ps
``u_engine0``, SS          -2.5 ps             +33.6 ps
worst hold, flat, FF       -7.6 ps             +1.1 ps (inside an engine)
========================== =================== ====================

The worst flat hold, +1.1 ps at FF, lies inside ``u_engine0``
(``u_window_banks.entry_flat[903]`` to ``entry_flat[839]``), the engine's
own worst hold in its sign-off W2es. ``make flat-timing-bad`` and ``make flat-timing-reference-bad``
were not run again on these inputs.
