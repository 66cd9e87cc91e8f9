R30: the base revision with channels A and C fenced, release 1.1
================================================================

``make signoff`` ran on a clean clone of commit ce73db6 with an empty build folder, ``FLOW_THREADS=8``. An earlier
run of the same flow on commit 13b0a9b wrote the same 14 figures to ``runs/signoff.csv``, and its build folder was
lost with its machine, so the figures and the picture come from the run on ce73db6. The base's flow differs from
release 1.0 (R20) in one setting, the fences of R22 that keep channels A and C free of other units' cells at global
placement, and its RTL is the frozen RTL. The layout repeats R22 exactly. Global routing ended with every gcell edge
within its free tracks, after the first route and after each of the repairs' incremental routes (1,612 edges over
the adjusted capacity by 2,272 tracks at the end), so detailed routing started with no edge short of tracks, where
R15 and R20 started with 2 or 3. It ended with no violation.

The first sign-off run of the electrical check found one pin over the slew limit, and the slew ECO repaired it::

    fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew8424/A 1.093 ns (at most 1)
    ECO before: 1 pins over the slew limit, worst slew slack -0.093 ns
    ECO after: 0 pins over the slew limit, worst slew slack 0.116 ns

The whole run on the repaired layout, recorded with ``--record``, ended::

    SIGNOFF OPEN roi_reducer (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels,
    faults, record

Its one open item is the outline goal (die area 3,444,232 um2 against 3,300,000), with the attempts R10 to R12, R17
and R27 to R29. The project's checks on the routed layout passed: chain trace and scan shift through all eight
chains, the pass-through's two register stages on all 72 bits, the 1024 x 1024 frame with sixteen tiles (691,056
cycles), the four-state reset check on the RTL and on the routed netlist, and both pipelines of the accumulate
enables apart.

======================================= =============== ===============
Figure                                  R20             R30
======================================= =============== ===============
setup slack, func ss_100C_1v60          +1.572 ns       +1.408 ns
hold slack, worst (shift ff_n40C_1v95)  +0.074 ns       +0.104 ns
gcell edges short at detailed routing   3               0
standard cells placed                   47,759          46,296
cell area                               500,125 um2     493,339 um2
wire length                             2,843,120 um    2,626,106 um
power, test=workload                    82.4 mW         80.7 mW
IR drop, VDD / VSS                      1.40% / 1.29%   1.37% / 1.27%
highest via4 current a cut              1.98 mA (VSS)   1.99 mA (VSS)
clock latency / skew at the registers   3.12 / 0.27 ns  2.62 / 0.26 ns
router violations, DRC, LVS             0, clean, clean 0, clean, clean
======================================= =============== ===============

The fences took the stray cells out of channels A and C, and with them about half the repair buffers of the first
global route (326 against 627) and 8% of the wire. Setup slack fell by 0.16 ns, still 1.4 ns clear. Coverage stays
at 99.0% of lines and 97.8% of branches, mutants at 26 of 30 and 17 of 20.

Wire budget of the routed base
------------------------------

``make wire-budget-routed``, run after the release on R30's build folder, counts the release floorplan's cuts with
every cell where R30's routed DEF puts it, and the nets whose routed wires on met1 to met4 cross each cut
(``doc/tables/wire_budget_routed.rst``). The budget is 75% of the adjusted tracks:

=================================== ===== ====== ====== ====== =====
Cut                                 Model Routed Tracks Budget Use
=================================== ===== ====== ====== ====== =====
central, c0 | channel A             529   460    658    493    80%
central, channel A | c1             604   570    658    493    92%
central, c2 | channel C             685   612    658    493    104%
central, c3 | east margin           620   465    658    493    94%
west margin, south mouth            276   211    187    140    148%
channel A, south mouth              141   163    178    133    79%
channel C, south mouth              168   188    179    134    94%
east margin, south mouth            330   257    234    175    141%
channel A, north mouth              130   124    178    133    73%
channel C, north mouth              131   140    179    134    73%
east margin, north mouth            383   322    234    175    164%
=================================== ===== ====== ====== ====== =====

Thirteen of the eighteen single cuts are over the 75% budget in the model, and this layout routes with no edge
short. The budget is therefore stricter than the router: the tracks before the layer adjustment (988 for a central
cut, 320 for an east margin mouth) are what detailed routing fills. With channels A and C fenced, their mouths carry
the capture flip-flops' words and the repairs on them, 124 to 188 nets each. Channel C's south mouth carries 188
routed nets on 179 adjusted tracks, within the 246 before adjustment.
