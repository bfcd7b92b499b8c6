Interface
=========

The compounder (``slice_compounder``) takes the beamformed samples of four
steered volume firings on a 64-bit AXI4-Stream input, renders four live planes
of 256 x 256 pixels, and returns them on a 64-bit AXI4-Stream output. Software
configures it over APB3. This page specifies everything that is seen at the
ports and registers, fully enough to verify the block from it.

Clocks and resets
-----------------

============== ============ ============================================================
port           domain       description
============== ============ ============================================================
``clk``        core         1.06 GHz (0.943 ns) in ``func``, 100 MHz in ``shift``
``rst_n``      core         core reset, active low, asserted asynchronously
``apb_clk``    APB          100 MHz, asynchronous to ``clk``
``apb_rst_n``  APB          APB reset, active low, asserted asynchronously
============== ============ ============================================================

Each reset is released through a two-stage synchronizer in its own domain.
A reset of one domain alone has the following effect.

* Core reset (``rst_n`` low). Every core register returns to its reset value,
  including all registers of the register map except ``ID``. Software must
  program ``CTRL``, ``PLANE_EXPn`` and the geometry tables' select again after
  the reset. The contents of the geometry tables are kept, but the active
  table returns to table 0. ``s_axis_tready`` and ``m_axis_tvalid`` are low
  from the moment ``rst_n`` falls, so no beat is taken or offered in the cycle
  in which the reset asserts. A row that was partly sent on ``m_axis`` is not
  completed. ``s_axis_tready`` is low at the first three rising edges of
  ``clk`` after ``rst_n`` rises. ``frame_sync`` is ignored at the first two
  and counts from the third. From the fourth on, the input discards beats,
  with ``s_axis_tready`` high, until the first frame mark.
* APB reset (``apb_rst_n`` low). Only the APB slave is reset. The core keeps
  rendering with its configuration, because every register except ``ID`` is
  held in the core domain. ``apb_pready`` is low while the APB domain is in
  reset. The APB master is not reset by ``apb_rst_n`` and holds an access
  until ``apb_pready`` is high. If the master keeps the access driven through
  the reset and the access had already raised its request to the core
  domain, the slave holds the transfer and answers it after the release,
  from the acknowledge under way and without a second request. A write then
  takes effect exactly once and completes with ``apb_pslverr`` low (a
  ``GEOM_DATA_HI`` write stores one entry and steps ``GEOM_ADDR`` by one),
  and a read returns the value that the core sampled. If the request had not
  yet been raised, because the setup phase was sampled during the reset or
  the slave was still waiting for the previous acknowledge to fall, the
  access starts after the release and is carried out once. An access to
  ``ID`` or an unmapped offset is answered after the release. If the master
  drops ``apb_psel`` during the reset, the transfer is dropped, but a write
  whose request was raised still takes effect completely in the core. If the
  core reset asserts while the APB reset holds an access, the slave drops
  the transfer, and the access, still driven by the master, starts again as
  a new access when the APB reset is released. It is carried out once, on
  the registers as the core reset left them, or it completes with
  ``apb_pslverr`` high, read data 0 and no effect if the core domain is
  still in reset then.

An APB access to any register other than ``ID`` while the core domain is in
reset, or from its release until the release has passed the APB domain's
synchronizer, completes with ``apb_pslverr`` high, read data 0 and no effect.
An access in flight when the core reset asserts completes the same way. An
access whose ``apb_pready`` is already high when ``rst_n`` falls completes
normally. A ``GEOM_DATA_HI`` store that reached the table before the reset
stays in it, although the write ends with ``apb_pslverr``.

Ports
-----

============================ ===== ====== ==============================================
port                         dir   edge   description
============================ ===== ====== ==============================================
``s_axis_tdata[63:0]``       in    west   sample ``{E[23:0], Q[19:0], I[19:0]}``
``s_axis_tvalid``            in    west   sample valid
``s_axis_tlast``             in    west   last beat of a range block
``s_axis_tready``            out   west   sample accepted when high with valid
``m_axis_tdata[63:0]``       out   east   four pixels, lowest column in bits 15:0
``m_axis_tvalid``            out   east   pixel beat valid
``m_axis_tlast``             out   east   last beat of a row
``m_axis_tuser``             out   east   first beat of a slice (row 0, columns 0 to 3)
``m_axis_tdest[1:0]``        out   east   plane (slice engine) of the beat
``m_axis_tready``            in    east   pixel beat accepted when high with valid
``apb_paddr[11:0]``          in    south  byte address
``apb_psel``                 in    south  APB select
``apb_penable``              in    south  APB enable
``apb_pwrite``               in    south  APB write
``apb_pwdata[31:0]``         in    south  APB write data
``apb_prdata[31:0]``         out   south  APB read data
``apb_pready``               out   south  APB ready
``apb_pslverr``              out   south  APB error
``frame_sync``               in    south  start of a volume, one ``clk`` cycle or longer
``scan_en``                  in    south  scan shift enable
``scan_mode``                in    south  scan test mode
``scan_in[39:0]``            in    south  scan chain inputs
``scan_out[39:0]``           out   south  scan chain outputs
============================ ===== ====== ==============================================

Both streams follow AXI4-Stream: a beat is transferred in a cycle in which
valid and ready are both high, and an offered output beat is held until it is
taken. ``scan_en`` and ``scan_mode`` must be low in functional operation.

Sample stream
-------------

A sample is ``{E[23:0], Q[19:0], I[19:0]}``. I and Q are two's-complement
coherent components and E is the unsigned incoherent energy, in units of
2^16 of I^2. A volume holds 64 range blocks. Block ``n`` holds range samples
``4n`` to ``4n+3`` of every beam of every plane and firing, 1024 beats in this
order, from the slowest index to the fastest:

============= ======= ======================================================
index         values  beat-index bits (0 to 1023 within the block)
============= ======= ======================================================
plane         0 to 3  9:8
firing        0 to 3  7:6
beam pair     0 to 7  5:3
range pair    0 to 1  2
beam offset   0 to 1  1
range offset  0 to 1  0
============= ======= ======================================================

The beat with beam pair ``p``, range pair ``q``, beam offset ``x`` and range
offset ``y`` carries beam ``2p+x`` and range sample ``4n+2q+y``. The volume
position of a beat is ``1024n`` plus its index within the block.
``s_axis_tlast`` must be high on index 1023 and low elsewhere. A mismatch sets
``STATUS.BLOCK_LEN``. The position is counted from the frame mark, not from
``s_axis_tlast``.

Frame mark
~~~~~~~~~~

A ``frame_sync`` high in a cycle starts a new volume at the first beat that is
taken in a later cycle. That beat is the volume's position 0 and carries the
frame mark. ``frame_sync`` acts at its rising edge, so a pulse of several
cycles starts one volume. A second ``frame_sync`` before the mark has reached
a beat is merged with the first. A beat taken in the same cycle as
``frame_sync`` still belongs to the old volume.

The marked beat waits in the input until every slice engine has finished the
old volume. While it waits, ``s_axis_tready`` is low. When the old volume ended
early (fewer than 64 blocks before the mark), the engines are told that no more
blocks will arrive. Pixels that needed a missing block are rendered as 0 and
set ``STATUS.ROW_WINDOW``. When the marked beat leaves the input:

1. If ``CTRL.COMMIT`` is set, the geometry tables swap and ``CTRL.COMMIT`` is
   cleared.
2. If ``CTRL.ENABLE`` is set, the volume starts: every engine restarts at
   row 0 with its ``PLANE_EXPn`` value at that moment. Otherwise the volume's
   beats are discarded.

Beats that are taken while no volume is active (after a core reset, or after
a mark taken with ``CTRL.ENABLE`` clear) are discarded with
``s_axis_tready`` high. Beats beyond the 64th block of a volume are discarded
with ``s_axis_tready`` high and set ``STATUS.FRAME_OVERRUN``. A volume
discarded for ``CTRL.ENABLE`` clear still sets ``BLOCK_LEN`` and
``FRAME_OVERRUN``.

Back-pressure and the ready rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine holds four block slots. An engine receives every block in order
and releases them in order, so the block with number ``n`` can be stored once
the engine has released block ``n-4``. ``s_axis_tready`` falls when the next
beat in stream order belongs to an engine that has no free slot for its block,
or follows a marked beat that must wait (the marked beat is taken and waits in
the input). The rule that the fabric relies on: ``s_axis_tready`` is low no
later than 4 ``clk`` cycles after the last beat that has a slot is taken,
until the engine releases a slot. Counting the rising edge of ``clk`` at which
that beat is taken as edge 0, ``s_axis_tready`` is low at edge 4, so at most
three more beats are taken, at edges 1 to 3. This holds at every stall of
every volume. Since a slot holds one engine's part of a whole block, the first
beat without a slot is always the first of an engine's 256 beats of a block (a
position that is a multiple of 256), or the beat after a marked beat. At the
start of a volume every engine has four free slots and no engine releases a
slot before its first row starts, so the beat at position 4095 is the first
beat that fills a window. ``s_axis_tready`` may also toggle while
``s_axis_tvalid`` is low.

Pixel stream
------------

Each engine renders one plane, row by row from row 0 to row 255, and the pixel
at column ``c`` of row ``r`` is pixel ``(r, c)`` of that plane. Beat ``k`` of a
row (0 to 63) carries columns ``4k`` to ``4k+3``, column ``4k+i`` in bits
``16i+15:16i``. The compounder sends whole rows of 64 beats with
``m_axis_tlast`` on the 64th and ``m_axis_tdest`` naming the plane. Rows of one
plane come out in order. The order between planes is free. The merge serves
the planes that have a complete row in turn, round robin, and never mixes two
rows. ``m_axis_tuser`` is high on the first beat of row 0 of a slice.

``m_axis_tready`` may be held low for any time. The engines then stall after
their row buffers fill, and the input applies back-pressure when the windows
fill.

``m_axis_tready`` is captured by one flop at the east edge, and a two-entry
buffer behind the port offers the next beat in the cycle after a transfer.
This is not visible at the port and adds no latency. ``m_axis_tvalid`` can
fall between the beats of a row. A row buffer write has priority over the
merge's read of that buffer, so a row pauses in each cycle in which its engine
writes a word. That is one cycle in eight while the engine renders at
``LANES = 2``, plus one cycle for each word of the engine's eight-word output
FIFO when the engine resumes after its row buffer was full. An offered beat,
with its ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser`` and
``m_axis_tdest``, is held until it is taken.

Register map
------------

Offsets are byte addresses on ``apb_paddr``. Every register is 32 bits.
Reads of unmapped offsets return 0, writes to them and to read-only registers
are ignored, and neither sets ``apb_pslverr``. ``apb_pprot`` and
``apb_pstrb`` are not used (APB3).

========= ================ ====== ======== ==================================================
offset    name             access reset    contents
========= ================ ====== ======== ==================================================
0x000     ``ID``           RO     see text design code and lane count
0x004     ``CTRL``         RW     0        enable, geometry commit, active table
0x008     ``STATUS``       RW1C   0        sticky errors
0x010     ``PLANE_EXP0``   RW     0x10     weight exponent of plane 0
0x014     ``PLANE_EXP1``   RW     0x10     weight exponent of plane 1
0x018     ``PLANE_EXP2``   RW     0x10     weight exponent of plane 2
0x01C     ``PLANE_EXP3``   RW     0x10     weight exponent of plane 3
0x020     ``GEOM_ADDR``    RW     0        entry address in the inactive table
0x024     ``GEOM_DATA_LO`` RW     0        entry bits 31:0
0x028     ``GEOM_DATA_HI`` RW     0        entry bits 63:32; a write stores the entry
0x030     ``STARVE_CNT0``  RO     0        stall cycles of engine 0 in mid-row
0x034     ``STARVE_CNT1``  RO     0        stall cycles of engine 1 in mid-row
0x038     ``STARVE_CNT2``  RO     0        stall cycles of engine 2 in mid-row
0x03C     ``STARVE_CNT3``  RO     0        stall cycles of engine 3 in mid-row
========= ================ ====== ======== ==================================================

ID
~~

====== ========== =========================================
bits   field      value
====== ========== =========================================
31:16  CODE       0x534C
15:4   --         0
3:0    LANES      interpolation lanes per engine (2)
====== ========== =========================================

``ID`` is the only register in the APB domain and can be read during a core
reset.

CTRL
~~~~

====== ========== ====== =====================================================
bits   field      access description
====== ========== ====== =====================================================
0      ENABLE     RW     render the volumes that start while set
1      COMMIT     RW1S   swap the tables at the next frame mark; the core clears it
2      TABLE      RO     table that the engines read (0 or 1)
31:3   --         RO     0
====== ========== ====== =====================================================

Writing 0 to ``COMMIT`` has no effect, so a pending commit cannot be
withdrawn. The tables swap only at a frame mark, after every engine has
finished the old volume, so software may load the inactive table as soon as it
reads ``COMMIT`` as 0.

STATUS
~~~~~~

====== ================ =====================================================
bits   field            set by
====== ================ =====================================================
0      BLOCK_LEN        ``s_axis_tlast`` on another beat than index 1023, or missing there
1      FRAME_OVERRUN    a beat beyond the 64th block of a volume
2      GEOM_PENDING     a ``GEOM_DATA_HI`` write while ``CTRL.COMMIT`` is set
3      ROW_WINDOW       a row outside the window, or a pixel whose block never arrived
4      --               reads 0 (reserved)
31:5   --               reads 0
====== ================ =====================================================

Each bit is sticky and is cleared by writing 1 to it. When a clear and a new
event meet in the same cycle, the bit stays set. A write reaches ``STATUS`` as
one strobe in the core domain with all 32 data bits.

PLANE_EXPn
~~~~~~~~~~

Bits 7:0 hold the weight exponent of plane ``n`` as an unsigned number with
four fraction bits (0x10 is 1.0, 0x00 turns weighting off). Bits 31:8 read 0.
An engine takes the value when its volume starts.

Geometry tables
~~~~~~~~~~~~~~~

Software writes an entry of the inactive table by writing ``GEOM_ADDR``,
``GEOM_DATA_LO`` and then ``GEOM_DATA_HI``. The write to ``GEOM_DATA_HI``
stores ``{GEOM_DATA_HI, GEOM_DATA_LO}`` at ``GEOM_ADDR`` and then increments
``GEOM_ADDR`` (modulo 256), so a table is loaded with one ``GEOM_ADDR`` write
and 512 data writes. While ``CTRL.COMMIT`` is set the store is dropped and
``STATUS.GEOM_PENDING`` is set; ``GEOM_ADDR`` still increments. The data
registers read back what was last written. The table contents cannot be read.

The entry address is ``{plane[1:0], firing[1:0], anchor[3:0]}``.
``GEOM_ADDR`` holds the entry address in bits 7:0, and bits 31:8 read 0. The
entry holds the geometry of one plane and firing at row ``16 * anchor``:

====== ============== ================================================
bits   field          format
====== ============== ================================================
15:0   BEAM_START     signed, beams, 10 fraction bits
31:16  BEAM_STEP      signed, beams per column, 14 fraction bits
47:32  RANGE_START    signed, range samples, 6 fraction bits
63:48  RANGE_STEP     signed, range samples per column, 14 fraction bits
====== ============== ================================================

*Implementation plan* (Numbers and arithmetic) gives the arithmetic that
turns the entries into each pixel's beam and range address and its value.

STARVE_CNTn
~~~~~~~~~~~

A 32-bit count, wrapping, of the ``clk`` cycles in which engine ``n`` was
stalled for samples with a row under way (not in the first ``LANES`` columns
of a row, which issue together). It is cleared only by a core reset.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

``ID`` and unmapped offsets answer in the access phase (no wait state). Every
other access crosses into the core domain with a request and acknowledge
handshake and holds ``apb_pready`` low for about four ``apb_clk`` cycles. A
read returns a value sampled in the core domain during the access. Writes take
effect in the core domain in the order in which they complete on APB.

Outcomes where requests meet
----------------------------

=========================================================== ===========================================================
case                                                        outcome
=========================================================== ===========================================================
``GEOM_DATA_HI`` write while ``COMMIT`` is set              store dropped, ``GEOM_PENDING`` set, address increments
``STATUS`` clear and a new event, same cycle                the bit stays set
``frame_sync`` while a mark is waiting                      merged with the waiting mark
``frame_sync`` in the cycle in which a marked beat is taken merged with that mark
``frame_sync`` right after a volume's last beat             engines finish every row of the old volume first
``frame_sync`` before the 64th block                        missing blocks' pixels are 0, ``ROW_WINDOW`` set
more than 64 blocks before a mark                           extra beats discarded, ``FRAME_OVERRUN`` set
``CTRL.ENABLE`` cleared during a volume                     the volume completes and the next one is discarded
``COMMIT`` set during a volume                              tables swap at the next mark
APB access to the core domain in core reset                 ``apb_pslverr``, read data 0, no effect. A ``GEOM_DATA_HI``
                                                            store that reached the table before the reset stays in it,
                                                            although the write ends with ``apb_pslverr``.
APB reset, core-domain access held by the master            carried out once and answered after the release (Clocks and
                                                            resets)
APB reset, ``apb_psel`` dropped during it                   transfer dropped, a write whose request was raised still
                                                            takes effect
core reset inside an APB reset, access held by the master   started again at the APB release: carried out once, or
                                                            ``apb_pslverr``, read data 0 and no effect if the core
                                                            domain is still in reset (Clocks and resets)
beat in the first cycle after the core reset ends           not taken (``s_axis_tready`` low)
``frame_sync`` in that cycle                                ignored
APB access in the first cycle after APB reset               completes normally
rows of several planes complete together                    served round robin, whole rows
=========================================================== ===========================================================

Revision B1
-----------

Revision B1 is a metal-only respin of revision A0 with two changes: a floor
on the firing weights and a replay-underrun flag in ``STATUS``. Both are built
from spare cells on A0's layout. Every port, every other register field and
the ``ID`` value are the same in both revisions. The B1 RTL is A0's with the
patch ``eco/b1_rtl.patch``, and ``make b1-tree`` builds it with B1's model,
vectors and bench in ``build/b1/tree``.

Weight floor
~~~~~~~~~~~~

In B1, the weight ``w`` of a firing that is in the window at a pixel is
raised to 256 (1/16 of the full scale of 4096) when it is below 256:

``w_B1 = max(w, 256)``

The raised weight enters both ``esum`` and ``wsum``. A firing outside the
window still has no term in either sum, so a blank pixel is 0 as before. The
floor is seen only in the pixel values on ``m_axis_tdata``:

============================================== ===================================
pixel                                          B1 compared with A0
============================================== ===================================
every in-window firing has ``w >= 256``        the same value
an in-window firing has ``w`` from 0 to 255    the value with that ``w`` set to 256
some firings outside the window                those firings add nothing, as in A0
every firing outside the window (blank)        0, as in A0
============================================== ===================================

A pixel with a firing in the window has ``wsum >= 256`` in B1, so only a blank
pixel has ``wsum = 0``. An anechoic pixel (``env = 0`` in every firing) is
still 0, because its ``esum`` is 0. ``PLANE_EXPn`` keeps its meaning, and at
0x00 every in-window weight is 4095 in both revisions.

STATUS.UNDERRUN
~~~~~~~~~~~~~~~

Bit 4 of ``STATUS``, reserved in A0, is ``UNDERRUN`` in B1:

====== ================ =====================================================
bits   field            set by
====== ================ =====================================================
4      UNDERRUN         an engine stalled for samples with a row under way
====== ================ =====================================================

``UNDERRUN`` is set in the ``clk`` cycle in which any of ``STARVE_CNT0`` to
``STARVE_CNT3`` counts, for a stall of any length, one cycle included. It is
sticky and is cleared by a write of 1 to bit 4 of ``STATUS``. A write of 0
leaves it. Like the other ``STATUS`` bits it reads 0 after reset, and a read
returns its value in the core cycle in which the read is sampled.

``UNDERRUN`` is set whenever an engine stalls in mid-row. That happens when
the samples come late, or when the geometry needs blocks faster than the input
brings them, which is more than one block every two rows at ``LANES = 2``.
With the samples offered in every cycle in which ``s_axis_tready`` is high,
and geometry that keeps row ``r`` of every plane within the same three blocks,
none above block ``3 + r/2`` (rounded down), no engine stalls in mid-row and
``UNDERRUN`` stays 0.

The flag, its set and its clear are all in the core domain, like the other
``STATUS`` bits. A write reaches ``STATUS`` as one strobe in the core domain
with all 32 data bits, and a read crosses back through the request and
acknowledge handshake that A0 already has, so B1 adds no clock-domain
crossing.

=========================================================== ====================================================
case                                                        outcome
=========================================================== ====================================================
a write of 1 to bit 4 and a stall count in the same cycle   ``UNDERRUN`` stays set (the set wins)
a write of 1 to bit 4 while an engine stays stalled         ``UNDERRUN`` reads 1 after the write
a write of 1 to bit 4 with no stall                         ``UNDERRUN`` reads 0 until the next stall
core reset alone (``rst_n`` low)                            ``UNDERRUN`` is 0, with every ``STARVE_CNTn``
first access after the core reset ends                      ``apb_pslverr`` and data 0 until the release has
                                                            passed the APB synchronizer, then ``UNDERRUN`` 0
APB reset alone (``apb_rst_n`` low)                         ``UNDERRUN`` keeps its value, and a stall during the
                                                            reset sets it
a ``STATUS`` write held through an APB reset                takes effect once, like any held access (Clocks and
                                                            resets)
first access after the APB reset ends                       completes normally and reads the flag
=========================================================== ====================================================
