R01: synthesis and the lane count
=================================

The plan sets ``LANES`` after the first synthesis of the full design to the value in 23 .. 32 that brings the block
nearest 37,000 cells. We synthesized the whole of ``roi_reducer`` once for each lane count, with the project's
synthesis script (registers kept, slow corner ss_100C_1v60, the functional SDC) and the parameter overridden on the
command line only. Counts are cells of the synthesized netlist before scan insertion, buffers and ties included.

===== ========= ========= ============= ==========================
LANES Cells     Registers ``sad_array``   Cell area (um2, no macros)
===== ========= ========= ============= ==========================
23    33,399    7,806     14,180        346,986
24    34,086    7,913     14,802        352,094
29    36,582    8,448     17,268        376,436
30    37,101    8,555     17,915        381,682
31    37,458    8,662     18,219        386,018
32    37,832    8,769     18,589        390,562
===== ========= ========= ============= ==========================

A lane adds about 500 cells. 30 lanes give 37,101 cells, 101 from the target, and 29 lanes 36,582, so ``LANES`` is 30.
A tile's search then takes ten rounds of 1,024 cycles instead of thirteen, and the always-ready workload frame
(256 x 256, four tiles) comes to 75,692 cycles by the model's estimate against the limit of 90,000.

By unit at 30 lanes: ``sad_array`` 17,915, ``gain_fitter`` 7,257, ``stitch_datapath`` 6,387, ``register_ring`` 1,481,
the two tile buffers 845 and 843, ``tile_loader`` 668, ``sequencer`` 651, ``stream_input`` 376, ``output_stream``
218, ``pass_through`` 144 and 316 at the top. The SAD array is larger than the plan's 12,000 because its tap array
and shadow copy alone hold 768 flip-flops at 24 lanes (960 at 30). The register ring is smaller than planned.

The cell area at 30 lanes, 381,682 um2, fills 38.5% of the core outside the macros (990,168 um2). Swapping the 8,555
flip-flops for scan flip-flops adds about 6 um2 each, which brings the placed design near the plan's 44%.

The locked limits give ``cells = 74000``, twice the requirement's 37,000, so the sign-off size check (at most 1.5
times that) would pass a design far above the requirement. We hold the design to 37,000 by this count, and the
difference is listed as an open item.
