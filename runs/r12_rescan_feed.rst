R12: rescan words on the lane feed and a one-word loader
========================================================

R11 left each hub's 128 captured bits for the fitter running along the central channel between the hubs, beside the
112-bit lane feed. While a buffer is rescanned the lanes search the other buffer, so that buffer's feed is idle. Its
read stage now registers the rescan's tile word and one window word on the 64 wires of the live and stream feeds,
and the fitter takes them from the feed of the buffer that it rescans. No captured bit leaves a hub by any other
wire: in the synthesized netlist the capture flip-flops drive cells of their own buffer only, where before 128 of
their nets reached the fitter's input select.

A rescan cycle needs one window word, but not always from one macro. Its low half comes from the row's macro. Its
high half, which goes to the carry register for an odd dx, comes from the next row's macro in a row's last cycle,
when the first word of the next row is read. The fitter therefore sends both hubs two one-hot macro selects, one
for each half. Taking the whole word from the carry macro failed all twelve bench runs, and taking the high half
from the carry macro for an even dx as well failed eight, test=fit and test=tiles among them. The hub's feed
register adds one stage to the fitter's read pipeline, and ``rescan_done`` now comes 522 cycles after
``rescan_start``.

The changed RTL passed the twelve bench runs (frame_cycles 75,893 in test=workload), the 1024 x 1024 frame check
(691,057 cycles, every beat equal to the model), equivalence of its synthesized netlist with the RTL and the
four-state reset check. Sign-off's coverage gave 99.04% of lines and 97.76% of branches, with the same 14 lines
and 13 branches uncovered as before. The mutant check caught 26 of 30 mutants over all modules and 17 of 20 in
control logic, and its seven survivors sit where they did before. The fit-enables check passed on the placed
design below. The second revision's patch applies to the changed fitter unaltered, and its twelve bench runs
passed on a copy of the tree outside the repository.

============== ============== ==============
Unit           Frozen RTL     Rescan on feed
============== ============== ==============
u_buffer_0     849            1,035
u_buffer_1     848            1,040
u_gain_fitter  7,573          7,477
other units    29,402         29,223
total          38,672         38,775
============== ============== ==============

Each read stage gains the rescan word's select and 64 two-way multiplexers in front of its feed. The other units
are unchanged in the RTL, and their count moves with synthesis alone.

Both netlists were taken from the floorplan to global routing at 4 threads with R11's settings on the command
line, everything else as committed::

    DIE_AREA='0 0 2065.68 1591.20' CORE_AREA='2.76 2.72 2062.64 1588.48' MACRO_ROW_PAIR=same
    POST_PDN_TCL=flow/pdn_feeds.tcl MACRO_CHANNELS='44 80 114 80 76' CENTRAL_DENSITY=66 CHANNEL_DENSITY=8
    CHANNEL_B_DENSITY=60 MARGIN_DENSITY=60 UNIT_REGIONS='pass_in pass_out output channel_b_north channel_b_south'

======================================== ============== ==============
Figure (global route after the tree)     Frozen RTL     Rescan on feed
======================================== ============== ==============
overflow, met1                           5,287          4,955
overflow, met2                           9,441          8,118
overflow, met3                           1,639          1,706
overflow, met4                           2,321          2,010
overflow, total                          18,688         16,789
horizontal overflow, central channel     6,316          6,051
gcell edges short of free tracks         346            369
worst gcell                              160%           232%
setup slack after the tree (ss)          +1.095 ns      +1.369 ns
======================================== ============== ==============

The central channel's figure adds up the router's horizontal congestion report over the gcells between the macro
rows. R11 recorded 18,725 for the frozen netlist with the hook scripts of its own revision. A first build of the
change, with the same logic under other register names, lacked 15,304 tracks and 3,875 in the central channel, so
placement alone moves these figures by about 1,500 tracks overall and by more in the central channel. The change
lowers the overflow by about a tenth, and the design still does not route. The router now names a cut at the
north mouth of channel C: 585 nets must cross the edge of the area from (1476.6, 903.9) to (2065.7, 1591.2) um,
where it counts 415 tracks.

Most of the central channel's horizontal overflow remains under columns c1 and c2, along the lane row. The setup
figure is the flow's estimate after the clock tree's repair, not a sign-off figure.

Loader narrowed to one word a cycle
-----------------------------------

The loader then sends each buffer one word a cycle, with its address, its macro (a window macro or the tile macro)
and a strobe, in place of a live and a reference bus to both buffers. While both streams load the same buffer the
live beat goes first, so the first tile and window take 1,664 cycles and every later load overlaps a search as
before. The bus to buffer 1 crosses the central channel east of hub A with 44 wires instead of 86.

The narrowed RTL passed the twelve bench runs (frame_cycles 76,404 in test=workload), the 1024 x 1024 frame check
(691,568 cycles), equivalence of its synthesized netlist with the RTL and the four-state reset check. Coverage gave
99.04% of lines and 97.77% of branches with the same places uncovered, and the mutant check again caught 26 of 30
and 17 of 20, with the same seven survivors. Synthesis gave 39,259 cells, of which 776 in ``tile_loader`` (684
before) and 1,031 and 1,028 in the buffers. The fit-enables check passed on the placed design. The layout went
through the same flow with the same settings as above.

======================================== ==============
Figure (global route after the tree)     Both changes
======================================== ==============
overflow, met1                           2,263
overflow, met2                           5,942
overflow, met3                           931
overflow, met4                           1,557
overflow, total                          10,693
horizontal overflow, central channel     2,283
gcell edges short of free tracks         139
worst gcell                              181%
setup slack after the tree (ss)          +1.280 ns
======================================== ==============

The drop from 16,789 to 10,693 tracks is four times the spread that placement alone gave above. The design still
does not route, and the router names the same cut at the north mouth of channel C, 555 nets for 415 tracks.
The model's cycle estimate and the bench's nominal pulse delay still count a first load of 1,152 cycles.

Outcome
-------

R10, R11 and R12 are the three attempts at the requirement's outline. Each took on the cause that the previous
congestion map showed, and the best of them, R12 with both RTL cuts, still lacks 10,693 tracks. The die therefore
stays at R09's 2,065.68 x 1,667.36 um, which routes, and the outline stays in the pending list with that figure.
The two RTL changes were made and tested on a copy of the design outside the main line and are not part of it:
they do not close the outline, and the frozen RTL, on which the routed base and the functional ECO rest, stays as
it is. Neither change went through the design review that an architecture change needs.
