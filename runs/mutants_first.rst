Coverage and the first mutant draw
==================================

M1 ran ``signoff run signoff/slice_compounder.toml --only coverage,mutants``
on commit da70919 with the six-run bench of that time. Coverage passed with
99.4% of lines and 99.0% of branches. Mutants failed over all modules and
passed in control logic::

  fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
  pass control: 90 % (at least 70), 18 of 20 caught

The run took 996 s. The survivors and the test that each needed:

========================================================== =====================================================
survivor                                                   test
========================================================== =====================================================
input_stage: ready computed one beat too far ahead          ready stays high while every next beat has a slot
row_buffers: row count never reaches 4                      m_axis_tready low until every row buffer is full
output_merge: skid register's tuser held in reset           a slice's first beat through the skid register
reset_sync: scan_mode ignored                               rst_n pulsed in scan_mode does not reset the core
reg_file: starvation flag not reset                         core reset while engines starve, STARVE_CNT then 0
pixel_issue: row validity taken for a row's first pixel    an invalid row next to a valid one, column 0 not blank
coord_gen: firing 2's field loaded with firing 3's value    geometry whose firings differ in every field
divider: valid pipeline not reset                           a one-cycle core reset in mid-traffic
interp: a clock gate's enable held high                     none: only power changes
row_buffers: SRAM enable held high                          none: an idle read
========================================================== =====================================================

M2 ran the same command with ``--only lock,design,bench,mutants`` on the
bench of commit c90fded, which adds those tests (a fourth run,
``stall_resets``, a ready check in the stream source, and geometries whose
firings differ in their steps). The mutant check passed over all modules and
in control logic in 565 s. Four mutants survive over all modules:

* row_buffers: the row count's bit 2 stuck at 0. A row buffer's fill peaked
  at 244 of 256 words in the held-output test, because ready falls above 240
  words, so the count reaches 4 only while the merge reads that plane's oldest
  row, and the merge ignores the count while it reads.
* reg_file: the starvation flag's reset removed. The core reset lasts at
  least two clock edges after the synchronizer, and the flag's source is
  reset at the first, so the flag is 0 after the second however short the
  pulse on ``rst_n``.
* pixel_issue: the row validity taken from the row's extent for every pixel.
  The extent and ``base`` do not change within a row once it has opened, so
  this equals the registered validity.
* row_buffers: SRAM enable held high (an idle read).

and one in control logic, a clock gate's enable held high at an engine's pin
registers, which changes only power. These conclusions come from reading the
RTL and from probes in scratch copies of it, not from a proof, so they stand
here as reasoning that a later proof or test may overturn.

============ ======== ========
figure       M1       M2
============ ======== ========
all          21 / 30  26 / 30
control      18 / 20  19 / 20
run time (s) 996      565
============ ======== ========

At the engine level (``signoff/slice_engine.toml``, the same bench with the
engine tested where it stands, mutants drawn in the engine's modules) M3 on
commit de0aafd caught 25 of 30 over all modules, one short. One survivor was
an error in the clamp of the log ratio (a positive log factor when it should
be 0) in lane 0 alone: with every exponent below 0x40 the weight saturates at
4095 either way, and ``tilt_b``, rendered with steep exponents, has its
clamped coherent firings only in odd columns within the rows that
``stall_resets`` reaches. Commit b836267 renders ``full_a`` with the steep
exponents too, with about 300 clamped firings in even columns of every plane.
M4 (engine) and M5 (top) ran ``--only lock,design,bench,mutants`` on that
commit, the test command of CI.

============ ======== ======== ========
figure       M3       M4       M5
============ ======== ======== ========
level        engine   engine   top
all          25 / 30  26 / 30  26 / 30
control      18 / 20  18 / 20  19 / 20
run time (s) 444      457      654
============ ======== ======== ========

The engine-level survivors that remain change nothing at the compounder's
ports: ``pix_first`` rising between words (the top reads it only with
``pix_valid``), an extra step of the coordinate generator after row 255, a
write-buffer entry's block number that is read only for a block's last group,
which always lands in entry 7, and an SRAM read during reset.
