Top placement
=============

T1 placed the top with the engine read as a macro from an abstract of the
placed engine (``write_abstract_lef``, ``write_timing_model`` at SS). The die
is 624 x 312 um, 2:1, with the four engines along the north edge, 10 um
channels between them under placement blockages, and the band of top logic
along the south edge. WNS was -132.6 ps.

T2, on commit 0405968, closed with WNS +30.8 ps, TNS 0 and hold +8.2 ps, with
20,228 cells at 66.1% of the core (macros included). The top places for timing
alone: its band holds about 3% of the cells, but the placer's routability
estimate counts the engines' blocked layers at their pin edges and kept
reverting its routability passes.

T3, on the flow of acdb0a7, fixed two causes. Synthesis had merged the
separate reset synchronizers of the ``s_axis_tready`` and ``m_axis_tvalid``
gates into the core's, as equal registers, so the top now keeps
``reset_sync`` as a module of its own. With newer RTL the top then missed by
64.8 ps because the ``s_axis_tready`` gate sat 86 um from its pin. The cone
between each sample, pixel and frame-sync port and its first registers is now
moved beside the pin and legalized there. T3 closed with WNS +26.1 ps, TNS 0,
hold +9.2 ps, and no overflow in a global route for the report.

Not yet done: the top's clock tree, which must be balanced to the engines'
own insertion delay from their routed views, and routing.
