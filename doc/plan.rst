Design plan
===========

``roi_reducer`` is one flat sky130hd block with a 75 MHz core clock, about 37,000 cells and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It finds each frame's shift and brightness against the last full-field
frame from up to sixteen 32 x 32 tiles, and then equalizes the low-dose periphery of the whole frame and blends it
with the persisted periphery. What is seen at the ports and registers, including the arithmetic and its rounding, is
given in the interface specification. This plan gives the design behind it.

Nothing has been synthesized or placed yet. Every cell count, density, power and IR figure below is an estimate, and
every figure that rests on the SRAM's typical-only Liberty view is marked as one.

Frame sequence
--------------

A frame starts when the live beat at the input carries ``tuser``. The sequencer first takes the configuration
snapshot and then runs a tile pass and a stitch pass.

Tile pass
~~~~~~~~~

Tile t goes into buffer t mod 2. The loader writes the tile's 512 live beats into the buffer's tile macro and the
1,152 beats of its 48 x 48 window into the three window macros, taking the two streams in parallel. Buffer 0 is free
for tile 0 and buffer 1 for tile 1 at once. For t >= 2 the loader starts on a buffer only once the fit rescan of
tile t-2 has left it. Rescan and load together take 512 + 1,152 = 1,664 cycles of the 13,312-cycle search that runs
in the other buffer meanwhile.

The search scores the 289 candidates (dy, dx in -8 .. +8) in rounds of ``LANES`` candidates, candidate c = round x
LANES + lane. A round streams the tile's 1,024 live pixels in raster order, one a cycle, and every lane adds the
absolute difference between the live pixel and its own reference pixel into a 26-bit accumulator. The number of
rounds is ceil(289 / LANES):

======== ====== =============
LANES    Rounds Cycles a tile
======== ====== =============
23, 24   13     13,312
25, 26   12     12,288
27, 28   11     11,264
29 to 32 10     10,240
======== ====== =============

At 24 lanes the last round holds candidates 288 to 311, of which only 288 is real. The other 23 lanes are
clock-gated for that round and take no part in the compare. At the end of a tile the lanes' best scores are reduced
to the tile vector and its ambiguity flag (a second candidate with the winning score).

After its search, tile t is read again at its own vector, two pixels a cycle (512 cycles), while tile t+1 is
searched in the other buffer. The fitter accumulates N, Sx, Sy, Sxx and Sxy over every tile of the frame.

Median and solve
~~~~~~~~~~~~~~~~

When the last rescan has ended, the block takes the per-component median of the unambiguous tile vectors, solves the
gain and offset once with a sequential datapath, forms the relative correction against the stored values of the last
completed frame and pulses ``dma_shift_valid`` with the change of the median. We allow about 300 cycles for the
median and the solve together.

Stitch pass
~~~~~~~~~~~

The live stream brings the whole frame and the reference stream the persisted periphery, already moved by the frame
shift. The stitch datapath takes one beat of each together and computes both pixels of the beat in two equal
pipelines. Output beats go to the compositor through ``output_stream``. The frame is complete when its last output
beat has been accepted. Its stored values are written then, and the next frame may start.

Early start of frame
~~~~~~~~~~~~~~~~~~~~

The sequencer counts a frame as in progress from its first accepted beat until its last live stitch beat has been
accepted. A live ``tuser`` that waits at the input in that time abandons the frame. The loader, the search, the
fitter's sums and the input side of the stitch datapath are cleared, while output beats already in the stitch
pipeline drain to the compositor. A ``tuser`` that arrives after the last live stitch beat waits at the input until
the frame has drained and stored its values. The interface specification gives the outcome at the ports.

Cycle budget
~~~~~~~~~~~~

With every stream always ready, a frame takes 1,152 + T x 13,312 + 512 + 300 + H x W / 2 cycles at 24 lanes, plus
small overheads: the configuration snapshot (about 4 ``ring_clk`` cycles, 15 ``clk`` cycles), a few cycles of read
latency at the start of each tile's search, and the depth of the stitch and output pipelines.

================================ ================ ===================
Term                             256 x 256, T = 4 1024 x 1024, T = 16
================================ ================ ===================
first load (window, 1,152 beats) 1,152            1,152
search, 13,312 a tile            53,248           212,992
last rescan                      512              512
median and solve                 300              300
stitch pass, H x W / 2           32,768           524,288
overheads (estimate)             50               110
total                            about 88,000     about 739,400
================================ ================ ===================

The workload (256 x 256, four tiles) thus has about 2,000 cycles of margin against the specification's limit of
90,000. The 1024 x 1024 frame takes 9.9 ms at 75 MHz. The requirement's own estimate of about 754,000 cycles (10.1
ms) leaves some 14,600 cycles for stalls, and either figure is under a third of the 33 ms frame period.

Memories
--------

Every access uses port 0 of a macro. The ``sram_512x32`` wrapper ties port 1 off (``csb1`` high, ``clk1`` and
``addr1`` low), so each macro has one active long edge and one active corner. Double buffering means that a macro is
either written or read in any cycle, never both.

====== ============== ============================= ====================== ==========
Buffer Macro          Holds                         Address                Words used
====== ============== ============================= ====================== ==========
b      tile           32 x 32 live tile             row x 16 + col / 2     512
b      window 0, 1, 2 window row r in macro r mod 3 (r / 3) x 24 + col / 2 384 each
====== ============== ============================= ====================== ==========

A word holds the pixel at an even column in bits 15:0 and the next pixel in bits 31:16, as on the streams.
Interleaving the window rows over three macros lets a search round read the three consecutive window rows that its
candidates can span, and lets the rescan read one row while it prefetches the next from another macro. Each window
macro serves at most one streaming segment (0.5 word a cycle) and one shadow preload (under 0.5 word a cycle).

Read data leave a macro after the falling edge of its clock and are captured by a flip-flop at the pin on the next
rising edge, with no logic between. A read therefore has one cycle of latency.

Units
-----

=================== =========================================================================== ================
Unit                Function                                                                    Cells (estimate)
=================== =========================================================================== ================
``stream_input``    skid buffers on both DMA streams, registered ``tready``                     400
``tile_loader``     beat counting, ``tlast`` checks, words and strobes to the hubs              1,400
``tile_buffer`` x 2 four ``sram_512x32``, capture and write columns, write counters, read stage 2 x 1,200
``sad_array``       ``LANES`` x ``sad_lane``, reference chain, feed select, reduction, median   12,000
``gain_fitter``     input stage, four 16 x 16 products, sums, sequential solver                 8,000
``stitch_datapath`` two ``stitch_pixel`` pipelines, ROI and seam geometry                       7,500
``output_stream``   compositor skid buffer                                                      300
``sequencer``       frame and pass control, early start of frame                                800
``register_ring``   ring node, registers, snapshot and status crossings, counters               3,800
``pass_through``    two 72-bit register stages                                                  250
total                                                                                           36,850
=================== =========================================================================== ================

A lane is about 450 cells, so ``LANES`` moves the total by about 450 a lane. ``LANES`` is held to 23 .. 32 by a
parameter check, since 22 lanes would need 14 rounds and 92,076 cycles for the workload. It is set after the first
synthesis to the value in that range that brings the block nearest 37,000 cells.

Tile buffers. Each macro has its own clock gate and a column of 32 capture flip-flops along its data edge, each
within 100 um of wire of its ``dout0`` pin, with the final drivers of ``addr0``, ``din0``, ``wmask0``, ``csb0`` and
``web0`` at their pins too. The loader sends each buffer its live and reference words with four strobes, and the
write address counters stand at the hub, so the write path needs no address wires. The read stage at the hub turns
the four captured words into one lane feed of 80 bits: the live pixel, one pixel for each of the three streaming
segments and one shadow preload pixel. During a rescan the same wires carry the aligned live word and window word
(64 bits), and the carry word for an odd dx stays at the hub.

SAD array. ``sad_lane`` registers the absolute difference of its two pixels and adds it to its 26-bit accumulator in
the next cycle. Over its rounds it keeps its best score, its candidate and a tie flag, set when a later candidate of
the same lane reaches the same score. Each lane has a clock gate, off while the lane is idle and in a round where
its candidate is 289 or more. The reference chain runs through the lanes in lane order with a shadow copy that is
loaded a row ahead, so a change of live row costs no cycle. The feed select at hub C passes the searched buffer's
feed back along the lanes and the other buffer's feed to the fitter. A compare chain along the lanes ends at the
reduction in channel B, which keeps the lowest score, the lowest candidate among equal scores and the ambiguity
flag. The median unit holds up to sixteen vectors and leaves the ambiguous ones out.

Gain fitter. The input stage, beside hub C, registers two per-pixel enables, one for each pixel of the rescan word.
Each masks its own pixel's operands and adds its own count to N. Both enable pipelines and all 15 bits of N are kept
registers through synthesis, so that the pending ECO, which rewrites these enables, finds them apart. The four
products are the squares of the two reference pixels and the products of each reference pixel with its live pixel.
They take two stages each and feed sums of 15 (N), 31 (Sx, Sy) and 47 bits (Sxx, Sxy). The solver uses one shared
multiplier and a restoring divider for g, o, g_rel and o_rel, detects the degenerate fit against G_MIN, and holds
the stored values g_prev, o_prev and the previous median.

Stitch datapath. Each ``stitch_pixel`` computes eq, pred, blend and the seam ramp with four products (the live pixel
by DOSE_GAIN, the persisted pixel by g_rel, ALPHA by the difference and the ramp by the distance), each in two
stages, about ten stages in all. The geometry part counts columns and rows and gives each pixel its distance from
the region of interest. The datapath's clock is gated off during the tile pass.

Register ring. The ring side (the node, the registers and their holding registers) sits in the west margin's north
half and the core side (the snapshot copy, the status holding registers and the counters) in channel A's north half.
The ring node passes every word in three ``ring_clk`` cycles. The configuration and status crossings follow two
rules. The data cross from a holding register that the sender loads when it sees the request and that no reset
clears, and a ring write during a handshake changes the live register only. The requester's acknowledge synchronizer
resets to 1, a request is raised only once the synchronized acknowledge reads 0, and the receiver loads on the
rising edge of the synchronized acknowledge only.

Pass-through. Two stages of 72 flip-flops on ``clk``, with no reset and no enable, are in scan like every other
flip-flop. The first stage stands within 200 um of the ``pt_in`` pins and the second within 200 um of the ``pt_out``
pins.

Every kit cell is behind a wrapper:

=============== ======================================================================= ===== ==========
Wrapper         Function                                                                Count Cells each
=============== ======================================================================= ===== ==========
``sram_512x32`` port 0 of the SRAM macro, port 1 tied off                               8     3
``clock_gate``  the kit's scan-enabled clock-gating cell, test enable from ``scan_en``  33    1
``sync_2ff``    two-flop synchronizer with a reset value                                4     2
``reset_sync``  asynchronous assertion, release on the clock, bypassed by ``test_mode`` 2     3
=============== ======================================================================= ===== ==========

The clock gates are one for each macro with its capture and write flip-flops, one for each of the 24 lanes and one
for the stitch datapath. The synchronizers carry the request and acknowledge of the two handshakes.

The macros are named by buffer and role: ``u_buffer_<b>/u_tile/u_macro`` and ``u_buffer_<b>/u_window_<n>/u_macro``.
The floorplan script finds them by these names.

Clocks, resets and modes
------------------------

===== ============ ============================== ============================
Clock Port         Functional mode                Shift mode
===== ============ ============================== ============================
core  ``clk``      13.333 ns                      40 ns
ring  ``ring_clk`` 50 ns, asynchronous to ``clk`` 40 ns, in phase with ``clk``
===== ============ ============================== ============================

Uncertainty is 0.40 ns for setup and 0.05 ns for hold on both clocks in both modes, and 5% OCV is applied early and
late. The SRAM has a typical view only and takes a 10% derate. In functional mode ``test_mode`` and ``scan_en`` are
0, and in shift mode both are 1.

``clk`` enters at the south mouth of channel B and climbs the channel to the central channel, from which the tree
reaches the lanes, the hubs and the units in the channels and margins. The macros' ``clk0`` pins lie at their
control corners, which face the central channel beside hubs A and C, so each macro, its clock gate and its capture
column share one short leaf. ``ring_clk`` enters on the north edge above the west margin and clocks only the ring
side of ``register_ring``.

``rst_n`` and ``ring_rst_n`` assert asynchronously and release through a ``reset_sync`` on their own clock. With
``test_mode`` at 1 both synchronizers pass the pins straight through, so scan controls the resets. The minimum reset
lengths are given in the interface specification. They cover both synchronizers and one round trip of the handshake,
and the reset trees are timed for recovery and removal. Datapath registers that are always loaded before use have no
reset, and the pass-through has none at all.

Scan has eight chains balanced to one flip-flop, stitched by location after the first global placement. Chains 0 to
3 start and end at the south mouth of channel A and chains 4 to 7 at that of channel C. A chain that passes from
``ring_clk`` flip-flops to ``clk`` flip-flops does so through a lockup latch. We expect about 7,000 flip-flops,
about 900 a chain, so a full load takes about 36 us at 25 MHz.

Floorplan
---------

Outline
~~~~~~~

The macros are rotated by 90 degrees, 416.54 um wide and 683.1 um tall, four in a south row and four in a north row,
with the rows flush with the south and north core edges. The columns follow from the macro width and the channels:

=========== ========= =============== ===========================================================
Column      Width, um Core x from, um Reason for the width
=========== ========= =============== ===========================================================
west margin 80        0               DMA pins, ``stream_input``, stitch datapath, ring
c0          416.54    80              macro
channel A   80        496.54          two capture and write columns facing each other, buffer 0
c1          416.54    576.54          macro
channel B   54        993.08          port-1 ties, clock trunk, sequencer, reduction
c2          416.54    1,047.08        macro
channel C   80        1,463.62        two capture and write columns facing each other, buffer 1
c3          416.54    1,543.62        macro
east margin 100       1,960.16        72-bit pass-through run, products and sums, compositor pins
core        2,060.16
=========== ========= =============== ===========================================================

The core is 2,060.16 um wide and 683.1 + 217.2 + 683.1 = 1,583.4 um tall (3.262 mm2). The die adds six sites (2.76
um) on the west and east and one row (2.72 um) on the south and north for the pins and the port-1 tie wires, so it
is 2,065.68 x 1,588.84 um (3.282 mm2, 1.30:1). The macros take 2.276 mm2, 69.8% of the core, which leaves 985,750
um2 for standard cells. Until synthesis we take 11.7 um2 a cell, a sky130hd datapath in which about a fifth of the
cells are scan flip-flops, so 36,850 cells fill 43.7% of that area. The outline is fixed at RTL freeze from the
measured cell area.

Each macro has a placement halo of 8 um. Macros c0 and c2 are rotated so that their port-0 data edge faces east, c1
and c3 so that it faces west, and each macro's port-0 control corner faces the central channel. Buffer 0 is the four
macros around channel A and buffer 1 the four around channel C. Channel B faces only the tied-off port-1 edges.

===== ===== ===== ===== =====
Row   c0    c1    c2    c3
===== ===== ===== ===== =====
north R90   MXR90 R90   MXR90
south MYR90 R270  MYR90 R270
===== ===== ===== ===== =====

In each buffer the tile macro is the south-west one, window 0 the south-east one, window 1 the north-west one and
window 2 the north-east one.

Macro rows and the met5 pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro's supply pins in the kit's LEF are met4 rails 1.74 um wide that run the full length of its short edges,
two of each net:

========= ======================== ===================================================
Net       Rail in the LEF, x in um Rail centre above the turned macro's south edge, um
========= ======================== ===================================================
``vssd1`` 1.36 to 3.10             2.23
``vccd1`` 4.76 to 6.50             5.63
``vccd1`` 676.60 to 678.34         677.47
``vssd1`` 680.00 to 681.74         680.87
========= ======================== ===================================================

The pattern is symmetric about the macro's middle, so the distances hold in every orientation. Turned by 90 degrees,
these rails run east to west under the chip's met5 straps, and met1 to met4 are closed over the macro, so the macro
can only be fed by via4 from a met5 strap that lies along a rail. A via4 cut of 0.8 um needs 0.19 um of met4 and
0.31 um of met5 around it, so the centre of a 1.6 um strap may lie at most (1.74 - 1.18) / 2 + (1.6 - 1.42) / 2 =
0.37 um from the centre of the rail.

The chip gives this block met5 straps that alternate VDD and VSS every 75.03 um, a pair pitch of 150.05 um. The
rails of one net pair lie 680.87 - 5.63 = 675.24 um apart, and 75.03 + 4 x 150.05 = 675.23 um, so a VDD strap on the
rail at 5.63 um puts a VSS strap 0.01 um from the rail at 680.87 um. We therefore place the south row so that its
rail at 5.63 um lies on the first VDD strap, which puts that strap's centre 2.72 + 5.63 = 8.35 um above the die's
south edge. That offset is recorded for the chip in the integration notes.

The north row must land its rails on straps too. It can sit a whole number of pair pitches above the south row (same
rails) or 78.43 um plus a whole number of pitches (its rail at 2.23 um on a VSS strap and its rail at 677.47 um on a
VDD strap). The possible central channels are:

================================= =========================== ===================
North row above the south row, um Rails used in the north row Central channel, um
================================= =========================== ===================
5 x 150.05 = 750.25               same pair                   67.15
78.43 + 5 x 150.05 = 828.68       other pair                  145.58
6 x 150.05 = 900.30               same pair                   217.20
78.43 + 6 x 150.05 = 978.73       other pair                  295.63
================================= =========================== ===================

At 145.58 um the lane row would not fit within the density limit and met3 would have 214 tracks for the 266 long
wires that cross the lane row. At 295.63 um the die would grow by 78 um and the cells would fill only 38% of the
free core. We take six pitches, 900.3 um, which gives the central channel of 217.2 um. The north row's VDD rail then
lies on the seventh VDD strap and its VSS rail on the eleventh VSS strap, 0.01 um off.

Regions and density
~~~~~~~~~~~~~~~~~~~

Units are spread by area over the regions that the floorplan check measures: a strip beside the macros in each half
of every channel and margin, and the central channel cut at the column edges. Density is the estimated cell area
over the region's placeable area, which leaves out the 8 um halos. It is at most 60% in every region and at most 55%
around the fitter's input stage, where the ECO adds 40 to 80 gates and two flip-flops and may move up to 300
instances. Tap cells add about 2% to every region.

========================== ========= ============== ====================================================== ====== ============== =======
Region                     Area, um2 Placeable, um2 Units placed (cells)                                   Cells  Cell area, um2 Density
========================== ========= ============== ====================================================== ====== ============== =======
west margin, south         54,648    49,183         ``stream_input``, stitch (2,000)                       2,400  28,080         57.1%
west margin, north         54,648    49,183         ``register_ring``, ring side                           2,400  28,080         57.1%
central, west margin       17,376    17,248         stitch (800)                                           800    9,360          54.3%
central, c0                90,472    83,808         stitch (4,100)                                         4,100  47,970         57.2%
channel A, south           54,648    43,718         ``tile_loader``, buffer 0 columns, stitch (300)        2,100  24,570         56.2%
channel A, north           54,648    43,718         ring core side (1,400), buffer 0 columns, stitch (300) 2,100  24,570         56.2%
central, channel A (hub A) 17,376    17,120         buffer 0 read stage                                    400    4,680          27.3%
central, c1                90,472    83,808         lanes 0 to 7                                           3,867  45,244         54.0%
channel B, south           36,887    25,958         ``sequencer``                                          800    9,360          36.1%
channel B, north           36,887    25,958         reduction and median                                   300    3,510          13.5%
central, channel B         11,729    11,473         lane 8                                                 483    5,651          49.3%
central, c2                90,472    83,808         lanes 9 to 16                                          3,867  45,244         54.0%
channel C, south           54,648    43,718         buffer 1 columns, solver (1,500)                       1,900  22,230         50.8%
channel C, north           54,648    43,718         buffer 1 columns, solver (1,500)                       1,900  22,230         50.8%
central, channel C (hub C) 17,376    17,120         buffer 1 read stage, feed select                       500    5,850          34.2%
central, c3                90,472    83,808         fitter input stage, lanes 17 to 22                     3,700  43,290         51.7%
east margin, south         68,310    62,845         products, sums, ``pass_through`` (125)                 2,225  26,032         41.4%
east margin, north         68,310    62,845         products, sums, ``pass_through`` (125)                 2,225  26,032         41.4%
central, east margin       21,720    21,592         ``output_stream``, lane 23                             783    9,161          42.4%
total                      985,750   870,630                                                               36,850 431,145        49.5%
========================== ========= ============== ====================================================== ====== ============== =======

A lane needs about 5,650 um2 with its share of the chain, so at 54% a lane takes about 48 um of the central channel
and one macro column's width holds eight. Lanes 0 to 7 sit under c1, lane 8 in the mouth of channel B and lanes 9 to
16 under c2. Past hub C come the fitter's input stage, lanes 17 to 22 under c3 and lane 23 in the east margin's part
of the central channel, so the lanes stay in lane order along one row. The products and sums sit in the east margin
beside them and the solver in channel C. Channel B is kept light because the clock trunk and the port-1 ties run
there.

The west regions are the fullest, at up to 57.2% and about 59% with taps. If placement puts one of them over 60%,
the west margin is the column to widen: 20 um more adds 31,700 um2 and brings the west to about 51%.

Horizontal tracks in the central channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every wire between the west and east halves of the block crosses the central channel, on met3 or met1 (met5 is the
chip's). Across the channel's 217.2 um met3 has 319 tracks at its 0.68 um pitch, 255 at the router's usual 80%, and
met1 has 639 tracks, of which 479 are clear of the supply rails (383 at 80%). Replacing the 128 captured bits of
each hub by a lane feed is what makes the count possible at all. The busiest cut lies between hub A and channel B:

================================================================== ===== ==========
Wires across the cut                                               Count Layer
================================================================== ===== ==========
hub A's lane feed to the feed select at hub C, with its valid      81    met3
searched feed from hub C back along the lanes, with its valid      81    met3
loader to buffer 1: live word, reference word, four strobes        68    met3
stitch output to ``output_stream``: data, valid, user, last, ready 36    met3
long wires                                                         266
reference chain and its shadow, lane to lane                       32    met1
compare chain to the reduction: score, candidate, tie, valid       37    met1
sequencer controls to the lanes, hubs, loader and stitch datapath  28    met1
configuration to the sequencer                                     30    met1
solver results to the ring and the stitch datapath                 72    met1
median and frame shift to the ring and the west pins               23    met1
resets, scan enable, test mode                                     12    met1
other wires                                                        234
a lane's own nets across a cut through it (estimate)               80    met1, met3
================================================================== ===== ==========

The long wires need 266 met3 tracks against 255, which is 83% of the physical tracks. The other 314 wires take 82%
of met1's. The cut between channel B and hub C is lighter by about 40 wires. With the feed select and the fitter's
input stage at hub C, hub A's feed serves both the lanes and the fitter, and no fitter operands cross the lane row.
A select near channel B would add 67 operand wires to the cut east of it. Each further 16 bits in a lane feed would
cost 32 met3 tracks in every cut between the hubs. The first placement's congestion map decides whether the long
wires route as counted. If met3 overflows there, the loader's path narrows to one word a cycle, which saves 32 wires
and adds 512 cycles to the first load (about 88,500 cycles for the workload, still within 90,000).

Pins
~~~~

The DMA streams and ``dma_shift_*`` sit on the west edge of the south half and of the central channel, beside
``stream_input``. The compositor pins sit on the east edge of the central channel, where the stitch output ends. The
ring pins sit on the north edge above the west margin. ``pt_in`` enters on the south edge under the east margin and
``pt_out`` leaves on the north edge above it. ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` enter at the south
mouth of channel B, and the scan ports at the south mouths of channels A and C. Pins are on met3 on the west and
east edges and on met2 on the north and south edges. The integration notes give the order within each interface.

Power grid
----------

Signals use met1 to met4. The grid has:

* met1 rails, 0.48 um wide, along every standard-cell row
* met4 straps, 1.6 um wide with VDD and VSS pairs every 27.14 um, in every channel and margin, stopping at the macro
  halos and never over a macro
* met5 straps on the chip's pattern, which the block draws 1.6 um wide as its supply pins
* via4 along the whole length of one VDD rail and one VSS rail of every macro, where the met5 straps lie on them

The stock platform grid puts met5 straps every 27.2 um with VSS midway between VDD straps. A VDD strap on a macro's
VDD rail then puts the VSS rail 675.24 - 13.6 - 24 x 27.2 = 8.84 um from the nearest VSS strap, far beyond the 0.37
um that via4 allows, and the other pair of rails gives the same. No row position feeds a rotated macro from that
grid, and the chip owns met5 in any case.

A via stack from a rail up to met4 takes the two met3 tracks beside the rail, so a strap that met every rail would
take half of met3 across the central channel. In the central channel the rails therefore reach met4 only in the two
margins and at the mouth of channel B. There four VDD and four VSS straps each take every fourth rail of their net,
which costs one met3 track in sixteen at each strap. The straps of channels A and C pass through the central channel
with no via stacks. Between the margins and channel B the rails carry the current alone, for up to 990 um.

The static IR limit is 3% per rail, 54 mV of 1.80 V at the typical corner, taken from the met5 straps down. For the
estimate we take each SRAM at 5 mW and the logic at about 35 mW (about 7,000 flip-flops at 0.046 pJ a clock cycle,
the clock tree and data switching), with the lane row drawing twice the block's average power per cell area:

============================================================= ==================
Part of the path                                              Drop, estimate
============================================================= ==================
central-channel rails, 990 um between feeds                   8.8 mV
via stacks at channel B's mouth, 270 uA a rail                0.2 mV
channel B's met4 straps up to the met5 straps, 144 um at most 3.8 mV
rails and straps in the vertical channels and margins         under 0.5 mV
via4 rows under the SRAMs, 2.8 mA over about 250 cuts each    under 0.1 mV
worst rail                                                    about 13 mV (0.7%)
============================================================= ==================

Feeding the central channel from the margins alone would give about 35 mV. The block's limit is measured from its
met5 pins down, so the drop along the chip's straps, each of which feeds the four SRAMs of a row, is the chip's
share of the budget.

Timing budgets
--------------

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. What is left inside the block is the period less
the outside delay and the setup uncertainty:

======================================================== ========== =========== ==========
Interface                                                Period, ns Outside, ns Inside, ns
======================================================== ========== =========== ==========
DMA stream inputs                                        13.333     5.3         7.63
``dma_live_tready``, ``dma_ref_tready``, ``dma_shift_*`` 13.333     5.3         7.63
compositor outputs                                       13.333     6.7         6.23
``cmp_tready``                                           13.333     6.7         6.23
``ring_in_*``, ``ring_out_*``                            50         20          29.6
``pt_in``                                                13.333     7.3         5.63
``pt_out``                                               13.333     6.0         6.93
======================================================== ========== =========== ==========

Every port meets a flip-flop within about 100 um of its pin (the skid buffers, the registered ``tready``, the
``dma_shift`` registers, the ring node and the pass-through stages), so each inside path is one flip-flop, a buffer
and a short wire.

SRAM read
~~~~~~~~~

These figures rest on the kit's typical-only view with its 10% derate and are estimates.

=============================================================== =====
Step                                                            ns
=============================================================== =====
falling edge of ``clk0``                                        6.667
``dout0`` after the falling edge at the pin's 27.56 fF limit    0.529
the same with the 10% derate                                    0.582
wire to the capture flip-flop, at most 100 um                   0.02
setup of the scan flip-flop at the slow corner, with the derate 0.49
setup uncertainty                                               0.40
margin at the next rising edge                                  5.17
=============================================================== =====

The margin is wide. The capture flip-flop stands at the pin because of the pin's load limit: 27.56 fF is about 130
um of wire and one flip-flop input. The inputs of port 0 need 0.103 ns of setup (0.113 ns derated) and are driven
from flip-flops at the pins, so those paths take about 1.2 ns of the 12.93 ns available. The kit's view sets a
transition limit of 0.04 ns on ``addr0`` and ``wmask0``. The constraints hold these pins to the view's default of
0.5 ns with a written reason, and the drivers at the pins keep the transition well below it.

Pass-through
~~~~~~~~~~~~

The first stage sits within 200 um of ``pt_in`` and the second within 200 um of ``pt_out``, so the long wire, at
least 1,589 - 2 x 200 = 1,189 um, has the whole middle cycle to itself:

============================ =================== ===== ================
Segment                      Usable time         ns    Needed, estimate
============================ =================== ===== ================
``pt_in`` to the first stage 13.333 - 7.3 - 0.40 5.63  0.9
first stage to second stage  13.333 - 0.40       12.93 2.8
second stage to ``pt_out``   13.333 - 6.0 - 0.40 6.93  1.1
============================ =================== ===== ================

The needs are a driver and the scan flip-flop's setup (0.49 ns), the clock-to-output delay (0.75 ns) with repeaters
along the long wire, and the clock-to-output delay with the output buffer. The stages exist for the latency, which
the neighbouring blocks have already spent, not for speed. The first stage's hold at the fast corner against an
input delay of 0 ns is short, and the router's hold repair pads it.

Multipliers and the lane accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage between scan flip-flops at the slow corner has 13.333 - 0.40 - 0.75 - 0.49 = 11.69 ns of logic and wire. A
full adder takes about 1.21 ns from input to sum there and 1.27 ns with the derate.

=========================================================== ============
Step                                                        ns, estimate
=========================================================== ============
16 x 16 product, partial products and six carry-save levels 8.1
16 x 16 product, 32-bit carry-propagate adder               2.9
both in one stage                                           11.0
26-bit accumulate with the round-start clear                3.8
=========================================================== ============

In one stage a product would leave 0.7 ns for wires and skew, so every multiplier wider than 8 x 8 takes two stages.
The lane's accumulate has its operand registered in the stage before and fits one cycle with room. Its adder must be
a parallel-prefix one, because a ripple carry through 16 full adders and 10 half adders takes about 21 ns at the
slow corner. The timing constraint drives synthesis to it.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The configuration and status data wait in holding registers for the synchronized acknowledge, which arrives at least
one core period after the data settle. The constraints bound both ways to 13.333 ns without clock latency and remove
their hold checks. The raw reset pins are bounded by one period of their own clock for the same reason.

Measured figures
----------------

Measured figures are in runs/: cells by unit after synthesis, the placed density of each region above, the
congestion map of the first placement, and the timing, power and IR figures of each run, each under the name of the
run that made it. Where they differ from the estimates in this plan, the measured figures stand.
