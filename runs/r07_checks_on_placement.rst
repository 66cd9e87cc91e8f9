R07: sign-off's netlist checks on the placed design
===================================================

No routed layout exists yet (R05), so we ran the sign-off checks that need only netlists on the placed design of
R02's flow. The sign-off command reads the final layout from ``files.def``, so these runs used a copy of
``signoff/roi_reducer.toml`` in ``build/`` whose ``def`` named the placed DEF (``build/flow/roi_reducer.placed.def``).
Nothing else differed. The design was the 30-lane RTL with the clock gates open during reset.

=========== ======== ======= =====================================================================================
Check       Verdict  Seconds What it covered
=========== ======== ======= =====================================================================================
gatesim     pass     858     all twelve bench runs on the synthesized and the placed netlist, each from three random
                             starts and from all ones (24 items, 6 cores)
structure   pass     13      no unlisted latch, loop, constant output, unread input, undriven net or fighting driver;
                             the two scan lockup latches are listed
crossings   pass     25      every crossing in functional mode has a listed scheme: the four handshake
                             synchronizers, 198 holding-register bits loaded on the synchronized acknowledge, and
                             both resets through reset_sync; shift mode only shifts chains and was not searched
=========== ======== ======= =====================================================================================

These verdicts stand for the placed netlist only. The whole sign-off run must repeat them on the routed layout.
