R04: clock trees for clk and ring_clk
=====================================

The trees were built on R03's placement by the flow's tree stage (``make flow-cts``, 6 threads, about 25 s) with
both corners loaded (ss_100C_1v60 and ff_n40C_1v95), a hold margin of 0.15 ns and the repair moved behind the tree:
the stage's hook marks the tree as built, reads the functional constraints again so that the port budgets count from
the mean arrival at the registers, repairs setup and hold and legalizes. We timed the result in both modes at both
corners in sessions of one corner each (``make flow-timing TIMING_STAGE=4_1_cts``) and read the trees with
``make flow-clocks``, which runs ``tests/clock_report.tcl`` at ss, ff and tt. All parasitics are placement estimates.

The builder made one tree for each clock, through the clock gates of the macros, the lanes, the shadow entries and
the stitch datapath:

======== ===== ======= ===== ======================== ====== ===========
Clock    Sinks Buffers Depth Latency (builder, ss)    Skew   Wire
======== ===== ======= ===== ======================== ====== ===========
clk      8,147 1,530   11-15 3.021 to 3.120 ns        99 ps  184,888 um
ring_clk 419   33      6     1.479 to 1.516 ns        37 ps  6,855 um
======== ===== ======= ===== ======================== ====== ===========

Cause and fix
-------------

The first tree met setup and hold in functional mode, where the two clocks are asynchronous, but failed hold in scan
shift, where the tester drives both in phase at 25 MHz. The ring tree reached its registers 1.6 ns before the core
tree reached its own, so every shift path from a ``ring_clk`` register into a ``clk`` register missed::

  u_register_ring.u_status_sender.u_request_sync.stage_1/D      1.28    0.83   -0.45 (VIOLATED)   ff, shift
  u_register_ring.u_configuration_requester.data[73]/D         1.31    0.89   -0.42 (VIOLATED)   ff, shift

Worst shift hold was -0.881 ns at ss and -0.451 ns at ff. The flow's own repair never sees these paths, since it
times the functional constraints only. The hook now puts delay cells at the root of the ring tree until the ring's
mean arrival reaches the core's at the slow corner, the largest cells first, measuring each one as it goes. It
placed a ``clkbuf_2``, a ``clkdlybuf4s25_2`` and a ``clkdlybuf4s50_2`` (kept as they are), which brought the ring's
mean arrival to 3.044 ns against 3.055 ns for ``clk``. The cells scale with the trees, so the two stay within 13 ps
at ff and 10 ps at tt.

After the tree
--------------

======================= ============ ========== ===========
Mode, corner            Worst setup  TNS        Worst hold
======================= ============ ========== ===========
functional, ss          +1.166 ns    0          +0.449 ns
functional, ff          +4.926 ns    0          +0.140 ns
shift, ss               +16.710 ns   0          +0.449 ns
shift, ff               +18.606 ns   0          +0.082 ns
======================= ============ ========== ===========

Before the repair the worst setup was -1.334 ns, at the enable of lane 3's shadow gate. The repair resized 6,624
cells, replaced 1,921 buffers with 874 and added 271 hold buffers. From ``tests/clock_report.tcl``, with late
arrivals and the constraints' derates:

* Spread over all clock pins: ``clk`` 0.232 ns at ss, 0.115 ns at ff and 0.149 ns at tt; ``ring_clk`` 0.049,
  0.029 and 0.038 ns.
* Each SRAM's ``clk0`` arrives between 9 ps before and 39 ps after the mean of its 32 capture flip-flops at ss.
* The registers behind every port lie within 24 ps of their clock's mean arrival at ss.
* The largest clock slew at a clock pin is 0.132 ns at tt and 0.208 ns at ss, both at an SRAM's ``clk0``.

Not checked
-----------

* Everything here rests on placement estimates; the trees have not been routed (R05).
* The builder warns that the paths to two registers differ by 18 cells; the sign-off timer has no such rule, and it
  was left.
