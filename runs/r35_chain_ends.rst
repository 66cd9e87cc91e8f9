R35: chain ends and one line of central spares
==============================================

The first release run of 1.2 and CI on the same commit found two faults of the project's own checks on the spare
layout, and each fix moved the placement, so the regions' densities were measured again.

CI's chain trace failed on the general groups' spare flip-flops, which the stitch leaves out by design::

    FAIL 56 scan flops in no chain, the first spare_g0_012_sdfrtp_1
    FAIL the record holds 8523 flops and the netlist 8579

The trace now lists them apart and fails only if one is in a chain. CI then failed the pass-through check::

    bit 28: FAIL net597 reaches scan_out[3], pt_out[28] and 0 cell pins
    PASS_THROUGH FAIL: 71 of 72 bits with 2 plain register stages

With the islands' six flip-flops in the chains, chain 3 ended on the second pass-through stage of bit 28, so
``scan_out[3]`` shared its net with ``pt_out[28]``. The stitch already kept a synchronizer's first stage from a
chain's end, and now keeps a flip-flop whose output is a port from it too. Both release runs were stopped, and the
first was not recorded.

The new chain order moved the placement, and the floorplan check then failed by a few tenths:

=================================================== =============================================== ==============
Layout                                              Floorplan check                                 Global routing
=================================================== =============================================== ==============
new stitch                                          central channel B 60.2%                         not run
room for the reference buffers 70 um at 35%         central channel A 60.2%, B 60.3%, west 60.1%    not run
central blockage at 55% instead of 57%              not run                                         747 edges short
one line of central spare groups, blockages at 57%  passes, central channel B 60.0%                 none short
=================================================== =============================================== ==============

The central regions stood at 59 to 60% from the 57% blockage and the taps alone, and two lines of general groups put
them over. A lower central blockage pushed cells into channel B's south mouth, where every failing layout of R33 to
R35 was short. One line of groups along the middle of the central channel still puts one to three groups in every
region, 43 in all. The layout then routed with no gcell edge short (1,627 edges over the adjusted capacity by 2,497
tracks) and no router violation. The floorplan check gave the same figures at 6 and at 8 threads. The metal-only
stage closed on it::

    ECO new paths on the routes: slow setup 2.754 ns, hold 1.225 ns; fast setup 9.739 ns, hold 0.360 ns
    ECO spares used: 93 (1 and2_1, 39 buf_2, 9 buf_4, 1 nand3_1, 20 nand4_1, 2 nor2_1, 14 nor4_1, 7 or4_1),
    1 gates found in place
    ECO instances: 154409 as in the base, none added, removed, moved, resized or swapped

Central channel B reads exactly its limit of 60.0%, so a change of the placement can take it over. R36 and R37 are
the release runs of this flow.
