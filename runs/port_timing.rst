Port budgets in the flow and in sign-off
========================================

The SDC counts every port budget from one register's clock pin, the one
nearest the registers' mean clock arrival, which sign-off's
``at_mean_arrival`` picks at the moment the SDC is read. Sign-off reads the
SDC on its own extraction, one corner a session. The flow read it in
``load_design``, before any parasitics stood, so that the pick rested on
clock nets without wires and the reference register was clocked later than
the mean once the extraction was read. Input-port hold paths then read
kinder in the flow than in sign-off, and O2's engine passed the ECO stage
with two ports that sign-off failed (O2s in ``runs/engine_outline.rst``).

PT1: the same routed database read both ways
--------------------------------------------

``scripts/port_timing.tcl`` on O2's routed engine (``5_route.odb`` and its
extraction ``5_3_eco_routed.spef``) at bb97082, once with SS and FF loaded
as the flow loads them and once with each corner alone as sign-off does.
"Before" is the SDC as ``load_design`` read it, "after" the SDC read again on
the extraction (``retime_ports``). Hold slack in ps:

============== ====== ============= ============ ============= ==================
port           corner alone, before alone, after SS FF, after  sign-off (O2s)
============== ====== ============= ============ ============= ==================
scan_in[2]     SS     +1.89         -6.11        -6.59         -6.106
smp_data[35]   FF     +1.77         -2.04        -1.55         -2.036
============== ====== ============= ============ ============= ==================

Read again on the extraction with one corner loaded, the budgets give
sign-off's slack to the hundredth of a picosecond. With both corners
loaded, one register serves both, the one nearest the mean at either, and
the flow reads within 0.5 ps of sign-off. The reference registers were
``g_lane[1].u_interp.g_component[2].beam_delta[1]`` before and
``cand_fr[14]`` after at FF. The path at FF, as the script printed it after
the SDC was read again::

                 198.39  198.39   clock network delay (propagated)
                   0.00  198.39 v input external delay
   0.55    6.48    0.50  198.89 v smp_data[35] (in)
   0.53    4.40    9.94  208.83 v hold13974/Y (BUFx2_ASAP7_75t_L)
  11.42   32.09   16.42  225.25 v input11280/Y (BUFx2_ASAP7_75t_L)
          48.23   11.79  237.04 v in_smp_data[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 229.41  229.41   clock network delay (propagated)
                   8.00  237.41   clock uncertainty
                   1.67  239.08   library hold time
                          -2.04   slack (VIOLATED)

Fix
---

``retime_ports`` in ``flow/load.tcl`` reads the SDC again once a stage's
parasitics stand and then sets them again (the SDC's ``set_load`` is timed
wrongly after a SPEF until the SPEF is read again). The tree stage calls
it after the tree, after the branch balance and before repair; global
route after each estimate; the ECO stage, the extraction, the final stage
and the views after their SPEF. The repairs before detailed routing thus
fix port paths as sign-off times them, and the engine's ECO stage went back
to sign-off's margin of 0 ps.

The tree stage with the fix, run alone on O2's placement with the scripts
of bb97082, placed 1,397 hold buffers against O2's 1,341 and ended at
setup +9.3 ps and hold +7.9 ps on the placement estimate, as O2's did.
Where the 56 more went was not traced. Its reference register moved four
times in the stage (``in_smp_tag[1]`` after the tree,
``g_lane[0].u_weight.env_weighted[16]`` at the end).
