R44: where release 1.3's workload power goes
============================================

Sign-off's power check of R40 (the 90 MHz base of release 1.3, commit df08390) reads 99.42 mW for the workload at
11.111 ns and tt_025C_1v80. Of that, 48.0 mW is the allowance of 6 mW a macro and 5.58 mW the macros' own Liberty
power, so the block's own power is 51.42 mW. Sign-off's classes are 13.03 mW of clock network, 19.41 mW of
sequential cells and 13.39 mW of combinational cells.

``doc/tables/power_by_unit.py`` sums the check's per-instance report (``power/instances.tsv``) by unit and class,
with the activity that the check annotated (``activity/activity.tcl``) and the routed netlist. The gate probe
(``make power-gates``) gives each gate's open cycles by pass from the workload run of the same RTL in the
simulator. The full table is in the design plan (Power recovery). Its totals:

=============== ======== =================================================================
Class           mW       Note
=============== ======== =================================================================
clock tree      13.03    7.34 above the gates, 5.16 below them, 0.30 in the gates
register clock  15.48    estimate: a fit of each register type's internal power
register data   3.93     the rest of the registers' internal power and their output nets
logic           13.39
SRAM            5.44     Liberty power of the eight macros, the 48 mW allowance not counted
leakage         0.14
total           51.42
=============== ======== =================================================================

The figures that decided the changes:

* 2,302 of 8,577 registers are on ungated branches. They take 7.5 mW on their clock pins and 7.3 mW of the tree
  above the gates, and apart from the pass-through their outputs change in under 5% of the cycles.
* The macros' clocks run in 29.6% (tile) and 26.5% (window) of the cycles, twice their access rate during the
  search, because each gate also opens for the capture flip-flops in the cycle after an access.
* The lanes, the tap chain and the read stages open in 95% of the tile pass and never in the stitch pass, and the
  stitch datapath's gate opens in the stitch pass only. The fitter's gates open in under 3% of the workload.

The probe counted 76 gates and the workload ran 75,896 cycles in the simulator (75,895 in sign-off's run).

Not done here: the split of a register's internal power between clock pin and data rests on a least-squares fit
per cell type, not on Liberty's tables, and glitch power is left out, as sign-off leaves it out.
