Design review
=============

Each row below is a fault that a review of the plan showed with a failing case. Rows DR-1 to DR-12 come from the
review before design work began and rows R2-1 to R2-5 from the review of the revised plan. The fixes are in the
design plan or the interface specification. No bench or layout run exists yet, so every run named below is
planned, and a row counts as covered only once its run is recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 256 x 256 with four tiles and an always-ready DMA: at cycle 14,464 the load of tile 2 and the rescan of tile
       0 both use port 0 of buffer 0, and the rescan reads tile 2's pixels.
     - high
     - The loader starts on a buffer only once that buffer's rescan has ended. Rescan and load take 1,664 of the
       13,312 cycles of the other buffer's search.
     - Planned: test=workload, fit sums against the model, with an assertion that no macro is read and written in
       one cycle.
   * - DR-2
     - A steady scene 10% brighter than the full-field frame fits g = 1.1 on every frame. With ALPHA = 1/8 the
       recursive periphery climbs towards 3.7 times the full-field level and clamps after about 16 frames, and a
       patient lying still 3 px off drifts 3 px a frame.
     - high
     - The block stores the last completed frame's median, g and o and applies only g_rel, o_rel and the change of
       the median on ``dma_shift_*`` (6 bits). A full-field mark resets the stored values.
     - Planned: test=steady, four frames of one scene, with the periphery against the model and a zero shift after
       the first frame.
   * - DR-3
     - The ring acknowledges a configuration request and ``ring_rst_n`` asserts 20 ns later, before the core has
       seen the acknowledge. The core then runs a frame on reset or mixed configuration bits. A core reset during a
       status transfer does the same the other way.
     - high
     - The data cross from holding registers that the sender loads on the request and that no reset clears. The
       receiver loads only on the rising edge of the synchronized acknowledge.
     - Planned: test=resets, each reset alone in every cycle of a snapshot and of a status transfer, the frame using
       the old or the new set as a whole.
   * - DR-4
     - ``rst_n`` is low for 8 cycles while the acknowledge is high, and a start of frame follows in the first cycle
       after reset. The requester takes the stale acknowledge and loads data that were never sent for it.
     - high
     - The acknowledge synchronizer resets to 1, a request waits until it reads 0, and the minimum reset lengths (16
       ``clk``, 4 ``ring_clk`` cycles) cover the round trip.
     - Planned: test=resets, each reset at its minimum length during an acknowledged handshake, with a start of
       frame right after it.
   * - DR-5
     - With the platform's met5 straps every 27.2 um, a VDD strap on a rotated macro's VDD rail leaves its VSS rail
       8.84 um from any VSS strap. No macro connects, and the grid and IR checks fail.
     - high
     - The chip's pattern (VDD and VSS every 75.03 um, pair pitch 150.05 um) is in the integration notes, and the
       floorplan places both macro rows from it, six pair pitches apart.
     - Planned: the first placed run, with sign-off's macros, grid and ir checks and the floorplan check of the row
       alignment.
   * - DR-6
     - Capture flip-flops at the channel mouth would put about 570 um of wire on ``dout0[31]``, about 79 fF against
       the pin's 27.56 fF, and the address drivers too far from their pins for their slew.
     - high
     - A capture column along each data edge with every flip-flop within 100 um of wire of its pin, the final
       drivers at the pins, and only the read stage at the hub.
     - Planned: the electrical check of the first full run and the floorplan check of each capture flip-flop's
       distance to its pin.
   * - DR-7
     - If 24 lanes came to 38,000 cells, the rule of the value nearest 37,000 cells would pick 22 lanes, 14 rounds
       and 92,076 cycles for the workload, over the limit of 90,000.
     - medium
     - A parameter check holds ``LANES`` to 23 .. 32.
     - Planned: test=workload with its frame_cycles figure, and the parameter check seen to fail once at 22 lanes.
   * - DR-8
     - At dx = -7 a rescan row needs window words 0 to 16 from one port in 16 cycles, so a tile's rescan takes 544
       cycles.
     - medium
     - A one-word carry and a prefetch of the next row's first word from the next window macro keep every row at 16
       cycles.
     - Planned: test=fit_cases, fits at odd and even best dx against the model, with the rescan's cycle count.
   * - DR-9
     - At 24 lanes the last round holds candidates 288 to 311. Candidate 289 (dy = +9) reads window row 48, which is
       never written, and can win for a motion of 9 px.
     - medium
     - Lanes whose candidate is 289 or more are clock-gated for the round and left out of the compare.
     - Planned: test=fit_cases, a tile moved by 9 rows, whose vector stays within +-8 and equals the model's.
   * - DR-10
     - g = 1.5 with a mean reference of 60,000 and a mean live level of 20,000 gives o = -70,000, which wraps in 17
       bits.
     - medium
     - o and o_rel are 19-bit signed and saturate, and the prediction is clamped after the offset is added.
     - Planned: test=fit_extreme.
   * - DR-11
     - With the lanes and the sequencer between the hubs, about 11,800 cells sit in 192,700 um2 (72%), and the
       ring's 3,800 cells in the west margin's north half (82%), while channels A to C stay near 8%.
     - medium
     - Units are spread by area. The plan's region table keeps every region at or below 57.1% of its placeable area
       and the fitter's input region at 51.7%.
     - Planned: the floorplan check of the density of each region on the first placed database, and that run's
       congestion map.
   * - DR-12
     - With 128 captured bits leaving each hub, about 323 horizontal wires cross the central channel between hub A
       and channel B against 255 usable met3 tracks.
     - medium
     - Each hub sends an 80-bit lane feed, the write addresses are counted at the hubs, the feed select and the
       fitter's input stage sit at hub C, and the lane row has no power via stacks. The plan counts 266 long wires
       on met3 (83% of its tracks) and keeps the loader's one-word path in reserve.
     - Planned: global routing of the first full run with no overflow, and its congestion map.
   * - R2-1
     - Tiles outside the region of interest: with DOSE_GAIN 4, ALPHA 0.25, a full-field level of 4,000 and a
       peripheral live level of 1,000, the fit carries the dose ratio and the blend gives 1,750 in place of 4,000.
     - high
     - The interface specification requires every live tile to lie wholly inside the region of interest, and the DMA
       and software keep to it. The block cannot check the rule, since it never sees the tiles' positions.
     - The interface specification and the integration notes. No test inside the block can show it.
   * - R2-2
     - The two per-pixel fit enables are equal in the base revision, so synthesis can merge them, and the ECO must
       then take them apart again.
     - medium
     - The base RTL masks each pixel's operands and count with its own enable, and both enable pipelines and every
       bit of N are kept registers through synthesis.
     - Planned: a check of the synthesized netlist that both enable registers survive, and the bench's fits
       (test=fit_cases).
   * - R2-3
     - A flat or saturated tile scores the same at every candidate and votes (-8, -8), the lowest candidate, which
       can pull the median.
     - high
     - A tile whose best score is reached by more than one candidate is ambiguous and left out of the median. With
       no tile left, the previous median stands.
     - Planned: test=fit_cases, with two saturated tiles.
   * - R2-4
     - A fit with g = 0, or nearly 0, becomes g_prev, and the next frame divides by it for g_rel.
     - high
     - g below G_MIN (1,024) makes a degenerate fit: that frame uses g_rel = 1 and o_rel = 0 and leaves the stored
       values unchanged. g_rel saturates.
     - Planned: test=fit_extreme, with a uniform live tile.
   * - R2-5
     - A live ``tuser`` right after a frame's last stitch beat, with the compositor stalled, abandons a frame that
       is only draining its output.
     - medium
     - A live ``tuser`` is early only before the frame's last live stitch beat is accepted. After that the new frame
       waits at the input until the old one has drained and stored its values.
     - Planned: test=early_sof, with a ``tuser`` right after the last stitch beat and the compositor stalled.
