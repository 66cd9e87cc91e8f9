R29: the outline with the fitter fenced in the east margin
==========================================================

R27's picture blamed the lane row's fold into the east margin and the fitter's traffic through channel B's mouths.
R28 fenced every unit by the wire budget's map and packed the lane row into the central channel, which was worse.
R29 keeps R28's columns (80, 80, 54, 80 and 100 um) and fences only the fitter: its products in the east margin's
south half, its sums, solver and the link's sender in the north half. The east margin then has no room for lanes,
and every other unit, the lanes among them, goes where the placer puts it, with the channels at R27's 12%. The fences come from the map ``r29_unit_map.json`` beside this record, as in R28::

    DIE_AREA='0 0 2065.68 1591.20' CORE_AREA='2.76 2.72 2062.64 1588.48' MACRO_ROW_PAIR=same
    POST_PDN_TCL=flow/pdn_feeds.tcl CENTRAL_DENSITY=66 CHANNEL_DENSITY=12 MARGIN_DENSITY=80
    UNIT_REGIONS='pass_in pass_out output' UNIT_FENCES=FENCES GPL_TIMING_DRIVEN=0

The products' pipeline registers stay open: with them the products' half lacked room at 80% (101.8% of its rows).
Timing-driven global placement is off for the same reason as in R28.

===================================== ======================== ======================== ========================
Figure (global route after the tree)  R27                      R28                      R29
===================================== ======================== ======================== ========================
overflow of the adjusted capacity     8,950                    31,271                   25,888
gcell edges short of free tracks      101                      2,750                    2,694
tightest area                         (2028.6, 910.8) um, 152% (82.8, 1421.4) um, 182% (1048.8, 910.8) um, 229%
share of the die above 100%           7.5%                     14.5%                    12.9%
setup slack after the tree (flow, ss) +0.674 ns                +0.314 ns                +0.769 ns
===================================== ======================== ======================== ========================

Wire budget of the placed layout (``--place-from-def`` on the clock tree's DEF):

   ==================================== ==== ========== ====== ====== ==== ============== =================
   Cut                                  Nets Clock nets Tracks Budget Use  Against budget Before adjustment
   ==================================== ==== ========== ====== ====== ==== ============== =================
   central, west margin | c0            372  2          482    361    77%  over by 11     725
   central, c0 | channel A              660  4          482    361    137% over by 299    725
   central, channel A | c1              662  6          482    361    137% over by 301    725
   central, c1 | channel B              831  9          482    361    172% over by 470    725
   central, channel B | c2              789  7          482    361    164% over by 428    725
   central, c2 | channel C              740  10         482    361    154% over by 379    725
   central, channel C | c3              493  8          482    361    102% over by 132    725
   central, c3 | east margin            266  6          482    361    55%  under by 95    725
   west margin, south mouth             299  2          187    140    160% over by 159    256
   channel A, south mouth               273  4          178    133    153% over by 140    245
   channel B, south mouth               176  6          117    87     150% over by 89     161
   channel C, south mouth               241  9          179    134    135% over by 107    246
   east margin, south mouth             286  2          234    175    122% over by 111    320
   west margin, north mouth             222  2          187    140    119% over by 82     256
   channel A, north mouth               356  6          178    133    200% over by 223    245
   channel B, north mouth               219  6          117    87     187% over by 132    161
   channel C, north mouth               242  6          179    134    135% over by 108    246
   east margin, north mouth             295  2          234    175    126% over by 120    320
   south row, channel A to east margin  877  16         708    531    124% over by 346    972
   north row, channel C and east margin 535  7          413    309    130% over by 226    566
   ==================================== ==== ========== ====== ====== ==== ============== =================

The east margin's mouths now carry 286 and 295 nets where R27's carried 619 and 407, so the fitter's fence did what
it was meant to. The lanes that it pushed out went into the central channel, which the placer filled from c0 to
the east margin at its limit, and into channels A and B at 12% (``r29_units.png``). The router names the south-east
quarter, 1,232 nets across the edge of the area from (1055.7, 0.0) to (2065.7, 903.9) um for 977 tracks, and its
tightest place is channel B's north mouth, whose 54 um carry 219 nets (``r29_congestion.png``).

Outcome
-------

R27 to R29 are the three layouts at the outline in release 1.1. The best is R27, the placer's own choice with the
four RTL cuts, which lacks 8,950 tracks with 101 gcell edges short, against R12's 10,693 and 139. Each fence that
took load off one cut put it on another, as R10, R11 and R17 found with column widths. The wire budget shows the
limit. At 217.2 um every central cut offers 725 tracks before adjustment, and the lane row alone, with its chain,
feeds and selects, fills the central channel to its density limit (R28), so the lanes spill into the channels and
margins and their wires cross the mouths, each of which offers 161 to 320 tracks. None of the three layouts reached
detailed routing, and the RTL cuts stay out of the frozen RTL. The die stays at the release floorplan's 2,065.68 x
1,667.36 um.
