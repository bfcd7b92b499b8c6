First bench runs
================

B1 ran ``signoff run signoff/slice_compounder.toml --only lock,design,bench``
on commit 6b9eed6, with the bench's six runs of that time. Five runs passed
and every compared row matched the model's CRC. The resets run failed::

  fail run/test=resets: BENCH FAIL, after: ERROR at 130.973 us: apb access
  to 0x014 got no apb_pready in 1000 cycles

Cause: the APB slave started a transfer only on a setup phase (``psel`` high,
``penable`` low) seen in its idle state. A setup phase in the first cycle after
``apb_rst_n`` rises falls in the two cycles in which the synchronized APB
reset still holds the slave, so the slave then saw only the access phase and
waited for ever. The interface requires that access to complete normally.

Fix: the slave starts a transfer on ``psel`` in its idle state, whether or not
``penable`` is high. A completed transfer always returns the slave to idle
after the access phase, so no transfer is taken twice.

B2 on commit da70919 passed every run, with ``bench_slice_ns`` 123,250 and the
note that the runs took 78 s against the bench's budget of 40 s.

Run time: the bench was then folded into three runs that keep every check
(commit a33a9d4), and the clock gates were shared across each unit's stages
(commit 09b63f9). On that commit ``signoff --only lock,design,bench`` passes
with ``rtl_simulation_s`` 24.4 on a loaded machine and ``bench_slice_ns``
123,247.

============================ ======== =========
figure                       B2       09b63f9
============================ ======== =========
bench runs                   6        3
run time under signoff (s)   78       24.4
bench_slice_ns               123,250  123,247
============================ ======== =========
