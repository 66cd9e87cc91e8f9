R03: placement by unit region
=============================

R02 placed the units wherever the placer liked: the lanes in channel C and the east margin, the fitter in channel A
and the central west. We fenced the units into the plan's places and judged every variant at the placement stage by
setup at ss_100C_1v60 with ideal clocks after the placement repair (``make flow-timing TIMING_STAGE=3_5_place_dp``),
by the floorplan check (``make flow-check``) and by a global route of the placed database with the flow's routing
settings (``make flow-maps``, which also draws ``r03_units.png`` and ``r03_congestion.png``). In the units picture the
SAD array is red, the fitter blue, the stitch datapath green, the ring purple, buffers 0 and 1 orange and yellow, the
loader cyan, the sequencer brown, the stream input teal, the output stream pink, the pass-through black and the
flow's buffers grey. All runs used the same netlist (38,266 cells, 30 lanes) and 6 threads. A placement stage takes
about 15 s.

The places
----------

``flow/regions.tcl`` finds the macro columns and cuts the core into the plan's places: the west margin with the
central channel's west end, the north half of the west margin, both halves of channels A, B and C and of the east
margin, the hubs with the mouths of their channels, the ends of the east margin for the pass-through stages, the east
end of the central channel for ``output_stream``, and the lane row from hub A to the east edge with hub C left out,
cut into 30 boxes in lane order. Cells go to a place by their instance name; unnamed cells of the SAD array and the
fitter go where most of their neighbours went. The placer keeps every cell that joins no region out of all regions,
so each box gives up 1.5 um at its edges for port buffers and glue, and the regions are released before
the repair, whose buffers join no group.

With every place fenced, the 30 lanes and their share of the tap decode and lane select take 172,514 um2 of cells
against 285,029 um2 of rows in the lane row, 60.5% before any repair buffer. The single lane boxes came to 55.5% to
65.2%, the east margin's south strip to 64.7% and channel C's north strip to 62.0%. The lane row cannot hold 30 lanes
at the plan's 60%, as the plan's region table also shows.

Results
-------

========================================== ====== ======== ======= ======= ========= =============================
Placement (3_5)                            Fenced WNS (ns) TNS     Hold    Overflow  Floorplan check
========================================== ====== ======== ======= ======= ========= =============================
R02, no regions                            0      +0.126   0       +0.284  73,261    passed
every place, lanes in order                45     -6.278   -114.0  +0.367  214,982   not run
lanes in order only                        30     -0.112   -0.112  +0.320  170,346   not run
pass-through stages and output stream      3      +1.098   0       +0.342  62,052    north channel A 62.4%
the same, with the flow's density limits   3      +1.300   0       +0.314  55,048    passed
limits 50% in channels, 62% in centre      3      +0.790   0       +0.306  44,619    central c1 61.8%
========================================== ====== ======== ======= ======= ========= =============================

Overflow is the sum over met1 to met4 of the tracks that the gcells lack after global routing; DR-12 expects none.
Fencing every place needs ``GPL_KEEP_OVERFLOW = 0``, because the buffers that timing-driven placement adds find no
rows, and its -6.3 ns come from the fitter's sums, whose unnamed adder cells were split between hub C and the east
margin. Every fence that moves a unit away from where the placer wants it raises the routing demand: with all places
fenced it rose from 506,561 to 651,032 gcell tracks. The lanes in order also run the reduction's lane select, a
30-way multiplexer of 31 bits built from arbitrary lane pairs, across the whole row. Taking its 1,356 cells out of a
lanes-only placement lowered the overflow from 176,183 to 110,729, still far from none.

The flow keeps the three small fences and adds partial blockages over every region that the check measures (58% in
the channels and margins, 54% in the central channel), which brought the check's worst region under 60% and the
rows around the fitter's accumulate enables to 53.8% against the 55% that the pending change needs. The placer put
the fitter's input stage in central c1 near hub A, where both buffers' captured words meet it, and not beside hub C.
The check measured the 55% limit on central channel B; it now measures it within 60 um of the two enable registers,
and that item failed at 61.7% on the placement with 62% allowed in the centre.

No variant routes. The lowest overflow seen, 43,323, came with 45% limits in the channels and 70% in the centre,
which put every central region at 60% to 69%. A netlist with the planned 24 lanes (R01's) placed without regions
still lacked 56,414 tracks. Lining the macros' long edges up with the 6.9 um gcell grid changed the overflow by 2%,
and was taken out again.

Not checked
-----------

* Hold at the fast corner and the shift mode were not timed at placement; R04 times both behind the tree.
* Every variant but the last two used the density blockages of R02 (75% to 88% over broad areas).
