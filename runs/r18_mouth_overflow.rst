R18: the gcell edges left short at channel A's south mouth
==========================================================

R15's global route left 3 gcell edges with more wires than free tracks, and detailed routing started on it and
finished with no violation. We took the layout of a second ``make signoff`` on a clean clone of commit 6658769
(same flow and settings as R15) and repeated its global route from the clock tree's database, to find whether the
flow can start detailed routing with no edge short.

The router names the same place in every run. Its tightest area, (483.0, 634.8) to (510.6, 662.4) um, asks for
136% of what detailed routing can fill, and after the incremental routes of the repairs 2 gcell edges near (552.0,
662.4) um hold more wires than free tracks (``tools/logs/router_lines.rst``).

That is the south mouth of channel A, between the port-0 control corners of macros c0 and c1 (buffer 0's tile and
window 0). Its most crowded vertical edges carry 25 to 27 wires against 18 tracks of adjusted capacity. We counted
the nets that join a cell in channel A's south half to a pin north of the macro row, on the clock tree's database:

============================================= =====
Nets across the mouth, by the cell in channel  Nets
============================================= =====
repair buffer (capture words, write buses)    115
other unit's cell (solver, stitch, loader)    54
buffer 0's own capture or write cell          20
SRAM pin net leaving the channel              21
clock buffer                                  7
============================================= =====

Three changes were tried on global routing alone, each with the rest of the flow as committed:

================================================== ============================ ============================
Change                                             Edges short, first route     Edges short, after repairs
================================================== ============================ ============================
none (the second clone's flow)                     3                            2
congestion iterations 30 to 100                    3 (same routes)              2
met2 region adjustment 0.15 over the four mouths   3                            3
channels A to C at 8% in placement (12% before)    4                            6
================================================== ============================ ============================

The router stops improving well before 30 iterations. A region adjustment only takes capacity away, so it adds
overflow at the mouths (7,767 tracks over the adjusted capacity, against 5,679). Emptier channels push the stray
cells into the central channel at the mouth's end, and the edges stay short. We take the short edges to come
from the mouth's width and the two control corners beside it, which the outline fixes, but did not test that
further. No flow setting was changed. Detailed routing of the base still starts with 2 to 3 edges short there, and each such run has finished
with no violation (R09, R15). This stands as an open item of the base revision's closure.
