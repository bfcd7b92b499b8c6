Engine size and outline
=======================

S1 was the engine's first synthesis at full size (flow/synth.tcl, LVT, ABC
mapped for 800 ps with buffering and sizing). It gave 70,800 cells and
14,674 um2 of cells, against the plan's estimate of about 26,000 cells. With
the eight SRAMs (5,618 um2) that does not fit the plan's 117 x 164 um outline
(19,188 um2) at any utilization.

The size follows from the specification's datapath. A quick synthesis of the
units alone (yosys ``synth`` and ``abc -D 943``) gave, for one lane, about
13,600 cells for interp, 3,200 for magnitude, 1,350 for weight and 1,330 for
the accumulator, and about 5,200 cells for coord_gen. The engine holds about
10,000 flops. A mapping for area instead of delay changed interp by under 1%,
and Booth recoding made it larger.

Decision: LANES stays at 2 and the outline is sized from the placed area at
the specification's 52% and 1.4:1, giving 147.0 x 205.74 um. One lane would
halve the cells, but with no partner lane to share reads, its bank writes
stall the lanes and break the slice-time goal on full-width rows.

P1 placed that outline at 50.6% with WNS -1.5 ps (73,875 cells). P3, with the
flow's later synthesis and the clock gates of commit 0405968, placed 85,843
cells at 53.5% of the core (52.6% by the floorplan check, which counts taps
and macros against the whole core) with WNS -2.3 ps and hold +5.7 ps.

========================= ======== ======== ========
figure                    S1       P1       P3
========================= ======== ======== ========
cells                     70,800   73,875   85,843
cell area (um2)           14,674   9,303    10,159
utilization               --       50.6%    53.5%
WNS (ps)                  --       -1.5     -2.3
========================= ======== ======== ========

Not yet done: the size check of sign-off on the final netlist. On the
synthesized netlist before commit 09b63f9 it read 77,173 cells without
buffers against its limit of 78,000.
