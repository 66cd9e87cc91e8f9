Interface specification
=======================

``roi_reducer`` receives a fluoroscopy frame and the last full-field frame's windows from the frame-memory DMA,
estimates the frame's shift and brightness against the full-field frame, and sends the frame to the display
compositor with its low-dose periphery equalized and blended with the persisted periphery. This document gives
everything that can be seen at the ports and registers. The design behind it is in the design plan.

Pixels are unsigned 16 bits. A beat carries two pixels of one row: ``tdata[15:0]`` is the pixel at the even
column and ``tdata[31:16]`` the pixel at the next, odd column. A transfer takes place on a rising ``clk`` edge
where ``tvalid`` and ``tready`` are both high. All ``tready`` outputs come straight from flip-flops.

Ports
-----

================== ===== ====== ===================================================================
Port               Dir   Width  Function
================== ===== ====== ===================================================================
clk                in    1      core clock, 75 MHz, or 90 MHz in the speed grade
rst_n              in    1      core reset, active low, asynchronous assertion
ring_clk           in    1      register ring clock, 20 MHz, asynchronous to ``clk``
ring_rst_n         in    1      ring reset, active low, asynchronous assertion
dma_live_tdata     in    32     live stream pixels
dma_live_tvalid    in    1
dma_live_tuser     in    1      start of frame
dma_live_tlast     in    1      end of line
dma_live_tready    out   1
dma_ref_tdata      in    32     reference stream pixels (full-field windows, then persisted periphery)
dma_ref_tvalid     in    1
dma_ref_tuser      in    1      first reference beat of a frame
dma_ref_tlast      in    1      end of line
dma_ref_tready     out   1
dma_shift_valid    out   1      one-cycle pulse, new frame shift
dma_shift_dx       out   6      signed shift for the periphery fetch, columns
dma_shift_dy       out   6      signed shift for the periphery fetch, rows
cmp_tdata          out   32     output pixels
cmp_tvalid         out   1
cmp_tuser          out   1      start of frame
cmp_tlast          out   1      end of line
cmp_tready         in    1
ring_in_valid      in    1      ring word valid, on ``ring_clk``
ring_in_data       in    16
ring_out_valid     out   1
ring_out_data      out   16
pt_in              in    72     pass-through bus in, on ``clk``
pt_out             out   72     pass-through bus out, two ``clk`` cycles later
test_mode          in    1      0 in functional mode
scan_en            in    1      0 in functional mode
scan_in            in    8      scan chain inputs
scan_out           out   8      scan chain outputs
================== ===== ====== ===================================================================

All ports are timed on ``clk`` except the ring ports, which are timed on ``ring_clk``.

Frame format
------------

A frame arrives in two passes. ``TILE_COUNT`` (T) and the frame size come from the configuration snapshot taken at
the start of the frame.

Tile pass. For each tile t = 0 .. T-1 in order, the live stream carries the tile's 32 x 32 pixels (32 lines of 16
beats, 512 beats) and the reference stream carries the tile's 48 x 48 window of the last full-field frame (48 lines
of 24 beats, 1,152 beats). The window's pixel (8, 8) lies over the tile's pixel (0, 0), so the window reaches eight
pixels beyond the tile on every side. The first live beat of tile 0 carries ``dma_live_tuser`` and the first
reference beat of window 0 carries ``dma_ref_tuser``.

Stitch pass. The live stream carries the whole frame, HEIGHT lines of WIDTH/2 beats, and the reference stream
carries the persisted periphery, already moved by the frame shift, in the same format. Neither carries ``tuser``.

Each line ends with ``tlast`` on both streams (every 16th live and every 24th reference beat in the tile pass,
every WIDTH/2-th beat in the stitch pass). The DMA must keep to these rules for the frame to be processed as
intended:

* Every live tile lies wholly inside the region of interest. Outside it the dose, and so the brightness, is lower
  by the dose ratio, and the gain fit would carry that ratio into the periphery. The block cannot check this rule,
  since it never sees the tiles' positions.
* The stitch pass's reference stream is the block's previous output moved by the last ``dma_shift`` pulse, with
  pixel (x, y) of the stream taken from pixel (x + dma_shift_dx, y + dma_shift_dy) of the previous output.
  Samples beyond the frame's edge are the DMA's choice (edge repeat is suggested).
* The stitch pass's reference data is sent only after the ``dma_shift_valid`` pulse of that frame.

Output. The compositor stream carries HEIGHT lines of WIDTH/2 beats for each completed frame, in the order of the
stitch pass, with ``cmp_tuser`` on the first beat and ``cmp_tlast`` on the last beat of each line.

Normal operation
----------------

Start of frame. While no frame is in progress, live beats without ``tuser`` are accepted and discarded. When the
live beat waiting at the input carries ``tuser``, the block takes a snapshot of the configuration registers
(`Configuration snapshot`_) and only then accepts that beat as the first beat of tile 0. A new frame cannot start
until every output beat of the previous frame has been accepted by the compositor.

Reference stream alignment. From the start of a frame until the beat with ``dma_ref_tuser`` arrives, reference
beats are accepted and discarded. That beat is the first beat of window 0. A reference ``tuser`` on any later beat
of the frame is an ordinary beat, counted as a stream error. Reference beats after the frame's last one wait at the
input until the next frame starts.

Tile loading. The block holds two tiles with their windows at a time, in buffers 0 and 1 (tile t in buffer
t mod 2). The live and reference beats of tile t are accepted independently, each stream at its own pace, once the
buffer is free: at once for tiles 0 and 1, and for tile t >= 2 once the fit rescan of tile t-2 has finished. Each
stream's input buffer holds two beats, so the block may accept the first two live and the first two reference beats
of a tile before the tile's buffer is free, and it accepts no further beat of that tile until then. The search of a
tile starts when both its tile and its window are complete.

Search. Each candidate shift (dy, dx), with dy and dx in -8 .. +8, is numbered c = (dy + 8) x 17 + (dx + 8), from 0
to 288. For live pixel L[r][c] and window pixel W[r][c] (row, column) the candidate's score is

   SAD(dy, dx) = sum over r, c in 0 .. 31 of | L[r][c] - W[r + 8 + dy][c + 8 + dx] |

The tile vector is the candidate with the lowest SAD. Among equal SADs the lowest candidate number wins. A tile is
ambiguous when a candidate other than the winner has the same SAD (a flat or saturated tile scores equally at many
shifts).

Fit rescan. Every tile, ambiguous or not, is read again at its own vector. Each of its 1,024 pixels gives a pair
x = W[r + 8 + dy][c + 8 + dx] (the reference) and y = L[r][c] (the live pixel). The frame's sums over all its tiles
are N (the number of pairs), Sx, Sy, Sxx and Sxy, exact integers. The second revision leaves some pairs out of
these sums (`Second revision`_).

Median. Over the tiles that are not ambiguous (K of them), each component of the tile vectors is sorted in
ascending order and the median is element (K - 1) / 2 (integer division), the lower middle value for even K. With
K = 0 the median is the previous median.

Solve. All divisions below round toward minus infinity, and the sums are exact integers.

   den = N x Sxx - Sx x Sx

   num = N x Sxy - Sx x Sy

   g = min(65535, floor(num x 2^14 / den)), unsigned Q2.14 (1.0 is 16,384)

   o = floor((Sy x 2^14 - g x Sx) / (N x 2^14)), saturated to -2^18 .. 2^18 - 1

The fit is degenerate when N = 0, den = 0, num <= 0 or g < G_MIN, with G_MIN = 1,024 (1/16). For N = 0, den = 0
or num <= 0 the solve stops early and g and o are reported as 0. For g < G_MIN they are reported as computed. The relative
correction for the stitch pass is, for a fit that is not degenerate,

   g_rel = min(65535, floor(g x 2^14 / g_prev))

   o_rel = o - floor(g_rel x o_prev / 2^14), saturated to -2^18 .. 2^18 - 1

and for a degenerate fit g_rel = 16,384 (1.0) and o_rel = 0. g_prev, o_prev and the previous median are the values
that the last completed frame stored (`Stored values`_).

Frame shift. When the solve ends, ``dma_shift_valid`` is high for one ``clk`` cycle and ``dma_shift_dx`` and
``dma_shift_dy`` change to the median minus the previous median, per component, in two's complement (-16 .. +16).
They hold that value until the next pulse and are 0 after reset. The block accepts no stitch-pass beat before the
pulse.

Stitch. The block takes a live beat and a reference beat together, pairs them by position, and computes each of
the two output pixels from the live pixel L, the persisted pixel P and the pixel's column x and row y. With the
region of interest X0 <= x < X1, Y0 <= y < Y1:

* Inside the region the output is L.
* Outside it:

  - eq = min(65535, floor(L x DOSE_GAIN / 2^12))
  - pred = clamp(floor(g_rel x P / 2^14) + o_rel, 0, 65535)
  - blend = pred + floor(ALPHA x (eq - pred) / 2^8)
  - the distance d = max(dx, dy), with dx = X0 - x where x < X0, x - X1 + 1 where x >= X1 and otherwise 0, and dy
    likewise for rows. The clauses apply in this order, which matters only when X0 > X1 or Y0 > Y1.
  - for d < 2^SEAM_SHIFT the output is eq + floor((blend - eq) x d / 2^SEAM_SHIFT), and otherwise blend

The seam band is thus 2^SEAM_SHIFT - 1 pixels wide, and with SEAM_SHIFT = 0 there is no band. Every result lies in
0 .. 65535.

Completion. A frame is complete when its last output beat has been accepted. Its stored values are then updated,
the frame counter counts it, and the next frame may start.

Throughput. The block has 30 search lanes, so a tile's search takes S = 1,024 x ceil(289 / 30) + 62 = 10,302 cycles.
With every stream always ready, a frame takes about 1,152 + T x S + 512 + 300 + HEIGHT x WIDTH / 2 cycles,
from the cycle the ``tuser`` beat is offered to the cycle the last output beat is accepted. A 256 x 256 frame with
four tiles must complete within 90,000 cycles.

Second revision
---------------

The block is built in two revisions. The base revision is the one this document describes everywhere else. The
second revision differs in the fit rescan, where it leaves out pixels at either end of the pixel range, since a
clipped or dead pixel would pull the fit away from the gain of the rest of the frame. Its ``ID`` register reads
its own value (`Identification values`_), so that software can tell the revisions apart.

In the second revision a pair (x, y) of the fit rescan is left out when x or y is 0 or 65535. A pair that is left
out adds nothing to N, Sx, Sy, Sxx or Sxy. Each pair is judged on its own, so of the two pixels of a beat one can
be left out while the other counts. The solve then runs on these smaller sums unchanged. A frame whose pairs are
all left out has N = 0 and a degenerate fit. The tests den = 0, num <= 0 and g < G_MIN are made on the smaller
sums in the same way.

Everything else is the same in both revisions. The search, the tile vectors, the median, the stitch and the cycle
count of every phase do not change, and a pixel at 0 or 65535 still counts in the SAD. The ports and registers are
the same, except for the value of ``ID``, and ``FIT`` and ``OFFSET`` report the second revision's solve.

The revision is chosen when the block is built. The two revisions are separate netlists, and no port or register
selects between them.

One-buffer derivative
---------------------

``roi_reducer_m4`` is a smaller build of the block with one tile buffer in place of two. Its ports, registers,
stream formats, resets and the outcome of every frame are those described here. For the same accepted beats and the
same configuration snapshot it gives the same output beats, ``dma_shift_*``, ``FIT``, ``OFFSET`` and ``SHIFT``.
Only the timing of the tile pass and the value of ``ID`` differ.

Tile loading. The derivative holds one tile with its window at a time. Tile 0 is accepted at once. Of tile t >= 1,
each stream's input buffer takes the first two beats at once, and the rest are accepted only once the fit rescan of
tile t-1 has finished. Until then ``dma_live_tready`` and ``dma_ref_tready`` stay low. Each tile is thus loaded,
searched and rescanned in turn.

Throughput. With every stream always ready, a frame takes about T x (1,152 + S + 512) + 300 + HEIGHT x WIDTH / 2
cycles. A 256 x 256 frame with four tiles must complete within 90,000 cycles, and takes about 80,900 (bench run
test=workload). A 1024 x 1024 frame with sixteen tiles takes about 716,000 cycles.

Frame boundaries. The derivative takes the next frame's ``tuser`` and its configuration snapshot later than the
base, by the added tile-pass cycles, and its status registers change later by the same amount. A ring write or read
made at a fixed time after a start of frame can therefore fall into another frame than on the base: a write that
the base leaves for the next frame's snapshot may be in the derivative's current one, and a status read during the
tile pass can return the previous frame's values on the derivative where the base already shows the current
frame's. The rules of `Configuration snapshot`_ hold on each design at its own frame boundaries.

Identification values
---------------------

======================== ============== ================
Build                    Base revision  Second revision
======================== ============== ================
``roi_reducer``          0x524F4907     0x524F4908
``roi_reducer_m4``       0x524F4D03     0x524F4D04
======================== ============== ================

Stored values
-------------

The block keeps, for the last completed frame, the gain g_prev, the offset o_prev and the median (dx, dy). A
completed frame stores its median, and also its g and o when its fit was not degenerate. An abandoned frame stores
nothing.

A full-field frame is marked by writing 1 to bit 0 of ``FULL_FIELD``, which flips the register's ``TOGGLE`` bit.
When a frame's snapshot holds a ``TOGGLE`` that differs from the one the core last saw, the stored values are set to
g_prev = 16,384 (1.0), o_prev = 0 and median (0, 0) before that frame is processed. These values stay when that
frame is abandoned. A core reset sets the same
values and takes ``TOGGLE`` as 0. After a ring reset alone ``TOGGLE`` is 0 again, so if it was 1 the next frame
also starts from the full-field values.

Abandoned frames
----------------

A frame is in progress from the acceptance of its first beat until its last live stitch beat has been accepted. A live beat with ``tuser``
waiting at the input during that time abandons the frame, in any phase, within four cycles:

* The block stops accepting beats of the abandoned frame. The ``tuser`` beat, which the input buffer may already
  have accepted, is the first beat of the next frame. That frame's snapshot is taken after the abandon, so a ring
  write or ring reset made up to the snapshot counts for it.
* Output beats are sent for the stitch beats whose live and reference beats were both accepted up to the first
  rising edge at which the ``tuser`` beat is offered, so the compositor sees a short last line without ``tlast``.
  The next frame starts, and takes its snapshot, only once they have all been accepted. A stalled compositor
  therefore holds the next frame back.
* A search, rescan or solve that is running when the frame is abandoned runs to its end before the next frame
  starts. An abandon during a search can therefore hold the next frame back by up to one tile's search (10,302
  cycles). A solve that ends after the abandon sends no ``dma_shift`` pulse and changes no register.
* Reference beats left over from the abandoned frame are discarded while the next frame waits for its reference
  ``tuser``. The DMA offers the abandoning ``tuser`` only once the frame's reference ``tuser`` has been accepted or
  while it is not on offer, and in the second case never sends it, since the next frame would take it as its own.
* The stored values are unchanged, the abandon counter counts the frame, and a ``dma_shift`` pulse already sent is
  not withdrawn.

A live ``tuser`` that arrives after the last live stitch beat has been accepted is not early. It waits at the input
until the frame is complete.

Stream errors
-------------

Pixels are placed by count, never by the side-band bits. A ``tlast`` missing where a line ends, or present elsewhere,
on either stream, and a reference ``tuser`` on any beat but the frame's first reference beat, each add one to the
saturating error counter ``STREAM_ERRORS``. Nothing else changes. Beats that the block discards add no error.

Register ring
-------------

The ring carries packets of three 16-bit words: a command word, the data's high half and its low half. Words are
valid where ``ring_in_valid`` is high and may have idle cycles between them. Counting valid words from the end of a
ring reset, words 0, 3, 6 and so on are command words.

========= ======= ===========================================================================
Bits      Field   Meaning
========= ======= ===========================================================================
15        WRITE   1 for a write, 0 for a read
14        DONE    set by the node that served the packet
13:8      NODE    target node number
7:0       ADDRESS register address
========= ======= ===========================================================================

Every word leaves on ``ring_out`` exactly three ``ring_clk`` cycles after it arrived, so idle cycles are kept. A
packet with DONE = 0 and NODE equal to the parameter ``RING_NODE`` (default 1) is served. Its command word leaves
with DONE = 1. A write takes the data words unchanged and writes their 32-bit value into the register when the low
word arrives. A read replaces the two data words with the register's value at the cycle its command word arrived.
Any other packet passes unchanged. Writes to read-only or unused addresses change nothing, and reads of unused
addresses return 0.

Registers
---------

Configuration registers are in the ring domain. Unused bits read 0. Every field reads back as written, also a value
that the core takes as another.

======= ============ ====== ========== ==================================================================
Address Name         Access Reset      Fields
======= ============ ====== ========== ==================================================================
0x00    ID           R      see below  identification, by configuration and revision (`Identification values`_)
0x01    FRAME_SIZE   RW     0x01000100 WIDTH [10:0] pixels (even, 64 .. 1024), HEIGHT [26:16] lines (32 .. 1024)
0x02    TILE_COUNT   RW     4          COUNT [4:0], 1 .. 16 (0 is taken as 1, above 16 as 16)
0x03    ROI_X        RW     0x00C00040 X0 [10:0], X1 [26:16], columns X0 <= x < X1
0x04    ROI_Y        RW     0x00C00040 Y0 [10:0], Y1 [26:16], rows Y0 <= y < Y1
0x05    DOSE_GAIN    RW     0x4000     GAIN [15:0], unsigned Q4.12
0x06    BLEND        RW     0x00030020 ALPHA [8:0], Q1.8 (0 .. 256, larger values taken as 256), SEAM_SHIFT [18:16] (0 .. 6, 7 taken as 6)
0x07    FULL_FIELD   RW     0          TOGGLE [0], flipped by a write of 1 to bit 0
0x10    FRAMES       R      0          DONE [15:0] completed frames, ABANDONED [31:16] abandoned frames, both wrapping
0x11    FIT          R      0          G [15:0], DEGENERATE [16], NO_VECTOR [17] (no unambiguous tile)
0x12    OFFSET       R      0          O [18:0] signed, extended to bit 31
0x13    SHIFT        R      0          MEDIAN_DX [4:0], MEDIAN_DY [12:8], SHIFT_DX [21:16], SHIFT_DY [29:24], all signed
0x14    ERRORS       R      0          STREAM_ERRORS [7:0], saturating at 255
======= ============ ====== ========== ==================================================================

``FIT``, ``OFFSET`` and ``SHIFT`` give the last solve, ``FRAMES`` and ``ERRORS`` the core's counters. The core's
values reach these registers through a status transfer that repeats every 7 ``ring_clk`` cycles while both domains
are out of reset. A transfer takes the core's values within three ``clk`` cycles after a ``ring_clk`` edge and lands
in the registers on the third ``ring_clk`` edge after that one, so a value that the core sets can be read from the
third to the tenth ``ring_clk`` edge after the ``clk`` edge that sets it. After a ring reset the registers read 0
until the first transfer, which takes the core's values after the fourth ``ring_clk`` edge from the end of the reset
and lands on the seventh: a read whose command word arrives on the sixth edge returns 0, and one that arrives on the
seventh returns the core's values. Core values are 0 after a core reset. They count as set on the ``clk`` edge that
ends the reset. These times hold for any phase between the
two clocks, because three ``clk`` cycles at 75 or 90 MHz are shorter than one ``ring_clk`` cycle at 20 MHz.

Configuration snapshot
----------------------

At the start of each frame the core requests the configuration from the ring domain. The ring domain copies every
configuration register in one ``ring_clk`` cycle when it sees the request, so a frame always uses a whole set of
register values. A ring write that completes before that cycle is in the frame's snapshot, and one that completes
later is in the next. Which of the two a write close to the start of frame joins is not defined. Software that
changes several registers for one frame writes them between frames. The snapshot takes about 4 ``ring_clk`` cycles,
during which the ``tuser`` beat waits at the input.

Resets
------

Both resets assert asynchronously and release on their own clock. Each clock must run while its reset is asserted.
A reset ends on the second rising edge of its own clock after its pin rises, when its reset synchronizer releases
the logic. Ring words that arrive before then, or on that edge, are dropped like words during reset, and
``dma_live_tready`` and ``dma_ref_tready`` rise in the first cycle after the end at the earliest.

========== ======================= ==================================================================================
Reset      Minimum length          Effect
========== ======================= ==================================================================================
rst_n      16 ``clk`` cycles       Clears the core: the frame in progress is dropped without counting, the stored
                                   values take their full-field values, the core's counters and ``dma_shift`` go to
                                   0, both ``tready`` outputs and ``cmp_tvalid`` go low. Registers and the ring keep
                                   working. No beat of a later frame is lost. The DMA may go on with the dropped
                                   frame's beats or skip to the next frame. What it still sends of the dropped frame
                                   is discarded, except that frame's reference ``tuser`` if the block had not
                                   accepted it, which the next frame takes as its own. If that beat was on offer at
                                   the reset, it cannot be withdrawn, so the DMA sends the dropped frame again from
                                   its live ``tuser``. Otherwise it never sends that beat after the reset.
ring_rst_n 4 ``ring_clk`` cycles   Clears the ring node and the registers to their reset values, and drops the words
                                   inside the node. ``ring_out_valid`` is low. The core keeps processing, and a
                                   frame that needs a snapshot waits for the ring to leave reset.
========== ======================= ==================================================================================

No port accepts a transfer while the logic behind it is in reset: ``dma_live_tready`` and ``dma_ref_tready`` are
low while ``rst_n`` is low, and the node ignores ``ring_in_valid`` while ``ring_rst_n`` is low. The minimum lengths
cover the reset synchronizers and one round trip of the crossing handshake, so that a request or acknowledge left
from before the reset is never taken for a new one.

A reset of one domain during a configuration snapshot or a status transfer never hands over mixed data. A snapshot
interrupted by a ring reset gives the frame either the values from before the reset or the reset values, each as a
whole. A status transfer interrupted by a core reset gives the registers either the values from before the reset or
zeros, each as a whole.

The pass-through is not reset. ``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles in functional mode, also
during either reset, and is unknown for the first two cycles after power-up.

Test ports
----------

In functional mode ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1 the reset synchronizers pass the
reset pins straight through, and with ``scan_en`` at 1 the eight scan chains shift from ``scan_in`` to
``scan_out`` on ``clk`` and ``ring_clk``, both at 25 MHz in phase. Before scan insertion ``scan_out`` is 0.
