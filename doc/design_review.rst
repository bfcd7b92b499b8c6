Design review
=============

The plan was reviewed twice against the requirements, by reading only. Each
row gives the failing case that was
shown, its severity, the fix that the specification now carries, and the bench
run (``+test=NAME`` of ``tb/slice_compounder_tb.sv``) or layout run that covers
it. A run named here that has not yet passed is listed in the README's open
items.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bank writes take read cycles. With every bank read in every cycle, a
       256-sample plane with no blank pixel takes about 127 us against 124 us.
     - serious
     - Lanes read adjacent columns of one firing together, and one read serves
       both lanes when their origins match, so the other lane's banks take a
       write. Blank firings and stalls free cycles too. Writes wait in an
       eight-group buffer.
     - ``workload`` (``FIGURE slice_ns`` from ``tilt_a``, and ``full_a``,
       where every pixel has all four firings in the window and which fails
       above the goal)
   * - R2
     - The tables swapped at every frame mark, so static geometry alternated
       with a table that was never written, and a reload cut by a frame mark
       mixed two geometries.
     - serious
     - ``CTRL.COMMIT``: the swap happens at a mark only while it is set, and
       the core clears it. A store while it is set is dropped and sets
       ``STATUS.GEOM_PENDING``.
     - ``workload`` (a commit set during a volume swaps the tables at the next
       mark, and a store while it is pending is dropped) and ``zoom_resets``
       (a second volume on one load)
   * - R3
     - 256 entries give anchors for rows 0 to 240 only, so rows 241 to 255 had
       no closing entry.
     - serious
     - Rows 241 to 255 are extrapolated from the entries of rows 224 and 240.
     - ``workload`` and ``zoom_resets`` compare all 256 rows of every plane of
       each full volume with the model
   * - R4
     - A row started only with all its blocks resident and no block was
       released before the row passed it, so mid-row starvation could not
       occur and ``STARVE_CNT`` was a constant.
     - serious
     - A row starts once its first pixel can be rendered, and each pixel waits
       for its highest block. A stall outside the first ``LANES`` columns of a
       row, which issue together, drives ``sts_starve``.
     - ``zoom_resets`` (``s_axis_tvalid`` held low in mid-row, ``STARVE_CNT``
       nonzero); ``workload`` (``STARVE_CNT`` zero); ``stall_resets``
       (``STARVE_CNT`` cleared by a one-cycle core reset in mid-row starvation)
   * - R5
     - ``frame_sync`` acted at once, dropping the last rows of slices still
       being rendered and tagging old beats in the skid as the new volume.
     - serious
     - ``frame_sync`` becomes a mark on the next beat taken, the marked beat
       waits until every engine has finished, and the count restarts at it.
     - ``workload`` (a mark right after a volume's last beat) and
       ``zoom_resets`` (an early mark)
   * - R6
     - Slots held at the end of a plane were never freed, so the second
       volume stopped the stream.
     - serious
     - Every block takes a slot in order and is released in order. A finished
       engine frees every slot, and the mark restarts the windows.
     - ``workload`` and ``zoom_resets`` (several volumes in one run)
   * - R7
     - The shared stream paces every plane to the slowest, so a plane zoomed to
       half the depth stretched another plane's slice to about 180 us.
     - serious
     - The geometry rule keeps row ``r`` of every plane in the same three
       blocks for the throughput goal. Other geometry completes at a slower
       rate, which the plan derives.
     - ``workload`` (conforming planes); ``zoom_resets`` (a zoomed plane
       completes)
   * - R8
     - A row whose geometry reached a block that had already passed waited for
       ever and stopped all four planes.
     - serious
     - A row outside the window is rendered blank and sets
       ``STATUS.ROW_WINDOW``.
     - ``zoom_resets`` (``geo_bad`` after the core reset: rows of plane 2
       that start below the blocks held, and rows of plane 1 wider than the
       window); ``make row-extent-bad``
   * - R9
     - In a core reset alone, ready stayed high in the edge after the reset
       asserted, and after the release the fabric's mid-volume beat was taken
       as block 0.
     - serious
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated after their flops by
       the asynchronously asserted reset. After a core reset the input discards
       beats until a frame mark.
     - ``zoom_resets`` (each domain alone in mid-traffic, and an access in the
       first cycle after each release); ``stall_resets`` (a one-cycle core
       reset in mid-traffic, and both resets held off in ``scan_mode``)
   * - R10
     - A B1 clamp built from spare gates up to 30 um away costs 180 to 400 ps
       at SS against a 100 ps reserve on the weight-to-multiplier path.
     - serious
     - The weight is registered twice (``w1_q``, ``w2_q``) and the clamp goes
       between the two registers, with a spare group beside each lane's weight
       registers.
     - A0 layout run record (slack on ``w1_q`` to ``w2_q``) and B1 sign-off
       timing. The engine's final A0 layout (run W1, read by
       ``make weight-paths`` on sign-off's netlist and SS parasitics of its
       whole run) has a spare group at the centroid of each lane's weight
       registers, and its weight register paths have 790.0 ps of setup
       slack at worst (lane 1; 800.5 ps in lane 0) against the clamp's 180
       to 400 ps (run A0: 790.2 ps; E2, on the first layout: 761.6 ps).
       B1's RTL (``eco/b1_rtl.patch``) puts the clamp between ``w1_q`` and
       ``w2_q``, where ``make b1-gates`` counts 11 gates a lane (22 an
       engine) in the flow's mapping, and ``b1_clamp`` of B1's bench
       (``make b1-bench``) checks its function. On B1's engine layout (run
       Q6, the clamp on 14 spare gates a lane) the same readout on B1's
       sign-off netlist and SS parasitics gives 639.4 ps at worst (lane 0;
       648.4 ps in lane 1): the clamp as placed costs about 160 ps of the
       reserve, and B1's sign-off passes ``slack``. B1's engine is not
       signed off, for routing and ``frozen`` (``runs/b1_phys.rst``, Q6s)
   * - R11
     - With one feed point a bump, the top's drop reached 2.2 to 3.3% against
       its 2.0% share.
     - serious
     - Each bump is given to sign-off as points along the M9 straps under a
       16 um pad.
     - ``signoff`` ``ir`` at both levels. The engine's (runs E1 and E2, fed
       over its M6 pins) read 1.10% on VDD and 1.06% on VSS against its 1.0%
       share. The top's (run T6, fed at the 360 bump points of
       ``signoff/slice_compounder.bumps.toml``) read 4.66% on VDD and 5.08%
       on VSS against its 2.0%, worst inside the engines' outlines, where
       the top reaches the engines' M6 pins only through M7 straps on
       10.8 um. On the grids as they stand, A0's engine reads 0.64%
       (4.45 mV) and T15's top 1.59% (11.10 mV at the bump points of
       ``make bumps``, in its whole run from d79a7ea), both within their
       shares. On the derived outlines, W2es's engine reads 0.53% and
       W2ts's top 1.59% (11.1 mV on VDD, inside ``u_engine2``, at the 750
       points of the regenerated bumps, with the engines' power counted)
   * - R12
     - A 12-bit weight times a 20-bit envelope over four firings needs 34 bits,
       so the 28-bit add wrapped on bright coherent pixels.
     - minor
     - Each product is shifted right by 6, so four full-scale terms stay below
       2^28.
     - every volume of ``vol_a`` in ``workload`` and ``zoom_resets``, which
       holds a full-scale coherent target
   * - R13
     - log2(0) and a zero weight sum were undefined.
     - minor
     - log2(0) is -4096 (the most negative code) and a zero weight sum gives
       pixel 0.
     - every volume of ``vol_a`` in ``workload`` and ``zoom_resets``, which
       holds an anechoic region
   * - R14
     - The B1 clamp would raise the zero weight of a firing outside the window.
     - minor
     - The in-window bit travels with the weight and the clamp applies only to
       firings in the window.
     - ``b1_clamp`` of B1's bench (``make b1-bench``): single pixels at the
       edge of the steered firings, with every in-window weight at or above
       1/16 (A0's value kept) and with one below (raised), pass on B1's RTL.
       In ``make b1-bench-bad`` the raised ones fail on A0's RTL and the kept
       ones on a clamp that ignores the in-window bit. Every row of B1's
       ``workload``, ``zoom_resets`` and ``stall_resets`` matches B1's model
   * - R15
     - log2(I^2+Q^2) and log2(E) had no common scale, so every weight
       saturated.
     - minor
     - E counts energy in units of 2^16 of I^2, and the log ratio is clamped
       at 0.
     - every volume of ``vol_a`` in ``workload`` and ``zoom_resets`` (coherent
       targets and incoherent clutter); ``workload`` (``full_a``) and
       ``stall_resets`` (``tilt_b``), both with ``PLANE_EXP`` from 0x40 to
       0xFF, where a clamped coherent pixel keeps a weight of 4095 only at a
       log ratio of exactly 0
   * - R16
     - The kit's SRAM model ORs a write into the old word.
     - minor
     - The project's own model of ``fakeram_256x64`` replaces the word and is
       named to sign-off.
     - ``workload`` and ``zoom_resets`` (several volumes rewrite every slot)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An engine still rendering the old volume took the new volume's block 0
       into its free slot and then emptied its window, losing the block.
     - serious
     - The marked beat waits at the router, with ``s_axis_tready`` low, until
       all four engines have finished the old volume.
     - ``workload`` (mark right after the last beat)
   * - S2
     - A block that no row needed took no slot, so a later block reused the
       bank words of a block still in use when the output was held.
     - serious
     - Every block takes a slot in order and slots are released in order, so
       the window is always four consecutive blocks.
     - ``zoom_resets`` (``m_axis_tready`` held low at random);
       ``stall_resets`` (``m_axis_tready`` held low until every engine stalls)
   * - S3
     - A short volume, or a row past the last sample, stalled the engines for a
       block that never came.
     - serious
     - The router signals the end of the volume (``smp_eov``). Pixels that
       need a missing block are rendered 0 and set ``STATUS.ROW_WINDOW``.
       Range 255 and above is outside the window, so no pixel needs block 64.
     - ``zoom_resets`` (mark after block 40)
   * - S4
     - Software could overwrite the table that an engine still read after the
       commit bit cleared.
     - serious
     - The swap and the clear of ``COMMIT`` happen only when every engine has
       finished the old volume, so the inactive table is never read.
     - ``workload``
   * - S5
     - A core reset alone left the core's configuration different from what
       APB read back.
     - minor
     - Every register except ``ID`` is kept in the core domain, so a core reset
       clears what APB reads too, and software programs it again.
     - ``zoom_resets``
   * - S6
     - The first row of a tilted plane started with one block resident and
       stalled for hundreds of cycles, which counted as mid-row starvation in
       every volume.
     - serious
     - Row 0 starts only when the window holds four blocks, all 64 have come,
       or the volume has ended.
     - ``workload`` (``STARVE_CNT`` zero without gaps)

Changes after RTL freeze
------------------------

A change of the architecture after freeze is read in the same way, against
the requirements, the plan and the changed RTL, by working cases through it
cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - In the top's routed layout (run T6), ``m_axis_tready`` drove the
       enables of the merge's output register and its 64-bit skid register
       (149 endpoints) and missed setup by 68.8 ps at SS, after hold repair
       had put 65 ps of buffers on the port.
     - serious
     - ``m_axis_tready`` drives one flop. The output register and the skid
       register become a two-entry buffer, and the port shows the entry at
       its head through a 2:1 select that the registered ready moves on in
       the cycle after a transfer. The cases read were ready held high (a
       beat in every cycle), ready toggling in every cycle, ready low with
       both entries full, and a core reset with a beat offered. In each, every
       beat is offered once and held while ready is low, and the port sees
       the same beats in the same cycles as before the change, so
       ``doc/interface.rst`` states no change of latency. No fault was found.
       The new path from the ready flop through the select to the output
       pins is timed by the top's sign-off, last in run W2ts.
     - every bench run; ``zoom_resets`` (``m_axis_tready`` high in 60% of
       cycles) and ``stall_resets`` (held low until the engines stall, then
       toggling in every cycle); ``make xcheck``; sign-off timing of the
       top, run W2ts (``slack`` passed: setup +24.6 ps, hold +2.0 ps)
