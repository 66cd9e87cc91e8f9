R45: the first gates, laid out
==============================

R45 is the first layout of the power recovery, with four of its changes in the RTL: each macro's ``clk0`` on its
own per-access gate with the capture flip-flops on a gate a cycle later, the SAD array's search gate, the fitter's
rescan addresses and previous fit, and the stitch settings and position counters. The rest of the flow is release
1.3's, on its pin plan and outline.

Global placement stopped first::

    [ERROR GPL-0301] Utilization 100.348 % exceeds 100% in region top-level.
    In region top-level: the cells, with padding, take 433356.87 um^2, and the rows have 431855.22 um^2 beside
    taps, fixed cells and blockages: 1501.65 um^2 are lacking

The unfenced rows were already at 99.65% in R40, because the density blockages hold each region to its budget, so
the 350 cells that synthesis gave more (41,575 against 41,225) found no room. Channel B's budget rose from 12 to
16%, where R39 had seen gcell edges short only from 22%. With that, the layout placed, routed and passed
detailed routing with no violation.

Sign-off's power and slack checks on the routed layout (90 MHz configuration):

================================ ============ ============
Figure                           R40          R45
================================ ============ ============
``power_mw``, workload           99.42 mW    93.78 mW
block's own power                51.42 mW    45.78 mW
SRAM (Liberty)                   5.44 mW     3.44 mW
clock tree                       13.03 mW    11.52 mW
setup slack (func, ss)           +0.165 ns   +0.438 ns
hold slack (worst, any mode)     +0.021 ns   +0.044 ns
================================ ============ ============

The macros' per-access clocks saved the 2.0 mW that the plan expected, and the search gate 0.9 mW of its 1.9 mW,
since the tree below it now spans the central channel to reach the lane gates. The other checks were not run on
this layout.
