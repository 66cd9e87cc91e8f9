R10: the 44% outline with the central channel fed from the channels only
=========================================================================

The locked outline goal (die area at most 3,300,000 um2) needs R02's die of 2,065.68 x 1,591.20 um, whose central
channel is 217.2 um. R05 to R08 failed to route it. Since then the compare chain (R08), the sparser met4 grid and
the emptier channels (R09) have gone in, so we first placed and globally routed the frozen netlist at that outline
with today's flow as a baseline (R10a). Channels A to C had to go back to 25% density, because at R09's 12% the
cells do not fit the rows.

The cause taken on in R10b is the met4 straps that cross the central channel over the macro columns. Each of the
31 such straps runs only across the channel, and its via stacks close a met2 and a met3 track at every rail, 80
rails a strap. ``flow/pdn_feeds.tcl`` (a POST_PDN hook) removes those straps, their vias and the met2 and met3 pads
of the stacks, so the channel's rails are fed from the straps of the channels and margins, about 490 um apart. The
met1 rails carry that share easily: a 490 um segment of 0.48 um met1 fed from both ends drops well under 1 mV at
the channel's current. We expected a small gain: in R06 halving the strap pitch at this outline (R06i to R06j)
freed 1,379 tracks.

Both runs went from the floorplan to global routing at 4 threads with the settings below on the command line,
everything else as committed::

    DIE_AREA='0 0 2065.68 1591.20' CORE_AREA='2.76 2.72 2062.64 1588.48' MACRO_ROW_PAIR=same
    CENTRAL_DENSITY=62 CHANNEL_DENSITY=25 MARGIN_DENSITY=60
    POST_PDN_TCL=flow/pdn_feeds.tcl      (R10b only)

==================================== ============== ==============
Figure (global route after the tree) R10a baseline  R10b feeds
==================================== ============== ==============
overflow, met1                       6,331          5,604
overflow, met2                       8,548          8,245
overflow, met3                       2,562          2,207
overflow, met4                       2,769          2,667
overflow, total                      20,210         18,723
gcell edges short of free tracks     4,480          4,210
worst gcell                          479%           484%
==================================== ============== ==============

The hook removed 31 straps and 6,001 vias and pads. That freed 1,487 tracks, as small a gain as expected, and the
design still lacks 18,723.
The router names the cause: 1,154 nets must cross the edge of the area from (489.9, 0.0) to (2065.7, 676.2) um,
where it counts 806 tracks (its lines are kept in ``tools/logs/router_lines.rst``).

The congestion map (``r10_congestion.png``) is black at the south mouths of channels A and C and the north mouth
of channel B. A count of the placed cells by unit shows why: at 25% the channels take what the central channel has
no room for, and whole units straddle the mouths. Channel A's south half holds 742 cells of the fitter's solver,
its north half 425 of the median and 163 of the sequencer, channel B's south half 281 of the search schedule and
channel C's north half 985 lane cells. Their internal nets cross the mouths, whose vertical tracks the SRAMs' own
port-0 nets already fill. R11 takes that on.

The feeds hook is kept for the next attempts. It is not part of the committed flow, because the floorplan that
routes (R09) does not need it.
