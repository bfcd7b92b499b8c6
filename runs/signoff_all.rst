Whole sign-off from an empty build folder
=========================================

W1: ``make signoff`` at bb63d16
-------------------------------

``make signoff`` (``scripts/signoff_all.sh`` of bb63d16) from an empty
build folder (``build`` a link to an empty folder under ``/var/cache``) on
a new machine of 15 cores and 47 GB, started 21:08 UTC. The engine's flow
ran alone at 8 threads; beside the top's flow (8 threads) ran the
engine's sign-off (6 threads), its scan shift simulation and B1's engine;
beside the top's sign-off (8 threads), B1's top. Every stage of both
levels ran in this folder from synthesis on; nothing was copied in.

The run ended after 12,529 s (3:28:49) with ``11 passed, 7 not passed``;
its lines, as it printed them::

  PASS  build_engine                   6369 s
  PASS  signoff_engine                 1519 s
  PASS  scan_sim_engine                 151 s
  PASS  b1_tree                          11 s
  FAIL  build_engine_b1                 832 s
  ERROR signoff_engine_b1               325 s
  FAIL  xor_engine                        2 s
  PASS  build_top                      2904 s
  FAIL  build_top_b1                    185 s
  ERROR: signoff_top_b1                   1 s
  FAIL  xor_top                           4 s
  PASS  signoff_top                    2383 s
  PASS  flat_timing                     431 s
  FAIL  floorplan_engine_final            8 s
  PASS  floorplan_top_final               7 s
  PASS  reset_four_state                  5 s
  PASS  b1_gates                         22 s
  PASS  scan_sim_top                    873 s

Of the seven that did not pass, six are B1's (below) and one is the
engine's floorplan check, which fails on utilization (57.6%, 35 of 36
items; ``signoff/pending``). ``signoff_engine_b1`` was stopped by hand
after 325 s, since B1's engine had no database, and ``build_top_b1`` was
stopped by hand after 185 s (below). ``ERROR:`` with its colon is the
line's verdict word as the script read it from a run that printed no
verdict; the script takes any verdict but ``PASS`` as not passed.

The engine (revision A0)
~~~~~~~~~~~~~~~~~~~~~~~~

Stage times at 8 threads: synthesis 54 s, floorplan and grid 72 s, global
placement 319 s, detailed placement 67 s, clock tree 229 s, global route
and repair 816 s, detailed route 4,455 s (28.7 GB peak), the ECO stage's
extraction 87 s and edit session 61 s, final 97 s, each timing view 31 to
33 s. Every stage through global routing gave run A0's figures (1,906 hold
buffers after the tree, 3,556 after global routing). The detailed route
differed from A0's, as the router's result does between runs at one
thread count: markers after each pass 17,915, 3,052, 2,455, 93, 12, 12, 0
(A0: 13,230, 2,788, 2,324, 104, 5, 0). The ECO stage found nothing to
repair (setup +1.7 ps at SS, hold +4.3 ps at FF on its extraction, no
flop clock pin above 65 ps) and copied the routed database.

``signoff run signoff/slice_engine.toml -j 6``: ``SIGNOFF PASS``, 29
checks passed, frozen, antenna, rebuilt, levels and faults not applicable,
in 1,519 s. Its figures (``build/signoff/slice_engine_full/report.json``):

================================== ==========================================
figure                             W1 (A0 in brackets)
================================== ==========================================
setup slack, func at SS            +1.7 ps (+1.7)
hold slack                         +4.3 ps at FF (+4.2)
clock slew, worst                  46.2 ps (46.2)
clock latency at SS, skew          323.8 ps, 91.8 ps (323.9, 91.8)
static drop                        0.64%, 4.45 mV (0.64%, 4.45 mV)
router markers, DRC                0, 0 (0, 0)
power in the workload              77.45 mW (77.5)
placed cells, utilization          86,903, 57.6% (86,903, 57.6%)
coverage (lines, branches)         99.7%, 99.2% (99.7%, 99.2%)
mutants (all, control)             90%, 95% (90%, 95%)
================================== ==========================================

``record`` passed against ``runs/signoff.csv`` (A0's figures), 16 of 16
within 2%. ``make weight-paths`` on this run's sign-off netlist and SS
parasitics (review row R10, after the run, 40 s): the weight register
paths have 790.0 ps of setup slack at worst (lane 1; lane 0 800.5 ps),
against the B1 clamp's 400 ps (A0: 790.2 ps). ``make scan-sim-engine`` passed on all eight chains (151 s).

The top (revision A0)
~~~~~~~~~~~~~~~~~~~~~

On the engine views of this run, at 8 threads: synthesis 5 s, floorplan
and grid 190 s, global placement 98 s, detailed placement 31 s, clock tree
75 s, global route and repair 125 s, detailed route 2,205 s (markers after
each pass 4,973, 619, 412, 7, 0; 15.9 GB peak), final 49 s. The ECO stage
found nothing to repair (setup +18.7 ps at SS, hold +5.8 ps at FF on its
extraction).

``signoff run signoff/slice_compounder.toml -j 8``: ``SIGNOFF PASS``, 30
checks passed, frozen, antenna, rebuilt and faults not applicable, in
2,383 s, with ``record`` 18 of 18 within 2% of T15's figures. Its figures:
setup +12.0 ps (func, SS, ``s_axis_tdata[11]`` into
``u_input.port_data_q[11]``; T15 +14.6 ps), hold +6.6 ps (T15 +0.4 ps),
worst clock pin slew 34.2 ps at TT (T15 47.1 ps), static drop 1.59%
(11.10 mV), 0 router markers and 0 DRC, 348.3 mW in the workload, 2,603.8
um2 of standard cells (16,792 placed cells), coverage 99.4% of lines and
99.0% of branches, mutants 86.7% (100% in control).

The project's checks on these layouts: flat timing across the hierarchy
passed in all four sessions (func at SS: setup +1.7 ps, the engine's own
path; hold +2.9 ps at FF; shift at SS and FF met by over 4 ns), the
top's scan shift simulation passed on all 40 chains (873 s), the top's
floorplan check passed, the four-state reset check passed, and B1's gate
count passed (clamp 22 kit gates an instance, flag 12 gates and one flop,
each against 30).

Revision B1 in this run, and after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b1-engine`` failed. The mapper put the clamp on the same 28 spare
gates as before (14 a lane, run Q5 of ``runs/b1_phys.rst``); the edits
touched 103 nets (28 new, 75 wires removed, 18 left with one pin) and moved
no cell. The held route then routed 90 nets in 149 s with no marker of the
router's own, and the window check of bb63d16 (``flow/eco_check.tcl``)
found 10 markers that the route added: corner spacings on M2 and M3 beside
the spare groups ``spare_g16`` and ``spare_g17``. The recipe's second and
third attempts, which routed the markers' held nets too, left 3 and 2.
The details of the check and of what followed are in X7 and X8 of
``runs/eco_stage.rst``. B1's sign-off in this run had no database to read
(it was stopped by hand after 325 s), and the two XOR lines had no B1 GDS.

When the top's flow had ended, the script's ``make b1-top`` began to run
the engine's ECO stage and final stage again, because the recipe of
``5_3_eco.odb`` had new prerequisites (the scripts of X8). It was stopped
by hand after the final stage had written the engine's database, DEF,
netlist, SPEF and LEF again, before any timing view, so the top was not
built again. The final stage on a copy of ``5_3_eco.odb`` in a scratch
folder wrote the netlist, DEF and LEF equal byte for byte to those of the
main folder, and the ECO stage had found nothing to repair, so the files
written again hold what they held before. The files' dates were then set
in order with ``make -t engine`` and ``make -t top``, so that no later
target builds A0 again. ``make b1-engine`` later ran the engine's ECO and
final stage once more for the same reason, with the same result.

W2: ``make signoff`` at 130e300
-------------------------------

``make signoff`` (``scripts/signoff_all.sh`` of 130e300, every sign-off run
with ``--record``) from an empty build folder in a clean clone, started
08:07 UTC, with the port budgets picked on each stage's own parasitics
(``runs/port_timing.rst``). The engine's flow ran to detailed routing as
planned: the tree stage in 518 s, global route in 416 s (setup -3.7 ps,
hold +0.2 ps on the estimate after repair, 1,927 hold buffers), detailed
routing in 3,678 s at 0 markers. On the extraction the ECO stage found two
hold endpoints below 0 ps:

::

  hold_wns_before_SS_ps -6.4     scan_in[2] to u_coord_gen.a_range_step[16]$_DFF_P_/SI
  hold_wns_before_FF_ps -0.4     u_window_banks.entry_flat[454] to entry_flat[390]/D

The port path was the one that O2's sign-off had failed, 6.4 ps worse on
the extraction than on global route's estimate. Hold repair placed two
buffers, and the router's incremental route over the whole block then
stopped three times, each time at a pin of a net that the edit never
touched, after about 20 minutes:

::

  [ERROR DRT-1231] Pin u_coord_gen.entry_low\[10\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin g_lane\[0\].u_weight.env_scaled\[10\]$_DFF_P_/SI does not have access point
  slice_engine: 5_3_eco_route failed

So ``build_engine`` failed after 10,633 s, and with it every line after it
(the top's flow had no engine views). The run was stopped once its B1 line
had begun, which had no A0 to work on.

W2e, the ECO stage with threshold swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now tries threshold swaps before any new cell: a cell on a
failing hold path takes its slower twin of the same footprint (the LEF
views of the LVT and RVT cells differ only in their threshold layers). On
W2's routed engine, at 7888d0d in the same folder (``make engine`` from the
ECO stage on), two swaps repaired both endpoints and no wire changed, so no
route ran:

::

  eco: u_coord_gen.a_range_step[16]$_DFF_P_/SI hold 4.8 ps after threshold swaps
  eco: u_window_banks.entry_flat[390]$_DFF_P_/D hold 2.1 ps after threshold swaps
  eco: swapped input11246 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  eco: swapped hold12389 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R

The final stage's own extraction then read setup +9.9 ps and hold +1.1 ps
at the worse of SS and FF. The stage took 83 s, the final stage 110 s.

W2es, the engine's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/slice_engine.toml -j 6 --record`` on W2e's engine at
1e6b9f0 (the pending list without the engine's routing row), 1,471 s:

::

  PASS  slack        36 of 36 items passed, 180 s
  PASS  routing      6 of 6 items passed, 802 s
  PASS  drc          3 of 3 items passed, 1353 s
  SIGNOFF PASS slice_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met by 9.9 ps (func, SS), hold by 1.1 ps (FF, a shift path
between two write-buffer registers) and 2.3 ps at the input ports (SS,
``scan_in[3]``). The drop is 0.53% on VSS, the workload's power 78.1 mW,
the routing check finds no violation. Its figures are the engine's rows of
``runs/signoff.csv``. A first run at 7888d0d failed only on the pending
row of the engine's routing, which nothing failed any longer, and was
stopped once that was seen.

W2t, the top on W2e's engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow on W2e's views stopped in its global-route repair, in the
router's incremental mode:

::

  0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -89.766 | -5026.4 | -3780.8 | 159 | u_merge.head_q$_SDFF_PN0_/D
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1050, 70) usage=65535 limit=3300

The worst path on the routed estimate was the core reset's synchronous
fan-out from ``u_core_reset/sync`` across the die to ``u_merge.head_q``
(850 ps of buffers). A usage of 65,535 is an edge whose count fell below
zero as nets were ripped up. The top's 127 clock nets with non-default
rules (the trunk's double spacing and the tree's roots) were the suspects,
since such rules cause GRT-0183 on a clock net. With the rules taken off
before global routing, the same stage on the same tree completed at setup
+1.8 ps and hold +6.9 ps (1,742 hold buffers), and e5398e3 makes that the
top's setting (``CLOCK_NDR``). The top was then run again from its global
route in the same folder.

The top's flow on W2e's engine, at e5398e3, ran again from its global
route in the same folder (the tree stage of W2 kept): global route in
150 s (setup +1.8 ps, hold +6.9 ps after repair, 1,742 hold buffers),
detailed routing in 1,387 s at 0 violations. Its ECO stage found one hold
endpoint at -0.4 ps (FF) and repaired it by one threshold swap
(``wire5961``, ``BUFx6f_ASAP7_75t_L`` to ``_R``), so no wire changed; the
final extraction read setup +24.6 ps and hold +2.0 ps. The tree stage had
put no spare flop at either end of a chain (chain 37 now starts at
``geo_data[238]``).

The project's own checks on W2e's engine and W2t's top, run from the same
folder:

======================== =============================================================
check                    result
======================== =============================================================
scan shift, engine       ``SCAN SIM PASS: slice_engine, 8 chains``
scan shift, top          ``SCAN SIM PASS: slice_compounder, 40 chains`` (1,208 cycles)
floorplan, engine final  36 passed, 0 failed
floorplan, top final     37 passed, 0 failed
four-state reset         ``XCHECK PASS``
======================== =============================================================

Flat timing needs the top's sign-off netlist and parasitics and was not
run before the session's end.

W2ts, the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/slice_compounder.toml -j 10 --record`` on W2t's top
at e5398e3 (the pending list without the top's A0 rows):

::

  PASS  slack        42 of 42 items passed, 39 s
  PASS  clocks       16 of 16 items passed, 88 s
  PASS  ir           2 of 2 items passed, 735 s
  PASS  drc          3 of 3 items passed, 1908 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS slice_compounder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 24.6 ps (``s_axis_tdata[28]`` at SS), hold by 2.0 ps (FF),
the port skew is 37.2 ps against 47.15 ps, and the drop 1.59% on VDD
inside ``u_engine2``. With the engine's own run passing, the power is
351.0 mW, 345.4 mW of it in the macros (the four engines and the top's
SRAMs), against T16s's 38.4 mW. Its figures are the top's rows of
``runs/signoff.csv``.

Flat timing (``make flat-timing``) on the two runs' netlists and SPEF then
failed in all four sessions on hold at the engine's boundary in
``u_engine0`` alone, while setup was met (+9.9 ps at SS):

::

  func FF: hold_wns -7.6, 3 endpoints (u_port0.geo_ack to u_engine0/in_geo_ack -7.6,
           scan_in[3] to u_engine0/u_coord_gen.a_range_pos[239] -4.8,
           scan_in[2] to u_engine0/u_coord_gen.a_range_step[16] -3.8)
  func SS: hold_wns -2.5, 1 endpoint

The cause was read afterwards (FH1 in ``runs/flat_hold.rst``): the
engine's timing views carried its clock insertion and input paths into
the top's hold checks without their OCV derates, so every copy read about
10 ps (FF) and 20 ps (SS) less hold slack flat than in the top's own
timing, and ``u_engine0`` had the least margin there.

RL1: ``make signoff`` at 2952c64, stopped at its first sign-off line
--------------------------------------------------------------------

``make signoff`` (``scripts/signoff_all.sh`` of 2952c64, every sign-off
run with ``--release --record``, and ``make handoff`` and ``make
handoff-b1`` at its end) from an empty build folder in a clean clone, on a
new machine of 15 cores and 47 GB, started 02:54 UTC. The engine's flow ran
alone at 8 threads and passed in 6,001 s:

::

  1_synth 46 s, 2_1_init 13 s, 2_2_macros 1 s, 2_3_power 65 s,
  3_1_global_place 249 s, 3_2_detail_place 59 s, 4_cts 518 s,
  5_1_grt 427 s (setup -3.7 ps, hold +0.2 ps after repair, as W2),
  5_2_route 3,817 s (peak 28.8 GB), 5_3_extract 154 s, 5_3_eco 131 s,
  6_final 162 s, views 119 s, 118 s and 106 s

The ECO stage read hold -6.1 ps at SS and -0.6 ps at FF on two endpoints
and repaired both by the same two threshold swaps as W2e (``input11246``
and ``hold12389``, BUFx2 from LVT to RVT), so no wire changed and no route
ran. The final stage's extraction read setup +10.0 ps and hold +0.7 ps at
the worse of SS and FF (W2e: +9.9 ps and +1.1 ps, and hold -6.4 ps before
the ECO at SS; whether the databases differ was not read, since W2e's
folder was on the earlier machine). The first sign-off line then ended at
once:

::

  PASS  build_engine                   6001 s
  ERROR: signoff_engine                    1 s
  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command refuses ``--release`` together with ``--record``. Every
later sign-off line would have ended so, and flat timing reads the
sign-off runs' netlists, so the run was stopped by hand at 04:31 during the
top's flow. ``scripts/signoff_all.sh`` now records each configuration in one
run and judges it with ``--release`` against that record in a second
(58e6f68); run RL2 starts again from an empty folder.

RL2: ``make signoff`` at 58e6f68
--------------------------------

``make signoff`` (``scripts/signoff_all.sh`` of 58e6f68: each sign-off run
first with ``--record``, then again with ``--release`` against that record,
and the hand-off views at the end) from an empty build folder in a clean
clone, started 04:36 UTC on the machine of RL1. Thread counts as in W1 and
W2: the engine's flow alone at 8, the top's flow and sign-off at 8, the
work beside them at 6, the engines' release runs at 5 each. Its lines, as
it printed them until this record was written (08:56 UTC; A0's top's
release run was running, and the hand-off lines were still to come;
they are not recorded here):

::

  PASS  build_engine                   6880 s
  PASS  signoff_engine                 1678 s
  PASS  scan_sim_engine                 181 s
  PASS  b1_tree                          11 s
  PASS  build_engine_b1                1049 s
  PASS  build_top                      4283 s
  PASS  signoff_engine_b1              1676 s
  PASS  xor_engine                       36 s
  FAIL  build_top_b1                    287 s
  ERROR: signoff_top_b1                   1 s
  FAIL  xor_top                           3 s
  FAIL  signoff_top                    2331 s
  PASS  flat_timing                     444 s
  PASS  floorplan_engine_final            8 s
  PASS  floorplan_top_final               8 s
  PASS  reset_four_state                  5 s
  PASS  b1_gates                         20 s
  PASS  scan_sim_top                    992 s
  PASS  release_engine_b1              1711 s
  PASS  release_engine                 1766 s
  ERROR: release_top_b1                   0 s

A0's engine. Every stage as in RL1 (5_2_route 4,534 s on this busier
machine), and its ``6_final.def`` equals RL1's byte for byte: the ECO stage
read hold -6.1 ps at SS and repaired both endpoints by the same two
threshold swaps, so no route ran. Sign-off (``--record``, 6 threads):
``SIGNOFF PASS``, 28 checks; setup +10.0 ps (func, SS), hold +0.7 ps (FF,
``u_window_banks.entry_flat[1414]`` to ``entry_flat[1350]``), port skew
21.3 ps against 47.15 ps, clock slew 46.1 ps at TT, drop 0.53% (VSS),
78.1 mW in the workload, routing 0 violations, equivalence of all 8,624
registers. Scan shift through its 8 chains passes (1,079 flops a chain).

B1's engine. ``make b1-engine`` on this A0 mapped the clamp onto 28 spare
gates (14 a lane) and went the way of CR6: the first held route left two
M2 end-of-line keep-outs between ``g_lane[0].u_weight.w1_q[6]`` and
``_000783_``, the trimmed net ``w1_q[6]`` was routed in full in the second
attempt, the window check then confirmed 9 added corner spacings, and the
corner repair removed them, with no clock net routed again. Sign-off
(``--record``): ``SIGNOFF PASS``, 28 checks, ``frozen``, ``equiv``
against B1's RTL, ``lvs``, ``routing`` and ``drc`` among them, setup
+10.0 ps, hold +0.7 ps, 78.3 mW. The layer XOR against A0's engine finds
every layer through M1 the same.

A0's top. The flow from synthesis on RL2's engine views: clock tree
119 s, global route 192 s, detailed route 1,789 s, 0 violations. The ECO
stage's extraction read hold -13.2 ps at FF (FH1t: -11.1 ps) on 13
endpoints below its 5 ps margin, mostly the engines' scan and sample
inputs; threshold swaps and 7 hold buffers by ``repair_timing`` repaired
them, and the incremental route with the access check routed the
buffers to the end (1,511 s, 14.9 GB, no marker on a changed net, 22
among kept nets alone, left to sign-off's routing check). The final
stage read setup +21.2 ps and hold +5.5 ps.

A0's top's sign-off (``--record``, 8 threads) passed 28 checks and failed
``clocks`` on one item:

::

  fail port_skew/func/SS/clk: 0.053306 ns (at most 0.04715), u_merge.read_pointer_q[0]$_SDFF_PN0_/CLK at 0.4728, mean 0.5261; 1 of 254 port registers over
  SIGNOFF FAIL slice_compounder (not signed off): 28 passed; failed: clocks

Setup +20.4 ps (``s_axis_tdata[53]`` at SS), hold +3.9 ps (FF,
``scan_in[10]`` into ``u_engine1/scan_in[2]``), clock slew 38.9 ps, drop
1.59% (VDD, inside ``u_engine2``), 351.1 mW, routing, drc, lvs and equiv
pass. FT1s had passed the same item at 44.1 ps. Sign-off counts 254 port
registers on ``clk``; the flow's top tree hangs 83 of them on its own port
trees (69 west, 14 east: ``logs/4_cts.log``), and ``read_pointer_q[0]``,
the merge's read pointer, is clocked 53.3 ps ahead of the mean. Whether
it is among the 83, and why it moved from FT1, was not read. Its rows
in ``runs/signoff.csv`` were not kept, since the run did not sign off.

Flat timing on the sign-off runs' netlists and SPEF (RL2's top with RL2's
engine in all four places) passes in all four sessions:

::

  mode   corner     setup   setup TNS      hold    hold TNS     pulse   edge su   edge ho unannot   time      MB  verdict
  func   SS          10.0         0.0       9.3         0.0     365.5      90.1      23.0       0  228.9    4301  pass
  func   FF         152.7         0.0       0.7         0.0     409.2     222.5       6.6       0  227.8    4307  pass
  shift  SS        4363.7         0.0       9.3         0.0    4894.0    4619.1      23.0       0  214.1    4303  pass
  shift  FF        4604.5         0.0       0.7         0.0    4937.7    4751.5       6.6       0  214.3    4309  pass
  FLAT TIMING PASS: 4 sessions

The worst flat hold, +0.7 ps at FF, is the engine's own worst hold inside
it (its sign-off read the same), and the engines' pins have +6.6 ps
(FT1f: +6.0 ps). The final floorplan, scan and spare checks of both
levels, the four-state reset check and B1's gate count pass.
Scan shift at the top passes through all 40 chains (992 s).

The release runs (``--release``, 5 threads each) judged the engines
against the rows that their record runs had written: ``SIGNOFF PASS
slice_engine: 29 passed`` and ``SIGNOFF PASS slice_engine_b1: 29
passed``, ``record`` 16 of 16 items within 2%. B1's top's release run
stopped at once (``SIGNOFF ERROR``: no ``6_final_frozen.toml``, as B1's
top has no layout). A0's top's release run was not waited for: its layout
fails ``clocks`` as above, so it cannot pass.

B1's top failed. ``make b1-top`` mapped the flag onto 13 spare gates and a
spare flop, as QT1, and the held route left one marker:

::

  Short (net:clknet_leaf_8_clk_leaf0_regs net:u_regs_u_file_b1_n0)
    bbox = (90.2880, 60.7150) - (90.3060, 60.8090) on Layer M3

``u_regs_u_file_b1_n0`` is the flag's net from ``spare_g14_NAND2x1_0/Y``,
whose pin reaches M2 through a new V1 via at (90.261, 60.795) um (its M2
pad 90.242 to 90.280 um); the marker is the clock wire's M3 track 8 nm
east of that pad. The recipe routes the kept net of such a marker again in
the next attempt, but this one is a clock net, which B1 keeps, so
``flow/b1_eco.tcl`` refused it and the target stopped. On FT1's top the
same target, with the same spare groups (farthest 57.9 um from its pins'
mean place, against 62.9 um here), routed clean (QT1); what differs between the two tops beside
that spare gate was not read. The held database (``5_3_eco_held.odb``, read with
``flow/eco_wire.py``'s decoder) shows how: the clock net is held as special
wiring with an M3 wire at x 90.288 to 90.306 um from y 60.516 to
61.254 um, and the flag net leaves its landing pad by an M2 stub east to
90.306 um, a V2 at x 90.297 um and an M3 wire from y 60.723 to 60.804 um on
that same track, then V3 to M4. So the router took its access point to
the landing pin (``eco_landing_111``, whose box spans x 90.197 to
90.325 um) on the M3 track that the held clock wire fills; why it found
no access on the free track 36 nm west (x 90.261 um) was not read. A fix
at the cause would keep a landing's access points off tracks that held
wires fill, or move the landing; neither was written in this session.
B1's top sign-off, its layer XOR and its hand-off views have no layout to
judge.

SK1, CM1 and SK1b: RL2's two misses at their causes, on copies of RL2's build
-----------------------------------------------------------------------------

The runs are clones of the repository with build folders copied from
RL2's, so that each remade only the stages that its change touched. Their
sign-off runs were without ``--record`` and do not count as a release run.

The port register's clock (SK1, 1f5ac5d). RL2's ``u_merge.read_pointer_q[0]``
heads scan chain 37 (``scan_in[37]`` into its SI) and hangs on region 3's
ungated tree (``clk_leaf3_regs``), not on the two port trees that the top's
tree stage balanced; sign-off's mean is over all 254 port registers.
``top_clock::trim_port_registers`` (``flow/top_clock.tcl``, called after
the trunk in ``flow/cts.tcl``) now takes sign-off's set of port registers
(the registers behind each input and ahead of each output, chain heads and
tails included, resets and the held scan controls left out; on RL2's tree
the same 254) and brings each within 30 ps of their mean arrival at SS in
the stage's estimate: an early one gets a delay buffer at its clock pin, a
late one moves one level up its tree. SK1 remade A0's top from RL2's
``3_place.odb`` at 8 threads:

::

  top_clock: 254 port registers on clk, mean arrival 625.2 ps at SS; earliest u_merge.read_pointer_q[0]$_SDFF_PN0_/CLK -47.5 ps, latest u_input.frame_sync_q$_SDFF_PN0_/CLK +43.3 ps
  top_clock: u_geom.req_mid_q[2]$_SDFF_PN0_/CLK moved from clk_split_594673 onto clknet_4_10__leaf_clk_leaf1_regs
  top_clock: clk_split_604708 removed, so that its 3 late port registers hang on clknet_3_2__leaf_clk_port_west
  top_clock: clk_split_624710 removed, so that its 2 late port registers hang on clknet_3_2__leaf_clk_port_west
  top_clock: clk_split_614709 removed, so that its 2 late port registers hang on clknet_3_2__leaf_clk_port_west
  top_clock: 1 port registers on clk_split_674681 delayed by clk_port_trim_0
  top_clock: 254 port registers on clk, mean arrival 625.1 ps at SS; earliest u_merge.read_pointer_q[0]$_SDFF_PN0_/CLK -22.3 ps, latest reply_data[62]$_DFF_P_/CLK +28.5 ps

Against RL2's ``4_cts.odb`` the clock buffers differ by the three split
buffers removed and the one delay buffer added (read with OpenDB). Its ECO
stage then stopped on two shorts at a new hold buffer placed beneath a full
M2 stack, fixed in ``flow/eco_access.py`` (SK1 in ``runs/eco_stage.rst``),
after which the stage routed with no marker on a changed net. Sign-off of
SK1's A0 top (SK1s) (``--only clocks,timing``, 6 threads, at 1f5ac5d's
``signoff/pending``):

::

  pass port_skew/func/SS/clk: 0.028553 ns (at most 0.04715), u_merge.read_pointer_q[0]$_SDFF_PN0_/CLK at 0.496, mean 0.5245; 0 of 254 port registers over
  fail pending/port_skew/func/SS/clk: nothing fails under the pending row slice_compounder:clocks:port_skew/func/SS/clk: remove the row
  figures: period_ns=0.943 setup_slack_ns=0.020535 hold_slack_ns=0.002562 ...

So the register is 28.6 ps early against RL2's 53.3 ps, with setup
+20.5 ps and hold +2.6 ps, and the row left ``signoff/pending`` (3a8089c).

B1's top (CM1 and SK1b, 1f5ac5d and 3a8089c). RL2's held route had left an
M3 short between the flag's net and the held clock net
``clknet_leaf_8_clk_leaf0_regs``, and the recipe's next attempt could not
route a clock again. ``flow/eco_route_held.tcl`` now names, for a marker
against a held clock, the held signal nets within 0.15 um of it, and the
next attempt routes those. CM1 ran ``make b1-top``'s routed stage on RL2's
own A0 top at 6 threads:

::

  clock_marker Short against held clock clknet_leaf_8_clk_leaf0_regs: the held signal nets within 0.15 um of it are routed again next (_02599_ _03787_ _06241_ _06242_ plane_exp\[11\] plane_exp\[12\] plane_exp\[14\] plane_exp\[16\] plane_exp\[31\] plane_exp\[9\])
  (attempt 2) markers_left 0 ...; result routed by the held route: 5_3_eco.odb
  (window check, corner repair and two repair rounds) check_markers_new 0 confirmed ...

SK1b then made B1's top on SK1's A0 top (``make b1-top``, 6 threads, RL2's
B1 engine): the flag on 13 spare gates and a spare flop as before, the
held route clean in its first attempt (26 nets, 181 s), 6 corner spacings
confirmed by the window check and mended by the corner repair, and
``make xor`` on the two tops: ``LAYER XOR PASS: every layer through M1 is
the same``. Its sign-off (SK1bs) in B1's tree at 3a8089c (6 threads, no
``--record``): 26 checks passed, among them ``frozen``, ``equiv``,
``lvs``, ``routing``, ``drc`` and ``clocks``, setup +22.8 ps, hold +1.3 ps;
``power``, ``ir`` and ``levels`` stopped on the missing report of B1's
engine's sign-off in the copied folder, and ``record`` on the missing row,
which only a ``--record`` run writes. With RL2's B1 engine report copied
in, ``--only power,ir,levels`` passed all three (351.9 mW). SK1's top and
SK1b's B1 top are what the release run RL3 is expected to make again, since
both start from the same netlists and thread counts; RL3 judges them.

RL3: ``make signoff`` at 3a8089c
--------------------------------

``make signoff`` (``scripts/signoff_all.sh`` of 3a8089c, with SK1's fixes
and an empty ``signoff/pending``) from an empty build folder in a clean
clone, started 15:19 UTC, thread counts as in RL2. A first start at 805c773
was stopped after 10 minutes, before its engine's tree, when SK1s showed
that the port-skew row had to leave ``signoff/pending``. Its lines:

::

  PASS  build_engine                   6815 s
  PASS  signoff_engine                 1905 s
  PASS  scan_sim_engine                 239 s
  PASS  b1_tree                          16 s
  PASS  build_engine_b1                1216 s
  PASS  build_top                      4740 s
  PASS  signoff_engine_b1              1750 s
  PASS  xor_engine                       41 s
  FAIL  build_top_b1                    100 s
  ERROR: signoff_top_b1                   1 s
  FAIL  xor_top                           4 s
  PASS  signoff_top                    2750 s
  ERROR release_engine_b1               208 s
  PASS  flat_timing                     514 s
  PASS  floorplan_engine_final            9 s
  PASS  floorplan_top_final               7 s
  PASS  reset_four_state                  5 s
  PASS  b1_gates                         21 s
  PASS  scan_sim_top                   1086 s
  PASS  release_engine                 2000 s
  ERROR: release_top_b1                   1 s
  PASS  release_top                    2796 s
  PASS  handoff                           1 s
  FAIL  handoff_b1                       95 s
  18 passed, 6 not passed

  make signoff, 19197 s, commit 3a8089c

The release runs (``--release``) of A0's engine and A0's top passed
against the rows of their record runs: ``SIGNOFF PASS slice_engine: 29
passed`` (``record`` 16 of 16 items) and ``SIGNOFF PASS slice_compounder:
30 passed`` (``record`` 18 of 18 items). ``make handoff`` wrote A0's views
of both levels (10 files and a ``MANIFEST`` each); ``make handoff-b1``
failed, as it must without B1's top, after trying to make it again.

A0's engine. As in RL2: its ``6_final.def`` equals RL2's byte for byte
(``cmp``), the ECO stage repaired hold -6.1 ps at SS by the same two
threshold swaps, and its detailed route took 4,241 s. Sign-off
(``--record``): ``SIGNOFF PASS slice_engine: 28 passed``, setup +10.0 ps,
hold +0.7 ps, port skew 21.3 ps, clock slew 46.1 ps at TT, drop 0.53%
(VSS), 78.1 mW. Scan shift through its 8 chains passes.

B1's engine: ``SIGNOFF PASS slice_engine_b1: 28 passed`` (``--record``),
setup +10.0 ps, hold +0.7 ps, 78.3 mW, and every layer through M1 equal
to A0's engine.

A0's top. Its tree stage printed the same ``top_clock`` lines as SK1's
(254 port registers from -47.5/+43.3 ps to -22.3/+28.5 ps in the stage's
estimate). Its detailed route (1,990 s) did not give SK1's wires: the ECO
stage read hold -10.1 ps at SS and -16.8 ps at FF (SK1: -4.8 and
-11.6 ps), made 17 threshold swaps and 6 hold buffers, took up 6 kept
nets over a buffer's pins (``kept_nets_over_pins``), and routed with no
marker on a changed net (23 among kept nets alone, all at the clock
trunk), hold after it +19.3 ps at SS and +5.3 ps at FF. Why the route
differs from SK1's at the same thread count and the same tree was not
read. Sign-off (``--record``): ``SIGNOFF PASS slice_compounder: 29
passed``, setup +20.7 ps (SS), hold +5.3 ps (FF), port skew on ``clk``
31.3 ps against 47.15 ps (``u_merge.read_pointer_q[0]``, mean 529.7 ps
at SS), clock slew 38.9 ps, drop 1.59% (VDD, inside ``u_engine2``),
351.1 mW, routing, drc, lvs and equiv passing. This is the first sign-off
pass of A0's top in a run from an empty folder on the derived outlines.

Flat timing on the sign-off netlists and SPEF passes in all four
sessions:

::

  mode   corner     setup   setup TNS      hold    hold TNS     pulse   edge su   edge ho unannot   time      MB  verdict
  func   SS          10.0         0.0       9.3         0.0     365.5      85.4      24.8       0  251.9    4299  pass
  func   FF         152.8         0.0       0.7         0.0     408.9     219.2       6.8       0  261.2    4305  pass
  shift  SS        4366.7         0.0       9.3         0.0    4894.0    4614.4      24.8       0  242.5    4305  pass
  shift  FF        4606.3         0.0       0.7         0.0    4937.4    4748.2       6.8       0  251.6    4311  pass
  FLAT TIMING PASS: 4 sessions

The final floorplan, scan and spare checks at both levels, the four-state
reset check, B1's gate count and scan shift at the top through its 40
chains pass.

B1's top failed before its route: on RL3's A0 top no landing point of
``spare_g14_NAND2x1_0/Y`` (the flag's NAND, 5 points on M2 tracks inside
the pin) was clear of the held wiring of ``_06241_`` and the clock net
``clknet_leaf_8_clk_leaf0_regs``:

::

  landing_fault spare_g14_NAND2x1_0/Y (NAND2x1_ASAP7_75t_L): 5 points with the M1 enclosure inside the pin, none clear of the M2 and V1 shapes around it (of _06215_, _06241_, clknet_leaf_8_clk_leaf0_regs)

The held route's retry only routed trimmed nets among a landing's
blockers in full, and ``_06241_`` is a held net, so the recipe stopped.
B1's top's sign-off, its layer XOR and its release run had no layout to
judge. 30b3fde makes ``flow/eco_hold.py`` name the held signal blockers
of such a pin for the recipe's next attempt; on a copy of RL3's build
(run LB1, below) that attempt found every landing and routed.

``release_engine_b1`` was stopped by the kernel's out-of-memory killer
at 19:21 UTC, 208 s after its start (``Out of memory: Killed process
23000 (python3)``). The kernel's task list at that moment holds the two
engine release runs (python3, 12.1 and 9.8 GB), the flat timing sessions
(two ``sta`` of 4.5 GB), the top's scan shift simulation (``verilator``
and ``vvp``, about 7 GB together) and OpenROAD sessions of 8.2, 5.2 GB and
less; one of the smaller ones was most likely a probe of RL3's A0 top that
was run by hand for this record at that time. LB1's stages started later
(19:30). The script's own work beside the engines' release runs came to
about 40 GB of the machine's 47 GB; whether the probe is what tipped it
was not established. The line is a miss of the run's scheduling, not a
verdict on the layout, and the engine's release run was not run again
within RL3. A run that is to count needs nothing else on the machine, or
the engines' release runs after flat timing rather than beside it.

LB1: B1's top with the landing fix, on a copy of RL3's build
-------------------------------------------------------------

A clone at 30b3fde's parent with 30b3fde's ``flow/eco_hold.py``, its build
folder a copy of RL3's A0 top, engines, B1 engine and B1 tree; ``make
b1-top`` at 6 threads for the routed stage and 4 for the rest, with ``-o``
on A0's databases so that nothing of A0 was remade. The first attempt
failed as RL3 did and named the held net in the way; the second routed:

::

  landing_blockers_next 1 held signal nets in the way, routed again in the next attempt (_06241_)
  (attempt 2) landings 146 M1 pins of changed nets landed on V1 vias: 133 kept from A0 (29 with A0's stack of vias above), 13 new inside their pins; ...
  detailed_route_s 179
  markers_left 0 (router's count; ...)
  check_markers_new 9 confirmed ... (corner spacings on M3)
  corner_repair 9 of 9 markers mended on 6 routed nets
  check_markers_new 0 confirmed ...
  corner_repair_check 0 markers left; repair_rounds 0

``make xor`` of LB1's B1 top against RL3's A0 top: ``LAYER XOR PASS:
every layer through M1 is the same``. Its sign-off (LB1s) in B1's tree with ``--record``, 6 threads, with RL3's
B1 engine report copied into the build folder, began after RL3's last
sign-off run had passed its routing check:

::

  SIGNOFF PASS slice_compounder_b1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``frozen`` (10 items), ``equiv`` against B1's RTL, ``lvs``, ``routing``,
``drc`` (3,734 s) and ``levels`` among them; setup +18.3 ps, hold +5.3 ps,
port skew 31.3 ps, drop 1.59% (VDD), 351.9 mW. Its 16 rows are in
``runs/signoff.csv``. It is a run on stages remade by hand on a copy of
RL3's build with the flow of 30b3fde, so it does not count as a release
run; its ``--release`` run was not made.

RL4: ``make signoff`` at 75f7c02
--------------------------------

``make signoff`` from an empty build folder in a clean clone of 75f7c02 (the
held APB access answered once, ``scan_en`` timed in ``shift`` at both
levels, the flow's earliest ``scan_en`` arrival for hold repair, and the
engines' release runs after flat timing), started 05:04 UTC with nothing
else on the machine but the bench and document work at low thread counts.
At 06:15, during the engine's detailed route, the clone was moved on to
7e36752 (``git pull``): the bench's ``held_resets`` run, its bad input and
CI step, B1's bench patch context and the documents. No input of the flow
changed (RTL, constraints, ``flow/``), so every layout below is 75f7c02's;
the sign-off runs read 7e36752's bench. Its lines:

::

  PASS  build_engine                   6189 s
  PASS  signoff_engine                 1553 s
  PASS  scan_sim_engine                 204 s
  PASS  b1_tree                          13 s
  PASS  build_engine_b1                1169 s
  PASS  signoff_engine_b1              1528 s
  PASS  xor_engine                       33 s
  PASS  build_top                      6877 s
  FAIL  build_top_b1                   1472 s
  ERROR: signoff_top_b1                   1 s
  FAIL  xor_top                           5 s
  PASS  signoff_top                    2779 s
  PASS  flat_timing                     491 s
  PASS  floorplan_engine_final           10 s
  PASS  floorplan_top_final               8 s
  PASS  reset_four_state                 10 s
  PASS  b1_gates                         23 s
  PASS  scan_sim_top                   1423 s
  PASS  release_engine                 2765 s
  PASS  release_engine_b1              2813 s
  ERROR: release_top_b1                   2 s
  PASS  release_top                    3314 s
  PASS  handoff                           1 s
  FAIL  handoff_b1                     1922 s
  19 passed, 5 not passed

  make signoff, 24437 s, commit 7e36752

The engines' release runs, started after flat timing and the floorplan
checks, both passed against their record rows (``SIGNOFF PASS
slice_engine: 29 passed``, ``SIGNOFF PASS slice_engine_b1: 29 passed``,
``record`` 16 of 16 items each); the machine held about 30 GB at most
beside them. A0's top's release run passed (``SIGNOFF PASS
slice_compounder: 30 passed``, ``record`` 18 of 18 items). ``make
handoff`` wrote A0's views of both levels (10 files and a ``MANIFEST``
each). ``make handoff-b1`` came last, and without B1's top it tried the
failing route again, five attempts, and failed.

A0's engine. The tree stage put 1,400 hold buffers on 8,631 flops (12 of
them on shift paths alone, where the flow now gives ``scan_en`` its
earliest arrival). The ECO stage read hold -4.3 ps at SS and -1.2 ps at FF
on two endpoints and repaired both by threshold swaps (``input11246`` and
``hold12392``), so no wire changed. Sign-off (``--record``): ``SIGNOFF
PASS slice_engine: 28 passed``, setup +9.0 ps (func, SS), hold +1.3 ps
(FF), port skew 22.4 ps, clock slew 47.1 ps at TT, drop 0.53% (VSS),
78.1 mW. Timed endpoints rose from RL3's 36,100 to 44,863, the scan
enable's pins among them. The worst shift path now starts at ``scan_en``:
5 ns outside, then a chain of about 40 buffers that ``repair_design``
laid to the 8,631 SE pins (1.9 ns), slack +2.93 ns at SS. Shift hold is
the functional paths' +1.3 ps. Scan shift through the 8 chains passes.

B1's engine: ``SIGNOFF PASS slice_engine_b1: 28 passed`` (``--record``),
setup +9.0 ps, hold +1.3 ps, 78.3 mW, and every layer through M1 equal to
A0's engine.

A0's top. Its ECO stage read hold -1.2 ps at SS and -9.7 ps at FF with 14
endpoints under the stage's 5 ps margin, made 21 threshold swaps, and
added hold buffers by ``repair_timing`` at the five endpoints left (the
cone of ``u_engine0/cfg_exp[*]`` and ``u_engine0/scan_in[2:3]``). The
route's retry after a marker on a changed net ran for the first time:

::

  attempt 1: 5 edits, markers 29 (1 on changed nets): Short (reply_data[30], net7749) on M2
  attempt 2: 17 edits, markers 30 (2 on changed nets): Short (net2931, net7763), Short (reply_data[29], net7753) on M2
  attempt 3: 17 edits, markers 28 (0 on changed nets), routed, 1,399 s

Each attempt routed the kept nets of the last one's markers again, and the
next short fell on a neighbouring wire: the new buffers (``hold7786``,
``hold7796``) stand beneath the dense M2 of the ``reply_data`` bus and its
neighbours, which covered three of the four tracks over each one's input
pin. After the
third attempt hold read +20.2 ps at SS and +2.7 ps at FF, setup +18.1 ps.
Sign-off (``--record``): ``SIGNOFF PASS slice_compounder: 29 passed``,
setup +18.5 ps (func, SS), hold +2.8 ps (FF, ``apb_pwdata[25]`` to
``u_regs.req_wdata[25]``), port skew on ``clk`` 28.2 ps against 47.15 ps
(253 port registers, func, SS), clock slew 43.4 ps at TT, drop 1.59%
(VDD), 351.0 mW, routing, drc, lvs and equiv passing. In ``shift`` the
worst setup path starts at ``scan_en`` (timed on ``apb_clk`` into a
``clk`` register under the crossing bound): slack +1.56 ns. Shift hold is
+20.2 ps at SS and the functional +2.8 ps at FF.

B1's top failed in its held route, in all five attempts of the recipe,
on the same two markers between two routed nets:

::

  Lef58EolKeepOut (net:net2788 net:spare_g41_tie_lo_0_net) (2.2550, 71.1900) - (2.2810, 71.1900) on M2
  Lef58EolKeepOut (net:net2788 net:spare_g41_tie_lo_0_net) (2.2550, 71.2080) - (2.2810, 71.2080) on M2

The flag's map moves ``spare_g41_NOR2x1_1/A`` from the spare group's tie
net to ``net2788``, and ``net2788`` lands on A0's V1 via of the tie net
there, with its M2 patch on the track at y = 71.19 um. The tie net then
cannot keep A0's wire without the departed branch (``trim_skipped
spare_g41_tie_lo_0_net``: its M2 comes within 18 nm of that landing) and
is routed again, with a stub on the same track ending 30 nm short of the
landing's patch. Both nets are routed ones, so the recipe's retry had no
held net to add and each attempt repeated the route. B1's top's sign-off,
its layer XOR and its release run had no layout to judge.

Flat timing on the sign-off netlists and SPEF passes in all four
sessions; in ``shift`` the worst setup now starts at ``scan_en``, through
the top's and an engine's buffer chains:

::

  mode   corner     setup   setup TNS      hold    hold TNS     pulse   edge su   edge ho unannot   time      MB  verdict
  func   SS           9.0         0.0      10.0         0.0     363.5      42.1      28.2       0  239.8    4303  pass
  func   FF         152.9         0.0       1.3         0.0     408.5     214.7       6.3       0  244.0    4306  pass
  shift  SS         588.2         0.0      10.0         0.0    4892.0     588.2      28.2       0  247.0    4315  pass
  shift  FF        1944.1         0.0       1.3         0.0    4937.0    1944.1       6.3       0  245.6    4318  pass
  FLAT TIMING PASS: 4 sessions

Both final floorplan, scan and spare checks (37 items at the top), the
four-state reset check and B1's gate count (the flag 12 kit gates an
instance, limit 30) pass.

LR1: B1's top with the landing clash rule, on a copy of RL4's build
--------------------------------------------------------------------

In A0 the spare group's tie net joined ``spare_g41_tie_lo_0/L`` and
``spare_g41_NOR2x1_1/A`` by one M2 wire on the track at y = 71.199 um,
through V1 vias 54 nm apart. In B1 the NOR's input moves to ``net2788`` and
kept A0's via, so the two bare VIA12 pads stood 26 nm apart end to end,
against M2's 31 nm. No fill or route can clear that, and since the marker
named no held net, RL4's recipe repeated the same route five times. With
d9828f5, of two kept landings of different nets that clash, the pin that
changed net takes a new VIA12 on another track of its own pin, and a
failed attempt gives a new via, in the later attempts, to any kept landing
that a marker on its own net touches.

A clone at 7e36752 with d9828f5's ``flow/eco_landing.py`` and
``eco/b1.mk`` (the flow of d9828f5), its build folder a copy (``cp -a``) of
RL4's engines, A0 top, B1 tree and B1 engine sign-off report; ``make
b1-top`` at 6 threads with ``-o`` on A0's databases and B1's engine views,
so that nothing of A0 or B1's engine was remade. The first attempt routed:

::

  landing_moved spare_g41_NOR2x1_1/A on net2788: a new via at (2295, 71091) for A0's at (2295, 71199)
  landings 136 M1 pins ...: 122 kept from A0 (21 with A0's stack of vias above), 14 new inside their pins
  detailed_route_s 168
  markers_left 0
  check_markers_new 9 confirmed (corner spacings, M2 and M3); corner_repair 9 of 9 markers mended on 4 routed nets
  corner_repair_check 0 markers left; repair_rounds 0

``make xor`` of LR1's B1 top against RL4's A0 top: ``LAYER XOR PASS:
every layer through M1 is the same``. The retry half of the rule did not
run here, since the first attempt routed; it was run by hand on RL4's
failed attempt's files, where it named ``spare_g41_NOR2x1_1/A
spare_g41_tie_lo_0/L`` and, given the same markers again, stopped instead
of repeating.

==================================== ============== ==============
item                                 RL4            LR1
==================================== ============== ==============
held route attempts                  5, all failed  1
route markers on changed nets        2 (M2 EOL)     0
landings kept / new                  123 / 13       122 / 14
window check after corner repair     not reached    0 markers
layer XOR through M1                 not reached    pass
==================================== ============== ==============

A first sign-off of LR1's top without ``--record`` (6 threads, beside
RL4's release runs) passed 29 checks and failed ``record`` on three counts
that follow the constraints, not the layout (timed endpoints 21,093
against LB1's 17,325 in ``runs/signoff.csv``, excepted endpoints and
exceptions); RL4's A0 top moved the same way. An earlier start of it was
stopped by the kernel's out-of-memory killer while RL4's two engine
release runs and the top's scan simulation ran (about 30 GB in use); it
was started again with the highest ``oom_score_adj``, and nothing of RL4
was killed.

LR1s, its sign-off in B1's tree with ``--record`` (6 threads, beside
RL4's top release run and its last line):

::

  SIGNOFF PASS slice_compounder_b1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``frozen`` (10 items), ``equiv`` against B1's RTL, ``lvs``, ``routing``,
``drc`` (3,991 s), ``levels`` and ``mutants`` among them; setup +18.6 ps,
hold +2.8 ps, port skew on ``clk`` 28.3 ps against 47.15 ps, drop 1.59%,
351.9 mW. Its 16 rows replace LB1's in ``runs/signoff.csv``. ``make
handoff-b1`` in the same folder, with ``-o`` on every view, wrote B1's
views of both levels (10 files and a ``MANIFEST`` each). LR1 is a layout
remade by hand on a copy of RL4's build, so it is no release run, and
B1's top's ``--release`` run was not made.
