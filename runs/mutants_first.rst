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

* row_buffers: the row count's bit 2 stuck at 0
* reg_file: the starvation flag's reset removed
* pixel_issue: the row validity taken for every pixel of a row
* row_buffers: SRAM enable held high (an idle read)

and one in control logic, a clock gate's enable held high at an engine's pin
registers, which changes only power. The first three change function and
still need a test; they stand in this record as known weaknesses of the
bench.

============ ======== ========
figure       M1       M2
============ ======== ========
all          21 / 30  26 / 30
control      18 / 20  19 / 20
run time (s) 996      565
============ ======== ========
