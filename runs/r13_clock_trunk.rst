R13: a clock trunk for clk against the tree builder's own tree
==============================================================

We built a trunk for ``clk`` from the floorplan and let the tree builder build only below its taps, then
compared it with the builder's own tree on R09's placed database. Both trees were built in one work folder
(``build/trunk/flow``, a copy of R09's) at 4 threads on the same day, with both corners loaded, a hold margin of
0.15 ns and the stage's repair behind the tree. The builder's own tree came out identical to R09's, so it is the
reference. The trunk is not better, and the flow keeps the builder's own tree.

The trunk
---------

``flow/clock_trunk.tcl`` finds the columns, the central channel and the port from the macros and the core. It
puts every sink of the port's net into a zone, which is the central channel under one of the nine columns or
the south or north part of a margin or of channels A to C. Each zone gets a tap for its registers and another
for its clock gates' clock inputs, placed at their centroid, 30 taps in all. A root buffer at the port in the
south mouth of channel B drives the riser to a junction in the middle of the central channel. There one driver
serves each channel's junction, at channel A, B and C, and each tap has its own feed at its nearest junction,
so every tap is four buffers from the port (64 trunk buffers). The builder then builds on the 30 tap nets, on
the 76 clock gates' output nets and on ``ring_clk``'s net (``clock_tree_synthesis -clk_nets``).

The builder balances each listed net on its own, so the 95 groups below the register taps and behind each gate
reached their registers between 1.57 and 3.62 ns at ss. ``flow/clock_balance.tcl`` (the POST_CTS hook, ahead of
the repair) therefore puts delay cells at each group's root pin until its mean arrival meets the latest group's
at ss, then trims the last cell and the root's own size for the least miss at ss and ff together. It added 140
cells and left every group within 3.5% of the latest at both corners. ``flow/cts_setup.tcl`` and
``flow/cts_finish.tcl`` run the stock hooks and, with ``CLOCK_TRUNK=1``, the trunk and the balance.

Results
-------

Command for the trunk (the stock rerun is the same command without the last five settings)::

  make flow-cts FLOW_BUILD=build/trunk/flow FLOW_THREADS=4 \
    PRE_CTS_TCL=$PWD/flow/cts_setup.tcl POST_CTS_TCL=$PWD/flow/cts_finish.tcl CLOCK_TRUNK=1 \
    CLOCK_BALANCE_CELLS="sky130_fd_sc_hd__clkdlybuf4s50_2 0.85 sky130_fd_sc_hd__clkdlybuf4s50_1 0.85
      sky130_fd_sc_hd__clkdlybuf4s25_2 0.5 sky130_fd_sc_hd__clkdlybuf4s25_1 0.5 sky130_fd_sc_hd__clkdlybuf4s18_2 0.4
      sky130_fd_sc_hd__clkdlybuf4s15_2 0.35 sky130_fd_sc_hd__clkbuf_1 0.15 sky130_fd_sc_hd__clkbuf_2 0.15
      sky130_fd_sc_hd__clkbuf_4 0.15 sky130_fd_sc_hd__clkbuf_8 0.15" \
    RING_CLOCK_DELAY_CELLS="sky130_fd_sc_hd__clkdlybuf4s50_2 0.85 sky130_fd_sc_hd__clkdlybuf4s25_2 0.5
      sky130_fd_sc_hd__clkbuf_2 0.2 sky130_fd_sc_hd__clkbuf_1 0.1"

Latency and spread are late arrivals over the 8,117 ``clk`` pins from ``make flow-clocks CLOCK_STAGE=4_1_cts``.
Clock power is ``report_power`` in the layout tool at tt_025C_1v80 on the stage's database, functional
constraints read behind the tree with propagated clocks, placement parasitics and the tool's default activity.
The figure is its Clock group. Slack is from ``make flow-timing TIMING_STAGE=4_1_cts``.

================================== =========================== ===========================
Figure (after the tree stage)      Builder's own tree          Trunk
================================== =========================== ===========================
clk latency, ss (min, mean, max)   3.906, 4.014, 4.110 ns      3.560, 3.649, 3.760 ns
clk spread, ss / ff / tt           0.205 / 0.081 / 0.092 ns    0.200 / 0.086 / 0.112 ns
clk latency mean, ff / tt          1.580 / 2.296 ns            1.459 / 2.104 ns
cells on clk from port to sinks    1,116 buffers               1,001: 64 trunk, 797 builder, 140 delay
depth, port to register            10 to 12 cells              7 to 14 cells
clk net capacitance, wire / pins   24.7 / 18.5 pF              28.9 / 31.2 pF
clock power (Clock group, tt)      16.3 mW                     19.5 mW
all power (tt, same session)       142.0 mW                    144.6 mW
hold endpoints found, buffers      486, 278                    675, 467
setup repair, buffers out / in     1,236 / 764                 1,196 / 873
setup, hold: func ss               +1.520, +0.409 ns           +1.398, +0.480 ns
setup, hold: func ff               +4.601, +0.150 ns           +4.772, +0.133 ns
setup, hold: shift ss              +16.575, +0.409 ns          +16.471, +0.433 ns
setup, hold: shift ff              +18.566, +0.036 ns          +18.542, +0.049 ns
global route: over adjusted cap.   4,780 tracks, 2,507 edges   7,662 tracks, 4,198 edges
global route: after its repairs    5,030 tracks, 2,526 edges   6,603 tracks, 3,783 edges
global route: met2 use             63.4%                       65.5%
================================== =========================== ===========================

TNS is 0 everywhere, and each SRAM's ``clk0`` stays 26 to 42 ps after its capture flip-flops at ss with either
tree. Both global routes report every edge with free tracks left. The trunk's tightest area is the south
mouth of channel A, the stock tree's the die's south edge just east of channel A.

The trunk saves 0.37 ns of latency at ss and 115 cells on ``clk``, and nothing else. Three things cost it more.
The builder, given a list of nets, builds each net apart with large inverters and signal buffers, where for the
whole clock it keeps to the clock buffers, so the ``clk`` network carries 12.7 pF more pin capacitance. The 30
feeds run separately from the junctions to their taps, which with the builder's subtrees adds 4.2 pF of wire
and puts more wires through the channel mouths. And neighbouring registers in different groups now part at the
root or a junction, with delay cells behind the split, so less of their clock path is common. On the scan path
from ``u_buffer_1.u_read_stage.feed_stream[47]`` to its neighbour in buffer 0 the reconvergence credit at ff
falls from 44 to 16 ps. Timed before the repair, 686 endpoints were under the 0.15 ns hold margin against 482,
435 of them scan data inputs against 252, and the repair added 189 more hold buffers.

Not better, and what failed
---------------------------

The variants below were built in sessions that repeat the tree stage up to its repair on the same placed
database, and timed there.

* Marking the trunk nets fixed and letting the builder build the whole clock left ``clk`` between 1.45 and
  3.34 ns at ss. The builder does not balance across fixed nets either, and its retuning of the standing tree
  did not narrow that.
* Keeping the builder to the clock buffers (``CTS_BUF_LIST`` with clkbuf_1 to clkbuf_16, read by the trunk
  script) raised the latest group to 4.18 ns at ss and the clock power to 20.4 mW, with more hold to repair.
* Balancing at ss alone left 0.11 ns of spread at ff, and balancing at ff alone 0.46 ns at ss. The smallest
  delay cell adds about 0.15 ns, which is why each group also trims its root's size.
* The ring's delay cells as configured stopped 0.11 ns short of the trunk's earlier ``clk``, and shift mode
  failed hold at ff by 4 ps on the ring acknowledge synchronizer. Adding clkbuf_1 at 0.1 ns to
  ``RING_CLOCK_DELAY_CELLS`` brought the ring 0.03 ns past ``clk``, as in the table.
* Feeding the gate taps straight from the trunk, without a tree below them, lowered the latest group to
  3.43 ns but left 0.24 ns of spread at ss and the same clock power.

Not checked
-----------

* All figures rest on placement estimates. Neither tree was routed in detail or taken through sign-off.
* Both global routes ran with the routing and antenna hooks as they stood in the work tree at the time, which
  already split slow nets on their routes. The stock tree's figure therefore differs from R09's 4,791 tracks.
* Power uses default activity, not a bench run, and compares the two trees only.
* Only R09's placement and seed were tried. A trunk with shared spines in place of separate feeds, or with
  zones drawn from the scan chains' neighbours, was not tried.
