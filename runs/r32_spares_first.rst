R32: the first base with spare cells
====================================

The first layout of release 1.2's base ran the frozen floorplan and flow of R30 with the ``ID`` drawn from 32 tie
cells and with 1,112 spare cells placed after the first global placement (fitter island 218, ring island 44, 50
general groups of 17), their flip-flops outside the scan chains. The flow ran to GDS in about five minutes on 8
threads. Global routing left every gcell edge within its free tracks (1,769 edges over the adjusted capacity by
2,722 tracks), and detailed routing ended with no violation. A whole sign-off run of this layout, without the slew
ECO, passed every check but the outline goal and the record, whose figures were R30's:

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed (26 of 30, 17 of 20)
    PASS  coverage     3 of 3 items passed (99.0% of lines, 97.8% of branches)
    FAIL  record       15 of 16 items passed: cell_area_um2 5.0502e+05, recorded as 4.9334e+05

So spare gates with unconnected outputs and tied inputs, and the 32 identification tie cells, pass the structure,
equivalence and gate-level checks with no entry in the configuration. The floorplan check failed on two regions:

    FAIL  density_central_channel_a  60.1% (limit 60%)
    FAIL  density_fitter_input  56.5% within 60 um of the accumulate enables (limit 55%)
    FAIL  chains_complete  8573 scan flops, 56 outside the chains

A general group in hub A and the fitter island came on top of the blockages that hold the other cells to 58% and
48%. The central and margin blockages went to 57% and the room around the enables to 44%, after which hub A read
58.7% and the enables' room 54.6%. The chains item then counted the spare flip-flops apart, until the review that
followed (design review, D-4) put spare flip-flops into the chains (R33).

========================================= ============== ==============
Figure                                    R30            R32
========================================= ============== ==============
spare cells                               0              1,112
setup slack, func ss_100C_1v60            +1.408 ns      +1.243 ns
hold slack, worst                         +0.104 ns      +0.046 ns
cell area                                 493,339 um2    505,020 um2
power, test=workload                      80.7 mW        82.2 mW
gcell edges short                         0              0
router violations                         0              0
========================================= ============== ==============

R32's figures come before the slew ECO and its hold repair, which R30's include, so they are not the spares' cost.
R36 gives that against R30.
