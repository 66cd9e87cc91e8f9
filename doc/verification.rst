Verification
============

Reference model and vectors
---------------------------

The reference model is ``model/roi_model.py``, written from the interface specification alone and bit-exact
with it. It takes the register writes and the two input streams of a test case and gives every output beat, the
``FIT``, ``OFFSET`` and ``SHIFT`` values of each solve, the ``dma_shift`` of each frame and the ``FRAMES`` and
``ERRORS`` counts. The generator ``model/generate.py`` builds those streams from the case definitions in
``tests/cases/`` and writes the vector files that the testbench reads.

Model
~~~~~

The model follows the block frame by frame, in the order of the specification's Frame format and Normal
operation sections:

* the configuration snapshot with the register field widths and limits, and the full-field ``TOGGLE`` rule
* the search over the 289 candidates, with ties to the lowest candidate number and the ambiguity rule
* the fit sums at each tile's own vector, the per-component median over the tiles that are not ambiguous, and
  the previous median when none is left
* the solve of g and o, the degenerate rule with G_MIN, and g_rel and o_rel with their saturation
* every pixel of the stitch pass, and the stored values and counters at completion

All arithmetic uses exact integers. Every division of the specification is a floor division (Python ``//`` on
integers and NumPy ``//`` on ``int64`` arrays), so it rounds toward minus infinity for negative operands too.

The model serves one revision at a time, given as ``RoiReducer(revision)`` with ``base`` (the default) or ``eco``.
The two revisions differ only in ``counted_pairs``, which in the second revision leaves out every fit pair whose
live or reference pixel is 0 or 65,535 before ``pair_sums`` adds up the sums.

The model reads the streams as the block does. Frames are found by the live ``tuser``, beats are placed by count
from the frame's snapshot, and a live ``tuser`` before the frame's last live stitch beat abandons the frame. The
stitch pass of an abandoned frame gives one output beat for each live stitch beat that was sent. Stream errors are
counted on every beat that the frame takes, against the line lengths of each pass.

``frame_cycles`` estimates a frame's length with every stream ready, with a search of 1,024 x ceil(289 / 30) =
10,240 cycles, 62 fewer than the specification's S. The generator times its abandons by it, and the testbench
holds the workload's cycle count within 1% of it. For the workload frame (256 x 256, four tiles) it is 75,692
cycles at the design's 30 lanes.

Where the specification leaves a choice, the model takes the following one:

* For num < 0 or den = 0 the generator refuses the case unless the frame's ``expect`` marks the fit degenerate,
  so that every other fit has a defined quotient. The specification reports g = 0 and o = 0 for these fits and
  for num = 0. ``fit_extreme`` reaches num = 0, and ``eco_empty`` reaches den = 0 with no pair and with a single
  pair. No case reaches num < 0.
* The offset o never reaches its saturation limits, because g is at most 65,535 and the mean reference pixel at
  most 65,535, which bounds o to -262,137 .. 65,535. The saturation of o_rel is reached.
* After an abandoned frame the previous output is the output of the last completed frame. The next frame's shift is
  measured from that frame's median, so the DMA moves that output.

Case definitions
~~~~~~~~~~~~~~~~

Each case is one JSON file in ``tests/cases/``, named after the testbench run that uses it. The top level gives the
frame 0 configuration, the tile positions, the first scene and the testbench settings. Each entry of ``frames``
describes one frame and may change the configuration before it.

================ ==========================================================================================
Key              Meaning
================ ==========================================================================================
width, height    frame size, written to ``FRAME_SIZE``
tile_count       ``TILE_COUNT``
roi              ``[X0, X1, Y0, Y1]``, written to ``ROI_X`` and ``ROI_Y``
dose_gain        ``DOSE_GAIN`` (Q4.12)
alpha            ``BLEND.ALPHA`` (Q1.8)
seam_shift       ``BLEND.SEAM_SHIFT``
registers        raw writes ``[address, value]``, numbers or hex strings, made after the fields above
tiles            positions ``[x, y]`` of each tile's pixel (0, 0), of which a frame uses the first T
scene            ``seed``, ``kind`` (``texture``, ``extreme`` or ``ramp``), ``low`` and ``high`` pixel values,
                 ``flat``, ``saturated``, ``balanced`` and ``periodic`` tile lists, ``flat_value``,
                 ``balanced_level``, ``balanced_step`` and ``period``, ``match_motion`` for extreme scenes,
                 ``gradient`` and ``texture`` for ramp scenes, ``speckle`` and ``pixels`` for any scene
noise            amplitude of the uniform noise added to live pixels (default 16)
seed             seed of the per-frame noise and stray beats
knobs            ``stall_live``, ``stall_ref``, ``stall_cmp``, ``reset_kind``, ``reset_cycle`` (testbench only)
frames           list of frames with the keys below
revisions        revisions whose vectors hold the case, ``base`` and ``eco`` (both by default)
description      free text, which the generator does not read
================ ==========================================================================================

================ ==========================================================================================
Frame key        Meaning
================ ==========================================================================================
full_field       write 1 to ``FULL_FIELD`` before the frame
core_reset       a core reset before the frame, which the testbench asserts between this frame and the one
                 before: the stored values take their full-field values and the counters go to 0
scene            a new full-field frame from this scene description
config           configuration fields changed before the frame
registers        raw writes before the frame
brightness       live gain over the full-field frame
offset           live offset added after the gain
noise            noise amplitude for this frame
motion           ``[dx, dy]``, live pixel (x, y) shows scene pixel (x + dx, y + dy)
tile_motion      per-tile motion inside the tile's 32 x 32 block, keyed by tile number
stray_live       live beats without ``tuser`` sent before the frame
stray_ref        reference beats sent before the frame's reference ``tuser``
errors           single faults: ``stream`` (live, ref), ``pass`` (tile, stitch), ``beat``, ``flag`` (last, user)
extra_last       ``tlast`` set on ``count`` beats of one stream and pass that end no line
abandon          ``phase`` (load, search, rescan, solve, stitch), ``beat``, ``at``, ``leftover``
speckle          fraction of the live tiles' pixels set to 0 or 65,535 at random
live_pixels      live pixels ``[x, y, value]`` set last, in frame coordinates
expect           properties that the generated frame must show, checked by the generator
================ ==========================================================================================

A scene is a random texture on a canvas 24 pixels larger than the frame on each side. The full-field frame is the
canvas's centre, and a window beyond the frame's edge repeats the edge pixels. Live pixels inside the region of
interest are the scene moved by the motion, times the brightness, plus the offset and the noise. Outside it they
are divided by the dose ratio ``DOSE_GAIN / 4096``. Flat and saturated tiles have a uniform or full-scale scene
around them and a uniform or full-scale live block. An extreme scene has its texture between 55,000 and 64,000 and
raises each tile's window to 65,535 outside the block that the live tile matches. Every live pixel is then below
its reference, and the bright border keeps that block the unique lowest SAD.

A balanced tile has a live block at ``balanced_level`` (30,000 by default), whatever the frame's brightness, offset
and noise, and a scene around it that holds ``balanced_level`` minus or plus ``balanced_step`` (1,000 by default)
at random. Every candidate then scores the same SAD and the tile is ambiguous, but the pairs of the fit rescan
differ from one candidate to the next, so the sums show which candidate the block took as the tile vector.

A periodic tile has a scene around it whose rows each repeat a random pattern of ``period`` pixels (3 by default)
from ``low`` to ``high``. The live block is taken from that scene like any other. Candidates in the row of the
tile's motion whose dx differ by whole periods read the same window block, so they score the same lowest SAD and
the tile is ambiguous, whatever the brightness, offset and noise. Their fit pairs are the same too, so any of them
as the tile vector gives the same rescan sums, and only the median shows whether the block found the tie.

The scene around a flat, saturated, balanced or periodic tile reaches ten pixels beyond the tile, so two such
tiles must not be neighbours, or one would change the other's window.

A ramp scene is the plane ``low + gx x + gy y`` over the canvas, with ``gradient`` = ``[gx, gy]`` (``[4, 6]`` by
default), plus a uniform texture of up to ``texture`` (20 by default) either way. With a brightness of 1.0, no offset
and little noise, a tile's vector stays unique while all its candidates score low SADs, so that a fault in a high
bit of a score changes the vector.

Speckle and set pixels serve the second revision's fit. A scene's ``speckle`` sets that fraction of the canvas
pixels to 0 or 65,535 at random, and its ``pixels`` set single full-field pixels ``[x, y, value]`` in frame
coordinates. The live image takes them through the motion, brightness, offset and noise like any other scene pixel,
so a full-scale reference pixel can pair with an ordinary live pixel. A frame's ``speckle`` and ``live_pixels`` act
on the finished live image, after the noise and the dose ratio, and so keep exactly the values given.

The stitch pass's reference stream is built as the DMA builds it. It is the model's output of the last completed
frame moved by the frame's shift with edge repeat, or the full-field frame itself when no frame has completed since
the stored values were last set to their full-field values.

Generator and vector files
~~~~~~~~~~~~~~~~~~~~~~~~~~

The vectors are made from the repository root with::

    python3 model/generate.py [--revision eco] [--out DIR] [case ...]

The revision is ``base`` unless ``--revision eco`` asks for the second one, and the vectors go to ``build/vectors``
or ``build/eco/vectors`` unless ``--out`` names another folder. ``make eco-vectors`` makes the second revision's
vectors. Without case names the generator makes every case in ``tests/cases/`` whose ``revisions`` hold the chosen
revision, and it refuses a named case of the other revision. The option ``--frames`` lists each frame's vectors,
median, g, o, g_rel, o_rel and shift. For each case the generator writes ``<folder>/<case>/`` with the files
below. Every file starts with a line that holds the number of entries that follow. All numbers are hex, one entry
a line, zero-padded to the entry width.

============ ======= ==================================================================================
File         Bits    Entry
============ ======= ==================================================================================
writes.hex   48      ``{frame_index[7:0], address[7:0], value[31:0]}``, made before that frame is offered
live.hex     36      ``{kind[1:0], user, last, data[31:0]}``
ref.hex      36      as ``live.hex``
expect.hex   34      ``{user, last, data[31:0]}``, output beats of every frame that reaches its stitch pass
frames.hex   128     ``{flags, fit, offset, shift}`` per frame, then ``{32'hFFFFFFFF, FRAMES, ERRORS, 32'h0}``
knobs.hex    64      ``{stall_live[7:0], stall_ref[7:0], stall_cmp[7:0], reset_kind[7:0], reset_cycle[31:0]}``
abandons.hex 48      ``{frame_index[7:0], phase[7:0], at[31:0]}`` per abandoned frame
============ ======= ==================================================================================

The beat kind is 0 for a tile-pass beat and 1 for a stitch-pass beat. Kind 2 marks a beat that the block accepts and
discards, a stray beat before a frame's ``tuser`` or reference ``tuser`` or a reference beat left over from an
abandoned frame. Kind 3 marks the last live beat of a frame that is abandoned. The next live beat is the next
frame's ``tuser`` beat. In ``frames.hex`` flag bit 0 marks an abandoned frame, bit 1 a completed one and bit 2 a
frame that follows a core reset. Its fit, offset and shift are the register values after the frame's solve, and the
``dma_shift`` pulse of a completed frame carries ``SHIFT[21:16]`` and ``SHIFT[29:24]``. The expected beats of a
frame abandoned in its stitch pass are the beats for the live stitch beats that were sent, and the block delivers a
prefix of them.

A live beat cannot be accepted during the rescan and solve of the last tile, so a tuser offered at once after the
kind 3 beat cannot reach those phases. For each abandoned frame ``abandons.hex`` therefore gives the phase
(0 load, 1 search, 2 rescan, 3 solve, 4 stitch) and the earliest cycle, counted from the acceptance of the frame's
``tuser`` beat, at which the next ``tuser`` is offered. It is 0 for the load and stitch phases. For the other
phases it is placed from the cycle estimate, in the middle of the first search, in the middle of the last rescan
and 40 cycles into the solve. The reference ``tuser`` of a frame must be accepted before the frame is abandoned,
or the next frame would take it for its own.

Before it writes a case the generator checks the following, and stops with a message when one fails:

* every tile lies inside the region of interest
* a tile is ambiguous exactly when its scene makes it flat, saturated, balanced or periodic
* each ``expect`` entry holds (vectors, median, shift, the pair count ``n``, degenerate, g, o and o_rel ranges,
  clamped g_rel, saturated o_rel)
* a second, independent pass of the model over the finished streams gives the same outputs and fits as the
  frame-by-frame build
* every file fits the testbench's arrays of 2^18 entries

Generating all cases takes about 2 seconds and writes 5.5 MB for the base revision, and about 2.5 seconds and
7.2 MB for the second revision.

Cases
~~~~~

The cycle figures are the estimate for always-ready streams, summed over the frames of the case. An abandoned
frame counts up to its abandon point. The last four cases are of the second revision alone, and the figures of the
others are the same in both revisions.

================ ====== ========= ========= ======== ======== ======== ==================================================
Case             Frames Abandoned Live      Ref      Expected Cycles   Content
================ ====== ========= ========= ======== ======== ======== ==================================================
workload         1      0         34,816    37,376   32,768   75,692   256 x 256, four tiles, reset configuration
steady           4      0         14,336    16,896   12,288   61,104   steady scene 10% brighter, shift (3, -2), one tile
fit_cases        5      0         80,896    102,016  64,000   411,740  odd and even dx, a 9-row motion, two saturated
                                                                       tiles among four, sixteen tiles with balanced
                                                                       tiles, a ramp scene, five tiles with two vectors
                                                                       of lane 11 and a periodic tile
fit_extreme      6      0         15,360    19,200   12,288   85,512   o near -70,000, clamped g_rel, saturated o_rel,
                                                                       uniform and nearly uniform live tile
stalls           2      0         10,240    12,800   8,192    53,080   three tiles, then one tile after a register change
resets           3      0         7,680     9,600    6,144    42,756   fits equal to the full-field values
reset_next_frame 4      0         6,144     8,704    4,096    52,912   64 x 32 with one tile, core resets before
                                                                       frames 1, 2 and 3
early_sof        7      5         8,370     13,169   5,097    71,774   abandons in every phase between complete frames
stream_errors    2      0         5,127     6,404    4,096    28,504   12 misplaced ``tlast`` and reference ``tuser``
ring             2      0         3,072     4,352    2,048    26,456   register limits, error counter at 255
eco_pair         4      0         10,240    12,800   8,192    57,008   one pixel of a beat at 0 or 65,535, in either
                                                                       position, at even and odd dx
eco_reference    3      0         7,680     9,600    6,144    42,756   0 and 65,535 in the reference alone
eco_empty        7      0         17,920    22,400   14,336   99,764   fits of no pair, one pair and two pairs between
                                                                       ordinary fits
eco_mixed        2      0         20,480    25,600   16,384   102,232  four tiles with pixels at 0 and 65,535 at random
================ ====== ========= ========= ======== ======== ======== ==================================================

Notes on the cases:

* ``steady`` covers design review finding DR-2. Its shift is 0 and g_rel within one count of 16,384 after the first
  frame.
* In ``fit_cases`` frame 0 has tiles with dx = -7 and dx = 4 (DR-8). Tile 2 moves by (-8, +9), which is candidate
  289, one row beyond the search range (DR-9). Its model vector lies inside the range and has no relation to the
  motion. Frame 1 has two saturated tiles among four, so the median comes from two tiles and takes its dx and dy
  from different tiles. Frame 2 has sixteen tiles with spread vectors. Tiles 6 and 13, one in each buffer, are
  balanced, so with them and the two saturated tiles left out the median comes from twelve tiles. Frame 3 has four
  tiles of a ramp scene with a noise of 2. The vectors of tiles 0 to 2, (-1, 0), (-1, -1) and (0, 7), are
  candidates 143, 126 and 263. With the design plan's 30 lanes and candidate c = round x 30 + lane, they are
  scored in rounds 4, 4 and 8 of lanes 23, 6 and 23. Each tile's lowest SAD is about 1,250 and its next lowest
  more than ten times higher, and no candidate scores 2^17 or more. A lane whose compare loses or flips a high
  bit of its score, or a lane that never scores, therefore leaves a wrong vector. Tile 3 is flat at 30,000, in
  buffer 1.
* ``fit_cases`` frame 4 has five tiles of a new scene after a full-field mark. Tiles 0 and 1 move by (4, -1) and
  (-5, -4), candidates 131 and 71, which lane 11 scores in rounds 4 and 2. Tiles 2 and 4 move by (1, 5) and (2, 6).
  Tile 3 is periodic, so the median comes from the other four tiles and is (1, -1). It becomes (1, 5) or (2, 5) when
  either lane 11 tile is taken as ambiguous, so ``SHIFT`` and ``dma_shift`` show a wrong tie flag in that lane.
  Tile 3 moves by (-8, 6). Candidates 238, 241, 244, 247, 250 and 253 tie, and its vector is (-8, 6). Lane 28 scores
  candidate 238 in round 7 and lanes 1, 4, 7, 10 and 13 score the others in round 8. The reduction reads the lanes
  from lane 0 up, so it meets candidate 241 first and must then move the winner back to the earlier round of
  lane 28. A winner that kept round 8 with lane 28 would be candidate 268, whose rescan sums differ.
* In ``fit_extreme`` frame 0 gives g = 24,577 and o = -70,005 (DR-10). Frame 2 clamps g_rel at 65,535 and saturates
  o_rel at -262,144. After a new full-field mark frame 3 has a uniform live tile (num = 0, g = 0), frame 4 a nearly
  uniform one with g = 511, and frame 5 one with g = 1,148, which is not degenerate.
* In ``resets`` every fit gives exactly g = 16,384, o = 0 and median (0, 0). Each frame's outputs depend on its own
  streams only, whichever reset or full-field mark came before.
* In ``reset_next_frame`` frames 1 to 3 follow a core reset and start from the full-field values. They move alike,
  by (-3, 0), so frames 2 and 3 show shift (-3, 0) and g_rel 19,660 and 13,108 only when the reset before each
  cleared the values that the frame before stored. Without the reset before frame 2 the model gives it shift (0, 0)
  and g_rel 21,846, and without the one before frame 3 shift (0, 0) and g_rel 10,923.
* In ``early_sof`` frame 1's ``tuser`` follows frame 0's last stitch beat at once and waits for frame 0 to complete.
  Frames 1 to 5 are abandoned in the load, search, rescan, solve and stitch phases with a different motion. Frame 6
  repeats frame 0's motion and must show shift 0, because the abandoned frames stored nothing.
* ``ring`` writes every configuration register with its unused bits set, ``TILE_COUNT`` = 0, ``ALPHA`` = 511 and
  ``SEAM_SHIFT`` = 7, and writes to read-only and unused addresses. Frame 0 sets ``tlast`` on 300 beats. Frame 1 flips
  ``TOGGLE`` twice, which is no full-field mark, so its shift is 0.
* In ``eco_pair`` each frame has one tile at a new motion. Frame 0 has a beat with pixel 0 at 65,535 and pixel 1
  at 1,000, of which only pixel 1 counts, so N = 1,023. Frame 1 has the mirrored beat at dx = 3. Frame 2 has a 0 in
  pixel 0 of one beat and in pixel 1 of another, and a beat of 1 and 65,534, which both count (N = 1,022). Frame 3
  has a beat with both pixels at the extremes and frame 0's pair again in the tile's last beat (N = 1,021). In every
  frame a rule that judged the two pixels of a beat together, keeping or dropping both, would give another ``FIT``.
* ``eco_reference`` holds 0 at two full-field pixels and 65,535 at a third, with the live pixels that pair with
  them at ordinary values, so that only the reference pixel leaves the pair out (N = 1,021). Two pixels at 1 and
  65,534 count. The frames take dx = 2, 3 and -5.
* In ``eco_empty`` frame 0 stores an ordinary fit. Frame 1 has a wholly saturated tile, which is ambiguous and adds
  no pair, frame 3 a live tile of zeros (N = 0) and frame 4 a single pair (den = 0). Each is degenerate and stores
  no fit, so frame 2 repeats frame 0's fit with g_rel near 1.0. Frame 5 fits exactly two pairs to g = 40,960 (2.5)
  and o = -120,000, and frame 6 is corrected against that fit.
* ``eco_mixed`` has 4% of its full-field pixels and 3% more of each live tile at 0 or 65,535, so that pairs are
  left out for the live pixel, the reference pixel or both, in either pixel of a beat. Frame 0 has four tiles at
  odd dx in both buffers and a brightness of 0.9 (N = 3,832). Frame 1 has a brightness of 1.05 and tiles at dx = -2,
  -7 and 6 (N = 3,800).
* In the second revision ``fit_cases`` is the only other case whose vectors change. The saturated tiles of frames 1
  and 2 add no pairs, so N is 2,048 of 4,096 and 13,324 of 16,384, and the ``FIT`` and ``OFFSET`` of those frames
  and the output beats that follow from them differ from the base revision's.

The ``knobs`` of each case are placeholders until the test plan fixes their meaning.

Model tests
~~~~~~~~~~~

``model/test_roi_model.py`` checks the model's arithmetic against values worked by hand: the floor division of o,
o_rel, blend and the seam ramp for negative operands, the saturation of g, g_rel, o_rel, eq and pred, the extreme
fit with o = -70,000 and its ``OFFSET`` encoding, the degenerate fits, the search tie and ambiguity rules, the median,
the register limits, the ``TOGGLE`` rule, stream error counting, an abandoned frame and a core reset between two
frames, after which the second frame gives the outputs that it gives alone. They run with
``python3 -m pytest model``, which needs the ``pytest`` package. We saw the tests fail once on a wrong expected
offset and once on a model that truncated toward zero.

For the second revision they check that the base revision still counts every pair and that an unknown revision is
refused. They check that each pixel of a beat is judged alone (pixel 0 is ``tdata[15:0]``), that a 0 or 65,535 in
the reference alone leaves the pair out, and that 1 and 65,534 count. A saturated tile gives an empty, degenerate
fit, and the degenerate rules apply to the smaller sums. A mixed tile fits its ordinary pairs, and the two revisions
give the same frame where no pixel at 0 or 65,535 enters the fit and different fits where one does. The last test
builds ``eco_pair`` and checks that every frame's ``FIT`` differs from the one a shared enable for the two pixels of
a beat would give, and another that the ``ID`` register reads 0x524F4907 in the base and 0x524F4908 in the second
revision. One more resets the ring of the one-buffer derivative in both revisions and must read its own ``ID`` back.
It failed on a model whose ring reset rebuilt the registers without the tile-buffer count, which read the base's
0x524F4907. All 49 tests pass with ``python3 -m pytest -q -p no:cacheprovider model``. On a copy of the model
that judged the live pixel alone two of the second revision's tests failed, and on one that judged the two pixels of
a beat together six failed.

Testbench
---------

The testbench ``tb/roi_reducer_tb.sv`` (top ``roi_reducer_tb``) drives the block through its ports alone and checks
every output against the vector files of ``build/vectors/<case>/`` and against the interface specification. It was
written from the specification's ports and behaviour, without the RTL's internals. Two small checkers sit beside
it, ``tb/pass_through_check.sv`` and ``tb/stream_hold_check.sv``. Sign-off builds the bench in Verilator and runs it
once for each entry of the bench ``plusargs`` in ``design.json``. Each run is a ``+test=NAME`` with its ``+seed``,
and ends with the line ``BENCH PASS`` or with ``BENCH FAIL`` and the count of failures.

Stimulus
~~~~~~~~

``clk`` takes its period from ``+period_ns`` (13.333 ns by default) and ``ring_clk`` runs at 50 ns with a phase drawn
from the seed, so the two clocks keep no fixed relation. Every input changes 1 ns after the edge of its own clock,
as it would behind the ports' input delay. No flop of the block can then sample an input in the time step of its
own clock edge. ``pt_in`` and ``scan_in`` take new random values in every cycle, during the resets too.
``test_mode`` and ``scan_en`` stay 0.

Each frame of a case is offered as a *play*. The live driver offers the frame's beats from ``live.hex`` in order and
keeps ``tvalid`` and the beat until they are taken. It holds a frame's ``tuser`` beat until the frame's register
writes are done. The reference driver starts a frame's beats from ``ref.hex`` only after that frame's live ``tuser``
beat has been accepted, except in the case ``reset_next_frame``. There it goes on to the next frame's beats as soon
as it has sent the last beat of the frame before, and after a core reset it goes on from the beat left waiting at the
input. It sends the stitch pass's reference beats only after the frame's ``dma_shift`` pulse, and
drops those not yet offered when the frame is abandoned before its pulse. A frame is offered again as a new play
when a core reset drops it. The bench also makes plays of its own, a frame made of a lone ``tuser`` beat and a tile
of beats with ``tlast`` set on every beat.

The register writes of ``writes.hex`` for a frame are made once the previous frame's ``tuser`` beat has been
accepted, and in the reset runs once its last live beat has been accepted. A frame played again after a core
reset then finds its own configuration. After a ring reset the bench writes the configuration registers again. It
also adds one ``FULL_FIELD`` mark where a reset has changed whether the next snapshot's ``TOGGLE`` differs from the
one the core last saw, so that each frame sees a full-field mark exactly where the model saw one.

The ring master sends each access as a packet of a command word, the data's high half and its low half, with up to
``ring_gap_max`` idle cycles after each word. Between accesses it sends packets for other nodes, and packets for
this node with ``DONE`` already set, which must pass unchanged. A packet that a ring reset drops is sent again after
the reset. During a ring reset, and in the two ring_clk cycles after the pin rises, it drives random words, which
the node must drop.

Checks
~~~~~~

====================================== ==================================================================================
Check                                  Rule
====================================== ==================================================================================
output beats                           every accepted ``cmp`` beat equals the next beat of ``expect.hex`` for the frame in
                                       progress. An abandoned frame sends a prefix of its beats, as many as the stitch
                                       beats it took before the abandon
output order                           no frame's ``tuser`` beat is accepted before the previous frame's last output beat
``cmp`` handshake                      ``cmp_tvalid`` stays high and the beat stays unchanged until it is accepted
``dma_shift``                          one pulse per frame that reaches its solve, one cycle long, with
                                       ``SHIFT[21:16]`` and ``SHIFT[29:24]``. ``dx`` and ``dy`` hold between pulses and are
                                       0 during and after a core reset. No pulse comes more than four cycles after an
                                       early start
stitch order                           no live stitch beat is accepted before the frame's pulse
solve time                             without stalls a frame's pulse comes within 256 cycles of the pulse delay of the
                                       case's first complete frame with as many tiles
frame start                            with no output pending, a waiting ``tuser`` beat is accepted within 4 cycles plus
                                       16 ring_clk cycles, plus one tile's search (10,302 cycles) after an early start
abandon                                no reference beat of an abandoned frame is accepted from four cycles after the
                                       next ``tuser`` is offered until that frame starts
reference beats ahead                  a reference beat offered before its frame's live ``tuser`` beat is accepted only
                                       from the offer of that ``tuser`` beat on
pulse after a core reset               the next frame's pulse comes within 13,000 cycles of its last tile-pass beat on
                                       either stream. Otherwise the bench resets the core once more and offers the
                                       frame again, so that the run goes on to its later resets
``FIT``, ``OFFSET``, ``SHIFT``         read through the ring 16 ring_clk cycles after each pulse and each completion,
                                       against ``frames.hex``
``FRAMES``, ``ERRORS``                 read at the end of each case, against ``frames.hex``. Where resets or bench frames
                                       changed the counts, ``FRAMES`` is checked against the bench's own count and
                                       ``ERRORS`` against 0 when the model counts none
resets                                 no ``dma_*_tready`` and no ``cmp_tvalid`` while ``rst_n`` is low, no ``tready``
                                       until two clk edges after ``rst_n`` rises, and no ``ring_out_valid`` until two
                                       ring_clk edges after ``ring_rst_n`` rises. From power-up the outputs are judged
                                       from the second edge of each clock
ring latency                           every word leaves ``ring_out`` three ring_clk edges after it arrived, idle cycles
                                       included. A node model predicts each word, with ``DONE`` set and the register's
                                       value for a served read, and the bench's register copy for the configuration
                                       registers, ``ID`` and unused addresses
pass-through                           ``pt_out`` equals ``pt_in`` of two clk edges before, from the third edge on
watchdog                               a run fails when no stream transfer happens for 100,000 clk cycles
====================================== ==================================================================================

``+verbose`` prints each frame's start, pulse and completion, ``+trace_ring=N`` prints the ring ports at the first N
ring_clk edges, and ``+vectors=DIR`` reads the vector files from another folder. We ran the bench once each on
vector files with one output pixel, one ``FIT`` value, one ``FRAMES`` count and one shift changed, and saw each run
fail with that frame and value.

Knobs
~~~~~

``stall_live``, ``stall_ref`` and ``stall_cmp`` of ``knobs.hex`` give, in 1/256, the chance that the live or reference
driver offers no beat in a cycle between beats, and that ``cmp_tready`` is low in a cycle. ``reset_cycle`` is the
clk cycle, counted from frame 0's start, at which the ``reset_alone`` run asserts its first core reset (25,000 when
0). The bench does not use ``reset_kind``.

Test plan
---------

Each run takes one case. The design review findings that a run covers are named in the last column.

============== ============= =========================================================================== ============
Run            Case          Content                                                                     Covers
============== ============= =========================================================================== ============
workload       workload      256 x 256 with four tiles and always-ready streams. Prints ``FIGURE         DR-1, DR-7
                             frame_cycles N``, from the cycle the ``tuser`` beat is first offered (or
                             the previous frame completes) to the cycle the last output beat is
                             accepted, and fails above 90,000
stalls         stalls        stalls on all three streams (64/256 each), ring gaps of up to 3 cycles and
                             packets for other nodes, a ``TILE_COUNT`` and ``ALPHA`` change between
                             frames
reset_alone    resets        a core reset in frame 1's search at ``reset_cycle``, a ring reset in its      DR-4
                             stitch pass, a ring reset in frame 2's tile load and a core reset in its
                             stitch pass. Each dropped frame is offered again in the first cycle after
                             the reset ends, and an ``ID`` read starts in the first ring_clk cycle after
                             each reset ends. The case ``reset_next_frame`` follows in the same run,
                             since the bench takes twelve runs at most: the reference driver offers the
                             next frame's beats early, while the frame's last three live stitch beats
                             come 100 cycles late. Core resets fall d cycles after frame 0's last live
                             beat and 8 - d cycles after frame 1's, in their output drains, with d
                             drawn from 0 to 8, and 100 to 3,000 cycles after frame 2 completed. Each
                             next frame's ``tuser`` comes 50 cycles after the reset ends.
                             ``+test=reset_next_frame`` plays the case alone
reset_both     resets        both resets at their minimum length (16 clk and 4 ring_clk cycles) from a     DR-3, DR-4
                             random power-up state, and twice more in mid-traffic. A stray live beat is
                             offered in the first cycle after the core reset ends, since the
                             registers are written again first
reset_snapshot resets        frames that abandon a bench frame with another configuration and must take    DR-3, DR-4
                             their own. A core reset starting in each cycle from two before the
                             ``tuser`` offer to 27 after it, after a bench frame has loaded another
                             configuration into the hand-over. A ring reset starting in each of those
                             cycles from the offer on, and in four cycles of an early start. A frame
                             must use the written or the reset configuration as a whole, and the
                             written one when the ring reset starts after its ``tuser`` beat was
                             accepted from idle. On an early start the block takes the ``tuser`` beat
                             at once, and the run only notes the outcome. Each frame is checked by its
                             output, or by the tiles it takes before its solve
reset_status   stream_errors a ring reset starting in each of 48 consecutive clk cycles, with the status    DR-3
                             registers polled from the first ring_clk cycle after it ends. The read
                             whose command word arrives in that cycle must give 0, since no transfer
                             started after the end can have reached the ring's copies by then. Core
                             resets with the solve's values in place at four points, and in each of
                             48 consecutive clk cycles with ``FRAMES`` and ``ERRORS`` set by bench
                             frames. Every other read gives the value from before the reset or 0
early          early_sof     early starts in the load, search, rescan, solve and stitch phases, and a
                             ``tuser`` right after the last stitch beat, which must wait and complete
stream_errors  stream_errors misplaced ``tlast`` on both streams in both passes, reference ``tuser``
                             on later beats and stray beats before each ``tuser``
steady         steady        four frames of one steady scene after a full-field mark. The periphery        DR-2
                             follows the model and ``dma_shift`` is 0 after the first frame
fit            fit_extreme   an offset near -70,000, clamped g_rel, saturated o_rel, degenerate fits       DR-10
                             below and above G_MIN, and one tile per frame
tiles          fit_cases     odd and even dx, a 9-row motion, saturated and balanced tiles in both         DR-8, DR-9
                             buffers, sixteen tiles, a ramp scene whose vectors come late in their
                             lanes, and a median that depends on two tiles scored in lane 11 and on a
                             tie across five lanes
registers      ring          reads of every address after reset and after the setup, a setup with unused
                             bits and out-of-range fields, writes of all ones, zeros and random values
                             to addresses 0x00 to 0x1F, ``FULL_FIELD`` writes of 0 and 1, packets for
                             other nodes and already served ones, back-to-back and widely spaced
                             packets, and a ring reset
============== ============= =========================================================================== ============

In the sign-off bench check the runs took 37 to 46 seconds of simulation together, as the machine's load varied
between runs of the same bench, and sign-off notes a total over 40 seconds. The snapshot sweep was the longest at
14 seconds and ``tiles`` the next at 9 to 12 seconds.

The drain offsets of ``reset_next_frame`` come from runs on release 1.5's RTL, whose reference port stays open after
the frame's last reference beat. In 30 runs of ``+test=reset_next_frame`` with one drain reset and 24 with two
(seeds 1 to 30 and 1 to 24), each offset from 0 to 8 was drawn. Every reset 1 to 8 cycles after the last live beat
failed, since the block had taken the next frame's reference ``tuser`` beat by then, and the beat after it from
2 cycles on. A reset at 0 cycles came before any such beat and passed. With a single drain reset, ``reset_alone``
drew 0 at seed 3, and only its idle reset caught the fault. Two offsets that add up to 8 always hold one of 4 or
more, three cycles past that boundary, and over the seeds each still takes every value from 0 to 8. At seed 3 they
are 0 and 8, and on release 1.5's RTL ``make bench`` and ``make m4-bench`` fail ``reset_alone`` at the second
drain reset and at the idle reset::

    frame 2: its reference beat 0 was accepted before its live tuser beat was offered
    frame 2: no dma_shift pulse within 13000 cycles of its last tile-pass beat
    frame 3: its reference beat 0 was accepted before its live tuser beat was offered
    frame 3: no dma_shift pulse within 13000 cycles of its last tile-pass beat

On the RTL with the mend the four sign-off bench checks of both designs and both revisions pass. The fourth frame
adds 12,940 cycles to ``reset_alone``, which ends at cycle 122,682.

The rescan and solve of a frame cannot be seen at the ports, so the ``early`` run places those early starts from
the pulse delay measured on the case's first complete frame. The rescan start is 556 cycles before that frame's
pulse and the solve start 40 cycles before it. Its search start is in the middle of the first tile's search.

Mutants
~~~~~~~

The sign-off mutant check on the design with the reduction chain caught 26 of the 30 mutants drawn over all modules,
with two more proved equivalent, and 17 of the 20 drawn in control logic. The balanced tiles of ``fit_cases`` catch a
wrong bit in the window pixels of a buffer's search feed, which moves the vector of an ambiguous tile and so its
rescan sums. The ramp frame catches a wrong high bit in a lane's compare and a lane that never scores. Frame 4
catches a tie flag in lane 11 that flips while the lane holds its best, through the median of its two lane 11
tiles, and a reduction that keeps the round of the first tied lane when a later lane ties with an earlier round,
through the rescan sums of its periodic tile. The first read after each ring reset in ``reset_status`` catches
status copies that the ring reset leaves in place.

The seven survivors change nothing that a port can show, as far as we can tell from the RTL.

* The ``ALPHA`` limit in the register ring stuck off. The stitch datapath applies the same limit to the snapshot.
* The solver clearing its offset one phase early. The offset is still 0 when a degenerate fit stops early, and every
  other solve sets it again before it is used.
* The search schedule reading live pixels after the last row of the last round, and marking a tail segment valid
  in the last round. Neither the extra reads nor the extra segment reach a lane that holds a candidate below 289.
* A buffer that takes a loaded tile without being free, which the loader never allows, and two flip-flops without a
  reset. A frame start clears the median flag before it is used, and the rescan's last flag is cleared by the clock
  edges that the open clock gates give during a core reset.

Second revision
---------------

The second revision (interface specification, Second revision) is verified with the model, generator and testbench
of the base revision, each told which revision it serves. ``eco/eco.mk`` copies ``rtl/`` and ``tb/`` to
``build/eco/src`` and applies ``eco/rtl.patch`` and ``eco/tests.patch`` to the copy without fuzz, so a patch whose
context has moved stops the build. The sign-off configuration ``signoff/roi_reducer_eco.toml`` with
``eco/design.json`` takes the RTL and the bench from that copy, and every one of its runs reads
``build/eco/vectors``. The base configuration is unchanged.

The bench patch adds the run ``fit_eco``. It plays ``fit_extreme`` and then ``eco_pair``, ``eco_reference``,
``eco_empty`` and ``eco_mixed``, with both resets at their minimum length before each of the four. A bench takes at
most twelve runs, so ``fit_eco`` takes the place of ``fit`` in the second revision's list. It still plays
``fit_extreme``, whose vectors are the same in both revisions. The other eleven runs are those of the test plan. Of
their cases only ``fit_cases`` has fit pairs with a pixel at 0 or 65,535, so ``fit_eco`` and ``tiles`` are the runs
that reach the new rule.

The bench and the equivalence check both tell the revisions apart. ``make eco-bench-differs`` runs the base bench's
``tiles`` run with the base vectors on the RTL of each revision. It must pass on the base RTL and fail on the second
revision's, where frame 1 of ``fit_cases`` reads ``FIT`` 0x4000 and ``OFFSET`` 0x12c after its solve and the base
model expects 0x3f98 and 0x1a7. Given the base RTL in place of the second revision's, the check fails
(``make eco-bench-differs-bad``). ``make eco-equiv-synth`` compares the second revision's synthesized netlist with
the patched RTL. ``make eco-equiv-base-fails`` compares the base revision's netlist with the patched RTL, and passes
only when no proof is found and the two accumulate enables are named as the points that differ. It asks for the
enables alone: at the two ``ID`` bits of the read value the checker names a gate of the read multiplexer, not the
register, so the check does not name them.

The layout of the second revision is a metal-only change of the base's routed database (design plan, Spare cells
and metal-only changes), and it is checked in four ways:

* The ECO stage itself maps the patched netlist's cones onto spares, reads the ``ID`` back from the tie cells'
  connections against the patched netlist, checks slew, capacitance and the new paths' timing at both corners on
  extracted routes, and compares every instance's cell, place, orientation and status, fill included, with the base
  before it writes its result. ``make eco-metal-bad`` runs it twice more on inputs that must stop it: without the
  islands' spares (no free ``or4_1``) and with one spare moved by a site before the instance check
  (``tests/cases/eco_metal_moved_cell.tcl``).
* Sign-off's ``frozen`` check compares the final DEF with the base's under ``base_layers``, ``clock_tree``, ``pins``,
  ``pin_order`` and ``outline``, and the configuration's goals hold cells added, removed, moved and resized to 0.
* Equivalence: sign-off's ``equiv`` against the patched synthesized netlist and ``rtl`` against the patched RTL, and
  ``make eco-equiv``, which proves the netlist written from the ECO's DEF equal to the patched RTL in functional mode.
  ``make eco-equiv-base-fails`` must fail on the base netlist against the patched RTL. On commit 2e05eae it ended
  NOT-EQUIVALENT with four points that differ, naming ``fit_enable_0``, ``fit_enable_1``, ``data_pair`` and
  ``u_register_ring.u_node._0380_``, a gate of the read multiplexer that the two ``ID`` bits feed.
* The layout's mask layers: ``make mask-layers`` compares the two revisions' GDS layer by layer (integration notes,
  Revisions and masks).

Four faults in the second revision's sign-off configuration show that its bench catches errors in the new enable
logic. Each patches the added lines of ``eco/rtl.patch`` and must fail the bench: the live pixel judged alone, 0
left out but 65,535 counted, pixel 1 given pixel 0's flag, and the reference of an even dx taken for an odd dx. In
a faults run of that configuration the ``fit_eco`` run caught all four.

====================================== ==========================================================================
Check                                  Result
====================================== ==========================================================================
base bench                             12 runs pass, ``workload`` gives frame_cycles 75,892
second revision bench                  12 runs pass in 36.8 s of simulation, with the same frame_cycles
coverage, second revision              99.0% of lines and 98.5% of branches, with every line and branch of
                                       ``gain_fitter.sv`` covered
mutants, second revision               the same counts as the base revision (`Mutants`_) and the same seven
                                       survivors, numbers 7, 17, 26, 30, 90, 100 and 108
model tests                            46 pass
base ``tiles`` run on both RTLs        passes on the base RTL, fails on the second revision's at frame 1
equivalence, second revision netlist   proved equal to the patched RTL
equivalence, base netlist              against the patched RTL not equivalent (exit 1, commit 2e05eae): four
                                       points differ, as named above
1024 x 1024 frame, second revision     691,056 cycles, every beat and register equal to the second revision's
                                       model (``make eco-checks``, in R37)
reset check, both routed netlists      no control output unknown in 400 cycles after reset, ``scan_out`` taken
                                       as data (``make xcheck-layout``, in R36 and R37)
metal-only stage, second revision      every instance as in the base, ``ID`` 0x524F4902 from the tie cells, no
                                       changed net over a limit (R37); stops without island spares and on a
                                       moved spare (``make eco-metal-bad``, in R37)
frozen, second revision                ``base_layers``, clock tree, pins, pin order and outline unchanged, cells
                                       added, removed, moved and resized 0 (sign-off, R37)
mask layers                            front-end layers, via4 and met5 the same in both GDS (``make
                                       mask-layers``, on R36 and R37)
====================================== ==========================================================================

The bench rows come from ``signoff run signoff/roi_reducer.toml --only lock,design,bench`` and
``signoff run signoff/roi_reducer_eco.toml --only lock,design,bench`` (``make eco-bench``), and the coverage and
mutant rows from ``signoff run signoff/roi_reducer_eco.toml --only coverage,mutants``. The model tests ran with the
command of `Model tests`_, and the last five rows come from the make targets named.

The mutant check drew no mutant in the logic that the second revision adds, the pixel tests and the inputs of the
two accumulate enables, so it says nothing about that logic. The four faults above and the cases cover it instead. We computed from the model,
for every frame of the four cases, the ``FIT`` that four plausible wrong rules would give. These are one enable for
both pixels of a beat, the enables of the two pixels swapped, the live pixel judged alone and the reference pixel
judged alone. The shared and swapped enables give another ``FIT`` in every frame of ``eco_pair``, the live pixel
alone in every frame of ``eco_reference`` and the reference pixel alone in every frame of ``eco_pair``. Frame 1 of
``eco_mixed`` catches all four.

No run combines pixels at 0 or 65,535 with stalls, abandons or resets inside a frame, since the cases of those runs
have none. The results above come from the RTL and the synthesized netlist. Sign-off's gate-level simulation of
the second revision's routed netlist, all twelve runs, passed in the release runs R37, R31 and R21 (and before them in R16).

Speed grade at 90 MHz
---------------------

The 90 MHz grade has the same RTL, bench, vectors and second revision as release 1.2, and only its layout and
constraints are new (design plan, Speed grade at 90 MHz). Its sign-off configurations ``roi_reducer_g90`` and
``roi_reducer_g90_eco`` read design files that ``make`` writes from ``design.json`` and ``eco/design.json`` with
``clk`` at 11.111 ns, so their bench, coverage, mutant, gate-level and workload runs all run at 90 MHz, with
``ring_clk`` at 50 ns. The 75 MHz configurations judge the same layouts at 13.333 ns, so both revisions are
simulated at both clocks on their routed netlists. The bench is locked, and the grade adds no run to it.

The second revision's patch is synthesized twice. The metal-only stage maps the new cones of its 75 MHz netlist
onto spares, whose kinds were chosen from it, and sign-off's ``equiv`` proves the routed change against its 90 MHz
netlist, which is built like the base's. Against the 75 MHz netlist that proof left 93 registers of the fitter's
multipliers undecided in a first release run on commit b09668c, since the routed change holds the base's 90 MHz
multipliers.

No RTL changed, so the workload still takes 75,892 cycles at 75 MHz and 75,895 at 90 MHz, where the ring's
handshakes land on other core cycles (limit 90,000), and the 1024 x 1024 frame with sixteen
tiles 691,056 cycles, 7.68 ms at 90 MHz (``make frame-1024``, in the release run). The second revision's RTL patch,
its bench patch and its four faults apply to the RTL unchanged, and the four faults are run in both of its
configurations.

The grade adds these checks of its own:

* ``make pins`` compares every port of a layout with the pin plan (design plan, Pins) and runs in CI on the placed
  design and in ``make signoff`` on the routed base. ``make pins-bad`` plants four least changes, a move by one
  database unit, another layer, a shape 5 nm wider on each side and two swapped bus pins, and the check must fail
  on each and name the pins changed.
* Sign-off's frozen check compares pins, pin order, outline and the macros' places of both grades' base with the
  pin plan.
* ``make eco-metal-mend`` runs the metal-only stage with planted hold and load misses on the new enable paths, which
  it must mend with spare buffers and leave met on the routes. ``make eco-metal-mend-setup`` plants a setup miss
  and ``make eco-metal-diodes`` antenna violations with the router's cure off. Neither passes, and both stand in
  signoff/pending with their figures.

Power recovery
--------------

The power recovery changes only the clocking of registers that already hold their values, and every register keeps
its own load condition, so the function at the ports is unchanged (design plan, Power recovery). The bench is
locked, and all twelve runs pass on the new RTL at both clocks. The workload's vectors are the speed grade's: the
SHA-256 of the files that ``model/generate.py`` writes for the workload case is the same at commit df08390 and at
the release commit (integration notes, Power). The workload takes 75,895 cycles at 90 MHz and 75,892 at 75 MHz, as
before.

The recovery adds these checks of its own:

* ``make power-gates`` runs the workload in the simulator with a probe bound into every clock gate
  (``tests/power/gate_probe.sv``), which counts the gate's open cycles over the run and in each pass. Its figures
  go into the power table of the integration notes.
* ``make gate-tests`` runs six cases of the project's own in the locked bench, each generated under the name of the
  case that a bench run reads. Three end a frame by an early start of frame after 0 to 11 accepted stitch beats and
  after a whole line, with the compositor always ready, stalled, and every stream stalled, so that the stitch
  pipeline holds each fill level from empty to its full depth of 11 when the frame is abandoned, and a complete
  frame follows. Two delay a tile's load past the end of the previous search by long stalls on the live or the
  reference stream, and one starts tile 0's search right after the first load. Every frame is checked against the
  model.
* ``make gate-tests-bad`` applies two planted gating faults to a copy of the RTL and needs every matching run to
  fail. With the stitch pass register and the stitch gate dropping at an early start of frame, the three early-start
  runs stop on the watchdog with beats frozen in the pipeline. With the tap gate enabled by any lane valid in place
  of the schedule's ``running``, the three tap runs read wrong shifts. A first version of the stitch fault dropped
  only the gate's ``!empty`` term, and no run failed on it, since the pass register never falls while the pipeline
  holds a beat. That fault changes nothing a port can show, so the planted fault now also moves the pass register.
* ``make port-delays`` lists every delay cell on a path from an input port to its first register with the hold
  slack through it as built and with a ``buf_1`` in its place, from sign-off's database, and ``make
  port-delays-bad`` must see it stop on a port that reaches no register, a port into a macro without a timing view
  and a missing SPEF. ``make capture-clocks`` gives each macro's ``clk0`` and capture clock arrivals.
* ``make eco-metal-diodes`` now passes on the new base, whose fitter island holds 32 diodes, and runs in ``make
  signoff``. ``make eco-metal-mend`` plants its hold and load misses at 0.8 ns and 0.009 pF, since the new base met
  the old ones.

The mutant draw samples the changed text, so it differs from release 1.3's. On the new RTL the mutant check catches
24 of 30 over all modules, with two more proved equivalent, under the 85% that the limits ask, and 18 of 20 in
control logic. Six of the eight survivors are of the kinds listed under Mutants, with the fitter's read flag in
place of the rescan's last flag. The new one is a status request raised without waiting for the acknowledge to fall,
which also survives on release 1.3's RTL, where all twelve runs pass with it. Each needs a better bench run, which
the locked bench cannot take, so the item stands in ``signoff/pending``.

In release 1.4 the base kept ``ID`` 0x524F4901, because the locked bench read that value in four of its runs. From
release 1.5 the bench is the project's own again and reads each build's value (One-buffer derivative, below).

One-buffer derivative
---------------------

The same bench, model and vectors serve ``roi_reducer`` and ``roi_reducer_m4``. The bench's top and expected ``ID``
come from the ``defines`` of the design file's bench section (``BENCH_TOP`` and ``ID_EXPECTED``), and a missing
define stops the bench's build. The second revisions' design files give 0x524F4906 and 0x524F4D02, so the bench
patch of the second revision only adds the run ``fit_eco``.

The model takes the buffer count (``model/generate.py --tile-buffers 1``, written to ``build/m4/vectors``). The
outputs, shifts and status of every frame are the base's, since the derivative only waits longer. A new vector
file, ``timing.hex``, gives the bench the buffer count, the cycles that a buffer needs from the end of one tile's
load until the next tile may use it (10,752 at 30 lanes) and each frame's cycle estimate, and ``abandons.hex`` is 72
bits wide. Early starts of frame are timed from the cycle that the frame's first tile starts to load, so the bench
places them in the same phase of each design's own tile pass, and the snapshot and status checks follow each
design's frame boundaries, never a trace of the other design.

The bench adds two checks for both designs:

============================================ ===================================================================
Check                                        Rule
============================================ ===================================================================
buffer turnaround                            No more than the input buffer's two beats of a tile are accepted on
                                             either stream until the tile whose buffer it takes has been loaded,
                                             searched and rescanned
workload cycles against the model            ``frame_cycles`` of the workload lies within 1% of the model's
                                             estimate for the design
============================================ ===================================================================

The RTL holds an assertion that no macro is written in the cycle after a read of it. The simulator evaluates it in
``make buffer-tests``, which runs the case ``buffer_turnaround`` on both designs: early starts of frame in a search,
in a rescan, three and one cycles before the next load, zero, one and two cycles after it starts, and inside that
load. One tile and sixteen tiles are covered by the existing runs ``fit`` and ``tiles``. ``make buffer-tests-bad``
must see each planted fault caught by its own check: a buffer released when its rescan starts (``3 live beats of
tile 1 accepted 10312 cycles after tile 0 was loaded``), the base run on the derivative's vectors, base vectors that
carry the derivative's estimate, and the derivative expecting the base's ``ID``. The assertion did not fire on the
first fault, because the loader's writes during the rescan are dropped rather than colliding with reads, so the
buffer check is what catches it.

The 1024 x 1024 frame with sixteen tiles runs on the derivative as ``make m4-frame-1024`` and takes 716,226 cycles
against the model's 715,052, with every beat and register equal to the model's. ``make m4-frame-1024-bad`` runs it
against the base's estimate and must fail. ``make lane-check`` elaborates the one-buffer core with 25 lanes, which
must pass, and with 24, which must stop on the lane check's own message (design review DV-5).

Measured on commit b5a7e40: the workload takes 75,892 cycles on the base and 80,926 on the derivative in sign-off's
bench check, against the model's estimates of 75,692 and 80,684.

Mutants on both designs
~~~~~~~~~~~~~~~~~~~~~~~

With the bench the project's own again, three runs check more, and the draw of 30 is unchanged on both designs:

* ``reset_status`` reads a status register after each of its 48 ring resets with the command word on the sixth
  ``ring_clk`` edge after the reset ends (it must read 0) or on the seventh (it must read the value from before the
  reset), the landing cycle that the specification now gives (Registers). It catches a status request raised after
  one low sample of the acknowledge instead of two.
* ``stalls`` holds the second frame's last output beat through a ring reset and reads ``FRAMES`` on the seventh edge,
  which must not yet count that frame. It catches a status load one ``ring_clk`` cycle late and a sender that keeps
  capturing while its request is high (derivative mutants 12 and 13).
* ``registers`` plays the case ``lane_ties`` after both resets: three tiles, of which tile 2 ties only inside lane 25
  across rounds, so the tie must travel down the reduction chain through lane 10 (median (-2, 3), and (-1, 3) if it
  is lost). The case uses a new scene key, ``lattice``, which draws no random numbers unless a case asks for it, so
  the other cases' vectors are unchanged.

Each new check was seen to fail on sign-off's own mutants named above, not on a planted fault of the project's.

================== ====================== ===================== =========================================
Design             All modules            Control logic         Survivors
================== ====================== ===================== =========================================
``roi_reducer``    25 of 30, 2 equivalent 18 of 20              6, 7, 16, 26, 31 (signoff/pending)
``roi_reducer_m4`` 26 of 30               18 of 20              1, 9, 23, 29
================== ====================== ===================== =========================================

The survivors change no output under any input that the specification allows: in the base, reads and a tail
segment in the last round that reach only lanes without a candidate, a read flag cleared by the clock edges of the
reset, the ALPHA limit that the stitch datapath applies again and the offset cleared a phase early; in the
derivative, registers that every use sets first (``prefetching``, ``ref_waiting`` and a synchronizer's second
stage) and a window macro's clock gate not forced open in reset, which changes only idle edges at the macro. The
runs took about 40 s together on each design.

Sign-off gives each survivor's equivalence proof 20 s and its analysis of unused reads 16 s of CPU time. A mutant
run of the base with ``patience = 4`` (commit d440acd, ``--only mutants``, 248 s) kept both limits and the same five
survivors, so the setting is not used. The base's score stays 25 of 30 and is listed in ``signoff/pending``.

Second revisions in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second revision's patch now keeps the four pixel words that the input stage loads as nets of their own (``(*
keep *)`` on ``live_word_0`` to ``reference_word_1``), and the pixel registers load them. The function is the
patch's as before, and the words only fix where synthesis may join the range checks to the multiplexers. The four
planted faults follow the patch's new lines, with the same wrong rules as before (``tests/cases/eco_fault_*.patch``).

The metal-only stage changed in three ways, each seen to matter in a trial (runs/r67_eco_trials.rst): a new input
takes the nearest copy of its net through buffers and inverters with its own polarity, gates of the same kind and
inputs share one spare, and a hold miss takes a chain of up to three spare buffers in a round. Its bad cases were
brought in line. ``make eco-metal-bad`` now expects the stage to name every kind that it lacks (FLW-1342) without the
islands' spares, and ``make eco-metal-mend`` plants a load limit of 16 fF on the pair flag in place of 9 fF, since on
release 1.5's base the wire to the nearest free spare buffer alone took the net over 9 fF. The planted hold miss is
unchanged and takes four buffers on the base and six on the derivative. ``make eco-metal-diodes`` and ``make
eco-metal-mend-setup`` fail on the new layouts and stand in ``signoff/pending``.

Release 1.6
~~~~~~~~~~~

The reference port's hold after the frame's last stitch-pass reference beat changed the RTL text, so the draws of
control logic moved. The draws over all modules are release 1.5's on both designs, with the same survivors. The
table gives the sign-off runs of ``make signoff`` on commit 163962c (runs/r91_release.rst).

================== ====================== ===================== =========================================
Design             All modules            Control logic         Survivors
================== ====================== ===================== =========================================
``roi_reducer``    25 of 30, 2 equivalent 18 of 20              6, 7, 16, 26, 31 (signoff/pending), 90, 107
``roi_reducer_m4`` 26 of 30               18 of 20              1, 9, 23, 29, 90, 105
================== ====================== ===================== =========================================

The control draws' survivors change no output, by reading the RTL:

* base 90, ``buffer_state[b] == FREE`` stuck at 1 where a buffer becomes full: ``tile_loaded`` of a buffer comes only
  after the loader wrote a tile into it, which it does only while the buffer is free.
* base 107, ``median_ready`` without reset: the sequencer clears it in ``START``, before the first ``fit_ready`` of
  any frame can read it.
* derivative 90, a window macro's clock gate open outside reset instead of in it: the macro's clock runs in idle
  cycles too, and no access changes.
* derivative 105, ``state == STITCH`` stuck at 1 in the abandon condition: ``abandon`` is read only in the
  ``TILES``, ``SOLVE`` and ``STITCH`` states and by the search and rescan starts, which ``TILES`` gates, so the state
  terms are redundant.

The base's control draw takes one mutant of the reference port's new logic, ``stitch_two_left`` stuck at 0 (number
106). It survived the bench of the trial run R89, which did not yet hold the case ``reset_next_frame``, and
``reset_alone`` catches it in R91 and R92.

Limits of the case ``reset_next_frame``: it runs with every stream ready apart from its own delays, with one frame
size and one tile, so the drain offsets at which release 1.5's RTL failed were measured on that stimulus only, and
no reset falls before the late live beats or after an early start. By reading the RTL, not by a run: after an early
start the live input buffer may hold the abandoning ``tuser`` beat for up to one search, and a core reset then drops
it. The specification counts that frame as in progress from the acceptance of that beat, so the reset drops it as
the frame in progress.

The drivers and a core reset: when ``rst_n`` rises, both drivers take back the beat they have on offer and offer
the dropped frame again from its first beat, apart from the reference driver in ``reset_next_frame``. A DMA on
AXI4-Stream cannot take a beat back (interface specification, Resets). Where the beat taken back is the dropped
frame's reference ``tuser``, the block sees that same beat again after the reset, so the outcome is the one the
specification gives. No run offers a later frame behind a dropped frame's reference ``tuser`` that was on offer at
the reset, the stimulus that puts the later frame's window one beat out of line.
