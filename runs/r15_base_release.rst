R15: the base revision from a clean checkout, release 1.0
=========================================================

``make signoff`` ran on a clean clone of commit ca19726 with an empty build folder, ``FLOW_THREADS=8``. It
synthesized the frozen RTL, took the layout through the flow to GDS with R09's floorplan (die 2,065.68 x 1,667.36
um), the 48% blockage around the accumulate enables, sign-off's wire values at global routing and the slew splits
behind the antenna repair (R14). A first sign-off run of the electrical check alone found one pin over the slew
limit, and the slew ECO repaired it::

    fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer8654/A 1.164 ns (at most 1)
    ECO before: 1 pins over the slew limit, worst slew slack -0.164 ns
    ECO: load_slew10053 driving net9787 to sky130_fd_sc_hd__buf_2
    ECO: 1 cells added, 2 nets rerouted
    ECO after: 0 pins over the slew limit, worst slew slack 0.120 ns

The whole run on the repaired layout, recorded with ``--record``, ended::

    SIGNOFF OPEN roi_reducer (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels,
    faults, record

Its one open item is the outline goal (die area 3,444,232 um2 against 3,300,000), which stands in the pending list
after the three attempts of R10 to R12. The project's checks on the routed layout passed: chain trace and scan shift
through all eight chains (1,064 or 1,065 flip-flops each), the pass-through's two plain register stages on all 72
bits, the 1024 x 1024 frame with sixteen tiles (691,056 cycles, every beat and register equal to the model), the
four-state reset check on the RTL and both pipelines of the accumulate enables apart.

Global routing ended with 3 gcell edges short of tracks, 5,663 tracks over the adjusted capacity that keeps room
for pin access, tightest at the south mouth of channel A at 136%, and detailed routing then finished in 28 seconds
with no violation. At global routing, priced with sign-off's wire values, three endpoints missed setup by up to
0.305 ns before the stage's repair and none after it (worst +0.107 ns), so detailed routing started with timing
met on the flow's estimate.

======================================= =============== ===============
Figure                                  R09             R15
======================================= =============== ===============
setup slack, func ss_100C_1v60          +1.466 ns       +1.577 ns
hold slack, worst (shift ff_n40C_1v95)  +0.065 ns       +0.073 ns
pins over the slew limit                19              0
standard cells placed                   47,576          47,753
cell area                               501,870 um2     500,136 um2
wire length                             2,848,718 um    2,843,421 um
power, test=workload                    82.2 mW         82.4 mW
IR drop, VDD / VSS                      0.086% (ideal)  1.40% / 1.30%
router violations, DRC, LVS             0, clean, clean 0, clean, clean
======================================= =============== ===============

R09's IR figure took the met5 pins as ideal supplies; R15's feeds each met5 strap at its two ends only. The clock
tree is the tree builder's own (R13): latency 3.12 ns and skew 0.28 ns at the registers by sign-off. Coverage
stays at 99.0% of lines and 97.8% of branches, mutants at 26 of 30 and 17 of 20.
