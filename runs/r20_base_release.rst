R20: the base revision with two via4 cuts in the margins, release 1.0
=====================================================================

``make signoff`` ran on a clean clone of commit b131c43 with an empty build folder, ``FLOW_THREADS=8``. The flow is
R15's with the via4 arrays of R19 added at the end of global routing, so placement and global routing repeat R15's
exactly. Global routing ended with 5,663 tracks over the adjusted capacity and 3 gcell edges short of tracks, and 2
after the repairs' incremental routes. The stage then gave the 42 crossings in the margins their second cut, and
detailed routing ended with no violation (``tools/logs/router_lines.rst``).

Detailed routing therefore started with R15's 2 gcell edges short at channel A's south mouth (R18) and took 77
seconds. At global routing, priced with sign-off's wire values, timing was met after the stage's repair. The first
sign-off run of the electrical check found one pin over the slew limit, and the slew ECO repaired it::

    fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer8654/A 1.171 ns (at most 1)
    ECO before: 1 pins over the slew limit, worst slew slack -0.171 ns
    ECO: 1 cells added, 0 nets rerouted
    ECO after: 0 pins over the slew limit, worst slew slack 0.072 ns

The whole run on the repaired layout, recorded with ``--record``, ended::

    SIGNOFF OPEN roi_reducer (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels,
    faults, record

Its one open item is the outline goal (die area 3,444,232 um2 against 3,300,000), with the attempts R10 to R12 and
R17. The project's checks on the routed layout passed: chain trace and scan shift through all eight chains, the
pass-through's two register stages on all 72 bits, the 1024 x 1024 frame with sixteen tiles, the four-state reset
check on the RTL (on the routed netlist too, after the run, R21) and both pipelines of the accumulate enables apart.

======================================= =============== ===============
Figure                                  R15             R20
======================================= =============== ===============
setup slack, func ss_100C_1v60          +1.577 ns       +1.572 ns
hold slack, worst (shift ff_n40C_1v95)  +0.073 ns       +0.074 ns
standard cells placed                   47,753          47,759
cell area                               500,136 um2     500,125 um2
wire length                             2,843,421 um    2,843,120 um
power, test=workload                    82.4 mW         82.4 mW
IR drop, VDD / VSS                      1.40% / 1.30%   1.40% / 1.29%
highest via4 current a cut              2.62 mA (VSS)   1.98 mA (VSS)
router violations, DRC, LVS             0, clean, clean 0, clean, clean
======================================= =============== ===============

The via4 figures come from sign-off's IR results by ``doc/tables/power_tables.py``. The east margin's array on the
VSS strap at 833.63 um now carries 2.81 mA, 1.41 mA a cut, and the highest current a cut is a single cut in channel
B on the VSS strap at 983.68 um, 1.98 mA against the limit of 2.49 mA. Every other layer of the grid stays at 30% of
its limit or below (integration notes, Met5 straps). Clock latency is 3.12 ns and skew 0.27 ns at the registers by
sign-off. Coverage stays at 99.0% of lines and 97.8% of branches, mutants at 26 of 30 and 17 of 20.
