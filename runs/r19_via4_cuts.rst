R19: two via4 cuts where the margins' straps meet met5
======================================================

Sign-off checks the static drop but not current density, so we read the currents of its own IR run of R15's
layout (rebuilt on a clean clone of commit 6658769, whose figures equalled R15's). Every crossing of a met4 strap
with a met5 strap outside the macros holds one via4 cut, since a 1.6 um strap on a 1.6 um strap leaves room for one
only. The highest currents a cut were::

    VSS  2.62 mA  (2,011.12, 833.62)  east margin, the only VSS strap across the central channel
    VSS  2.36 mA  (57.04, 833.62)     west margin, same strap
    VDD  1.62 mA  (1,022.58, 1,658.90)

The technology LEF allows 2.49 mA a via4 cut at 90 C. The central channel's logic returns its current through the
VSS strap at y 833.63 um, which lies between two VDD straps, and the margins' met4 straps carry it to that strap
beside the points where the chip feeds it. Only those crossings come near the limit, so ``flow/pdn_cuts.tcl``
gives each of the 42 crossings in the margins a 1 x 2 array of cuts, on a met4 pad of 2.78 x 1.18 um.

We first put the arrays in with the grid (a POST_PDN hook). The pads changed the routability-driven placement, and
global routing then left 15 gcell edges short of tracks against R15's 3, and 16 against 2 after its repairs. The
arrays therefore go in at the end of the global routing stage, once placement and global routes are settled.
Detailed routing of R15's global routes with them took 74 seconds at 8 threads and ended with no violation.

The figures of the rebuilt revisions with the arrays are in R20 and R21.
