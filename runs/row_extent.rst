Row extent: rows wider than the window
======================================

The coordinate generator computes a row's extent from the positions at
columns 0 and 255 of all four firings (``doc/plan.rst``, Blocks and slots):
``lo`` from the smallest range sample and ``hi`` from the largest, and a row
is valid when ``lo >= base`` and ``hi <= lo + 3``. The runs below are about
the fault in ``tb/row_extent_bad.patch``, which inverts the update condition
of the largest range sample (``ext_max`` in ``rtl/coord_gen.sv``): its
``hi`` then keeps a stale value that is never above the true one, so it can
only hide a row that is too wide.

RX1: the bench at 532f0c7 on the fault
--------------------------------------

``BENCH_PATCH=tb/row_extent_bad.patch tb/run_bench.sh design.json`` at
532f0c7: all nine runs of the top's bench passed (18.1 s in all). The
vectors of that commit have no row that starts inside the window and ends
more than three blocks above its start: ``geo_bad``'s rows outside the
window (plane 2, rows 113 to 143) all start below ``base``, which ``lo``
alone finds, so no output showed the fault.

RX2: the bench on the new geo_bad
---------------------------------

``geo_bad`` (``model/cases.py``) now also changes the entry of plane 1,
firing 2, anchor 2, whose range step crosses 24 samples over the row. The
model makes rows 24 to 41 of plane 1 blank, each with ``lo`` at or above the
last valid row's and ``hi > lo + 3`` (from ``(5, 9)`` at row 24 to
``(9, 13)`` at row 41, base 5), and ``python3 -m model.gen`` checks that
every blank row of plane 1 is of that kind. ``bad_a`` now expects 18 rows
outside the window in plane 1 and 31 in plane 2.

In the working tree that the commit after 532f0c7 holds:

- the top's bench, nine runs: all pass (18.2 s; ``zoom_resets`` 9.2 s);
- the engine's bench (``designs/slice_engine.json``), four runs: all pass
  (14.8 s);
- B1's bench on the B1 tree that ``make b1-tree`` writes from the same
  vectors, twelve runs: all pass (23.3 s);
- with ``tb/row_extent_bad.patch``: ``zoom_resets`` fails at the top and
  in the engine's bench with ``ERROR at 400.000 us: watchdog: no beat or
  register access in 100 us``. With the fault, plane 1's rows 24 to 41 are
  taken as valid, and their pixels wait for blocks that the window can't
  hold, so the stream stops. The same run built with ``--x-initial unique``
  and started from all ones (``+verilator+rand+reset+1``) fails the same
  way.

RX3: make row-extent-bad on both sets of vectors
------------------------------------------------

``make row-extent-bad`` (a step of ``make test``) runs ``zoom_resets`` on
the fault at both levels and passes only when both runs fail, and every
error line is the watchdog, a row of plane 1 in the volumes of ``geo_bad``,
or ``STATUS`` after the rows of ``bad_a``. On the new vectors it passed
(about 2 minutes). On 532f0c7's vectors, with the same Makefile and patch in
a copy, it failed as it should: ``row-extent-bad: zoom_resets passed on
design with the stale row extent``.

Sign-off's ``bench`` and ``gatesim`` ran on the new vectors in RL9, one
``make signoff`` at a1b36ee (``runs/signoff_all.rst``).
