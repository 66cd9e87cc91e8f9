R22: channels A and C kept for the capture columns
==================================================

R18 found that global routing of the base left 2 or 3 gcell edges short at channel A's south mouth, and that 54 of
the 217 nets across that mouth came from cells of other units that the placer had put in the channel: the solver,
the stitch datapath and the loader. R20's placement held 60 fitter cells, 18 stitch cells and 10 loader cells in
channel A's south half, and 265 SAD array cells in its north half, each with nets to the central channel. None of
them needs to be there. The channel's own cells, the capture flip-flops, are fixed beside their ``dout0`` pins before
global placement.

The flow now fences the four halves of channels A and C as regions that hold no cell (``UNIT_REGIONS`` adds
``channel_a_*`` and ``channel_c_*``). The placer keeps every cell outside a region that it does not belong to, so
global placement leaves the halves to the fixed capture flip-flops. The regions are taken out before the repairs,
as before, so repair and clock buffers may still stand there. The two rules that named a channel half for the loader
and the search schedule went, since a fence would have packed those units into the channel (the first try stopped
with the search schedule at 393% of the rows that channel C's south half has at 12%).

We built the frozen RTL from synthesis to GDS at 4 threads with the committed flow and that one change, then ran
sign-off's slack and electrical checks on it:

======================================== ======================= ========================
Figure                                   R20 (release 1.0)       R22
======================================== ======================= ========================
edges short of tracks, global route      3                       0
edges short of tracks, after repairs     2 to 3                  0
edges over the adjusted capacity         2,799 (5,679 tracks)    1,612 (2,272 tracks)
tightest area                            (483.0, 634.8) um, 136% (2001.0, 979.8) um, 123%
wire length after global route          3,788,125 um            3,549,206 um
buffers of repair_design at global route 627                     326
detailed routing                         0 violations            0 violations
setup slack, func, ss (sign-off)         +1.572 ns after the ECO +1.408 ns before the ECO
hold slack, worst (sign-off)             +0.074 ns               +0.104 ns (shift, ff)
slew, pins over before the slew ECO      1 (1.171 ns)            1 (1.093 ns)
======================================== ======================= ========================

The floorplan check passed: every region at or below 60% (the central channel at 57.8% to 59.2%, channels A and C
at 6.5% to 7.2%), 49.1% within 60 um of the accumulate enables against 55%, and the fit-enables check passed.
The congestion map (``r22_congestion.png``) has lost the hot spot at channel A's south mouth. Its tightest place is
now the east margin's north mouth, where the lanes that spill past c3 meet the central channel
(``r22_units.png``), and global routing still has free tracks there.

The R20 column comes from the release run's logs and sign-off report. R22's slack and slew figures are from
``signoff run --only slack,electrical`` on this layout before the slew ECO, which ``make signoff`` runs next. The
change goes into the base revision's flow, so release 1.1 starts detailed routing with no gcell edge short of tracks.
