R46: every gate, laid out
=========================

R46 adds the remaining gates of the power recovery to R45: the handshakes' holding registers, the ring node's packet
registers and the ring's configuration registers, the sequencer's status, vectors, counts, medians and buffer
states, the loader's counters, words and addresses, and the skid buffers' entries. Channel B is at 16% as in R45.

Sign-off's power check reads 89.12 mW at 90 MHz and 74.39 mW at 75 MHz on the routed layout, under the goals of
91.7 and 76.5 mW. The block's own power falls from 51.42 to 41.12 mW at 90 MHz:

================== ======= =======
Class, mW          R40     R46
================== ======= =======
clock tree         13.03   10.65
register clock     15.48   11.18
register data      3.93    3.79
logic              13.39   11.92
SRAM               5.44    3.44
leakage            0.14    0.14
total              51.42   41.12
================== ======= =======

Sign-off's slack check passes, with setup +0.221 ns (func, ss) and hold +0.0005 ns at worst::

    0.000478 timing/shift/tt_025C_1v80  u_register_ring.u_configuration_requester.u_acknowledge_sync.stage_1/D
             from u_register_ring.u_configuration_sender.acknowledge/Q

This is the crossing that the design review's P-12 named. The ring's configuration, holding and data registers now
sit behind gates, which raise the ring tree's mean arrival, so the flow adds less delay at the ring clock's root and
the ungated acknowledge register arrives earlier against the core's synchronizer in shift mode. The flow now
repairs hold once more with the shift constraints after the tree is built (``flow/cts_repair.tcl``).

The metal-only stage's antenna run (``make eco-metal-diodes``) on this base stopped before its antenna round::

    [ERROR FLW-1211] No free spare sky130_fd_sc_hd__nor3b_1 is left for the gate u_gain_fitter._3901_.

Synthesis of the patch on the new RTL maps the change's cones to 49 gates of ten kinds, and ``nor3b_1``,
``or3_1``, ``and3_1`` and ``a311oi_1`` are not in the spare set, which was derived from release 1.2's cones. The
fitter island now holds those kinds and more of the others (design plan, The spare set).
