R09: first routed layout and whole sign-off run
===============================================

With the compare chain of R08, three changes to the floorplan and grid took the design through routing. Each was
tried against global routing first (R06, and a rerun on R08's netlist):

* The north macro row stands on the macro's other rail pair, 978.73 um above the south row, which widens the central
  channel from 217.2 to 295.63 um and makes the die 2,065.68 x 1,667.36 um (1.24:1).
* Channels A to C may fill only 12% of their rows, the central channel and the margins 58%. The channels then hold
  little beyond the SRAMs' capture and write cells, and the datapath stays in the central channel
  (``r09_units.png``).
* Met4 straps every 108.56 um instead of 27.14 um, so that fewer via stacks close met2 and met3 tracks.

=================================== ============ ============ ====================================
Global route of the clocked design  R08 settings R09 settings Note
=================================== ============ ============ ====================================
tracks over the adjusted capacity   40,039       4,791        3,446 of them on met2 (63.6% used)
gcell edges short of tracks         13,827       1
=================================== ============ ============ ====================================

The remaining hot spots lie at the south mouths of channels A and C and in the east margin's north half
(``r09_congestion.png``). Detailed routing finished with 0 violations, and the flow from synthesis to the GDS took
2 minutes 12 seconds at 8 threads (``make flow-final``).

The whole sign-off run (``signoff run signoff/roi_reducer.toml -j 12``, 14 minutes) gave SIGNOFF FAIL with 28 checks
passed, electrical failed and record in error::

  FAIL  electrical   17 of 19 items passed, 127 s
        fail slew/func/ss_100C_1v60: 19 pins over; worst rebuffer2353/A 1.293 ns (at most 1), load_slew10557/A 1.266 ns (at most 1)
        fail slew/shift/ss_100C_1v60: 19 pins over; worst rebuffer2353/A 1.293 ns (at most 1), load_slew10557/A 1.266 ns (at most 1)
  PASS  slack        42 of 42 items passed, 128 s
  PASS  drc          3 of 3 items passed, 833 s
  PASS  lvs          10 of 10 items passed, 508 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for roi_reducer: run once with --record, and commit it

================================ ==========================================
Figure                           Value
================================ ==========================================
setup slack, ss_100C_1v60        +1.466 ns (func), +16.164 ns (shift)
hold slack, worst                +0.065 ns (shift, ff_n40C_1v95)
clock latency, skew              4.084 ns, 0.662 ns (sign-off's figures)
port skew                        0.195 ns
standard cells, area             47,576 placed, 501,870 um2
synthesized cells                38,664
power (test=workload)            82.2 mW, of which the SRAMs 44.7 mW
static IR drop                   0.086% (1.5 mV), fed over the met5 pins
router violations, DRC           0, 0
wire length                      2.85 m
================================ ==========================================

The slew misses sit on repair buffers, antenna buffers and two diodes whose input nets the flow estimated below
1.0 ns. A larger slew margin in the flow's repair did not help: 30% left 12 pins over and brought a shift-mode hold
miss of 23 ps, 50% left 15 pins over with a worst slew of 1.99 ns. The fix is a repair on the routed database with
sign-off's parasitics. The IR figure counts only the block's own grid below the chip's met5 straps, each of which is
taken as an ideal supply.

The project's checks on the routed layout passed: the scan shift through all eight chains (1,064 or 1,065
flip-flops each), the pass-through's two register stages on all 72 bits and both fit enable pipelines. The clock
report (``make flow-clocks CLOCK_STAGE=6_final``) gives a spread of 0.205 ns over the 8,117 clk pins at ss, each SRAM's
``clk0`` within 27 to 42 ps of its capture flip-flops, and a largest clock slew of 0.136 ns at tt.

A second whole run with ``--record`` on the same layout, once the slew misses were listed in ``signoff/pending``,
ended in SIGNOFF OPEN with the same 28 checks passed (12 minutes at 12 cores). Its figures are in
``runs/signoff.csv``.
