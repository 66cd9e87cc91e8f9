R49 to R52: release 1.4, the power recovery
===========================================

``make signoff FLOW_THREADS=8`` on a clean clone of commit 31c9eed ran from 07:02 to 08:21 (79 minutes) and ended
with exit 0. It judged the base at 90 MHz (R49) and 75 MHz (R50) and the metal-only second revision at both (R51,
R52), each with ``--record``::

    SIGNOFF OPEN roi_reducer_g90 (not signed off): 27 passed; open: mutants, goals
    SIGNOFF OPEN roi_reducer (not signed off): 27 passed; open: mutants, goals
    SIGNOFF OPEN roi_reducer_g90_eco (not signed off): 28 passed; open: mutants, goals
    SIGNOFF OPEN roi_reducer_eco (not signed off): 28 passed; open: mutants, goals

The open goal is the outline (``die_area_um2``), as in release 1.3. The ``power_mw`` goals pass in all four, and the
mutant score of the new draw (24 of 30, 80% against 85%) stands in ``signoff/pending``. Lock was not applicable in
the clone's folder; ``signoff lock`` passes in the checkout with the new limits.

Power
-----

================================= ========= ========= ========= ========= ==========
Configuration                     Release   Goal      R49 to    Own power Own power
                                  1.3                 R52       before    after
================================= ========= ========= ========= ========= ==========
base, 90 MHz (R40, R49)           99.42 mW  91.7 mW   88.88 mW  51.42 mW  40.88 mW
base, 75 MHz (R41, R50)           83.03 mW  76.5 mW   74.18 mW  43.03 mW  34.18 mW
second revision, 90 MHz (R51)     99.5 mW   91.7 mW   88.92 mW
second revision, 75 MHz (R52)     83.1 mW   76.5 mW   74.21 mW
================================= ========= ========= ========= ========= ==========

The block's own power falls by 20.5% at 90 MHz and 20.6% at 75 MHz. By class, from ``doc/tables/power_by_unit.py``:

============== ======= ======= ======= =======
Class, mW      R40     R49     R41     R50
============== ======= ======= ======= =======
clock tree     13.03   10.41   10.91   8.70
register clock 15.48   11.18   12.97   9.34
register data  3.93    3.74    3.28    3.13
logic          13.39   11.96   11.19   9.99
SRAM           5.44    3.44    4.54    2.87
leakage        0.14    0.14    0.14    0.14
total          51.42   40.88   43.03   34.18
============== ======= ======= ======= =======

By unit at 90 MHz the SAD array went from 19.82 to 18.75 mW, the buffers from 8.68 to 6.02, the clock trunk from 5.51
to 2.71, the ring from 1.44 to 0.38, the loader from 1.23 to 0.39, the sequencer from 0.85 to 0.30 and the fitter
from 0.88 to 0.37 (integration notes, Power). The workload takes 75,895 cycles at 90 MHz and 75,892 at 75 MHz, as
in release 1.3, and ``make workload-sums`` gives the same SHA-256 for all seven of its input files at df08390 and
at 31c9eed.

Timing and layout
-----------------

=============================== ============ ============ ============ ============
Figure                          R49          R50          R51          R52
=============================== ============ ============ ============ ============
setup slack (func, ss)          +0.905 ns    +3.127 ns    +0.806 ns    +3.028 ns
hold slack (worst)              +0.092 ns    +0.092 ns    +0.091 ns    +0.091 ns
IR drop VDD / VSS               1.55 / 1.37% 1.30 / 1.14% 1.56 / 1.37% 1.30 / 1.14%
via4, worst cut                 66%          55%          as the base  as the base
met1 rail, worst segment        15.6%        13.0%        as the base  as the base
=============================== ============ ============ ============ ============

R40 read +0.165 ns of setup (``cmp_tready`` through a delay cell) and +0.021 ns of hold. The worst setup path of
R49 is still ``cmp_tready``, into the skid buffer's ``head_valid``, now with its input buffer kept. The worst hold
is a status word from the ring's holding register into the core's data register in shift mode at ff. The base has
41,884 synthesized and 52,032 placed cells of 520,485 um2, routes with 0 violations, and passes DRC, LVS, antennas,
the grid, the frozen pins, pin order, outline and macro places, and the port skew (0.235 ns of 0.5). Every placed
region stands at 59.5% or less and the fitter input at 49.3% (R48's budget, the same netlist). Delay cells on port
paths are listed with their hold figures in the integration notes (``make port-delays``): 195 cells, of which 41
would leave hold negative without them.

Second revision
---------------

The metal-only stage used 110 spares (45 ``buf_2`` and 16 ``buf_4`` among them, 60 buffers for limits and 1 for
setup), flipped ``ID`` bits 0 and 2 (0x524F4901 to 0x524F4904) and added, removed, moved and resized no cell.
Sign-off reads cells added, removed, moved and resized 0 and 525 nets rerouted, frozen 5 of 5 and faults 4 of 4.
The new enable paths keep +0.806 ns of setup at 90 MHz and +3.028 ns at 75 MHz, and +0.713 ns of hold at ff. ``make
eco-metal-diodes`` passed in the same run: with the router's antenna cure off, 8 violations fell to 0 in three
rounds with 12 spare diodes. ``make eco-metal-mend`` passed, and ``make eco-metal-mend-setup`` was not run (pending).

The stage's own timing of the base agrees with sign-off: setup +0.863 ns at ``head_valid`` against R49's +0.905 ns,
and functional hold at ff +0.108 ns against +0.120 ns. After the change it reads +0.617 ns at ``fit_enable_1``,
where R51 reads +0.806 ns, so on the new paths the stage is 0.19 ns more pessimistic than sign-off. Its extraction of
the rerouted nets gives more capacitance than sign-off's, which R42's trace had seen as about 5% on the base.

Not run here: ``make eco-metal-mend-setup`` (it fails, as listed), and no simulation with SDF timing of the macros.
