Integration notes
=================

The compounder is handed to chip integration as one hard block,
``slice_compounder``, of 641.628 x 320.76 um in ASAP7. It holds four placements
of the hardened ``slice_engine`` partition (151.362 x 211.95 um, instances
``u_engine0`` to ``u_engine3``, all in orientation R0) in a row along its
north edge, with 10.014 um channels between them, and its own logic and six
SRAMs in the band below. The chip sees only the top's ports, supply pins and
views. The engine's views are handed off as well, because the top's netlist
and parasitics name the engine as a macro and flat timing or simulation of
the top needs them. The ports and registers are specified in *Interface*, and
the floorplan, clocking and power grid are derived in *Implementation plan*.

Status
------

The layouts of the current RTL (the APB slave of 05481c1) come from RL9
(``runs/signoff_all.rst``): one ``make signoff`` at a1b36ee from an empty
build folder, which passed every line, with every sign-off figure equal
to RL8's at f772deb. Both engines and both tops pass sign-off in their
record runs and in their release runs.
A0's top has setup +20.4 ps, hold +4.8 ps and port skew 36.0 ps against
47.15 ps at SS; B1's top setup +20.3 ps and hold +4.8 ps, every layer
through M1 equal to A0's at both levels. Flat timing across the
hierarchy passes at SS and FF in both modes. ``make handoff``
and ``make handoff-b1`` wrote the views of both levels of each revision
from these layouts; they copy the views of ``build/LEVEL/`` and
``build/LEVEL_b1/`` with their sums.

Outline, pins and layers
------------------------

============================ ====================================== ======================================
item                         top (``slice_compounder``)             engine (``slice_engine``)
============================ ====================================== ======================================
die                          641.628 x 320.76 um (2:1)              151.362 x 211.95 um (1.40:1)
core                         1.08 to 640.548 by 1.08 to 319.68 um   1.08 to 150.282 by 1.08 to 210.87 um
signal pins, west and east   M4                                     none
signal pins, south           M5                                     M5, every pin
signal routing               M2 to M7                               M2 to M6
supply pins                  M9 straps (VDD, VSS)                   M6 straps (VDD, VSS)
M8 and M9                    power only                             not used
============================ ====================================== ======================================

``s_axis_*`` lie on the west edge and ``m_axis_*`` on the east edge, both
between 10 um above the core's south edge and 10 um below the engines.
APB, ``frame_sync``, the clocks, the resets, the scan controls and every
scan pin lie on the south edge: ``frame_sync`` and the APB group with
``apb_clk``, ``apb_rst_n`` and scan chains 38 and 39 at the west end,
``clk``, ``rst_n``, ``scan_en`` and ``scan_mode`` in the middle with the
top's own ``clk`` chains just east of them, and each engine's eight chains
below that engine. The abstract LEF of each level blocks every layer that
the level routes on over its whole outline (``flow/final.tcl``).

Clocks
------

================ ============ ============== ================== ============================
clock            mode         period         uncertainty        relation
================ ============ ============== ================== ============================
``clk``          ``func``     943 ps         30 ps setup, 8 ps  asynchronous to ``apb_clk``
                                             hold
``clk``          ``shift``    10,000 ps      as ``func``        asynchronous to ``apb_clk``
``apb_clk``      both         10,000 ps      as ``func``        asynchronous to ``clk``
================ ============ ============== ================== ============================

The periods and the uncertainty are the specification's (statement of
work, Targets). Both clocks enter on the south edge and are the only clocks
of the block. Neither is divided or generated inside it. On-chip variation
is 5% early and late on cells and nets, and 10% on the SRAMs, whose kit
model is a typical view only.

``func`` holds ``scan_en`` and ``scan_mode`` at 0 by case analysis. ``shift``
runs both clocks at 100 MHz, holds ``scan_mode`` at 1 by case analysis and
times ``scan_en`` from its port (Port timing budgets). Every path between
``clk`` and ``apb_clk`` is a four-phase request and acknowledge handshake
through two-flop synchronizers. The SDC bounds each such path to one core
period (943 ps in ``func``, 10,000 ps in ``shift``) without clock latency and
drops its hold check, and ``signoff`` judges the crossings as listed in
``signoff/slice_compounder.toml``.

The top's own ``clk`` registers are far from the pin in time. At sign-off
of T6 (run T6b) their mean clock arrival was 654 ps at SS, in a tree about
860 ps deep. The flow as it stands builds a trunk of its own to the engines' clock
pins (*Implementation plan*, Top clock trunk), which on T11's global-route
estimate put the top's flops at 561.5 to 732.2 ps at SS (mean 622.7 ps)
and 342.9 to 455.8 ps at FF, and the engines' clock pins at 275.5 to
290.3 ps at SS. The engine adds its own insertion delay behind its pin:
277 to 403 ps at SS in E1's views, 340 ps at the midpoint, to which the
top balances the registers that face each engine. Because the port budgets
count from the registers' mean clock arrival and not from the ``clk`` pin,
the chip's timing of the block's ports must take this insertion into
account.

The trunk's nets are routed at twice the default spacing, and every other
clock net of the top at the default rules. With the tree's root nets on
a double-spacing rule as well, global routing stopped in its incremental
repair on GRT-0228, an edge whose usage fell below zero (run W2t); with
the trunk's rule alone it completed (run NT1).

The engine's timing views carry the engine's own on-chip variation in
their setup and hold checks at the input pins (``flow/views.tcl``), since
the timer derates the top's cells and wires but not a view's check arcs.
A chip that reads the views with derates of its own should not apply them
to the engine's check arcs again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 40 30

   * - reset
     - domain
     - polarity
     - synchronizers (``reset_sync``, two stages)
     - constraint
   * - ``rst_n``
     - ``clk``
     - low
     - ``u_core_reset``, ``u_ready_gate_reset`` and ``u_valid_gate_reset``
       on ``clk``, and ``u_core_reset_apb`` on ``apb_clk``
     - 943 ps from the pin in ``func`` and 10,000 ps in ``shift``, without
       clock latency, and no hold check
   * - ``apb_rst_n``
     - ``apb_clk``
     - low
     - ``u_apb_reset`` on ``apb_clk``
     - 10,000 ps, without clock latency, and no hold check

Each reset asserts asynchronously and is released through its
synchronizers. The pin must reach its synchronizers and the gates after
``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` within one cycle of
its clock, because no port may take a transfer in the cycle in which its
reset asserts. ``u_core_reset_apb`` tells the APB slave that the core is in
reset. The engines receive the synchronized core reset through one
register stage, and every other flop has a synchronous reset. In
``scan_mode`` every synchronizer output is held inactive, so neither reset
pin acts on the logic during scan test.

A reset of one domain alone has the following effect (*Interface*, Clocks and
resets).

* Core reset. Every core register, and with it every register of the map
  except ``ID``, returns to its reset value. The geometry tables keep their
  contents, and the active table returns to table 0. ``s_axis_tready`` and
  ``m_axis_tvalid`` fall with ``rst_n``, and a row partly sent on
  ``m_axis`` is not completed. ``s_axis_tready`` is low at the first three
  rising edges of ``clk`` after ``rst_n`` rises. ``frame_sync`` is ignored
  at the first two and counts from the third. From the fourth on, the input
  discards beats, with ``s_axis_tready`` high, until the first frame mark.
  An APB access to any register other than ``ID`` during the core reset, or
  until its release has passed the APB domain's synchronizer, completes with
  ``apb_pslverr`` high, read data 0 and no effect.
* APB reset. Only the APB slave is reset, and ``apb_pready`` is low while
  it lasts. The core keeps rendering with its configuration, because every
  register except ``ID`` is held in the core domain. The slave expects the
  APB master not to be reset by ``apb_rst_n`` and to hold its access until
  ``apb_pready`` is high. An access that the master keeps driving through
  the reset is carried out once and answered after the release. If the
  master drops ``apb_psel`` during the reset, the transfer is dropped, and a
  write whose request had been raised still takes effect in the core. If
  the core reset asserts while the APB reset holds an access, the slave
  drops it and takes the access that the master still drives as a new one
  at the APB release: it is carried out once, on the registers as the core
  reset left them, if the core domain is out of reset by then, and
  otherwise ends with ``apb_pslverr`` high, read data 0 and no effect, as
  any access made in a core reset.

Port timing budgets
-------------------

The SDCs are ``constraints/slice_compounder_func.sdc`` and
``constraints/slice_compounder_shift.sdc``. Every delay counts from the
mean clock arrival at the block's registers on that clock, as the
specification's port budgets do. Each SDC sources the sign-off command's
``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` gives ``-clock`` alone
before the clock tree and adds a ``-reference_pin`` at the register nearest
the mean once the tree is built. A session that reads these SDCs needs that
file where it lies. Figures are in ps, maximum and minimum.

========= ================================================== =========== ============== ============== ==============
edge      ports                                              clock       ``func`` in    ``func`` out   ``shift``
========= ================================================== =========== ============== ============== ==============
west      ``s_axis_tdata[63:0]``, ``s_axis_tvalid``,         ``clk``     613 / 0                       as ``func``
          ``s_axis_tlast``
west      ``s_axis_tready``                                  ``clk``                    613 / 0        as ``func``
east      ``m_axis_tready``                                  ``clk``     424 / 0                       as ``func``
east      ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,         ``clk``                    424 / 0        as ``func``
          ``m_axis_tlast``, ``m_axis_tuser``,
          ``m_axis_tdest[1:0]``
south     ``frame_sync``                                     ``clk``     472 / 0                       as ``func``
south     ``apb_paddr[11:0]``, ``apb_psel``,                 ``apb_clk`` 4,000 / 0                     as ``func``
          ``apb_penable``, ``apb_pwrite``,
          ``apb_pwdata[31:0]``
south     ``apb_prdata[31:0]``, ``apb_pready``,              ``apb_clk``                4,000 / 0      as ``func``
          ``apb_pslverr``
south     ``scan_in[37:0]``, ``scan_out[37:0]``              ``clk``     472 / 0        472 / 0        5,000 / 0
south     ``scan_in[39:38]``, ``scan_out[39:38]``            ``apb_clk`` 5,000 / 0      5,000 / 0      5,000 / 0
south     ``scan_en``                                        ``clk``,    held at 0                     5,000 / 0 on
                                                             ``apb_clk``                               each clock
south     ``scan_mode``                                      none        held at 0                     held at 1
========= ================================================== =========== ============== ============== ==============

The sample input, pixel output, APB and frame sync budgets are the
specification's (statement of work, Targets). The scan ports take half their
clock's period outside, and ``scan_en`` takes half the shift period on each
clock in ``shift``. A held value is set by case analysis. The SDCs drive every
input, the clocks included, with a ``BUFx4_ASAP7_75t_R`` and load every output
with 5 fF. At the sample input about 270 ps of the 943 ps period remain inside
the block once the uncertainty and the derate are taken, and the pixel output
leaves 490 ps inside (*Implementation plan*, Timing budgets), so ``s_axis_*``,
``m_axis_*`` and ``frame_sync`` are registered beside their pins. The APB
slave does not read ``apb_penable``. It starts a transfer at ``apb_psel`` in
its idle state (``signoff/slice_compounder.toml``).

Inside the block every engine pin is registered on both sides, and each
side of a path across an engine's edge takes half the period: 472 ps in
``func`` and 5,000 ps in ``shift`` on every engine input and output
(``constraints/slice_engine_*.sdc``). The exception is the engine's
``scan_en``, which ``func`` holds at 0 by case analysis and ``shift`` times
from 0 to 5,000 ps at its pin. The engine's ``rst_n`` is a synchronous input
and is budgeted as data.

Supply grid
-----------

Each level has the two supply nets ``VDD`` and ``VSS``. The top's grid
(``flow/pdn_top.tcl``) is sized from the bumps down to the engines' M6 pin
straps (*Implementation plan*, Power), and the engine's
(``flow/pdn_engine.tcl``) ends in its M6 straps, which are its supply pins.
Widths and pitches are in um, the pitch being that of one rail.

=========== ============ ========== ========= ==================================================
level       layer        width      pitch     role
=========== ============ ========== ========= ==================================================
top         M1, M2       0.018      0.54      rails on the cell rows
top         M5           0.12       5.4       straps
top         M6           0.288      5.4       straps
top         M7           0.544      2.7       vertical straps over everything, landing on every
                                              engine M6 pin strap
top         M8           1.5        5.0       horizontal mesh, the rails 1.0 apart
top         M9           1.5        5.0       vertical mesh, the top's supply pins
engine      M1, M2       0.018      0.54      rails on the cell rows
engine      M5           0.12       2.7       straps
engine      M6           0.288      5.4       straps, the engine's supply pins
=========== ============ ========== ========= ==================================================

Over the SRAMs of either level the M5 straps are on 5.4 um and start
2.5 um in from each edge, so that no strap covers an SRAM pin. The via
arrays between M6 and M7 are at a cut pitch of 0.078 um, because the kit's
default array breaks the cut spacing rule there, and those between M7 and
M8 and between M8 and M9 at 0.156 and 0.228 um. The layouts of E1 and T6
have the earlier grids, with M5 on 5.4 um in the engine, and at the top M7
on 10.8 um and M8 and M9 straps of 1.6 um on 25 um.

The specification allows a static drop of 3% per rail, taking 2.5 mW for
each SRAM (statement of work, Targets), and the drops of the two levels
add. The plan shares it as 1.0% inside an engine and 2.0% at the top, and
``signoff/slice_engine.limits.toml`` and
``signoff/slice_compounder.limits.toml`` hold those shares. Each engine
draws 77.5 mW in the workload (A0; 78.24 mW in E2), about 111 mA at
0.7 V, and the whole block 352.1 mW (T6b).

======= ======== =========================== ============================================ =====
level   share    measured                    layout and grid                              run
======= ======== =========================== ============================================ =====
engine  1.0%     VDD 1.10%, VSS 1.06%        E1, M5 on 5.4 um                             E2
engine  1.0%     0.64% (4.45 mV)             A0, M5 on 2.7 um                             A0
top     2.0%     VSS 5.08%, VDD 4.66%        T6, its own grid                             T6b
top     2.0%     VSS 1.60%, VDD 1.59%        a copy of T6's routed database with the      G1
                                             grid of the flow as it stands
top     2.0%     1.59% (11.10 mV)            T15, the grid as it stands                   T15
======= ======== =========================== ============================================ =====

Bump points
~~~~~~~~~~~

The top is fed at bump sites on a 50 um pitch for each rail, measured from
the die's origin: ``VDD`` at (25 + 50 i, 25 + 50 j) um and ``VSS`` at
(50 i, 50 j) um. Each bump is a 16 um pad on the M9 strap of its rail
nearest the site, and sign-off's drop analysis takes it as points along
that strap under the pad, 4 um apart. The chip's bumps, or the chip grid
above the block, must feed the M9 straps at these sites. A different feed
changes the drop and needs the analysis again.

``signoff/slice_compounder.bumps.toml`` holds these points as the
``[power]`` table ``sources.VDD`` and ``sources.VSS`` (layer, x, y), and
``signoff/slice_compounder.toml`` includes it. It is generated, never
edited. ``make bumps`` reads the top's floorplan database
(``build/slice_compounder/2_floorplan.odb``, which make builds if needed)
with ``scripts/bump_sources.py``, finds each site's strap in the grid that the
database holds, and replaces the file only when the output holds a
``sources.VSS`` line. The committed file holds the points of the outline
derived from the engine's width (641.628 x 320.76 um), written from the
floorplan database of run U1: 390 points for ``VDD`` (78 bumps) and 360 for
``VSS`` (72 bumps), 5 points a bump. The outline fixes the grid, so the
floorplan of every later top run gives the same points.

Scan
----

Scan is full: every flop except those of the reset synchronizers is an
``SDFHx1`` on a chain, and every clock gate is an ``ICGx1`` whose test
enable is ``scan_en``. A chain holds the flops of one clock. The top has
40 chains:

======================= ======================================== ============= ===================================
ports                   chain                                    clock         flops a chain
======================= ======================================== ============= ===================================
``scan_in[8e+i]``,      chain ``i`` of engine ``e`` (``e`` 0 to  ``clk``       1,078 to 1,079 in the engine
``scan_out[8e+i]``      3, ``i`` 0 to 7), then one top flop                    (A0), and one top flop
``scan_in[37:32]``,     the top's own ``clk`` chains 0 to 5      ``clk``       592 to 600 (T5)
``scan_out[37:32]``
``scan_in[39:38]``,     the top's own ``apb_clk`` chains 0, 1    ``apb_clk``   not recorded
``scan_out[39:38]``
======================= ======================================== ============= ===================================

In shift, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
100 MHz. ``scan_mode`` holds every reset synchronizer's output inactive,
and the synchronizers' flops are on no chain. The chains are inserted in
the layout flow, so their order and lengths change with each layout, and
the final netlist (``6_final.v``) of each level is their record.
``make scan-sim-engine`` and ``make scan-sim-top`` trace every chain from
that netlist and shift it. On E1 and T6 all 8 and all 40 chains passed in
1,207 shift cycles.

The order follows these rules:

* A domain's flops are cut into its chains at equal lengths. The flow as it
  stands lists them in depth-first order of the built clock tree
  (``flow/scan_reorder.tcl``), so that neighbours in a chain share a leaf.
  The layouts of E1 and T6 were stitched by location
  (``flow/scan_stitch.tcl``).
* Each chain keeps its own ``scan_in`` and ``scan_out`` port, and starts
  and ends near the south edge.
* ``SDFHx1`` shifts through its inverted output, so every stage inverts and
  a chain of odd length delivers its input inverted. The polarity of each
  chain follows from its length in the netlist.
* No chain ends on the first stage of a synchronizer.
* Each engine chain ends on the top's ``clk`` flop nearest its
  ``scan_out`` port (``SCAN_TAILS`` in ``flow/flow.mk``). The engine's own
  arc to its ``scan_out`` pin is its clock insertion plus a flop, about
  613 ps at SS, which with the wire to the south edge left too little of
  the port's budget in ``func`` (run T12). That flop leaves the top's own
  chains. Layouts before T13 joined the engine's pin to the port directly.
* Every spare group holds one scan flop for each local clock, on a leaf of
  that clock's tree and on a chain of it, so the chains hold the spare flops
  too.

Engine views at the top
-----------------------

The top reads the routed engine as a macro: its abstract LEF, one Liberty
view for each corner and its GDS (``flow/flow.mk``, ``slice_compounder``'s
``EXTRA_LEFS``, ``EXTRA_LIBS`` and ``EXTRA_GDS``). The top's sessions read
``6_final_SS.lib`` at SS, ``6_final_TT.lib`` at TT and ``6_final_FF.lib``
at FF, and sign-off names the same three as the engine's slow, typical and
fast views.

* The LEF (``write_abstract_lef -bloat_occupied_layers``) blocks M1 to M6
  whole over the engine, so the top routes over an engine on M7 alone. Its
  M6 supply straps are met by the top's M7 straps.
* Each Liberty view is written by ``write_timing_model`` in a session of
  its own with that corner alone (``flow/views.tcl``). With several corners
  loaded, every view gets the slow corner's clock to output, which hides
  hold at the top.
* The views are written from the functional SDC with every
  ``set_driving_cell`` removed (``6_view_CORNER.sdc`` in the level's build
  folder), because ``write_timing_model`` would count a clock port's
  driving cell into every arc. No view is written for ``shift``.
* The SRAMs inside the engine have a typical view only, which serves every
  corner with the 10% derate, so SS and FF figures of paths through an SRAM
  are estimates.

Sign-off at the top times the engines by these views as given, so the top's
slack leaves out the paths inside an engine. ``make flat-timing`` links the
engine's final netlist under the top's, reads the top's parasitics and
each engine copy's own, and times ``func`` and ``shift`` at SS and FF in
one OpenSTA session each. Its port budgets count from the registers that
the top's sign-off counted them from (the reference pins of its
constraints at the same mode and corner): linked flat, the mean clock
arrival of the SDC helper would take in the engines' registers, whereas
the top, with the engines as macros, counts its own. The engine repairs hold with a 10 ps margin for the
gap between the flow's estimate and the extraction (``flow/flow.mk``); on
FT1f, flat timing read the same worst hold inside an engine as the engine's
own sign-off, +1.1 ps at FF (``runs/flat_hold.rst``).

Revision B1
-----------

Revision B1 is a metal-only respin of A0 (statement of work, Late change).
Every port, the ``ID`` value and every register field but one are the same
in both revisions, so software cannot tell them apart by ``ID``. Bit 4 of
``STATUS``, reserved and read as 0 in A0, is ``UNDERRUN`` in B1
(*Interface*, Revision B1):

====== ================ ====== =====================================================
bits   field            access set and clear
====== ================ ====== =====================================================
4      UNDERRUN         RW1C   set in the ``clk`` cycle in which any ``STARVE_CNTn``
                               counts, sticky, and cleared by writing 1 to bit 4.
                               A set and a clear in the same cycle leave it set.
====== ================ ====== =====================================================

The flag is in the core domain like the other ``STATUS`` bits. It reads 0
after a core reset, keeps its value through an APB reset, and adds no clock
domain crossing. B1 also raises every in-window firing weight below 256 to
256, which changes pixel values on ``m_axis_tdata`` and nothing else at the
ports.

B1 keeps every A0 cell in its place, the clock trees, ports, pins and
outline, and every shape through M1 (the ``[frozen]`` tables of
``signoff/slice_engine_b1.toml`` and ``signoff/slice_compounder_b1.toml``),
so its LEF outline and pins are A0's. Its views come from
``build/slice_engine_b1/`` and ``build/slice_compounder_b1/``
(``eco/b1.mk``, ``make b1-engine`` and ``make b1-top``), and B1's top reads
B1's engine views. B1 uses the same SDCs as A0.

Hand-off views
--------------

``make handoff`` gathers A0's views of both levels and ``make handoff-b1``
B1's (``flow/handoff.mk``). The views are the make targets of the flow, so
make builds any view that is missing or older than its sources, which means
running the layout flow. Each level's views are copied into
``build/handoff/REV/LEVEL/`` (``REV`` being ``a0`` or ``b1``) under the
level's name, with a ``MANIFEST`` of their sha256 sums, which
``sha256sum -c MANIFEST`` in that folder checks. The ``include`` of
``flow/handoff.mk`` follows those of ``flow/flow.mk`` and ``eco/b1.mk`` in
the ``Makefile``.

========================= ================================ ===================================================
file                      source in the level's folder     written by
========================= ================================ ===================================================
``LEVEL.gds``             ``6_final.gds``                  the installed flow's KLayout scripts from the DEF,
                                                           the top's with the engine's GDS
``LEVEL.lef``             ``6_final.lef``                  ``flow/final.tcl``
``LEVEL_SS.lib``,         ``6_final_SS.lib``,              ``flow/views.tcl``, one corner a session
``LEVEL_TT.lib``,         ``6_final_TT.lib``,
``LEVEL_FF.lib``          ``6_final_FF.lib``
``LEVEL.v``               ``6_final.v``                    ``flow/final.tcl``, without fill, decap and taps
``LEVEL.spef``            ``6_final.spef``                 ``flow/final.tcl``, the kit's extraction rules
``LEVEL_func.sdc``,       ``constraints/LEVEL_func.sdc``,  the checkout, shared by A0 and B1
``LEVEL_shift.sdc``       ``constraints/LEVEL_shift.sdc``
``LEVEL_func_view.sdc``   ``6_view_SS.sdc``                ``flow/views.tcl``: the functional SDC without
                                                           port drivers, from which the views were written
========================= ================================ ===================================================

What each revision hands off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ===================================================
item                                        where
=========================================== ===================================================
A0's views of both levels                   ``build/handoff/a0/slice_compounder/`` and
                                            ``build/handoff/a0/slice_engine/`` (``make handoff``),
                                            the eleven files of the table above for each level
B1's views of both levels                   ``build/handoff/b1/slice_compounder/`` and
                                            ``build/handoff/b1/slice_engine/``
                                            (``make handoff-b1``), the same eleven files
constraints by mode (both revisions)        ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` in each
                                            level's folder, copied from ``constraints/``; the
                                            budgets they hold are described under Port timing
                                            budgets
B1's RTL patch                              ``eco/b1_rtl.patch``, applied with ``patch -p1`` to
                                            the checkout's ``rtl/`` (``make b1-tree`` applies it
                                            to a copy under ``build/b1/tree``); the model's and
                                            the bench's changes are ``eco/b1_model.patch`` and
                                            ``eco/b1_bench.patch``
B1's script                                 ``make b1-engine`` and then ``make b1-top``
                                            (``eco/b1.mk``) on A0's final databases: B1's RTL
                                            synthesised, the changed cones mapped onto spare
                                            gates (``flow/b1_map.py``), the edits and the held
                                            route (``flow/b1_eco.tcl``,
                                            ``flow/eco_held_route.sh`` and the ``flow/eco_*``
                                            scripts it calls), then the final stage, the views
                                            and the GDS as for A0; ``make xor`` compares every
                                            layer through M1 with A0's
clock notes                                 Clocks, above
reset notes                                 Resets, above
bump points                                 Bump points, above, and
                                            ``signoff/slice_compounder.bumps.toml``
scan ports and chains                       Scan, above
=========================================== ===================================================

The kit has one set of extraction rules, so one SPEF serves every corner.
The kit's SRAMs have no layout, so each GDS holds the SRAM cells without
geometry. A missing or empty file fails its level, names every such file
and leaves no folder for that level. ``make handoff-bad`` shows this on
dummy views in a scratch build folder (``build/handoff_bad``), with make
told by ``-o`` that no view is to be remade. Each revision passes there
with every file present and checks against its ``MANIFEST``, then fails and
names the file once A0's engine TT view or B1's top SPEF is taken away.
