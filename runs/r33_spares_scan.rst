R33: spare flip-flops in the scan chains
========================================

The review of the spare plan (design review, D-1 to D-7) asked for spare flip-flops inside the chains, for the
island registers held in place through the second global placement, for more island buffers and for a general
group in every region. With all of that, 1,248 spares and all 62 spare flip-flops in the chains (1,072 or 1,073 a
chain), global routing failed::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 328% near
    (1048.8, 648.6) um. With 2198 tracks over 115% and 637 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion map showed black at channel B's two mouths, at the central end of the west margin and in the east
margin beside the central channel. Of the 1,768 nets through the congested gcells of the east margin 393 were scan
hops, and 37 of 346 at channel B's south mouth. The general groups' flip-flops stand in the middle of the narrow
channels and margins, and chain neighbours on the stitcher's curve lie on both sides of them, so each one adds two
hops through a mouth. Channel B's groups sit beside the curve's central cut.

Each change of the review was then undone alone, each run to global routing on 4 threads:

============================================== ==================================================
Run                                            Global routing
============================================== ==================================================
all changes                                    637 gcell edges short (fails)
island registers free, spare flops in chains   797 gcell edges short (fails)
spare flops out of the chains                  none short; 1,959 edges over the adjusted capacity
spare flops out, island registers free         none short; 1,576 edges over the adjusted capacity
============================================== ==================================================

So the spare flip-flops in the chains caused the shortfall, and holding the island registers did not. The release
keeps the islands' six flip-flops in the chains, where they stand among the input stage's and the ring node's
flip-flops, and leaves the general groups' 56 out with their scan pins tied. With that the layout routed with no
edge short (2,033 edges over the adjusted capacity by 3,370 tracks), detailed routing ended with no violation, and
the floorplan check passed (chains of 1,065 or 1,066, fitter island within 42.3 um of both enables, ring island
within 23.9 um of the read value's centre).
