Implementation plan
===================

The compounder renders four live planes of a matrix-probe cardiac scan from the
beamformed data of four steered volume firings. Four slice engines, one
partition placed four times, each keep a rolling window of their plane's
samples, interpolate every pixel from all four firings, weight each firing by
its coherence factor and write a 16-bit pixel. The top receives the sample
stream, routes it to the engines, holds the geometry tables and the register
file, and merges the four planes into one pixel stream. The design is in ASAP7
at 1.06 GHz (0.943 ns), with 38 single-port 256x64 SRAMs. The ports and
registers are specified in *Interface*.

Levels
------

=========== ==================== ================ ==================================
level       module               instances        sign-off configuration
=========== ==================== ================ ==================================
partition   ``slice_engine``     ``u_engine0-3``  ``signoff/slice_engine.toml``
top         ``slice_compounder`` 1                ``signoff/slice_compounder.toml``
=========== ==================== ================ ==================================

The engine is hardened once and placed four times in orientation R0. Its only
parameter is ``LANES`` (default 2), which the top does not override. Every SRAM
is an ``sram_256x64``, every clock gate a ``clock_gate``, every data
synchronizer a ``sync_2ff`` and every reset synchronizer a ``reset_sync``.

Numbers and arithmetic
----------------------

Every value below is an integer. ``>>`` is an arithmetic shift (floor
division by a power of two) and ``&`` a bitwise AND on the two's-complement
value. The reference model (``model/``) implements exactly these steps, and
the RTL must match it bit for bit.

Sample
~~~~~~

A sample holds I and Q as signed 20-bit numbers and E as an unsigned 24-bit
number. E is the incoherent energy in units of 2^16 of I^2 (K = 16).

Pixel address
~~~~~~~~~~~~~

For plane ``p``, firing ``f`` and row ``r`` (0 to 255), the anchor is
``k = min(r >> 4, 14)`` and ``j = r - 16k`` (0 to 31). With ``A[k]`` a field
of entry ``{p, f, k}``, the row's value of that field is

``A_r = 16 * A[k] + j * (A[k+1] - A[k])``

so rows 241 to 255 are extrapolated from the entries of rows 224 and 240.
Column ``c`` (0 to 255) then has the beam and range positions

``PB = 16 * BEAM_START_r + c * BEAM_STEP_r``

``PR = 256 * RANGE_START_r + c * RANGE_STEP_r``

both in units of 2^-18 and within a signed 32-bit range. The bilinear origin
and fractions are

``b = PB >> 18``, ``fb = (PB >> 10) & 255``, ``s = PR >> 18``, ``fr = (PR >> 10) & 255``.

Firing ``f`` is in the window at this pixel when ``0 <= b <= 14`` and
``0 <= s <= 254``. Only such a firing reads samples. A pixel with no firing in
the window is blank.

Interpolation
~~~~~~~~~~~~~

For each of I, Q and E, with ``X00 = X(b, s)``, ``X01 = X(b, s+1)``,
``X10 = X(b+1, s)`` and ``X11 = X(b+1, s+1)``:

``top = 256 * X00 + (X01 - X00) * fr``

``bot = 256 * X10 + (X11 - X10) * fr``

``Xi = (256 * top + (bot - top) * fb + 32768) >> 16``

The results keep the input widths: Ii and Qi signed 20 bits, Ei unsigned
24 bits.

Envelope
~~~~~~~~

With ``hi = max(|Ii|, |Qi|)`` and ``lo = min(|Ii|, |Qi|)``, the envelope is
``env = hi + (lo >> 2) + (lo >> 3)``, an unsigned 20-bit number (at most
720,896).

Weight
~~~~~~

The logarithm ``mlog(x)`` of an unsigned number is -4096 for ``x = 0`` and
otherwise ``64 * n + m``, where ``n`` is the position of the leading one and
``m`` the six bits below it (padded with zeros where ``n < 6``). With
``P2 = Ii^2 + Qi^2`` (unsigned 40 bits):

``d = min(0, mlog(P2) - mlog(Ei) - 64 * 16)``

in units of 2^-6, so ``d`` is the log2 of the coherence factor, clamped at 0.
With ``x = d * PLANE_EXP`` (units of 2^-10, at most 0), ``n = x >> 10``,
``f = x & 1023`` and ``sh = -n``:

``w = min(4095, ((64 + (f >> 4)) * 64) >> sh)`` for ``sh <= 12``, else 0.

``w`` is the 12-bit weight, 4096 being full scale. A firing outside the window
has ``w = 0``. The weight is registered twice, with the firing's in-window
bit, and the second register feeds both the product and the weight sum.

Accumulation and division
~~~~~~~~~~~~~~~~~~~~~~~~~

Over the four firings of a pixel:

``esum = sum((w * env) >> 6)`` (unsigned 28 bits)

``wsum = sum(w)`` (unsigned 14 bits)

The pixel is ``min(65535, (4 * esum) // wsum)``, or 0 when ``wsum = 0``. A
blank pixel is therefore 0, and so is a pixel rendered blank by the window
rules below.

Widths
~~~~~~

================================ =========== ==========================
value                            width       format
================================ =========== ==========================
sample I, Q                      20          signed
sample E                         24          unsigned
row field ``A_r``                23          signed
PB, PR                           32          signed, 18 fraction bits
b, s                             14          signed integers
fb, fr                           8           unsigned fractions
interpolated Ii, Qi, Ei          20, 20, 24  as the sample
env                              20          unsigned
P2                               40          unsigned
mlog                             13          signed, 6 fraction bits
d                                14          signed, 6 fraction bits
PLANE_EXP                        8           unsigned, 4 fraction bits
x                                22          signed, 10 fraction bits
w                                12          unsigned, 4096 = 1.0
product ``(w * env) >> 6``       26          unsigned
esum (accumulator)               28          unsigned
wsum                             14          unsigned
pixel                            16          unsigned
================================ =========== ==========================

Four full-scale products (4095 x 720,895 >> 6) sum to under 2^28, so the
accumulator cannot wrap.

Slice engine
------------

Window
~~~~~~

Each lane has four banks, one for each combination of beam parity and range
parity. Sample (beam ``x``, range ``y``) of firing ``f`` lies in bank
``(x & 1, y & 1)`` at address ``{f[1:0], x[3:1], y[3:1]}``, so a bank word is
reused every 16 range samples and the window holds four blocks, in slots
``n mod 4``. A write group is the four beats of one 2x2 group and fills the four
banks of a lane in one cycle. Each lane's copy is written in a cycle of its
own, whenever that lane's banks do not read. The read for origin ``(b, s)``
addresses each bank with the beam of its parity among ``b`` and ``b+1`` and
the range of its parity among ``s`` and ``s+1``, and a crossbar returns the
four words to the positions ``00``, ``01``, ``10`` and ``11``.

Blocks and slots
~~~~~~~~~~~~~~~~

An engine keeps ``base``, the lowest block it still holds, and ``recv``, the
number of blocks whose groups have all been written to every lane copy (or
dropped). It receives blocks in order and stores a group of block ``n`` only
when ``n >= base``. The top passes block ``n`` only when ``n < base + 4``.

Before a row starts, the engine computes the row's extent from the positions at
columns 0 and 255 of all four firings: with ``s`` of each of those eight
points clipped to 0..254, ``lo = min >> 2`` and ``hi = (max + 1) >> 2``. The
row is valid when ``lo >= base`` and ``hi <= lo + 3``. A row opens as soon as
the row before it has been issued completely, and a valid row then sets
``base`` to ``lo``, which releases blocks ``base`` to ``lo - 1`` in order, one
``crd_release`` pulse each. The release must not wait for the row's first
pixel, because that pixel may need block ``base + 4``, which the top sends
only after the release. The previous row's reads have been issued by then, and
a released slot is written no earlier than several cycles later. Row 0 has no
row before it, so its release happens as soon as its extent is known. A
row that is not valid is rendered blank (all pixels 0), sets
``STATUS.ROW_WINDOW`` (one ``sts_error`` pulse) and leaves ``base`` as it is.

Row 0 of a volume starts only when ``recv >= base + 4``, when ``recv`` is 64,
or when the volume has ended (``smp_eov``), so the first rows do not stall
while the window fills. A release can then come no earlier than the start of
row 1. Each pixel compares ``hi_pix``, the largest ``(s + 1) >> 2`` among its
firings in the window, with ``recv``. While ``hi_pix >= recv`` the lanes stall
at that pixel. A stall at a pixel that is not in the first ``LANES`` columns
of a row, which issue together, is a mid-row starvation and is reported on
``sts_starve`` in every stalled cycle. Once the top has signalled the end of
the volume (``smp_eov``), a pixel with ``hi_pix >= recv`` does not stall: it
is rendered blank and sets ``STATUS.ROW_WINDOW``. ``smp_eov`` takes effect
only after the write buffer has drained, so that groups that arrived before it
count in ``recv``.

After row 255 has been issued and every output word has left, the engine
sends ``crd_done``, drops every further group and waits for ``smp_start``.

Lanes
~~~~~

Lane ``k`` renders the pixels whose column is ``k`` modulo ``LANES``, one firing
a cycle, so the lanes render columns ``LANES*m`` to ``LANES*m+LANES-1`` of one
firing in the same cycle and an engine delivers one pixel every ``4/LANES``
cycles. The four firings of a pixel are issued in four consecutive cycles.
Lanes ``2i`` and ``2i+1`` form a pair. When both read in the same cycle with the
same origin ``(b, s)``, one read serves both, and the other lane's banks take
a pending write group. The lane whose copy has more pending groups is the one
that writes; lane ``2i+1`` writes on a tie. A lane that does not read
(stall, blank firing or shared read) writes if it has a pending group.

Write groups wait in a buffer of eight groups. The issue of a new pixel waits
while six or more groups are pending, so the buffer cannot overflow: the top
sends at most one group every four cycles, and a cycle without reads writes a
group to every lane.

Pipeline
~~~~~~~~

============ ========== ====================================================
unit         stages     work
============ ========== ====================================================
coord_gen    row setup  fetches 8 entries, forms the row fields, extent, lo, hi
coord_gen    1          pixel positions (one adder a firing), origin, fractions
issue        1          stall and write decisions, bank addresses
banks        1          SRAM read (data captured in flops)
interp       1          parity crossbar
interp       3          range then beam interpolation, rounding
magnitude    2          absolute values, envelope, squares, P2
weight       3          mlog, d, x, exp2; first weight register
weight       1          second weight register (revision B1 clamp ahead of it)
accumulator  2          product, then the one-cycle 28-bit add with clear select
divider      16         one quotient bit a stage, shared by the lanes
pixel_out    1          four-pixel words, output FIFO
============ ========== ====================================================

The stage counts are the plan's; the RTL may add stages, since nothing after
the issue stage stalls. The issue stage admits a pixel only when the output
FIFO has room for every pixel in flight, so the pipeline after it never stops.

Revision B1 design-in
~~~~~~~~~~~~~~~~~~~~~

A0 already carries every net that the B1 changes tap: each lane's first weight
register with its in-window bit (the clamp raises ``w`` below 256 to 256 for
in-window firings between the first and second registers), the engines'
``sts_starve`` outputs, and the ``STATUS`` write strobe with its full data.
``STATUS`` bit 4 reads 0 in A0.

Engine ports
~~~~~~~~~~~~

Every engine input and output is registered next to its pin, and every top
flop that faces an engine pin is placed next to it.

================== ===== ====== =================================================
port               dir   width  description
================== ===== ====== =================================================
``clk``            in    1      core clock
``rst_n``          in    1      synchronous reset, active low
``scan_en``        in    1      scan shift enable, clock gates' test enable
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs
``smp_valid``      in    1      a beat for this engine
``smp_data``       in    64     the sample
``smp_tag``        in    14     ``{block[5:0], firing[1:0], beam_pair[2:0], range_pair, offset[1:0]}``
``smp_start``      in    1      pulse: a new volume starts
``smp_eov``        in    1      pulse: no further block of this volume will come
``crd_release``    out   1      pulse: the lowest held block is released
``crd_done``       out   1      pulse: the slice is finished; every later block is free
``geo_req``        out   1      pulse: fetch entry ``geo_addr``
``geo_addr``       out   6      ``{firing[1:0], anchor[3:0]}`` of this plane
``geo_ack``        in    1      pulse: ``geo_data`` holds the requested entry
``geo_data``       in    64     the entry
``cfg_exp``        in    8      PLANE_EXP of this plane, taken at ``smp_start``
``pix_valid``      out   1      a word of four pixels
``pix_data``       out   64     columns ``4k`` to ``4k+3``
``pix_last``       out   1      last word of a row
``pix_first``      out   1      first word of a slice
``pix_ready``      in    1      the engine may send while it sees this high
``sts_starve``     out   1      stalled for samples in mid-row this cycle
``sts_error``      out   1      pulse: a blank row or pixel set ROW_WINDOW
================== ===== ====== =================================================

An engine has at most one geometry fetch outstanding. The top lowers
``pix_ready`` early enough to store eight more words after it falls. The
engine's window, row state and output FIFO are cleared at ``smp_start``.
After ``rst_n`` the engine waits for ``smp_start`` as if it had finished a
slice.

Top
---

The top's units lie west to east along the south band.

* ``input_stage`` registers ``s_axis_*`` and ``frame_sync`` at the pins, counts
  the volume position of each taken beat, and drives ``s_axis_tready`` from a
  flop. It computes ready from the credit state one beat ahead: while ready is
  high it requires a slot for the beat after the one that may be taken now. A
  skid FIFO of eight beats takes the beats already in flight.
* ``sample_router`` keeps, for each engine, the number of released blocks and a
  done flag, holds a marked beat until all four engines are done, swaps the
  tables and clears ``CTRL.COMMIT``, sends ``smp_start``, and drives the beat
  bus to the engines in two pipeline stages. It discards beats of done engines,
  beats outside a volume and beats beyond block 63. It sends ``smp_eov`` once
  per volume, after block 63 or when a mark arrives early.
* ``geom_tables`` holds the two tables and answers the engines' fetches round
  robin from the active one. APB stores go to the inactive one.
* ``apb_regs`` is the APB3 slave in the APB domain and the register file in the
  core domain, joined by a four-phase request and acknowledge handshake whose
  address and data are held while the request is up.
* ``row_buffers`` stores each engine's words in its own 256x64 SRAM, four rows
  of 64 words, behind a small input FIFO. A write has priority over a read of
  the same SRAM.
* ``output_merge`` picks the next plane with a complete row, round robin, reads
  its 64 words and sends them through a two-entry output buffer whose head
  entry drives the port; ``m_axis_tready`` reaches one flop at the east edge.

Resets, clocks and test
-----------------------

``rst_n`` and ``apb_rst_n`` each pass a two-stage ``reset_sync`` (asynchronous
assertion, synchronous release). A third ``reset_sync``, clocked by ``apb_clk``
with ``rst_n`` as its input, tells the APB slave that the core is in reset. The
engines receive the synchronized core reset through one register stage. Every
other flop has a synchronous reset. ``s_axis_tready``, ``m_axis_tvalid`` and
``apb_pready`` are ANDed after their flops with their domain's synchronized
reset, which falls as soon as the reset pin does. In ``scan_mode`` every
``reset_sync`` output is held inactive.

Scan is full: every flop except the synchronizers is a scan flop, with chains
of one clock each. An engine has eight chains. The top has six ``clk`` chains
and two ``apb_clk`` chains of its own, and the engines' 32 chains are brought
to top ports: ``scan_in[8e+i]`` feeds chain ``i`` of engine ``e``,
``scan_in[32+i]`` the top's ``clk`` chain ``i`` and ``scan_in[38+i]`` its
``apb_clk`` chain ``i``. Clock gates are ``ICGx1`` cells whose test enable is
``scan_en``. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``scan_mode`` at 1.

Scan is inserted in the layout flow. After the floorplan every ``DFFHQNx1`` is
replaced by an ``SDFHx1`` of the same name (``flow/scan_replace.tcl``); the
reset synchronizers' ``DFFASRHQNx1`` flops have no scan twin and stay off the
chains. ``SDFHx1`` has only the inverted output, as ``DFFHQNx1`` has, so each
stage of a chain inverts and a chain of odd length delivers its input
inverted. After global placement the chains are stitched by location
(``flow/scan_stitch.tcl``): a clock's flops are cut into equal vertical
stripes, one a chain, and each chain runs north through the west half of its
stripe and back south through the east half, so that it starts and ends near
the scan pins on the south edge. No chain ends on a synchronizer's first
stage. At the top, each engine chain ends on the top's ``clk`` flop nearest
its ``scan_out`` port, because the engine's arc from its clock pin to its
``scan_out`` pin (its insertion delay and a flop, about 613 ps at SS) and
the wire to the south edge exceed the port's budget counted from the top's
registers. The path from the engine's pin to that flop has a whole cycle.

The flow leaves ``scan_en`` and ``scan_mode`` free so that repair buffers
their nets. It gives ``scan_en`` its earliest arrival on each clock, and the
scan enable tree then gets hold repair, while its setup against the shift
period is left to sign-off. In sign-off, ``func`` holds both controls at 0
by case analysis. ``shift`` holds ``scan_mode`` at 1 by case analysis and
times ``scan_en`` from an input delay of 0 to half the shift period (5 ns),
at the engine's pin on ``clk`` and at the top's port on both ``clk`` and
``apb_clk``.

Spare cells
-----------

Spare groups are placed after global placement (``flow/spares.tcl``). Each
group holds the gates NAND2, NOR2, INV, AO22, OA22, XOR2 and BUF, a tie-low
cell for every eight gates that holds their inputs, a tie-high where the
share leaves room, and one ``SDFHx1`` for each local clock: ``clk`` in the
engine, ``clk`` and ``apb_clk`` at the top. The spare flop's clock pin is on
the clock's root net before the tree is built, so the tree gives it a leaf,
and it is stitched into a chain like any other flop. Groups stand on a
staggered grid whose circles cover the whole free core area (the core less
macros, their halos and placement blockages), 28 um in the engine and 29 um at
the top between a group's centre and any free point, so that cells added by
later stages are also within the specification's 30 um. In the engine one
more group stands at the centroid of each lane's weight registers, where
revision B1 builds its clamp. Gates and ties are ``dont_touch``; the flops are
not, because the clock tree builder stops on a ``dont_touch`` sink.

The groups are sized for the final instance count, not the count at global
placement, since the tree, hold buffers and repair add instances after them
(8.0% in the engine and 36% at the top in run W1). Each level's growth factor
(1.09 in the engine, with a point of margin, and 1.36 at the top) sets the
spares at 2% of the instances expected at the end. W1's groups were sized at
global placement and came to 1.84% of the engine's final instances. The top's
band is about 107 um tall and 636 um long, and covering it within reach needs
about 40 groups. With the least mix of seven gates, a tie and two flops a
group, that is about 2.4% of the top's final instances.

Clock trees
-----------

Each level builds its own tree (``flow/cts.tcl``) from ``BUFx12`` at the root
and ``BUFx4`` and ``BUFx8`` below, with clock wires estimated on M5. The tree
builder puts the SRAMs' clock pins, with the clock gates, on a macro tree
that it balances apart from the registers. The three ways tried of hanging
the SRAMs on the register tree's leaves clocked them from a gated branch (a
functional fault), or later than their launching registers (15,677 hold
buffers against 9,967), or from an unbuffered net up to 178 um away (runs
C1 to C3 in ``runs/clock_tree.rst``). In the engine each SRAM's clock pin is
instead moved up its own clock path, once the tree is balanced, until it
lies 10 ps at FF ahead of the earliest register that launches one of its
inputs (``flow/sram_clock.tcl``, ``SRAM_CLOCK = 1``), because the kit's SRAM
asks 50 ps of hold on every input while those inputs have 71 to 205 ps of
setup slack. Once the tree stands the SDC is read again with
``::clock_tree_built`` set, so that the port budgets count from the
registers' mean clock arrival, and setup and hold are repaired at SS and
FF.

Top clock trunk
~~~~~~~~~~~~~~~

On the first layout the tree builder took the engines' ``clk`` pins as
sinks with the insertion delay of the engine's view (277 to 403 ps at SS)
and balanced the top's registers to the latest of them, so the top's tree
was about 860 ps deep at SS with a mean register arrival of 726 ps on the
placement estimate (654 ps at sign-off), and the port budgets, which count
from that mean, paid the derates of the whole depth. The top's
``clk`` now runs on a trunk of its own (``flow/top_clock.tcl``), planned
from the engines' pins:

- The four engine clock pins lie 157 um apart in a row on the engines'
  south edges (y = 105.2 um), above the band. The trunk is a
  one-dimensional H-tree 4 um below them:
  a root buffer at the ``clk`` pin on the south edge, a spine buffer at the
  midpoint of the outer two pins, a repeater and a branch buffer 78.5 um
  and 157 um from the spine on either side, and a tap buffer under each
  engine's pin, 78.5 um from its branch buffer. Every engine pin therefore
  sees the same five ``BUFx12`` and the same wire, 120 um to the spine and
  at most 80 um a stage after it, a length at which the slew at each stage's
  input stays at or under 75 ps at SS on the global-route estimate (run
  T11).
- The top's own sinks on ``clk`` (registers, clock gates, SRAMs, spare
  flops) are split into four regions, cut at the middle of the channels
  between engines, and each region's sinks hang on a leaf tap buffer at
  their centroid. The port registers of ``s_axis_*``, ``m_axis_*`` and
  ``frame_sync`` that hang on ``clk`` itself (69 at the west end, 139 at the
  east end) get a leaf tap of their own at each end, since their ports'
  budgets count from the registers' mean arrival. Each leaf tap is fed by a
  buffer of its own beside its engine's tap, on the same branch, so that an
  engine tap drives its engine's pin alone and the four pins keep one load.
  The tree builder builds only below the leaf taps, the clock gates and
  ``apb_clk`` (``clock_tree_synthesis -clk_nets``).
- The tree builder's H-tree stops dividing at 15 sinks a branch, so where
  sinks are sparse its last nets cross whole regions (up to 175 um). After
  the tree, every register leaf net whose registers and driver span more
  than 45 um (half perimeter) is cut at the median of its longer side into
  parts of at most 25 um, each behind a ``BUFx4`` at its centre: a wire of
  L um on M5 alone gives about 0.9 r c L^2 of slew (30 ps at 100 um), the
  limit is 60 ps at TT, and a 60 um cut still left a gated leaf of 8 flops
  at 62 ps on the global-route estimate (run T10).
- An engine's registers see its pin's arrival plus the engine's own
  insertion delay, the midpoint of its view's ``min_clock_tree_path`` and
  ``max_clock_tree_path`` (340 ps at SS). After the tree is built each leaf
  tap gets ``BUFx4`` delay buffers ahead of it, each halfway along the wire
  that feeds it, until the mean arrival at its region's registers reaches
  its engine's pin arrival plus that delay (the port leaves: the mean of the
  four engines' targets), so that the registers on both sides of an
  engine's ports are clocked together; the engines' pins stay as early as
  the trunk allows, and the top's depth is that arrival plus the engine's
  insertion, no more.
- ``apb_clk`` keeps the tree builder's tree from its pin, with sink clusters
  held to 40 um across and the same leaf cut, so that the spare groups'
  ``apb_clk`` flops across the band each get a buffer near them instead of
  a long leaf wire.

Targets at SS on the flow's estimate, measured by ``flow/clock_report.tcl``
at the end of the clock tree stage and after global routing: the four engine
pins within 10 ps of each other; each region's mean register arrival within
10 ps of its engine's pin arrival plus 340 ps; the top's latest register no
later than 100 ps after the mean; clock slew under 60 ps at TT on every
register clock pin. Results of run T11 (``runs/top_closure.rst``) on the
global-route estimate after repair: engine pins at 275.5 to 290.3 ps
(14.8 ps apart; 3.0 ps on the placement estimate), the top's flops at 561.5
to 732.2 ps with a mean of 622.7 ps, the engines' pins plus 340 ps at
622.6 ps, the latest flop 109.5 ps after the mean, and one flop clock pin
over 60 ps at TT (70.9 ps). On the first layout the same figures were 396.8
to 419.1 ps, 694.7 to 832.8 ps, a mean of 747.1 ps and 54 flop clock pins
over 60 ps. The engine pins' spread on the routed estimate and the latest
flop stand above their targets.

Clock gates and scan order in the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL gives each enable one clock gate, and a gate's registers can spread
over most of the engine (a lane's interpolator: 898 flops). Before the tree
is built, ``flow/clock_gates.tcl`` cuts the registers of each gate that
spans more than 50 um (half perimeter) at the median of their longer side
until each part spans at most 50 um or holds fewer than 48 registers, and
gives each part a copy of the gate at its centre, so that each gate stands
beside its registers and its own tree is one or two levels deep. After the
tree, ``flow/scan_reorder.tcl`` lists each domain's scan flops in
depth-first order of the built tree and cuts the list into the domain's
chains at equal lengths between the same scan ports, so that neighbours in
a chain share a leaf (89% against 32% when stitched by location) and a
shift path pays no skew. ``flow/clock_report.tcl`` reports each clock's
insertion delay and spread at the flops and SRAMs at each corner, and
``flow/hold_buffers.tcl`` counts hold buffers by the paths they serve.

The tree builder balances its macro tree against the register tree only
coarsely (four delay buffers at the register tree's root, none per gate), so
on A0's placement the gate copies' registers arrived 336.7 to 397.6 ps at
SS against the free registers' mean of 383.7 ps, although each copy's own
registers lay within a few ps. After the scan reorder,
``flow/clock_balance.tcl`` brings every branch (the registers behind one
gate copy, or the free registers on one leaf net) to the free registers'
mean at SS. A branch more than half a delay buffer late is fed from one
level further up, by a buffer of the driver's type placed beside the upper
net's driver, so that the upper net gains a pin but no wire; an early
branch gets ``BUFx2`` delay buffers ahead of its root pin, about 18 ps each
at SS.

The flops' spread must be at most 15 ps at FF, which is 26 ps at SS (the
tree's delays at FF are 0.57 of those at SS), for two reasons:

- Hold. The engine's shortest register paths are a ``QN`` and one
  inverter, 38 to 42 ps at FF, against about 6 ps of hold time, the 8 ps
  hold uncertainty and the flow's 10 ps margin. A capture clock more than
  about 15 ps at FF after the launch clock puts a buffer on every such path
  between the two branches; at W1's 93 ps of spread at SS that was 41% of
  the flops in hold buffers.
- Setup. The interpolator's multiplier paths (``fr_1`` to ``delta``, ``fb_2``
  to ``ip_e``) are about 900 ps of logic against 909 ps allowed, and the
  derates on the two branches below their common point take 17 to 35 ps of
  what remains, so these paths pass only while their branches lie within
  about 10 ps of each other.

Further targets at SS: insertion at most 350 ps at the flops (it adds to
every top-level path through the engine's pins) and hold buffers below 25%
of the flops, measured by ``flow/clock_report.tcl`` and
``flow/hold_buffers.tcl`` after global routing. Run K2
(``runs/clock_balance.rst``, A0's placement) reached a spread of 34.0 ps at
SS and 21.0 ps at FF, insertion 397.4 ps and 14.6% hold buffers at global
route, with setup met by 2.3 ps; W1 had 93.8 ps, 62.0 ps, 381.2 ps and
41.2%. The spread stands above its target: the balance reaches 28.4 ps at
SS on the placement estimate, and global routing moves branches apart. The insertion is over its
target because the early branches are delayed to the free mean, and the
free tree keeps the tree builder's delay buffers at its root.

Wide operand nets in the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bit of an interpolator multiplier's operand (``fr_1``, ``fb_2``)
feeds every partial product of its bit, 34 to 41 gates over the multiplier,
and the placer drives such a net with one buffer whose wire reaches all of
them (a ``NOR2x1`` of 111 to 126 ps at its far end on the global-route
estimate). Before repair in the clock tree stage, ``flow/fanout_tree.tcl``
cuts every buffer-driven net with at least 24 loads and under 40 ps of
setup slack by its loads' locations into parts of at most 12 loads and
25 um, and gives each part a copy of the buffer at its centre. Synthesis
and placement are unchanged, and the copies change no logic function.

Routing and views
-----------------

Signals route on M2 to M6 in the engine and M2 to M7 at the top, clock nets
from M4 up. After global routing the flow repairs on the routed estimate,
places decap and filler cells, and routes in detail
(``flow/global_route.tcl``, ``flow/detail_route.tcl``). ``flow/final.tcl``
writes the final database, DEF and netlist, extracts with the kit's rules,
and writes the SPEF and an abstract LEF whose routing layers are blocked
whole. ``flow/views.tcl`` writes a Liberty view of a level for each corner
(SS, TT, FF), each in a session with that corner alone and from the
functional SDC without port drivers. The GDS is streamed from the DEF by the
installed flow's KLayout scripts with the cells' layouts and, at the top, the
engine's GDS. ``make engine`` and ``make top`` build all of these.

Size
----

The planned size of an engine is about 80,000 cells at ``LANES = 2``, and
the specification's cell limit for the engine is twice that, 160,000. The
first estimate was 26,000 cells. It was corrected on the synthesized
full-size engine, which measured 70,800 to 80,090 cells over runs S1 to N1
(14,674 um2 in S1, LVT, mapped for delay at 800 ps). The top's own logic
measured 11,200 cells against its estimate of 15,000. The engine's datapath
is fixed by the arithmetic above, and one lane of it needs about 20,000 cells
at this clock (interp alone about 13,600). The coordinate generator adds about
5,200 cells, and the engine holds about 10,000 flops. The run and the cell
counts by unit are recorded in ``runs/engine_size.rst``.

``LANES`` stays at 2, because one lane cannot deliver a pixel every 4 cycles.
A lane reads its four banks once for each firing, so a pixel takes 16 bank
reads in its 4 cycles and uses every cycle of the lane's four banks. No cycle
is left for writes, and each of the 64 write groups that every block brings
stalls the lane for a cycle, which adds 4,096 cycles over a slice of 64
blocks. At one lane the slice-time goal allows ``slice_ns <= 248,000`` ns,
and the slice without stalls spans about 262,140 cycles (247,200 ns), which
leaves about 850 cycles for stalls. Two lanes render adjacent columns of one
firing, and when their origins match, one read serves both and the other
lane's banks take a write. The outlines below are derived from the placed
area, not from the estimate.

Floorplan
---------

Engine
~~~~~~

The engine's core is derived from its netlist in ``flow/floorplan.tcl``.
The placed area is the synthesized cell area times a growth factor, plus the
eight SRAMs of 16.72 x 42 um (5,618 um2). The growth factor of 1.105 covers
the scan flops, placement repair, spare groups and taps, and was measured in
run W1 (10,659 um2 placed over 9,646.7 um2 synthesized). The core holds that
placed area at 52% utilization, and the die is 1.4:1 with a 1.08 um margin.
For W1's netlist this gives 16,277 um2 placed, a core of 149.202 x 209.790 um
(31,301 um2) and a die of 151.362 x 211.950 um, with the core's width on the
site grid and its height on the row grid. The outline at RTL freeze,
147.0 x 205.74 um, had been sized on 9,700 um2 of placed cells and reached
55.2% once placed (W1). Placement must land within a point of 52%, and the
tree, hold and repair buffers may take the final database to at most 57%
(``scripts/check_floorplan.py``).

The SRAMs form two groups of four in the north half, one group a lane, flush
with the north edge and with the west or east edge. Each group is two columns
of two SRAMs, the two of a column 2 um apart: abutted, the route to the pin
at the top of the lower SRAM's pin edge ran beside the upper SRAM's outline
and broke the M4 spacing rule (run E2). The left column is mirrored (MY) so that
both columns' pin edges face one vertical channel of 14 um, which is kept
free of cells by a placement blockage. The SRAM pins are on M4 along one
edge, so they escape into that channel. The logic fills the south half and
the gap between the groups, and every pin lies on the south edge.

Top
~~~

The top's width holds the four engines in a row on a pitch of the engine's
width plus 10 um (rounded up to the 48 nm M5 track grid), with a side margin
of 3.08 um, and 2:1 sets the height (``flow/floorplan.tcl``). For the engine
of 151.362 um this gives a die of 641.628 x 320.76 um. The engines stand in
a row along the north edge, the channels between them under placement
blockages. The band below them, about 107 um tall, holds the top's logic: the
input stage, router, geometry tables and APB block at the west end, the row
buffers and the merge at the east end. ``s_axis_*`` enter on the west edge,
``m_axis_*`` leave on the east edge, and APB, ``frame_sync``, clocks, resets
and scan are on the south edge.

Timing budgets
--------------

The specification's port budgets count from the mean clock arrival at the
port registers. At the sample input, 613 ps of the 943 ps period lie outside,
so after 30 ps of uncertainty and the 5% derate about 270 ps remain for the
pin, its wire and the capture flop's setup. ``s_axis_*`` are therefore
captured by flops next to their pins, and ``s_axis_tready`` leaves a flop
through one AND gate, whose reset input comes from a synchronizer of its own.
The pixel output leaves 490 ps inside (424 ps outside), taken by the output
register at the east edge. APB has 6 ns of its 10 ns period inside.

Every engine input and output is registered next to its pin, and every top
flop that faces an engine pin is placed next to it, so a path across the
engine boundary runs from a flop at one side to a flop at the other. Each side
takes half the period: the engine's port budgets are 50% of the period on
every input and output, and the top gives the same half to its side.

The write bus from the router to the farthest engine spans about 550 um, so it
carries two pipeline stages (one at the router, one in mid band) before the
engine's port register, and the pixel returns carry one stage in mid band.
The SRAM read data (218 ps at typical, derated by 10% as a typical-only view)
is captured in flops before the parity crossbar. The accumulator's loop is the
only path that cannot be pipelined.

Power
-----

The engine's grid has M1 and M2 rails, M5 straps on a 2.7 um pitch and M6
straps on a 5.4 um pitch, and its supply pins are its M6 straps. The first
layout had M5 on 5.4 um too and dropped 1.10% on VDD (run E2), worst at
the clock buffers beside the west SRAM group, where the current runs along
the thin M1 and M2 rails to the next M5 strap. Over the SRAMs the M5 straps
start 2.5 um in from each edge, so no strap covers an SRAM pin. The 3% static
drop is shared as 1.0% inside an engine and 2.0% at the top, because the
drops of the two levels add, and each SRAM is counted at 2.5 mW. The top is
fed at bump sites on a 50 um pitch for each rail, VDD at (25 + 50 i,
25 + 50 j) um and VSS at (50 i, 50 j) um, each given to sign-off as points
along the M9 strap under its 16 um pad.

Top grid
~~~~~~~~

The top's grid (``flow/pdn_top.tcl``) is sized from the bumps down to the
engines' M6 pin straps. Each engine draws 78.24 mW (its own power run, E2),
so 111.8 mA at 0.7 V, and the four engines take 447 mA of the top's 503 mA
(352.1 mW in the power run of T6b); the band's own logic and SRAMs draw the
rest over a far larger area. The top's share of the drop is 2.0% of 0.7 V,
14 mV on each rail.

Sign-off's drop analysis applies an engine's current where the engine's M6
pin straps cross its vertical centre line: 38 points a rail, 2.94 mA each,
in a line 205.7 um long (0.545 mA a um). The first layout (T6) shows it: the
M6 segments beside the engines' centres carry 2.4 to 3.1 mA to the nearest
M7 straps. The grid must carry that line's current to the bumps, and each
layer's part of the 14 mV follows from its resistance (0.38 ohm a square on
M6, 0.401 on M7 to M9; 8.2 ohm a cut on V6 and V7, 6.3 on V8):

========= ========================================= ================ ======== =========== ==========
layer     path of the current                       bound            allowed  T6's grid   this grid
========= ========================================= ================ ======== =========== ==========
M6 pins   centre point to the M7 strap of its rail  I r6 p7 / 4      3.0 mV   10.5 mV     2.6 mV
          on each side, at most p7 / 2 away
M7        two straps beside the centre carry the    l r7 p8^2 / 8    1.0 mV   15.6 mV     0.6 mV
          line (l = 0.27 mA a um each) between
          M8 straps p8 apart
V6 to V8  one crossing's current through its cuts   I R / cuts       0.5 mV   under 0.5   0.3 mV
M8        the strap at the centre takes the line's  L p8 r8 p9 / 4   1.5 mV   21.3 mV     0.9 mV
          current over p8 to the M9 straps beside
          it, at most p9 / 2 away
M8 and M9 the line to the bump columns of its rail  L Rs d           9.5 mV   42 mV       9.1 mV
          on either side, across the mesh's sheet
          resistance Rs = 0.401 p / w in each
          direction (d = ab / (a + b) for columns
          a and b um away; 12.5 um at worst)
total                                                                14.0 mV  (35.5 mV    13.5 mV
                                                                              measured)
========= ========================================= ================ ======== =========== ==========

Here I is a pin point's 2.94 mA, L the line's 0.545 mA a um, r a strap's
resistance a um (1.32 ohm on the engines' 0.288 um M6 pins, 0.737 ohm on a
0.544 um M7 strap, 0.267 ohm on a 1.5 um M8 strap), and p a layer's pitch
for one rail. The bounds are one-dimensional and overstate the spreading
terms: T6's grid (M7 on 10.8 um, M8 and M9 1.6 um on 25 um) measured 35.5 mV
at sign-off against their sum of about 90 mV.

The allowance follows the cost of each layer: M7 is held to its narrow
width table and M6 is the engine's own, so most of the 14 mV goes to the
M8 and M9 mesh, which alone can grow in width and number without touching
the signal layers.

The bounds set the grid. M7 is limited to 0.544 um by the layer's width
table, so it gains only by pitch: 2.7 um a rail, half the engines' pin
pitch, brings the M6 term to 2.6 mV; the top's signals use M7 for a few
vertical wires only (about 1,000 um in T6), so the straps cost no routing.
M8 and M9 carry no signal at the top. They are 1.5 um wide, under the
layers' 2.0 um maximum and the 1.805 um from which two cuts are required,
1.0 um apart (the spacing of wide metal) and on a 5 um pitch a rail, which
divides the 50 um bump pitch, so that every bump's 16 um pad covers three
straps of its rail, the same three at every bump.
The mesh then has 1.34 ohm a square in each direction, against 6.27 in T6.
The cut arrays are at twice (V7) and four times (V8) the least pitch, about
40 and 49 cuts a crossing; V6 keeps the 0.078 um pitch at which its cuts
hold their spacing.

Measured: the flow's own estimate of this grid (PSM on the floorplan
database, the engines at their 78.24 mW and the SRAMs at 2.5 mW, fed at the
bump points; 35.8 mV on T6's grid, against sign-off's 35.5 mV) reads
12.1 mV (1.73%) on VSS at engine 0 and 11.8 mV (1.68%) on VDD at engine 3,
the engines whose centres lie farthest from their rail's bump columns.
Sign-off's ``ir`` on the routed database of T6 with this grid put in place
of its own, fed at the bump points that ``scripts/bump_sources.py`` finds on
it, reads 1.60% (11.2 mV) on VSS and 1.59% (11.1 mV) on VDD against the
top's 2.0% (run G1, ``runs/top_closure.rst``).

Throughput
----------

A lane issues one firing a cycle, so at ``LANES = 2`` an engine renders a
256-pixel row in 512 cycles and a slice in 131,072 cycles plus the rows' stalls.
From the first pixel's beat to the last one's the output spans 131,070 cycles
(123.6 us at 0.943 ns) without stalls. The goal of
``slice_ns * LANES / 2 <= 124,000`` ns leaves 423 cycles for stalls and for the
merge's waits over a whole slice.

Bank writes cost no issue cycles while the lanes share reads often enough. A
block brings 64 groups for each lane copy. At the planned geometry a plane
passes 256 range samples in 256 rows, one block every four rows (2048 cycles),
and adjacent columns have the same origin in about nine cycles in ten, so each
lane copy has about 900 free cycles for its 64 writes. A plane with no blank
pixel and no shared reads would need 128 stall cycles a block, 8,192 over the
slice, which is the case that the sharing removes.

The input supplies a block for all four engines in 1024 cycles while an engine
uses one in 2048, so after the window has filled a row waits for samples only
when the replay falls behind, for geometry that needs at most one block every
two rows.

RTL freeze
----------

The RTL is frozen from the commit that declares it. On that RTL the top's
bench passes, coverage at the top's bench is 99.4% of lines and 99.1% of
branches, the mutant draws pass at both levels, the engine's gate-level
simulation passes from four power-up states, and the four-state reset check
passes (runs E2 and F1). The outlines measured on the placed databases are
those of the floorplan above: the engine's die 147.0 x 205.74 um (core
144.83 x 203.58 um, 1.40:1) and the top's 624.0 x 312.0 um (core 621.81 x
309.69 um, 2:1). After freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit. Changes to synthesis,
floorplan and flow are not RTL changes.

RTL changes after freeze:

=================== ========================================== ============================================
file                change                                     reason
=================== ========================================== ============================================
``output_merge.sv`` ``m_axis_tready`` drives one flop at the   run T6's setup report: -68.8 ps at SS from
                    east edge. The output register and the     ``m_axis_tready`` into the merge's skid
                    skid register of the Top section become a  register (149 endpoints), after hold repair
                    two-entry buffer whose head entry drives   put 65 ps of buffers on the port
                    the port through a 2:1 select, moved on by
                    the registered ready in the cycle after a
                    transfer. The port sees no change (design
                    review row C1).
=================== ========================================== ============================================
