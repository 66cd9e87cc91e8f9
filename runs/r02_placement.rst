R02: first placement of the full design
=======================================

The full RTL at 30 lanes went through synthesis, floorplan, power grid, pins, scan swap and stitch, global
placement and the placement stage's repair and legalization, at 13.333 ns from the first run (``make flow-ci``
then ``make flow-detail``, 4 threads). Synthesis gave 38,266 cells, 8,555 of them registers.

Timing at ss_100C_1v60 in functional mode, with ideal clocks, scan flip-flops, clock gates, 5% derates and 0.40 ns
of setup uncertainty (``make flow-timing``):

======================================== ============ ========== =========
Stage                                    Worst setup  Total neg. Worst hold
======================================== ============ ========== =========
global placement (3_3)                   -5.767 ns    -137.0 ns  +0.285 ns
placement repair and legalization (3_5)  +0.13 ns     0          +0.284 ns
======================================== ============ ========== =========

The misses at global placement are long unbuffered nets with slews of 3 to 5 ns. After repair the worst paths are
the fitter's square products and the stitch datapath's last stage::

  u_gain_fitter.square_pair_3[32]$_DFF_P_/D     12.46   12.33    0.13 (MET)
  u_stitch.u_pixel_1.out_pixel[13]$_DFF_P_/D    12.68   12.45    0.22 (MET)
  u_gain_fitter.u_square_0.partial_high[23]/D   12.44   11.99    0.44 (MET)

The floorplan check passed every item. The standard cells fill 44.2% of the core outside the macros at the start
and 52.8% of the rows after placement. The densest region is the central channel's west end (c0) at 59.8%, against
the limit of 60%, and the region in front of channel B is at 53.2% (limit 55%). All eight macros have a met5 strap
on each supply rail, all 256 capture flip-flops lie within 100 um of wire of their ``dout0`` pins, and the eight
chains hold 1,069 or 1,070 flip-flops with three lockup latches.

The early sign-off run on the placed DEF passed lock, placement (taps), constrained, exceptions and sdc.

Open after this run:

* The placer does not follow the plan's unit regions. The lanes spread into channel C and the east margin, and the
  fitter into channel A. The estimated routing demand (``r02_placement_rudy.png``) is highest along the central
  channel. Global routing has not been run yet, so DR-12 is not settled.
* Timing is with ideal clocks and placement parasitics only.
