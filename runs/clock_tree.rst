Clock trees: C1 to C4 (engine) and X1 to X3 (top trials)
=========================================================

Flow of ``flow/cts.tcl`` as each row describes, at 8 threads (engine) or 3 to
4 threads (top trials), SS and FF loaded, the func SDC read again after the
tree. Slack is at the worst of the two corners, before repair unless said.

Engine
------

C1 (flow of 4cd27f8)
  SRAM clock pins taken off before the tree and hung on the nearest leaf
  buffer that clocks registers. The nearest leaves were those of gated
  branches (``g_entry[*].entry_clk``, ``u_interp.data_clk``), so an SRAM
  would have seen clock edges only while that branch's enable was high: a
  functional fault, found by reading the log of the tap choices. 5,313 hold
  buffers. Discarded.

C2
  As C1, but only leaves whose path back to the clock port passes buffers
  alone (the ungated register tree). The leaves near the SRAMs were 30 to 76
  um away and clocked the SRAMs later than the registers that launch their
  inputs: hold -214 ps at ``wd_in``, 15,677 hold buffers (+9.1% area).
  Stopped.

C3
  A tap chosen by arrival: the latest net of the ungated tree 50 ps ahead of
  the earliest launching register. No such net lay within 40 um of most
  SRAMs, and the fallback took a net up to 178 um away, unbuffered: hold
  -881 ps at ``wd_in``. Stopped before repair.

C4 (the committed flow)
  The SRAMs stay on the clock net, and the tree builder puts them on its
  macro tree with the 33 clock gates. Hold before repair -98 ps (worst at a
  spare flop's scan input), 4,053 endpoints; 9,967 hold buffers; after repair
  setup +8.5 ps, hold -7.5 ps at SS/FF on placement estimates.

Top (trials on engine views written from the engine's C1 database)
------------------------------------------------------------------

X1
  Default tree. The tree builder balances the top's registers to the
  engines' pins plus the engines' longest insertion delay (512 ps at SS in
  the view), with chains of up to 20 delay buffers, so the top's registers
  sat at about 860 ps mean and up to 980 ps, and the engines' pins at
  306 ps. Setup -137 ps at two clock gates' enables, hold -168 ps on the
  engines' ``geo_addr`` outputs; hold repair stopped at its buffer limit
  (RSZ-0060) after 3,986 buffers.

X2
  ``-no_insertion_delay``: setup -307 ps, hold -250 ps. Rejected.

X3
  X1 with a chain of BUFx4 on each engine's clock pin after the tree, until
  the pin's arrival plus the engine's mean insertion delay (the midpoint of
  the view's min and max clock tree paths) reaches the top registers' mean:
  4 to 5 buffers an engine, pins at 433 to 452 ps against a target of 441 to
  444 ps. The engine-boundary hold misses moved to the sample input's port
  registers (hold -162 ps): they sit at the far west end, about 120 ps later
  than the registers' mean, so a zero minimum input delay counted from the
  mean misses hold there. The committed flow keeps X3 and lets hold repair
  take the port paths, with up to 60% of the instances as buffers.
