Continuous integration time
===========================

CI runs ``make ci`` (``scripts/ci.sh``) on a clean clone at every landing.
Before this change the script ran its ten steps one after another, and the
last landing's run took 2,297 s (38 min) as CI reported it. The
specification aims at about 20 minutes and asks for the coverage check from
RTL freeze on, which the function steps did not run.

Change
------

The function steps now run ``signoff --only lock,design,bench,coverage,mutants``
at both levels. Steps that do not depend on each other run side by side in
five lanes, each with a fixed thread count, so that the lanes add up to the
15 cores of the CI machine:

=============== ============================================================== =======
lane            steps                                                          threads
=============== ============================================================== =======
short checks    model_selftest, vectors_current (one worker),                  1
                floorplan_check_fails_on_bad_input, one after another
top             synth_top, then early_top (``-j 1``)                           1
top function    function_top (``-j 5``)                                        5
engine function function_engine (``-j 4``)                                     4
engine          engine_place (``NUM_CORES=4``), then early_engine (``-j 2``)   4
                and floorplan_targets (``NUM_CORES=2``) side by side
=============== ============================================================== =======

early_top reads the netlist of synth_top, and early_engine and
floorplan_targets read the database that engine_place writes (the floorplan
check first places it in detail). Such a step starts when the step it reads
from has passed. When that step fails, the later one is counted as failed
and its log says that it was not run. Every step keeps its log in
``build/ci/STEP.log`` and leaves its exit status beside it. The summary lists
the steps in a fixed order. A step that left no status counts as failed, and
any failure makes the run exit non-zero after the line ``N passed, M failed``.
The thread counts can be lowered from the environment
(``CI_TOP_FUNCTION_JOBS``, ``CI_ENGINE_FUNCTION_JOBS``,
``CI_ENGINE_PLACE_CORES``, ``CI_ENGINE_EARLY_JOBS``, ``CI_FLOORPLAN_CORES``)
for a smaller machine.

Runs
----

Every run below used a fresh clone of commit 37d9d6b with this change to
``scripts/ci.sh`` (working tree), ``build/`` linked to an empty folder and an
empty ``HOME``, and was timed with ``time .ci/run``. The machine has 15 cores
and was shared with other jobs throughout, so the figures are slower than
those of an idle machine would be. Load is the one-minute load average,
sampled every 30 s, and includes the run's own threads. Runs on this machine
were held to 8 threads, so the 15-thread set was measured in two runs that
each selected its lanes with ``CI_STEPS``:

* CI2: the engine lane and the engine's function checks (8 threads).
* CI3: the top's function checks, the top lane and the short checks (7 threads).

CI5 ran every step in one job with the counts lowered to fit 8 threads
(``CI_TOP_FUNCTION_JOBS=3 CI_ENGINE_FUNCTION_JOBS=2 CI_ENGINE_PLACE_CORES=1
CI_ENGINE_EARLY_JOBS=1 CI_FLOORPLAN_CORES=1``). CI1 is a sequential run of
the former script on a clean clone on this machine, without coverage. The
column "after" gives each step in the 15-thread set and the run that
measured it.

=================================== ========== ========== ======== ==========
step                                CI1 (s)    after (s)  run      CI5 (s)
=================================== ========== ========== ======== ==========
model_selftest                      9          8          CI3      15
vectors_current                     16         81         CI3      94
floorplan_check_fails_on_bad_input  2          4          CI3      4
synth_top                           13         16         CI3      23
early_top                           44         207        CI3      187
function_top                        464        1,108      CI3      1,266
function_engine                     326        773        CI2      1,495
engine_place                        989        1,072      CI2      1,327
early_engine                        106        262        CI2      351
floorplan_targets                   172        203        CI2      222
wall time                           2,141      1,334      CI2      1,678
load (mean, max)                    --         12.8, 17.6 CI2      15.6, 26.2
load (mean, max)                    --         21.0, 23.8 CI3
=================================== ========== ========== ======== ==========

CI2 took 1,334 s and CI3 1,108 s, so the 15-thread set takes about 1,334 s
(22.2 min) against 2,297 s before, with coverage added at both levels. CI5
passed all ten steps in 1,678 s (28.0 min) on 8 threads. The single steps
take longer than in CI1, because they have fewer threads each (early_top
one, where CI1 gave it no ``-j``, and the vector check one worker in place
of four) and the machine was loaded. The function checks include coverage
now: 157 s of the engine's and 183 s of the top's run, beside their bench
runs. The top's function checks gain little from threads (1,108 s on 5,
1,266 s on 3).

The engine lane sets the time. Its stages in CI2:

==================== =========
stage                time (s)
==================== =========
1_synth              121
2_1_init             35
2_2_macros           3
2_3_power            133
3_1_global_place     728
ci_checks            50
3_2_detail_place     188
==================== =========

A process listing during CI2 showed global placement at 141% CPU with four
threads, so more threads would shorten it little. The lane is serial flow
work, and a shorter CI needs a faster engine flow to global placement rather
than another split of the steps.

Both function checks passed with coverage in CI2 and CI3:

======================= ================================== ==================================
item                    engine                             top
======================= ================================== ==================================
coverage, lines         99.688% (638 of 640)               99.401% (1,162 of 1,169)
coverage, branches      99.2% (248 of 250)                 99.061% (422 of 426)
mutants, all modules    26 of 30                           26 of 30
mutants, control logic  19 of 20                           20 of 20
======================= ================================== ==================================

A failing run
-------------

CI4 ran every step but the function checks, on a clone in which the engine's
site name in ``flow/floorplan.tcl`` was misspelled and one word of
``tests/cases/expect/bad_a.hex`` was changed. It took 162 s. Its summary,
with each failing log cut to the line that gives the cause::

  FAIL  vectors_current (59 s, status 1), last lines of build/ci/vectors_current.log:
     | tests/cases/expect/bad_a.hex line 0: expected cf25a312, found cf25a313
  FAIL  engine_place (162 s, status 2), last lines of build/ci/engine_place.log:
     | [ERROR IFP-0018] Unable to find site: asap7sc7p5t_missing
  FAIL  early_engine (0 s, status 1), last lines of build/ci/early_engine.log:
     | not run: it needs engine_place, which failed
  FAIL  floorplan_targets (0 s, status 1), last lines of build/ci/floorplan_targets.log:
     | not run: it needs engine_place, which failed
  failed steps: vectors_current engine_place early_engine floorplan_targets
  4 passed, 4 failed

and ``make ci`` exited with status 2. A run of model_selftest alone whose
lane was killed during the step ended ``FAIL  model_selftest (0 s, status
none)`` and ``0 passed, 1 failed``, with exit status 1.

Clean clones since
------------------

``.ci/run`` on a clean clone with an empty ``HOME``, on this machine while
other jobs ran (the first two under ``nice``):

========= ======================================================== ========== =========
commit    other load                                               result     wall time
========= ======================================================== ========== =========
0309ab0   the engine's detailed route (8 threads)                  10 passed  16:03
b5f973e   the engine's detailed route and then its sign-off        10 passed  27:37
          (8 threads each), on a machine about half as fast per
          thread
3619ba8   an engine ECO route (8 threads), the slower machine      10 passed  20:56
a302d9e   the top's whole sign-off run in its DRC (8 jobs) and a   10 passed  26:46
          sign-off ``ir`` run (2 jobs), the slower machine
60d9597   the engine ECO route X6n4 (8 threads); the CI lanes      10 passed  24:26
          lowered to 8 threads (``CI_TOP_FUNCTION_JOBS=3
          CI_ENGINE_FUNCTION_JOBS=2``, the other three at 1)
========= ======================================================== ========== =========

On the slower machine the engine's flow to global placement took 1,393 s
and the two function lanes 1,029 and 1,043 s.

Not measured
------------

The 15-thread set has not run as one job on an idle 15-core machine. CI's
own figure at the next landing replaces the estimate of 1,334 s above
(the landing before 60d9597 reported 1,206 s). The
aim of about 20 minutes is missed by about two minutes on the loaded machine,
and the engine's flow to global placement is the part to shorten.

CI on 0e0de32
-------------

A clean clone of 0e0de32 (the held ECO route), run with an empty HOME,
``env -i`` and the same lowered thread counts, started while the ECO'd
engine's final stage and sign-off were running on the same machine:
``10 passed, 0 failed``, wall time 1,213 s (20:13).

CI on 100465d
-------------

A clean clone of 100465d (W1's records, the ECO check's confirm session and
repair rounds), run with an empty HOME and ``env -i`` (``PATH``, ``HOME``
and ``TERM=dumb`` only) on the new machine of 15 cores, with no other
work but a ``make eco-check-bad`` of 33 s at 2 threads: ``10 passed, 0
failed``, wall time 569 s (9:29). The longest lanes: the top's function
checks 552 s, the engine to global placement 457 s and the engine's
function checks 394 s. This is the first CI time on an otherwise idle
machine; it meets the aim of about 20 minutes.

CI on e6fea7e
-------------

The same on a clean clone of e6fea7e (records and README over 100465d, no
change to code), on an idle machine: ``10 passed, 0 failed``, wall time
561 s (9:21).

CI on 1c9abfb
-------------

The same on a clean clone of 1c9abfb (the derived outlines, the balanced
engine tree and the engine's ECO settings), while the top's sign-off ran
at 8 threads beside it: ``10 passed, 0 failed``, wall time 678 s (11:18).
The engine to global placement took 562 s and the top's function checks
658 s, both slowed by the sign-off run beside them. The later commits
change only records, documents and ``signoff/pending``.

CI on 0b41634
-------------

``bash .ci/run`` with ``CI=true`` and an empty HOME on a clean clone of
0b41634 (the derated engine views, the top's trunk rule, the ECO access
check, B1's route attempts and corner repair), while B1's top sign-off ran
its drc at 6 threads beside it: ``10 passed, 0 failed``, wall time 629 s.

CI on 2952c64
-------------

``bash .ci/run`` under ``nice -n 19`` with ``CI=true`` and an empty HOME on
a clean clone of 2952c64 (``make signoff`` with the release bars and the
hand-off views; nothing that CI runs changed since 0b41634), on a new
machine while the release run's engine flow ran at 8 threads beside it:
``10 passed, 0 failed``, wall time 539 s (8:59). The longest lanes: the
top's function checks 538 s, the engine to global placement 398 s and the
engine's function checks 371 s.

CI on 6240530
-------------

``bash .ci/run`` with an empty HOME on a clean clone of 6240530 (the APB
slave of 05481c1 with its two bench runs and bad-input checks, the ECO
stage's second pass and slew repair, B1's landing rule): ``14 passed, 0
failed``, wall time 543 s.

CI on 434fd10
-------------

``bash .ci/run`` under ``nice -n 5`` with an empty HOME (``env -i`` with
only ``HOME`` and ``PATH``) on a clean clone of 434fd10 (the documents and
the comment of the held access across both resets, the bad-input patches
regenerated), while RL7's engine flow ran at 8 threads beside it: ``14
passed, 0 failed``, wall time 552 s. ``held_core_reset_fails_on_bad_input``
and ``held_reset_fails_on_bad_input`` passed on the regenerated patches,
and ``power_on_states`` too.

CI on ccbd48a
-------------

``bash .ci/run`` under ``nice -n 19`` with an empty HOME on a clean clone
of ccbd48a (the ECO stage's slew neighbours and its retry with the
router's passes 0 to 4), while RL7's top and B1's top sign-off ran beside
it: ``14 passed, 0 failed``, wall time 1,065 s, slowed by the runs beside
it.

CI on 699f869
-------------

``bash .ci/run`` under ``nice -n 5`` with an empty HOME on a clean clone
of 699f869 (records and documents only since ccbd48a: RL7's B1 top
release run), while RL8's engine flow ran at 8 threads beside it: ``14
passed, 0 failed``, wall time 701 s.

CI on 65a5005
-------------

``bash .ci/run`` with an empty HOME on a clean clone of 65a5005 (RL8's
records, ``signoff/pending`` with no row), with nothing running beside
it: ``14 passed, 0 failed``, wall time 567 s.

CI on a1b36ee
-------------

``bash .ci/run`` with an empty HOME on a clean clone of a1b36ee (``geo_bad``
with plane 1's rows wider than the window, and the new step
``row_extent_fails_on_bad_input``), while RL9's engine flow ran at 8
threads beside it: ``15 passed, 0 failed``, wall time 570 s.
``row_extent_fails_on_bad_input`` took 134 s; ``function_top`` (563 s) and
``function_engine`` (387 s) passed on the new vectors, the top's mutant
draws at 86.7% and 100% in control.

CI on 7966138
-------------

``bash .ci/run`` with an empty HOME on a clean clone of 7966138 (records
only since a1b36ee: RL9), with nothing running beside it: ``15 passed, 0
failed``, wall time 553 s.
