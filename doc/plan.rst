Design plan
===========

``roi_reducer`` is one flat sky130hd block with a 75 MHz core clock, about 37,000 cells and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It finds each frame's shift and brightness against the last full-field
frame from up to sixteen 32 x 32 tiles, and then equalizes the low-dose periphery of the whole frame and blends it
with the persisted periphery. What is seen at the ports and registers, including the arithmetic and its rounding, is
given in the interface specification. This plan gives the design behind it.

The RTL is built with 30 lanes and passes the twelve bench runs. Both revisions have been routed and judged by the
sign-off command on the floorplan of R09, with a die 76 um taller than the requirement's outline (R36 for the base
and R37 for the second revision, release 1.2). Every check passes there except the outline, which stays open. Cell
counts, cycle counts and layout figures below are measured and name the run or bench run that made them, and every
figure that rests on the SRAM's typical-only Liberty view is marked as an estimate.

Frame sequence
--------------

A frame starts when the live beat at the input carries ``tuser``. The sequencer first takes the configuration
snapshot (12 to 16 ``clk`` cycles) and then runs a tile pass and a stitch pass. While no frame is in progress, live
beats without ``tuser`` are accepted and discarded.

Tile pass
~~~~~~~~~

Tile t goes into buffer t mod 2. The loader writes the tile's 512 live beats into the buffer's tile macro and the
1,152 beats of its 48 x 48 window into the three window macros, taking the two streams in parallel. Each buffer
steps through load, full, search, searched, rescan and free, and takes its next tile only when free. Buffer 0 is
free for tile 0 and buffer 1 for tile 1 at once, so tile t+1 loads while tile t is searched, and tile t is rescanned
while tile t+1 is searched.

Search
~~~~~~

The search scores the 289 candidates (dy, dx in -8 .. +8) in rounds of ``LANES`` candidates, candidate c = round x
LANES + lane. In a round every lane adds the absolute difference between each live pixel and its own reference
pixel into a 26-bit accumulator, one pixel a cycle, so a round takes 1,024 cycles. The number of rounds is
ceil(289 / LANES):

======== ====== ================
LANES    Rounds Rounds x 1,024
======== ====== ================
23, 24   13     13,312
25, 26   12     12,288
27, 28   11     11,264
29 to 32 10     10,240
======== ====== ================

``LANES`` is 30 (R01). A search takes rounds x 1,024 + 32 + LANES cycles from ``search_start`` to
``vector_valid``, the last term being the compare chain described below. At 30 lanes the last round holds candidates
270 to 299, of which 19 are real. The other 11 lanes are clock-gated for that round and take no part in the compare,
and a search takes 10 x 1,024 + 32 + 30 = 10,302 cycles. At its end the lanes' best scores are reduced to the tile vector
and its ambiguity flag (a second candidate with the winning score).

A search runs row by row, 32 cycles for each live row and 32 rows a round. The candidates of a round are
consecutive, so its lanes form up to three segments of equal dy: a head from lane 0, a full middle of 17 lanes when
it fits, and a tail that ends at the last lane. Each lane holds its reference pixel in a tap T, and each tap takes
either its right neighbour or one fixed segment feed. A segment's end lane takes one window pixel a cycle from the
feed, and T shifts toward lane 0 within the segment.

Each segment streams 16 words a row from the window macro that holds its row, one read every other cycle, and the
tile macro gives one live word every other cycle. During row r the window macros also preload, for each segment, up
to 9 words of row r + 1 into the lanes' shadow entries S, in the cycles that the streams leave free. During row 31
they preload the next round's segments. T takes S at every change of row and of round, so neither costs a cycle. A
window macro thus serves at most 16 + 9 = 25 reads in a row.

Fit rescan
~~~~~~~~~~

After its search, tile t is read again at its own vector while tile t+1 is searched in the other buffer. The
rescan's addresses come from flip-flops. In the first cycle after ``rescan_start`` it reads only the first window
word of the first row. Then it takes two pixels a cycle for 512 cycles, 16 cycles a row. In each of these cycles it
reads the tile word at row x 16 + col / 2 and, from window macro R mod 3, the window word at (R / 3) x 24 + f + k +
(dx odd), with R = r + 8 + dy, f = (8 + dx) / 2 and k = col / 2. In a row's last cycle it also reads the first word
of the next row from the next macro. For an odd dx a one-word carry register gives the pair its first pixel from the
word before.

Data are used two cycles after their address. The fitter's pipeline has an input stage (the pixels and the enables
``fit_enable_0`` and ``fit_enable_1``), two product stages, a pair-sum stage and the accumulate into N, Sx, Sy, Sxx
and Sxy over every tile of the frame. ``rescan_done`` comes 521 cycles after ``rescan_start``. For t >= 2 the loader
starts on a buffer only once the rescan of tile t-2 has left it, so rescan and load together take 521 + 1,152 =
1,673 cycles of the 10,302-cycle search that runs in the other buffer meanwhile.

Median and solve
~~~~~~~~~~~~~~~~

The median unit takes the per-component median of the unambiguous tile vectors in a serial sweep of about 274
cycles. It runs during the last rescan and adds no cycles. When the last rescan has ended the solver computes g, o,
g_rel and o_rel with one shared 64-bit adder, which does both the shift-and-add multiplies and the restoring
divisions. It takes 189 cycles from ``solve_start`` to ``solve_done``, 99 when the fit is degenerate by N, den or num
and 154 when g < G_MIN. The sequencer then pulses ``dma_shift_valid`` with the change of the median.

Stitch pass
~~~~~~~~~~~

The live stream brings the whole frame and the reference stream the persisted periphery, already moved by the frame
shift. The stitch datapath takes one beat of each together, one beat a cycle, and computes both pixels of the beat
in two equal pipelines, 11 cycles from accepting a beat to ``out_valid``. A stall stops the datapath's clock gate.
Inside the region of interest the gain is forced to 1.0 and the seam weight to 0, so the same pipeline returns the
live pixel. Output beats go to the compositor through ``output_stream``. When the last live stitch beat has been
accepted the sequencer waits for the output to drain, then commits the frame: its stored values are written and it
is counted, and the next frame may start.

Both input skid buffers have a hold input that keeps their registered ``tready`` low. A beat counts as accepted once
it enters the buffer, so the loader holds the live buffer against a ``tuser`` beat before its snapshot, a stitch beat
before the shift pulse and any beat after the frame's last one. The reference buffer is held outside a frame, and
from the acceptance of the frame's last stitch-pass reference beat until the next frame starts, so that a core reset
between frames never clears a beat of the next one. The loader finds that beat from the stitch pairs still to take
and the beats already in the buffer.

Early start of frame
~~~~~~~~~~~~~~~~~~~~

The sequencer counts a frame as in progress from its first accepted beat until its last live stitch beat has been
accepted. A live ``tuser`` that waits at the input in that time abandons the frame, and the loader stops taking the
frame's beats. The search, rescan, median and solve have no abort, so a running one ends first, and stitch beats
already accepted drain to the compositor. Only then does the next frame take its snapshot, and its start clears the
loader, the vector store and the fitter's sums. An early start during a search can therefore wait for up to one
search. A ``tuser`` that arrives after the last live stitch beat waits at the input until the frame has drained and
stored its values. The interface specification gives the outcome at the ports.

Cycle budget
~~~~~~~~~~~~

With every stream always ready, the steps below follow one another. The loads after the first and every rescan but
the last overlap a search, and the median overlaps the last rescan.

================================ ================ ===================
Term                             256 x 256, T = 4 1024 x 1024, T = 16
================================ ================ ===================
snapshot, at most                16               16
first load (window, 1,152 beats) 1,152            1,152
search, 10,302 a tile            41,208           164,832
last rescan                      521              521
solve                            189              189
stitch pass, H x W / 2           32,768           524,288
stitch pipeline                  11               11
sum                              75,865           691,009
measured                         75,892           691,056
================================ ================ ===================

The measured figures are the ``frame_cycles`` of bench run test=workload and of the tests/frame_1024 check. The
other 27 and 47 cycles go to the hand-offs between the steps. The workload thus has 14,108 cycles of margin against
the specification's limit of 90,000. The 1024 x 1024 frame takes 9.2 ms at 75 MHz, under a third of the 33 ms frame
period.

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
Interleaving the window rows over three macros lets a search round stream the three consecutive window rows that its
segments span, one from each macro, and lets the rescan read one row while it takes the next row's first word from
another macro.

Read data leave a macro after the falling edge of its clock and are captured by a flip-flop at the pin on the next
rising edge, with no logic between. A read therefore has one cycle of latency.

Units
-----

=================== ============================================================================== ===========
Unit                Function                                                                       Cells (R01)
=================== ============================================================================== ===========
``stream_input``    skid buffers on both DMA streams, registered ``tready`` with a hold input      376
``tile_loader``     beat counting, ``tlast`` checks, port admission, words and addresses       668
``tile_buffer`` x 2 four ``sram_512x32``, capture columns, clock gates, search read stage           845, 843
``sad_array``       ``LANES`` x ``sad_lane``, taps and shadow, schedule, reduction, median         17,915
``gain_fitter``     rescan addresses, input stage, four 16 x 16 products, sums, sequential solver  7,257
``stitch_datapath`` two ``stitch_pixel`` pipelines, ROI and seam geometry                          6,387
``output_stream``   compositor skid buffer                                                         218
``sequencer``       frame and buffer states, early start of frame, frame counters                  651
``register_ring``   ring node, registers, snapshot and status handshakes                           1,481
``pass_through``    two 72-bit register stages                                                     144
top level           reset synchronizers and glue                                                   316
total                                                                                              37,101
=================== ============================================================================== ===========

A lane adds about 500 cells. ``LANES`` was set after the first synthesis to the value in 23 .. 32 that brings the
block nearest 37,000 cells (R01). A parameter check holds it to that range, since 22 lanes would need 14 rounds and
92,076 cycles for the workload. The check stops synthesis and the Verilator build at 22 and 33 lanes, which a unit
test showed and runs/ does not record. The flow's own synthesis of the same RTL gives 38,266 cells (R02).

Tile buffers. Each macro has its own clock gate and a column of 32 capture flip-flops along its data edge, each
within 100 um of wire of its ``dout0`` pin, with the final drivers of ``addr0``, ``din0``, ``wmask0``, ``csb0`` and
``web0`` at their pins too. The loader sends both buffers its live and reference words with their write addresses
and four strobes. The read stage at the hub turns the captured words into a lane feed of 112 bits: the live pixel,
and one stream pixel and one preload pixel for each of the three segments. The SAD array selects the searched
buffer's feed. The fitter takes the captured words of both buffers, 128 bits each, and selects the rescanned
buffer's words itself.

SAD array. ``sad_lane`` registers the absolute difference of its two pixels and adds it to its 26-bit accumulator in the
next cycle. Over its rounds it keeps its best score, its round and a tie flag, set when a later candidate of the same
lane reaches the same score. Each lane has a clock gate, off while the lane is idle and in a round where its candidate
is 289 or more. Each lane's shadow entry has its own gate, open only when the entry shifts, so the entry needs no hold
multiplexer. After the last round each lane's best score, round and tie flag move one lane a cycle toward lane 0 through
the lanes' own best registers, and one compare stage at lane 0 keeps the lowest score, the lowest candidate among
equal scores and the ambiguity flag. Every wire of the reduction thus runs between neighbouring lanes. The first
build read the lanes through a 30-way select of 31 bits across the whole row instead (R05, R08). The median unit holds up to sixteen vectors
in a store with its own clock gate and leaves the ambiguous ones out.

Gain fitter. The input stage registers the two pixel pairs of each rescan cycle and two per-pixel enables. Each enable
masks its own pixel's operands and adds its own count to N. Both enable pipelines and all 15 bits of N are kept
registers through synthesis, so that the pending ECO, which rewrites these enables, finds them apart. The four products
are the squares of the two reference pixels and the products of each reference pixel with its live pixel. They take two
stages each and feed sums of 15 (N), 31 (Sx, Sy) and 47 bits (Sxx, Sxy). The solver detects the degenerate fit against
G_MIN and holds the stored values g_prev and o_prev. The sequencer holds the previous median. The fitter's pipeline, its
sums and the solver each have a clock gate.

Stitch datapath. Each ``stitch_pixel`` computes eq, pred, blend and the seam ramp with four products (the live pixel
by DOSE_GAIN, the persisted pixel by g_rel, ALPHA by the difference and the ramp by the distance), each in two
stages. The geometry part counts columns and rows and gives each pixel its distance from the region of interest. The
datapath's clock gate is closed during the tile pass and in every stall.

Register ring. The ring side (the node, the registers and their holding registers) sits in the west margin's north
half and the core side (the snapshot copy and the status holding registers) in channel A's north half. The ring node
passes every word in three ``ring_clk`` cycles. The configuration and status crossings follow two rules. The data
cross from a holding register that the sender loads when it sees the request and that no reset clears, and a ring
write during a handshake changes the live register only. The requester's acknowledge synchronizer resets to 1, a new
request waits for two low samples of the acknowledge, and the receiver loads on the rising edge of the synchronized
acknowledge only. The status transfer repeats every 7 to 8 ``ring_clk`` cycles, so a core value reaches the ring
registers within about 10 ``ring_clk`` cycles.

Pass-through. Two stages of 72 flip-flops on ``clk``, with no reset and no enable, are in scan like every other
flip-flop. The first stage stands within 200 um of the ``pt_in`` pins and the second within 200 um of the ``pt_out``
pins.

Every kit cell is behind a wrapper:

====================== ======================================================================= ===== ==========
Wrapper                Function                                                                Count Cells each
====================== ======================================================================= ===== ==========
``sram_512x32``        port 0 of the SRAM macro, port 1 tied off                               8     3
``clock_gate``         the kit's scan-enabled clock-gating cell, test enable from ``scan_en``  76    1
``sync_2ff``           two-flop synchronizer with a reset value                                4     2
``reset_sync``         asynchronous assertion, release on the clock, bypassed by ``test_mode`` 2     3
``identification_bit`` one bit of ``ID`` from its own tie cell, which a metal change can flip  32    1
====================== ======================================================================= ===== ==========

The clock gates are one for each macro with its capture flip-flops, one for each of the 30 lanes and one for each
lane's shadow entry, one for the tap array, one for each buffer's read stage, one for the vector store, three in the
fitter (its pipeline, its sums and the solver) and one for the stitch datapath. Every gate is open while its reset
is asserted, so that registers behind a closed gate still see clock edges during a reset. The synchronizers carry
the request and acknowledge of the two handshakes.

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
side of ``register_ring``. In shift mode the two clocks run in phase, so the ring tree must reach its registers when
the core tree reaches its own, or shift paths from ``ring_clk`` to ``clk`` registers miss hold. The ring tree's root
therefore has delay cells, chosen by the flow, that bring its mean arrival to the core tree's (3.044 ns against
3.055 ns at the slow corner in R04).

``rst_n`` and ``ring_rst_n`` assert asynchronously and release through a ``reset_sync`` on their own clock. With
``test_mode`` at 1 both synchronizers pass the pins straight through, so scan controls the resets. The minimum reset
lengths are given in the interface specification. They cover both synchronizers and one round trip of the handshake,
which bench run test=reset_both shows at the minimum lengths, and the reset trees are timed for recovery and removal.
Datapath registers that are always loaded before use have no reset, and the pass-through has none at all.

Scan has eight chains balanced to one flip-flop, stitched by location after the first global placement. Chains 0 to
3 start and end at the south mouth of channel A and chains 4 to 7 at that of channel C. A chain that passes from
``ring_clk`` flip-flops to ``clk`` flip-flops does so through a lockup latch. In R02 the 8,555 flip-flops form chains
of 1,069 or 1,070 with three lockup latches, so a full load takes 1,070 cycles, 42.8 us at 25 MHz.

Floorplan
---------

Outline
~~~~~~~

The macros are rotated by 90 degrees, 416.54 um wide and 683.1 um tall, four in a south row and four in a north row.
The columns follow from the macro width and the channels:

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
east margin 99.72     1,960.16        72-bit pass-through run, products and sums, compositor pins
core        2,059.88
=========== ========= =============== ===========================================================

The core is a whole number of sites wide, which leaves the east margin 0.28 um short of 100 um. It is 611 rows,
1,661.92 um, tall: the 683.1 + 295.63 + 683.1 = 1,661.83 um of the macro rows and the central channel rounded up to
whole rows. The south row is flush with the core's south edge and the north row ends 0.09 um below its north edge.
The die adds 2.76 um on the west, 3.04 um on the east and one row (2.72 um) on the south and north for the pins and
the port-1 tie wires, so it is 2,065.68 x 1,667.36 um (3.444 mm2, 1.24:1). The macros take 2.276 mm2, 66.5% of the
core, which leaves 1,147,048 um2 outside them. With every flip-flop taken as its scan twin the flow's synthesis fills
38.5% of it at the start (R09), against the requirement's 44%. The first floorplan, with a central channel of
217.2 um, a die of 2,065.68 x 1,591.20 um and 44.2% at the start (R02), did not route (R05, R06, R08).

Each macro has a keep-out of 5 um. Macros c0 and c2 are rotated so that their port-0 data edge faces east, c1 and c3
so that it faces west, and each macro's port-0 control corner faces the central channel. Buffer 0 is the four macros
around channel A and buffer 1 the four around channel C. Channel B faces only the tied-off port-1 edges.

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

At 145.58 um the lane row would not fit within the density limit and met3 would have 214 tracks across the channel
instead of 319. We first took six pitches, 900.3 um, which gives a central channel of 217.2 um, but global routing
of that floorplan lacked 40,000 to 62,000 tracks at the mouths of the channels and margins (R05, R08). The design
therefore takes 978.73 um, the other pair, for a central channel of 295.63 um (R09). The die grows by 76 um and the
cells fill 38.5% of the core outside the macros at the start. The north row's VSS rail at 2.23 um then lies on a VSS
strap and its VDD rail at 677.47 um on a VDD strap.

Regions and density
~~~~~~~~~~~~~~~~~~~

Units are spread by area over the regions that the floorplan check measures: a strip beside the macros in each half
of every channel and margin, and the central channel cut at the column edges. Density is the cell area over the
region's rows. It must be at most 60% in every region and at most 55% around the fitter's input stage, where the
ECO adds 40 to 80 gates and two flip-flops and may move up to 300 instances. Tap cells add about 2% to every region.

The table places the units in lane order, with the rows of R02's floorplan and the cell area of each unit from R02's
synthesized netlist. Every flip-flop counts as its scan twin, and the unnamed cells of the SAD array and the fitter
go with the part that they connect to. A lane with its share of the tap decode and the lane select takes 5,617 um2.

========================== ============== ====================================================== ============== =======
Region                     Placeable, um2 Units                                                  Cell area, um2 Density
========================== ============== ====================================================== ============== =======
west margin, south         51,219         ``stream_input``, stitch                               26,540         51.8%
west margin, north         51,396         ``register_ring``, ring side                           17,091         33.3%
central, west margin       17,323         stitch                                                 8,976          51.8%
central, c0                86,107         stitch                                                 44,617         51.8%
channel A, south           47,448         ``tile_loader``, buffer 0 columns                      11,565         24.4%
channel A, north           47,612         ring core side, buffer 0 columns                       9,525          20.0%
central, channel A (hub A) 17,266         buffer 0 read stage                                    9,071          52.5%
central, c1                86,107         feed select, lanes 0 to 7                              45,106         52.4%
channel B, south           29,851         ``sequencer``                                          8,976          30.1%
channel B, north           29,955         reduction and median                                   13,430         44.8%
central, channel B         11,621         lane 8                                                 5,627          48.4%
central, c2                86,107         lanes 9 to 16                                          45,027         52.3%
channel C, south           47,448         buffer 1 columns, search schedule                      20,152         42.5%
channel C, north           47,612         buffer 1 columns, solver                               26,295         55.2%
central, channel C (hub C) 17,266         buffer 1 read stage                                    9,067          52.5%
central, c3                86,107         fitter input stage, lanes 17 to 22                     42,281         49.1%
east margin, south         64,416         products, first ``pass_through`` stage, lanes 24 to 26 51,777         80.4%
east margin, north         64,639         sums, second ``pass_through`` stage, lanes 27 to 29    32,576         50.4%
central, east margin       21,602         ``output_stream``, lane 23                             8,419          39.0%
total                      911,102                                                               436,120        47.9%
========================== ============== ====================================================== ============== =======

The top level's 1,892 um2 of glue joins no unit and is left out. Lanes 0 to 7 sit under c1, lane 8 in the mouth of
channel B and lanes 9 to 16 under c2. Past hub C come the fitter's input stage and lanes 17 to 22 under c3, and
lane 23 in the east margin's part of the central channel. Channel B is kept light because the clock trunk and the
port-1 ties run there.

At 30 lanes the lane row no longer fits the central channel. East of hub A the channel has 308,810 um2 of rows for
189,614 um2 of lanes, hub C's read stage, the fitter's input stage and the output stream, 61.4%, so lanes 24 to 29
spill into the east margin, whose south strip then reaches 80%. R03 fenced every unit into its place and measured
the lane row at 60.5% before any repair buffer. That placement also missed setup and raised the routing demand.

The flow therefore fences only the two pass-through stages, at the ends of the east margin, and ``output_stream``,
at the east end of the central channel. Partial placement blockages hold every region that the check measures, at
57% in the margins and the central channel since the spares of release 1.2 (58% before), and the placer places the other units. It puts the
fitter's input stage in central c1 near hub A, where the captured words of both buffers meet it, and not beside hub
C. The rows within 60 um of the two enable registers, which the check now holds to 55%, come to 53.8% (R03).

Horizontal tracks in the central channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every wire between the west and east halves of the block crosses the central channel on met1 or met3 (met5 is the
chip's), and every net between the central channel and a channel or margin takes a vertical met2 or met4 track in
that channel's mouth. ``make wire-budget`` counts both from the synthesized netlist with ``flow/wire_budget.py``:

* regions: the central channel cut at the column edges (west margin part, c0, hub A, c1, channel B part, c2, hub
  C, c3, east margin part) and the south and north halves of every channel and margin
* cuts: the central channel's vertical cuts at the column edges and the south and north mouths of every channel
  and margin. Two groups of mouths follow the edges that the router named at the outline (R10, R12, R17): the
  south row from channel A to the east margin and the north mouths of channel C and the east margin
* cells: the map of units (``flow/unit_map.json``) gives each instance a unit by its name and each unit a region
  for each floorplan. Units follow the RTL: lanes with their taps, the feed select, reduction, vector and median,
  each macro's capture column and its address and write drivers, each buffer's read stage, the loader, the
  fitter's input stage, products, sums and solver, the stitch pixels' stages and geometry, the sequencer, both
  sides of the register ring and the pass-through stages. Unnamed cells follow their neighbours' unit
* SRAM pins: port 0's data edge lies in the channel that it faces, its control corner in the central channel
  above or below its column. Ports lie where the pin plan ``flow/pin_plan.def`` puts them
* nets: each net is routed as a tree of shortest paths over the regions of its pins, and counts once at every cut
  that the tree crosses. Tie nets are left out and clock nets counted apart
* tracks: met1 and met3 over the channel's height for a central cut, met2 and met4 over the channel's width for a
  mouth, from the technology LEF's pitches. The met1 rails take 2 met1 tracks each, a met4 strap's via stacks 2
  met3 tracks at every other rail (a strap crosses the channel every 54.28 um), and the two straps of
  every channel and margin 4 or 5 met2 and 2 or 3 met4 tracks each. The rest is multiplied by the router's layer
  adjustment in ``flow/route_setup.tcl``
* budget: 75% of the adjusted tracks (``--budget``). A cut over its budget is reported, and fails only with
  ``--enforce``

The release map follows where the placer put each unit in R20's routed layout: ``--placed-def`` counts each unit's
cells by region, and each unit takes the region that holds most of them. The outline map places the units as the
table under Regions and density does, with the fitter's input stage in central c1 where the placer puts it.

.. include:: tables/wire_budget_release.rst

.. include:: tables/wire_budget_outline.rst

We compared the counts with what the router reported. ``--placed-def`` also counts the nets whose routed wires on
met1 to met4 cross each cut of R20's DEF:

================================== ============ ============ =============================================
Cut or edge                        Model        Router       Router's figure
================================== ============ ============ =============================================
central channel, eight cuts        340 to 776   332 to 603   routed nets, R20's DEF
channel A, south mouth             132          278          routed nets, R20's DEF, with repair buffers
channel A, south mouth             132          95           R18, cells of the netlist and SRAM pins only
channel C, north mouth             100          203          routed nets, R20's DEF
east margin, south and north mouth 417, 399     266, 301     routed nets, R20's DEF
south row, A to east margin        1,455 / 708  1,154 / 806  R10, outline, nets / tracks
north mouths of C and east margin  720 / 413    555 / 415    R12, outline with other columns and RTL
south row, A to east margin        668 / 708    978 / 682    R17, die 1,978.74 um wide (model: release)
================================== ============ ============ =============================================

The model counts low at the buffers' mouths and high where a unit spreads over two regions:

* the flow's repair buffers are not in the netlist, and in R18 they carried 115 of the 217 nets across channel A's
  south mouth. The capture columns' mouths therefore count half of what was routed
* a unit takes one region, so the share that the placer put beside it is missed (lanes 0 to 4 in the east
  margin have 12% to 19% of their cells in central c3), and the east margin's mouths count more than was routed
* the routed layout holds more nets than the adjusted tracks: detailed routing packed met4 at 0.615 um in channel A's
  south mouth, against the 0.92 um track pitch, and R20's global route reported an overflow of 5,663 tracks on 2,855
  gcell edges with only 3 edges short of tracks, and routed. A use above 100% therefore does not by itself stop the
  flow, and the tracks before adjustment are the harder limit
* R10, R12 and R17 placed units by the placer's own choice, at other column widths (R12, R17) or other RTL (R12),
  so their figures bound the outline's counts without matching them

At the outline every cut is over its budget and all but channel B's north mouth over its adjusted tracks. The
channel mouths carry what the plan's table puts in the channels: the ring's two sides across channel A's north
mouth, the solver in channel C's north half away from the sums in the east margin, and lanes and products in the
east margin.

At the outline global routing has not closed. The first builds lacked 40,000 to 62,000 tracks (R05, R08), and
seven later layouts each lacked between 8,950 and 31,271: central-channel rails fed from the channels (R10), a wide
channel B holding the fitter (R11), the rescan words on the lane feed and a one-word loader (R12), a die of the
outline's area at the release floorplan's height (R17), the four RTL cuts of R25 and R26 with R12's columns (R27),
and the units fenced by the budget's map (R28, R29). The best, R27, lacks 8,950 tracks with 101 gcell edges short,
at the cut into the north-east corner and under c2. The budget above gives the reason. The lane row, with its chain,
feeds and selects, fills the 217.2 um central channel to its density limit by itself, so the other units and the
overflow of the lanes go to the channels and margins, and their wires cross the mouths. Each fence that took load
off one cut put it on another, and packing the lanes denser (R28) cost more in their own wires than it saved in
crossings. The RTL cuts therefore stay out of the frozen RTL, kept as patches beside their records, and the die
keeps the 295.63 um central channel.

On the release floorplan channels A and C are fenced with no cells at global placement, so that they hold the
capture flip-flops and the repairs alone (R22). Global routing then leaves no gcell edge short of tracks, where
R15 and R20 started detailed routing with 2 or 3.

The same budget with every cell where R36's routed layout puts it sets the model's nets beside the nets that the
routed wires carry across each cut (``make wire-budget-routed``). Fifteen of the eighteen single cuts are over the
75% budget in the model, and the layout routes with no gcell edge short, so the budget is stricter than the router.
The north mouths of channels B and C carry more routed nets than the model counts, the repairs' nets among them, and
the margins' mouths fewer:

.. include:: tables/wire_budget_routed.rst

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
* met4 straps, 1.6 um wide with VDD and VSS pairs every 108.56 um, in every channel and margin and across the central
  channel, stopping at the macros' keep-outs and never over a macro. The first grid had a pair every 27.14 um, whose
  via stacks closed met2 and met3 tracks at every rail (R06)
* met5 straps on the chip's pattern, which the block draws 1.6 um wide as its supply pins
* via4 along the whole length of one VDD rail and one VSS rail of every macro, where the met5 straps lie on them
* two via4 cuts at each crossing of a margin's met4 strap with a met5 strap, next to the points where the chip feeds
  the met5 straps, and one cut at every other crossing. With one cut, the east margin's crossing with the VSS strap
  across the central channel carried 2.62 mA against the technology LEF's 2.49 mA a cut (R19)

The stock platform grid puts met5 straps every 27.2 um with VSS midway between VDD straps. A VDD strap on a macro's
VDD rail then puts the VSS rail 675.24 - 13.6 - 24 x 27.2 = 8.84 um from the nearest VSS strap, far beyond the 0.37
um that via4 allows, and the other pair of rails gives the same. No row position feeds a rotated macro from that
grid, and the chip owns met5 in any case.

A via stack from a rail up to met4 takes the two met3 tracks beside the rail, so a strap that met every rail would
take half of met3 across the central channel where it stands. The plan therefore had the central channel's rails
reach met4 only in the two margins and at the mouth of channel B. The grid as built connects every rail to every
met4 strap that crosses it, in the central channel too, where R02's floorplan has 5,841 via stacks on 151 straps.
At the 44% outline, taking away the 31 straps that cross the central channel over the macro columns freed 1,487
gcell tracks of the 20,210 that global routing lacked (R10).

The static IR limit is 3% per rail, 54 mV of 1.80 V at the typical corner, shared with the chip (see below). For the
planned grid we estimated the drop with each SRAM at 5 mW and the logic at about 35 mW (about 7,000 flip-flops at
0.046 pJ a clock cycle, the clock tree and data switching), with the lane row drawing twice the block's average
power per cell area:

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

The first grid fed the central channel's rails every 27.14 um, which removes most of the first term, while the
8,555 flip-flops of R02 raise the logic's current by about a fifth.

The chip feeds its met5 straps from outside the block, so the drop along them inside the outline is part of the
block's share. Sign-off takes the two ends of every strap, at the block's west and east edges, as the only supplies.
The script signoff/power_sources.py writes these points from the final DEF for the ``[power]`` table. We estimated
the drop for R09's layout at the power that sign-off measured on it, 82.2 mW. Each SRAM draws 5.6 mW there, its
Liberty power and the 5 mW that the limits add, and the logic draws 37.5 mW.

===================================================================== ===============
Quantity                                                              Value
===================================================================== ===============
met5 strap, 1.6 um wide, 2,058.28 um between its feed points           36.7 ohm
met4 strap, 1.6 um wide, between two straps of one net (150.05 um)     4.4 ohm
central channel's full-width met1 rails of one net (53 VDD, 52 VSS)    0.005 ohm/um
one SRAM at 1.80 V                                                     3.1 mA
the four SRAMs of a macro row, on one strap                            12.4 mA
logic, on each net                                                     20.8 mA
===================================================================== ===============

A macro-row strap fed from both ends, with its four SRAMs and nothing else on it, would drop 60.5 mV (3.4%) at its
middle. The met4 straps of the margins and channels, one of each net in each, join it to the other straps of its
net over the macro row, and the central channel's met4 straps join the straps over the channel. We solved a
resistor network of the met5 straps, the met4 straps between their crossings and the central channel's met1 rails,
with each cell's current shared between its nearest nodes. The central channel's VSS met4 straps end at its
outermost rows and meet only the VSS strap at 833.63 um. Without the rails the estimate for VSS is therefore far
higher, since the rails carry much of the channel's current sideways to the full-height straps in the margins and
in channel B. Together the rails of one net conduct 3.6 times as well as a met5 strap.

============================================== ======== ========
Estimate or measurement                        VDD, mV  VSS, mV
============================================== ======== ========
macro-row strap alone, SRAM current only       60.5     60.5
network of met5 and met4 straps                28.6     38.1
network with the central channel's met1 rails  28.3     24.2
sign-off on R09's layout                       25.2     23.3
============================================== ======== ========

Sign-off's power and ir checks on R09's layout, with the strap ends as sources, measured 1.40% on VDD and 1.29% on
VSS against the limit of 3%. Both worst nodes are the pins of ``u_buffer_1/u_tile/u_macro``, the south macro of
column c2, whose rails lie near the middle of the macro-row straps. The worst standard cells lie in channel B beside
the same straps, at 22.3 mV on VDD and 19.9 mV on VSS. The estimate leaves out the via stacks and the SRAMs' own met4
rails, which lie under the macro-row straps along 407 um of each macro and carry part of their current.

The block's met4 can only share the current out more evenly. Even shared evenly over the twelve VDD straps, 3.8 mA a
strap would still drop about 17 mV, so the strap width and the feeds at the edges set most of the block's share.
Met4 straps in the macros' keep-outs, tied to the ends of each macro's connected rails, would lower the estimate by
about 6 mV on VDD and 3.5 mV on VSS. We did not build them, since the drop is within its limit and one such strap
would run along each SRAM's pin edge.

Sign-off does not judge current density. The technology LEF allows 2.49 mA through one via4 cut (average, at 90 C),
and a crossing of a 1.6 um met4 strap with a met5 strap has room for one cut only. In the same run the cut that
joins the east margin's VSS strap (x 2,011.12 um) to the VSS strap at 833.63 um carries 2.62 mA, and its twin in the
west margin (x 57.04 um) 2.37 mA. Every other via4 cut carries less than 2.0 mA.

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

Spare cells and metal-only changes
----------------------------------

The second revision waits on the clinical partner's approval, which comes after the base's masks are made. It is
therefore built as a metal-only change: both revisions share every base layer, and only metal and via layers
differ. The base carries the cells that the change needs as spares, and the ``ID`` value is drawn in metal. Release
1.1 built the second revision as a placed ECO instead, with 140 new cells, 20 removed and 2 moved (R31).

Identification
~~~~~~~~~~~~~~

Each bit of ``ID`` comes from its own ``sky130_fd_sc_hd__conb_1`` tie cell behind the ``identification_bit``
wrapper. The bit's net is drawn from the cell's high output for a 1 and from its low output for a 0, and the other
output stays unconnected beside it. Synthesis keeps the cells as instances and cannot fold the value into the ring's
read select (in R31 a folded ``ID`` cost two copied cones of 33 and 11 gates). The floorplan step holds the 32 cells
and their nets before the flow's tie repair, which would otherwise replace each by a new cell at its load, and
checks that every cell still drives its bit from one output. A metal change flips a bit by moving its net to the
other output of the same cell. ``ID`` is a parameter of ``roi_reducer``. In release 1.5 the base reads 0x524F4905
and the second revision 0x524F4906, so bits 0 and 1 flip, and the derivative has values of its own (Derivative
with one tile buffer, Identification). Earlier masks read 0x524F4901 for the base (releases 1.0 to 1.4) and
0x524F4902 (1.0 to 1.3) or 0x524F4904 (1.4) for the second revision, so every release with new masks reads new
values.

The spare set
~~~~~~~~~~~~~

The set is derived from the change. Synthesis of the patched RTL maps the two new accumulate enables to the cones
below, which end at the data inputs of the input stage's pixel registers, since those nets exist in the base. R31's
placed ECO copied cones of 23 and 28 gates for the same enables and then needed 45 ``buf_2`` repairs, so the island
holds more buffers than that. The cones that the stage maps are synthesized from the island's own gate kinds, so
that every gate has a spare of its kind, and the patch keeps the four pixel words as nets of their own, so that the
cones start at the pixel registers' data nets. Without the kept words synthesis merged the range checks into the
reference word's multiplexer, and the change took 125 gates, 45 of them inverters (R68). In release 1.5 the
base's change takes 56 gates and the derivative's 44 (R72, R73).

=============== ================ =================== ===========================================
Cell            Base, derivative Fitter island       Reason
=============== ================ =================== ===========================================
``nand4_1``     13, 16           40                  more than twice the change
``nor4_1``      2, 4             28                  earlier cones (release 1.4: 10)
``or4_1``       17, 20           24                  the derivative's change, with some margin
``and3_1``      5, 0             6                   the base's change
``nand2_1``     5, 0             6                   the base's change
``nor2_1``      6, 0             8                   the base's change
``nand3_1``     0, 2             4                   twice the change
``nor3_1``      1, 2             4                   twice the change
``or3_1``       1, 0             4                   at least four
``a21oi_1``     2, 0             4                   twice the change
``inv_1``       2, 0             4                   twice the change
``and2_1``      1, 0             4                   at least four
``o21ai_0``     1, 0             4                   at least four
six others      0                4 each              kinds of earlier cones: ``nor3b_1``,
                                                     ``a311oi_1``, ``a22o_1``, ``a22oi_1``,
                                                     ``and4_1`` and ``mux2_1``
``buf_2``       0                48                  R31's 45 repairs
``buf_4``       0                16                  repairs of longer nets
``sdfrtp_1``    0                4                   two new flip-flops in the requirements' estimate
``diode_2``     0                32                  antenna repair without new cells, for the
                                                     router's bridges and the diode round
=============== ================ =================== ===========================================

The island holds 264 cells and 57 tie cells. An island with room for R68's 125 gates, about 90 cells more, left
global routing 72 gcell edges short at channel B's south mouth beside the enables (R71).

Spares serve no function of either revision until a change uses them. They are the base's repair capacity for
changes on frozen masks, which is why they are kept despite the rule that every cell serves the function. They are
named ``spare_*`` and counted apart from the design's cells.

Placement of spares
~~~~~~~~~~~~~~~~~~~

Spares are created after the first global placement, when the enables' places are known. They and the registers
that the islands serve (the two enables, the input stage's 64 pixel registers and the ring node's 32 read value
registers) stay fixed through the second global placement, which starts every other cell from the die's centre.
The detailed placer then legalizes them with the rest.

* Fitter island: 311 cells, 51 of them tie cells, in a 70 um wide band of rows centred on the two enable registers
  (252 before the power recovery).
* Reference buffers: a ``buf_4`` and a ``buf_2`` with their own tie cell beside each of the 32 gates that drive
  the reference pixel registers' data inputs, 96 cells. These are weak gates (13 of them ``o21ai_0`` in R49)
  east of the enables, and a tap at the fitter island breaks their slew limit, so the change splits such a net
  with a buffer beside its driver. In one 60 um band at the drivers' centre, as up to release 1.4, the derivative's
  farthest driver found its nearest free buffer 75 um away (R67). Held through the second global placement, these
  buffers pushed cells out of channel B's south mouth and global routing fell short (R34). They are therefore
  placed after it, at the drivers' final places, into room that a 45% blockage keeps there during that placement,
  and the legalizer fits them in.
* Ring island: 44 cells in a 40 um band centred on the ring node's 32 read value registers, which the read select
  feeds. It holds 2 to 4 of ``nand2_1``, ``nor2_1``, ``a22oi_1``, ``a21oi_1``, ``o21ai_0``, ``inv_1``, ``buf_2``,
  ``mux2_1``, ``nand4_1``, ``nor4_1``, ``sdfrtp_1`` and ``diode_2``.
* General groups: one group of 14 cells and 3 tie cells every 200 um along the middle of the west margin, channels A
  to C and the east margin in both macro rows, and along the middle of the central channel, where every macro
  column, channel and margin gets at least one. That gives 43 groups, one to three in each of the 19 regions of the
  floorplan check. A second line in the central channel took three of its regions over 60% (R35). A group holds ``inv_2``, two
  ``buf_2``, ``buf_4``, ``nand2_1``, ``nor2_1``, ``nand4_1``, ``nor4_1``, ``a21oi_1``, ``o21ai_0``, ``mux2_1``,
  ``xor2_1``, ``sdfrtp_1`` and ``diode_2``, 105 um2. The 18 groups in channels A to C also hold six ``buf_2`` and
  two ``buf_4`` for the long nets from the capture flip-flops to the fitter (R48), 26 cells each with their ties.

The floorplan check holds every fitter island cell within 60 um of both enables, every reference buffer within 20 um
of its nearest driver and every ring island cell within 60 um of the read value registers' centre, and counts the
general groups of each region.

In all, 1,097 spare cells of 7,173 um2, 1.5% of R30's cell area, in releases 1.2 and 1.3, 1,318 in release 1.4 and
1,354 in release 1.5.
They count in the starting utilization, which they raised from 38.5% to 39.1% of the core outside the macros.

Ties and flip-flops
~~~~~~~~~~~~~~~~~~~

Every spare input is tied, and none floats. Each group and island has its own tie cells, one for every 12 tied
pins, and every input but a flip-flop's reset and clock is on a tie cell's low output. The spares' reset pins are
on a high output. The flow holds spare gates, tie cells and tie nets from repair, so that no buffer or resize reaches
them.

The spare flip-flops are ``sdfrtp_1``, the scan twin that every flip-flop of the layout has. Their clock pins join a
clock net before the tree is built, so that the tree builder gives each one a leaf and a change that uses one
touches no clock net. The fitter island's flip-flops are on the enables' own gated clock, the ring island's on
``ring_clk`` and the general groups' on ``clk``. They are not held, because the tree builder stops on a held sink.

The islands' six flip-flops exist before the chains are stitched and are in them like every other flip-flop, so the
eight chains hold 1,065 or 1,066 flip-flops each, and a change that uses one rewires only its data input and output.
The general groups' 43 flip-flops stay out of the chains, with their scan pins tied low. Stitched into the chains,
they sit in the narrow channels and margins between chain neighbours far apart, and their hops through the channel
mouths left global routing 637 gcell edges short (R33). A change that uses one stitches it into a chain by metal,
and that chain then holds one flip-flop more.

Antennas
~~~~~~~~

The change's wires run on met1 to met4 within an island, well under the antenna ratio. A net that still breaks the
rule takes a spare ``diode_2`` of its island or group, by metal. The second revision never asks the router's antenna
repair for a new diode.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

A scripted stage on the routed and filled base database makes the second revision:

* maps each gate of the patched netlist's changed cones onto a free spare of the same cell, fitter island first,
  placed near the cells that it connects to, and flips the two ``ID`` bits. Gates of the same kind and inputs share
  one spare
* ties each new input to the nearest copy of its net, through buffers and inverters, that carries its polarity,
  and takes the complement of a net from an existing copy before a spare inverter. Repair carries long nets through
  inverter pairs, and the derivative's captured words otherwise tied the fitter's new inputs to the capture
  registers 500 to 820 um away (R65, runs/r67_eco_trials.rst)
* rewires the spares from their tie nets to the cones' nets and reroutes only the changed nets, on met1 to met4
* adds, removes, moves and resizes no cell and leaves the filler and decap cells as they are, which the stage
  itself compares before it writes its result, and sign-off's ``[frozen]`` table compares as ``base_layers``. The
  flow draws no metal fill, so no fill shape stands in the rerouted wires' way
* checks slew, capacitance and timing of every changed net and mends a miss with spare buffers only, the reference
  buffers first for the reference pixels' nets

If the change cannot close on spares, the spare plan of the base is changed, never the second revision's cells.

The cone's inputs are 64 nets at the input stage's pixel registers, within the island's reach. Its depth is four
gates. A ``nor4_1`` level takes 1.07 to 1.5 ns at ss_100C_1v60 and may drive about 100 um of wire within its
20.15 fF limit, so the cone takes 2.3 to 2.8 ns. The base's path to the pixel registers' data inputs leaves the
rest of the period.

Speed grade at 90 MHz
---------------------

The block also ships as a 90 MHz grade: the same RTL, closed with ``clk`` at 11.111 ns at ss_100C_1v60, with every
other figure as at 75 MHz. The grade is a drop-in for the same place on the chip, so it keeps release 1.2's outline,
pins, macro places and the chip's met5 straps. One layout serves both grades. The flow and synthesis run at 11.111
ns, and sign-off judges the same layout at 90 MHz (``roi_reducer_g90``) and at 75 MHz (``roi_reducer``), and the
second revision likewise.

Stage budget
~~~~~~~~~~~~

A stage between scan flip-flops at the slow corner has 11.111 - 0.40 - 0.75 - 0.49 = 9.47 ns of logic and wire as
sign-off times it, with the 5% late derate on cells and wires, or about 9.0 ns without the derate. The port
budgets stay in ns, since they are the outside paths' delays, so the inside share shrinks:

======================================================== ========== =========== ==========
Interface                                                Period, ns Outside, ns Inside, ns
======================================================== ========== =========== ==========
DMA stream inputs, ``tready`` and ``dma_shift_*`` out    11.111     5.3         5.41
compositor outputs and ``cmp_tready``                    11.111     6.7         4.01
``pt_in``                                                11.111     7.3         3.41
``pt_out``                                               11.111     6.0         4.71
======================================================== ========== =========== ==========

Every port still meets a flip-flop near its pin, but two inputs also fan out: ``dma_live_tvalid`` and ``dma_ref_tvalid``
load their skid buffers' 32-bit words, and ``cmp_tready`` moves the compositor skid buffer's word to its head, about
34 flip-flops each. These are the paths of the grade that use most of their inside share (table below). The
clock check of sign-off holds the registers on port paths within 2% of the period, or 300 ps, of the mean arrival.
The crossings between ``clk`` and ``ring_clk`` and the raw reset pins are bounded by one period of the faster clock
as at 75 MHz, so the grade's constraints bound them to 11.111 ns. The pass-through's middle cycle has 10.7 ns for
its long wire. The SRAM read data have half of 11.111 ns after the falling edge, which leaves
5.556 - 0.582 - 0.02 - 0.49 - 0.40 = 4.06 ns of margin at the capture flip-flop by the estimate under Timing
budgets, and more than 3 ns as long as ``dout0`` follows the falling edge by less than 1.65 ns at ss_100C_1v60.

Paths over the budget
~~~~~~~~~~~~~~~~~~~~~

R36's layout, synthesized and repaired for 13.333 ns, misses 11.111 ns by 1.046 ns on its worst path, ``live_pixel[0]``
to lane 13's ``difference`` register, and on 550 endpoints in all (R38). The path spends 0.72 ns in the launching
flip-flop, 1.35 ns in the broadcast to the lanes and 8.5 ns in lane 13's absolute difference, which synthesis at
13.333 ns had mapped to a ripple of 11 full adders. Its cause is the mapping, not the depth of the function.

The same RTL synthesized and placed at the grade's constraints, with scan flip-flops, clock gates, 5% OCV and the
setup uncertainty, gives these stages, with the slack of each at global placement (ideal clocks, placement
parasitics) and at sign-off after routing (R38):

=================================================================== ============= ================ =====
Stage                                                               Placed, ideal Routed, sign-off Cause
=================================================================== ============= ================ =====
``fit_enable`` to the fitter's first product stage (17 x 8 product) +1.05         +0.572           logic
``dma_live_tvalid`` to the live skid buffer                         +1.98         +0.637           port
``cmp_tready`` to the compositor skid buffer's head                 +1.13         +0.731           port
stitch gain to the prediction's first product stage                 +1.13         +0.738           logic
lane accumulate, ``sum`` to ``sum``                                 +1.21         +0.954           logic
``live_pixel`` broadcast to the lanes' ``difference`` registers     +1.32         +1.116           wire
=================================================================== ============= ================ =====

The worst placed path keeps +1.04 ns (the stitch's reference pixel to its prediction's first product stage). No
stage is over the budget at placement or after routing, so no register stage is added and the latency in cycles
is that of release 1.2. The fitter's 16 x 16 products already take two stages, two 17 x 8 products and then their
sum, which is why none of them reaches the 11.0 ns that one stage would take. Its worst stage, the enable that
selects the operands, a fanout of about 100, and one 17 x 8 product, keeps 0.57 ns. The lane's 26-bit accumulate
stays within one cycle with 0.95 ns to spare, and synthesis at 11.111 ns maps the lanes' absolute difference as a
faster adder, which takes the broadcast path from -1.046 ns to +1.116 ns.

Regions at the grade
~~~~~~~~~~~~~~~~~~~~

Synthesis at 11.111 ns gives 41,225 cells against 38,581 at 13.333 ns, 1.8% more area, mostly in faster adders. At
release 1.2's densities the central channel and the west margin then reach 60.2 to 60.5% (R38, with the ports
still placed by the I/O placer). The budget for the grade moves room rather than cells:

* the pass-through stages' fences shrink from 150 um to 60 um at the ends of the east margin, which frees about
  18,000 um2 of rows there for the lanes that the central channel cannot hold
* the blockages hold the central channel at 55% and the margins at 54%, where release 1.2 had 57%. The placer
  fills every limited region about 8% over its figure, and at 54% in the central channel it finds no legal
  placement at all
* the rows within 60 um of the accumulate enables are held at 36%, so that the fitter's input stage stays well
  under 55%
* channel B stays at 12%. At 22% and more its south mouth left gcell edges short in global routing (R39)

The placed grade layout then reads (floorplan check, R39):

=============================================== ===============
Regions                                         Density
=============================================== ===============
central channel, west margin to channel C       58.6 to 59.8%
west margin, south and north                    58.2%
east margin, south and north                    56.5 to 57.1%
central channel, channel B and east margin      56.2%, 53.9%
channels A and C                                7.2 to 8.0%
channel B, south and north                      13.0 to 13.1%
within 60 um of the accumulate enables          50.5%
=============================================== ===============

Every region is under 60%, but the central channel and the west margin have less than half a point in hand, and
no setting tried gave more. The outline is full where the datapath can reach. The fitter's input stage has 4.5
points for the second revision, which adds no cell, since it is a metal-only change on spares.

Pins
~~~~

Every layout places its ports from the pin plan ``flow/pin_plan.def``, generated by ``flow/pin_plan.py`` from R36's
routed DEF. It holds the die, the rows, the eight macros at their places and every pin with its layer and shape.
The floorplan places each port from it and fixes it, so the I/O placer leaves it. The project's check
(``make pins``, ``tests/pins/check_pin_plan.py``) compares every port of a layout with the plan, and fails on
``dma_ref_tlast`` moved by 10 um (``make pins-bad``). Sign-off's ``[frozen]`` table compares pins, pin order,
outline and the macros' places with the plan at both grades.

Grid current at the grade's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power grows about with the clock, and sign-off takes each SRAM at 6 mW. R36's layout timed with the
grade's workload draws 97.8 mW in place of 81.7 mW, and the single via4 cut where the 54 um channel's VSS strap
meets the met5 strap at 983.67 um then carries 2.39 mA, 96% of the technology LEF's 2.49 mA (R39). Every crossing
of a met4 strap of the margins or channels with a met5 strap now gets two cuts side by side, as the margins did
since R19, within the same 2.78 um met4 pad. On a grade layout with that change the highest via4 current is 1.91
mA a cut (77%), at a single cut between the macro rows above c3, and every other layer stays at 36% of its limit
or less. The met5 straps and the met4 pitch are unchanged.

Power recovery
--------------

The 90 MHz grade raised the workload power from 81.7 to 99.4 mW (R36, R40). Of R40's 99.4 mW, 48.0 mW is sign-off's
allowance of 6 mW for each SRAM, so the block's own power is 51.4 mW at 90 MHz and 43.0 mW at 75 MHz (R41). It must
fall by at least 15%, to a ``power_mw`` of 91.7 mW at 90 MHz and 76.5 mW at 75 MHz, for the base and the second
revision alike, with the workload's inputs unchanged and its cycle count up by 1% at most. The release stays a
drop-in on the grade's outline, pin plan, macro places and grid, and one layout still serves both grades.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We summed sign-off's per-instance power of the workload on R40's layout by unit and by class (R44). The clock tree
class holds the tree's buffers and gates with the wire and clock pins that they drive. A register's internal power
is split between its clock pin and its data by a fit, for each cell type, against the clock pin's and the output's
transition rates, so that split is an estimate. Tree cells that feed one unit only are counted in that unit, and
the rest stand under "clock trunk". The gate probe (``make power-gates``) counts each gate's open cycles in the
workload run of the RTL, by pass.

.. include:: tables/power_by_unit_r40.rst

The table shows four things:

* 2,302 of the 8,577 registers sit on ungated branches. Their clock pins take 7.5 mW, and their share of the tree
  above the gates 7.3 mW more, while their outputs change in under 5% of the cycles outside the pass-through. The
  SAD array's search schedule and reduction (556 registers), the ring's holding registers (622), the loader (236),
  the sequencer (198), the stitch settings (150), the fitter's rescan addresses and previous fit (123) and the
  stream input (142) are the largest groups.
* Each macro's gate opens in the cycle of its access and in the next, for the capture flip-flops, so ``clk0`` runs in
  29.6% of the cycles at a tile macro and 26.5% at a window macro. The macros' Liberty charges every edge of
  ``clk0`` whether the macro is selected or not, and the 5.44 mW of the SRAM class follow the edges.
* The lanes, the tap chain and the read stages are already gated, and open in 95% of the tile pass, which is the
  search. The fitter's pipeline and sums are open in 2.8% of the workload and take 0.88 mW in all.
* The pass-through (3.62 mW, no enable by its definition) and the ring's own registers at 20 MHz stay as they are.

Changes
~~~~~~~

Every change is a clock gate behind the ``clock_gate`` wrapper, open in reset and in shift mode. Its enable is the
load condition of the registers behind it, or a superset of it made of registers only, so a gate never changes what
a register holds, and no input port reaches a gate's enable. Each register keeps its own load condition in the RTL.

The expected saving of a change is the power of its registers' clock pins and their share of the tree above the
gates in R44, times the fraction of cycles in which its gate will be closed. Most of that tree share is trunk that
still reaches every new gate (design review, P-6), so the expected figures bound the saving between 5.7 mW (clock
pins and SRAM alone) and 9.1 mW. We therefore judged the changes by sign-off's power check on laid-out runs before
the release: R45 with the first four changes of the table and R46 with all of them. The measured column is the
change of the unit's line from R44 to R46 at 90 MHz.

================================================ =================================== =========== ===============
Change                                           Reason (R44 line)                   Expected    Measured (R46)
================================================ =================================== =========== ===============
``clk0`` of each macro on its own gate in the    SRAM, 5.44 mW                       2.0 mW      2.00 mW
access cycle only, capture flip-flops on a gate
enabled one cycle later
search gate over the SAD array's schedule,       ungated ``u_sad_array``, 2.13 +     1.9 mW      1.37 mW
reduction, lanes, tap chain and shadow gates     2.58 mW, 492 of 556 registers
rescan addresses on the fitter's pipeline gate,  ungated ``u_gain_fitter``, 0.52 +   0.7 mW      0.52 mW
previous fit on gates of its own                 0.40 mW
stitch settings held during the stitch pass,     ungated ``u_stitch``, 0.55 + 0.50   0.5 mW      0.24 mW
position counters gated outside it               mW
gates on the handshakes' holding registers, the  ungated ``u_register_ring``, 1.12   1.2 mW      0.98 mW
ring node's packet registers and the ring's      + 0.82 mW
configuration registers
gates on the sequencer's status, vectors,        ungated ``u_sequencer``, 0.82 +     1.1 mW      0.60 mW
counts, medians and buffer states                0.60 mW
gates on the loader's counters, words and        ungated ``u_tile_loader``, 0.95 +   1.1 mW      0.75 mW
addresses, one for each group's own load         0.81 mW
condition
gates on the skid buffers' head and skid         ungated ``u_stream_input`` and      0.4 mW      0.13 mW
entries, with register-only enables              ``u_output_stream``
clock trunk shared by the units                  clock trunk, 5.51 mW                not counted 2.28 mW
total, block's own power                         51.42 mW                                        10.30 mW
================================================ =================================== =========== ===============

The block's own power falls from 51.42 to 41.12 mW at 90 MHz (R46), 20% against the 15% asked, and sign-off reads
89.12 mW at 90 MHz and 74.39 mW at 75 MHz on that layout. The skid buffers' gates save little because their
register-only enables open in 43 to 100% of the cycles (design review, P-9). After the changes the largest ungated
group is the 44 spare flip-flops of the general groups, whose place along every channel keeps 1.1 mW of trunk
running (R46). They stay on the clock, since a metal-only change joins them to existing clock leaves.

Macro clock per access
~~~~~~~~~~~~~~~~~~~~~~

A macro samples ``csb0``, ``web0``, the address and the write data on the rising edge of ``clk0`` at the end of the
access cycle, and its read data follow the next falling edge. So ``clk0`` needs an edge only at the end of a cycle
whose ``csb0`` is low, and its gate's enable is the same signal that drives ``csb0`` low. The capture flip-flops take
the read data one edge later, on their own gate whose enable is that signal registered. The logic that drives the
macro's pins stays on its unit's clock. The search reads the tile macro every other cycle, so its clock and its
capture clock now run in alternate cycles instead of both in every cycle. The rescan reads in consecutive cycles, so
there both run in every cycle as before. The gate probe reads the tile macros' clocks open in 16.1% of the workload
and the window macros' in 17.6%, against 29.6% and 26.5% in R44. ``clk0`` reaches the macro through a gate of its
own, so sign-off's hold at ff at the macro's input pins covers the new skew, on the kit's typical-only view.

Clock order at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

In a rescan a macro is read in consecutive cycles, so the capture flip-flops' edge and the ``clk0`` edge that starts
the next read are the same clock edge. The kit's view gives ``dout0`` only after the falling edge and says nothing of
how long it holds after the next rising one, so the capture edge must not come after ``clk0``'s. The tree builder
hangs the ``clk0`` gate and the capture gate on different leaves and levels them only roughly, and the capture gate
drives two levels of its own, so in R49 the capture clock trailed ``clk0`` by up to 0.35 ns at ss.

From release 1.5 the clock tree step puts delay cells (``clkbuf_2`` and ``clkdlybuf4s15_2`` to ``s25_2``) between
each ``clk0`` gate and its macro, after the tree is built and before timing repair. Each macro gets the fewest cells
that leave its latest capture arrival 3% of ``clk0``'s latency ahead of ``clk0`` at both ss and ff, measured with the
late derate on the capture side, the early one on ``clk0`` and the common path's credit, as a timing check between
the two pins would. The fast corner sets the cells. On R49's placement rebuilt with the cells the margins were 0.060
to 0.122 ns at ff and 0.193 to 0.469 ns at ss, setup moved from +0.905 to +0.867 ns, ``dout0`` setup from +3.94 to
+3.35 ns at worst, and the nine cells drew 0.011 mW. ``make capture-clocks`` judges every routed layout the same way
from sign-off's extraction, and fails on any negative margin.

Search gate
~~~~~~~~~~~

The SAD array's schedule, the reduction, the lane and shadow gates and the tap chain's gate hang below one gate,
which is open from the sequencer's search request until the tile vector is out. The lanes' and shadow gates' enables
and the tap chain's ``running`` all lie inside that span, so the search gate covers every enable below it. The
median stays on its own store gate outside the search gate, since it runs after the last search.

The tap chain and the live pixel broadcast hold on the tap gate, whose enable is the schedule's ``running``. It is
high from the first preload of a tile's search until the last pixel of its last round, so it is high in every cycle
in which a lane runs in the next cycle or a preload is pending. No change is needed there.

Holding registers
~~~~~~~~~~~~~~~~~

The configuration and status crossings keep their rule that the data crosses from a holding register that no reset
clears. A holding register's gate is enabled exactly by its load condition, so it loads on the request as before,
and no gate that follows the pass sits above it. The sequencer's frame state and the crossings' synchronizers keep
the ungated clock.

The previous median, g and o load on gates of their own on the ungated clock, each enabled by its own load terms:
the median at the end of a completed frame's drain or at the start of a frame that marks a new full-field frame,
g and o on ``commit`` or that mark. They are read in the next frame's search, solve and ``dma_shift_*``. A frame
abandoned after its start leaves them as they were then, so the reset that a new full-field frame makes at its start
stays even if that frame is abandoned, as the interface specification gives.

The loader has one gate for each group of registers with the group's own load condition: the tile count, the port
position, the live counters and words, the reference counters and words, the stitch counters and the error count.
One gate for all of them would be open in 99% of the workload and would close on the error of a pass's last beat.

The stitch settings follow their sources until the stitch pass starts, and hold during it. Their sources (the frame's
configuration snapshot, g_rel and o_rel) do not change within the pass.

Hazards
~~~~~~~

* A gate's enable is timed to the gate's own clock pin, which sees the clock before the registers behind it. Every
  enable comes from registers through a few gates, and none comes straight from an input port.
* An early start of frame can end the stitch pass in any cycle. The stitch datapath's gate opens whenever the
  pipeline holds a beat and the compositor takes it, so beats in flight still leave, and the settings hold only
  while the pass is active.
* A gate adds insertion delay to its branch. The port registers' clock arrival stays within sign-off's port skew,
  and hold at ff is repaired at the registers, not by delay cells on port inputs.
* The macro's capture flip-flops now sit on a gate apart from ``clk0``. On back-to-back reads the capture edge
  comes a little after the ``clk0`` edge of the next read. The kit's view gives ``dout0`` only after the falling
  edge, and sign-off times the capture against it, so this rests on the view (design review, P-8). The integration
  notes give both arrivals for every macro.

Ports and crossings
~~~~~~~~~~~~~~~~~~~

In R40 the worst setup path ran from ``cmp_tready`` into the compositor skid buffer's data through a delay cell.
With a minimum input delay of 0 ns, which the limits fix, hold at ff on the port reads -0.018 ns into the skid
buffer's ``in_ready`` register, whose branch of the tree arrives 73 ps after the mean. Hold repair resized the
port's input buffer into a 1.24 ns delay cell, which every load of the port pays, the 68 data registers of the
skid buffer among them, so setup fell from +1.233 to +0.165 ns. The flow now holds every input port buffer before
timing repair, so hold repair adds delay only at the loads that need it (R47 read +0.873 ns of setup at 90 MHz).

The ring's registers behind gates raise the ring tree's mean arrival, which sets the delay at the ring clock's root
(Clocks, resets and modes), so in shift mode the ungated request and acknowledge registers of the crossings arrive
earlier against the core's synchronizers. R46 read +0.0005 ns of hold there. The flow repairs hold once more with
the shift constraints once the tree is built (+0.035 ns in R47).

Regions and spares
~~~~~~~~~~~~~~~~~~

The gates and their enables add about 350 cells (41,575 against 41,225 synthesized, R45), and the unfenced rows
were full at release 1.3's budget. The budget takes them where the placer has room: the central channel is held to
54.3%, channel B to 19% (R39 saw short gcell edges from 22%) and the east margin, which the placer left at 54 to 57%,
to 56%. On the placed base every region stands at 59.5% or less and the fitter's input at 49.3% (R48).

The change's cones on the new RTL need ``nor3b_1``, ``or3_1``, ``and3_1`` and ``a311oi_1``, which the island now
holds (The spare set). Their inputs are the capture flip-flops' read data, and in R47 the limit repairs used every
spare buffer in channel A's groups before two nets were mended, so each group in channels A and C also holds six
``buf_2`` and two ``buf_4``, where those channels have rows to spare.

Derivative with one tile buffer
-------------------------------

A second chip takes ``roi_reducer_m4``, the same function and ports with one tile buffer of four macros. It gives up
the overlap of a tile's load with the previous tile's search, and is closed at the requirements' 75 MHz targets on an
outline of its own. For the same accepted beats and the same configuration snapshot, its output stream,
``dma_shift_*`` and status are those of the base. Only the tile pass's cycles and ``ID`` differ, and with them the
cycles at which a frame takes its snapshot and posts its status.

Level and names
~~~~~~~~~~~~~~~

``roi_reducer`` takes two parameters beside ``LANES`` and ``RING_NODE``:

================ ============ ==============================================================
Parameter        Base         Meaning
================ ============ ==============================================================
``TILE_BUFFERS`` 2            tile buffers, 1 or 2 (tile t uses buffer t mod ``TILE_BUFFERS``)
``ID``           0x524F4905   value of the ``ID`` register, drawn from tie cells
================ ============ ==============================================================

The top module ``roi_reducer_m4`` has the base's ports and holds one instance, ``u_core``, of ``roi_reducer`` with
``TILE_BUFFERS`` = 1 and its own ``ID``. Every instance path of the derivative therefore starts with ``u_core.``
(the tile macro is ``u_core.u_buffer_0.u_tile.u_macro``), and the flow's scripts and checks take that prefix from
one setting. The constraints name only ports and clocks, so the derivative uses the base's 75 MHz file.

The base's instance names stay as released. A conditional instance would move buffer 1 into a generate scope and
rename its four macros, so buffer 1 is instead the ``tile_buffer`` module's body written out in a block named
``u_buffer_1``, which the parameter leaves out with one buffer. Its cells keep the names that an instance of the
module gives them, and the module and the block include the same body. The sequencer, loader, SAD array and fitter
select buffer 1 only when ``TILE_BUFFERS`` is 2, so with one buffer synthesis keeps no register of it. On the first
synthesis of the parameter the base's 8,670 named instances (registers, macros, clock gates and tie cells) are those
of release 1.4's netlist, one for one. The derivative has 37,593 cells at its first synthesis with four macros, and
no register of the second buffer or of its selects.

Sequence
~~~~~~~~

With one buffer the buffer steps through load, full, search, searched, rescan and free for each tile in turn. The
load of tile t+1 starts when tile t's rescan ends (``rescan_done``, eight cycles after its last read). Until then
each stream's two-beat input buffer takes the tile's first two beats and then keeps its ``tready`` low. An assertion in the buffer holds that no macro is
written in the cycle after a read of it, because that write's clock edge is the one on which the capture flip-flops
take the read data. Everything after the last rescan, and every rule of early start of frame, reset and the ring
crossings, is the base's. An early start of frame can come during a load, a search, a rescan or the wait before a
load, and the running search or rescan ends first, as in the base.

The lane check depends on the buffer count. With one buffer 24 lanes give 13 rounds, and with the search's compare
term and the 521-cycle rescan 4 x (1,152 + 13,312 + 56 + 521) + 16 + 189 + 32,779 = 93,148 workload cycles, above
the 90,000 goal, while 25 lanes give 12 rounds and 89,056 cycles, about 900 under it with the hand-offs.
Elaboration therefore stops below 25 lanes with one buffer and below 23 with two. ``LANES`` stays 30.

Cycle budget
~~~~~~~~~~~~

================================ ====================== ====================== ======================
Term                             base, 256 x 256, T = 4 derivative, T = 4      derivative, T = 16
================================ ====================== ====================== ======================
snapshot, at most                16                     16                     16
loads, 1,152 each                1,152                  4,608                  18,432
searches, 10,302 each            41,208                 41,208                 164,832
rescans, 521 each                521                    2,084                  8,336
solve                            189                    189                    189
stitch pass, H x W / 2           32,768                 32,768                 524,288
stitch pipeline                  11                     11                     11
sum                              75,865                 80,884                 716,104
measured                         75,892                 80,926                 716,226
================================ ====================== ====================== ======================

The measured figures are the ``frame_cycles`` of sign-off's bench run test=workload at 75 MHz on each design and of
``make m4-frame-1024`` (commit b5a7e40). The derivative keeps 9,074 cycles of margin against the 90,000-cycle goal,
and a 1024 x 1024 frame takes 9.55 ms at 75 MHz.

Identification
~~~~~~~~~~~~~~

Each configuration and revision reads its own ``ID``, different from every earlier release's:

=========================== ============== ==================
Configuration               Base revision  Second revision
=========================== ============== ==================
``roi_reducer``             0x524F4905     0x524F4906
``roi_reducer_m4``          0x524F4D01     0x524F4D02
=========================== ============== ==================

The second revision's patch sets both second values, and its metal-only change flips bits 0 and 1 on the tie cells.

Floorplan
~~~~~~~~~

The outline comes from the derivative's first synthesis (37,593 cells, 8,135 of them flip-flops) with the spare set
in, as the floorplan check measures a start: every flip-flop counted as its scan twin gives 425,103 um2, and the
spares add 818 cells and 5,075 um2, 430,178 um2 in all. At 44% that asks for about 977,700 um2 of core outside the
four macros, which take 4 x 683.1 x 416.54 = 1,138,154 um2.

The macros are not rotated. Two stand in a south row and two in a north row, flush with the south and north core
edges, each with its port-0 data pins toward the central channel and its control corner toward the block's middle:

=========== ============== =========== =====================================
Macro       Place          Orientation Faces
=========== ============== =========== =====================================
tile        south-west     S           data edge north, corner east
window 0    south-east     FS          data edge north, corner west
window 1    north-west     FN          data edge south, corner east
window 2    north-east     N           data edge south, corner west
=========== ============== =========== =====================================

Columns from west to east are a west margin of 97.98 um, a macro of 683.1 um, a middle channel of 108.1 um, a
macro and an east margin of 99.82 um, all whole sites, 1,672.10 um. Rows are 416.54 um of macro, a central channel
of 431.72 um and 416.54 um of macro, 465 rows or 1,264.80 um. The core is thus 2,114,872 um2 (1.32:1) with 976,718
um2 outside the macros, where the start fills 44.0% (45.5% of the rows). With release 1.5's spare set, 6,053 um2, the
floorplan check measures 44.1% (45.6% of the rows). The core starts two rows up, 5.44 um above
the die's edge, so that the south row's top edge lies 1.08 um and the north row's 0.64 um above a line of the 6.9 um
routing grid, where rows of these macros have routed. The die adds six sites on the west and east and one row on
the north, 1,677.62 x 1,272.96 um or 2,135,543 um2, against the specification's 2,200,000 um2.

The capture flip-flops stand in a row along each macro's data edge. Port 0 has 47 input pins on each macro, 188 in
all. The 36 final drivers that serve one pin alone stand at their pins, and the 152 pins whose driver also feeds
another macro are left to the placer, so they are judged by sign-off's slew and capacitance checks only. The read stage and the fitter's input stage sit at the hub, where the middle channel meets the
central channel and all four control corners meet. The lanes run west and east from the hub along the central
channel. The stream input, loader and stitch datapath take the south half of the west margin and the central
channel's west end (420 um), the register ring the west margin's north half and the top 250 um of the central
channel's west end, since the ring needs about 24,300 um2 and the margin's north half has 38,730 um2 of rows, and
the fitter's products, sums and
solver the central channel east of 1,400 um and the east margin between the pass-through stages. The pass-through
stages take the ends of the east margin under their pins (60 um deep), and ``output_stream`` the east end of the
central channel beside the compositor pins.

The floorplan check names eleven regions and holds each at or below 60% after placement, and the one around the
fitter's input stage at or below 55%. The placer fills a region a few points over its budget, so the budgets are
54% in the central channel, 52% in the west margin, 50% in the east margin and 20% in the middle channel, with the
rows within 60 um of the fitter's accumulate enables held at 36% as in the base. Partial blockages also hold the
channel mouths (the 60 um of the central channel beside each macro column's edge) to 5 to 30%, which are parts of
the regions above and not regions of their own. It also fails on a start below 43.5%, a macro turned from its capture flip-flops or off the
routing grid, a pin on the wrong edge, a capture flip-flop more than 100 um of wire from its pin and a pass-through
stage more than 200 um from its pins (``make m4-floorplan-bad`` plants each).

Pins
~~~~

The derivative has its own pin plan (``flow/pin_plan_m4.def``, made by ``make m4-pin-plan`` from the floorplan
settings, the SRAM's view and the synthesized ports). The DMA pins are on the west edge of the south half and the
central channel, the compositor pins on the east edge at the central channel, the ring pins on the north edge at the
west end, ``clk`` at the south mouth of the middle channel, the scan pins on the south edge, and the pass-through
pins at the east margin's south (in) and north (out) ends. Every layout places its ports from the plan, and sign-off's
frozen check holds pins, their order, the outline and the macros' places to it.

Power grid
~~~~~~~~~~

Met5 carries the chip's straps at the base's pattern, VDD and VSS alternating every 75.03 um from 8.35 um. Met4
carries a VDD and VSS pair every 112.37 um from 42 um, which puts a pair in each margin and in the middle channel
and crosses the central channel fifteen times, and no met4 strap runs over a macro. An unrotated macro's four met4
supply rails run north to south, VSS at 2.23 um and VDD at 5.63 um from its west end in its own frame, VDD at 677.47
um and VSS at 680.87 um, so every met5 strap over a macro crosses all four and via4 joins it to the two rails of its
own net, one at each end. The rails end about 5 um inside the macro's north and south edges, so a strap within
that distance of an edge (the VDD strap at 8.35 um over the south row) crosses none of them. With about 406 um of
rail under straps every 150.05 um a net has two or three straps across its rails, four to six cuts, 0.69 mA a cut
at 5 mW and 1.8 V against the technology LEF's 2.49 mA. The grid script counts the via4 cuts of each net on each macro after the grid is built
and stops below four:

=========== ===== =====
Macro       VDD   VSS
=========== ===== =====
tile        4     6
window 0    4     6
window 1    6     4
window 2    6     4
=========== ===== =====

``make m4-grid-bad`` removes one strap over the tile macro and must see the script stop on two VDD cuts.

Power
~~~~~

The derivative has the base's per-access ``clk0`` gates, capture gates and search gate, and no register of the
removed buffer. Its workload goal is the four SRAMs' 20 mW allowance plus the base's own 34.2 mW at 75 MHz (R50),
``power_mw`` at most 54.2 mW.

Measured figures
----------------

Measured figures are in runs/, each under the name of the run that made it. R01 gives the cells by unit for each
lane count and R02 the first placement. R03 compares placements by unit region, with the global-routing overflow of
each, and R04 gives the clock trees and the timing behind them in both modes at both corners on placement
parasitics. R05 to R08 are the global routes of the first floorplan that overflowed, and R09 the first routed
layout with a whole sign-off run.

The release runs of release 1.2, R36 (base) and R37 (second revision, metal-only), come from ``make signoff`` on a
clean checkout. They route with no violation and pass DRC and LVS, and sign-off reads, on extracted parasitics of
the base:

* setup slack +1.176 ns in functional mode at ss_100C_1v60 and hold slack +0.077 ns at worst (shift mode,
  ff_n40C_1v95)
* 47,994 standard cells of 507,935 um2, the 1,097 spares among them, 81.7 mW in the workload and a static IR drop
  of 1.37% on VDD and 1.27% on VSS with the chip's straps fed at their two ends
* no pin over the slew limit, before or after the slew ECO (R14)
* at most 1.99 mA in a via4 cut, against the technology LEF's 2.49 mA, with two cuts at the margins' crossings
  (R19), and at most 15.1% of the met1 limit in a rail segment

The second revision adds, removes, moves and resizes no cell, and its new enable paths keep +2.754 ns of setup at
ss_100C_1v60 and +0.360 ns of hold at ff_n40C_1v95 by the ECO stage's extraction. Release 1.1's runs R30 and R31
read +1.408 ns and +0.104 ns with 46,296 cells and no spares, and release 1.0's R20 and R21 +1.572 ns and +0.074 ns
with 47,759 cells on the same floorplan without the fences of channels A and C.

The 90 MHz grade's release runs R40 to R43 come from ``make signoff`` on a clean checkout of commit df08390. The
base at 90 MHz (R40) reads setup slack +0.165 ns (``cmp_tready`` to the compositor skid buffer), hold slack +0.021 ns
(shift mode, ff_n40C_1v95), 50,587 placed cells of 514,791 um2, 99.4 mW in the workload at 11.111 ns and a static IR
drop of 1.64% on VDD with the SRAMs at 6 mW, and via4 carries at most 1.93 mA a cut (78%). R41 to R43 judge the
same base at 75 MHz and the second revision at both grades (integration notes, Timing and IR drop).

Release 1.4's runs R49 to R52 come from ``make signoff`` on a clean checkout of commit 31c9eed. The base at 90 MHz
(R49) reads 88.88 mW in the workload against release 1.3's 99.42 mW, its own power 40.88 mW against 51.42 mW, setup
slack +0.905 ns (``cmp_tready`` into the compositor skid buffer), hold slack +0.092 ns (shift mode, ff_n40C_1v95),
52,032 placed cells of 520,485 um2 with 1,318 spares, and a static IR drop of 1.55% on VDD. R50 reads 74.18 mW at 75
MHz, and the second revision 88.92 and 74.21 mW (R51, R52).

The outline is the one estimate of this plan that the layout does not keep. At the 217.2 um central channel the
datapath's wires need more tracks than the channel and its mouths hold (R05 to R08, R10 to R12 and R27 to R29, under
Horizontal tracks in the central channel). A die of the outline's area at this height, 1,978.74 um wide, lacked
tracks in the mouths and margins instead (R17). So the die is 2,065.68 x 1,667.36 um with a 295.63 um central
channel, 1.24:1, and the cells start at 38.5% of the core outside the macros, 39.1% with the spares and 39.7% with
the 90 MHz grade's netlist. The clock tree is the tree builder's own, because a trunk drawn from the floorplan cost
more clock power and hold buffers than it saved in latency (R13).
Where the measured figures differ from the estimates in this plan, the measured figures stand.