R14: slew misses at the slow corner, the flow change and the slew ECO
=====================================================================

The whole sign-off run of R09 failed ``electrical`` on 19 pins over the SDC's 1.0 ns transition limit at
ss_100C_1v60, in both modes::

  fail slew/func/ss_100C_1v60: 19 pins over; worst rebuffer2353/A 1.293 ns (at most 1), load_slew10557/A 1.266 ns (at most 1)
  fail slew/shift/ss_100C_1v60: 19 pins over; worst rebuffer2353/A 1.293 ns (at most 1), load_slew10557/A 1.266 ns (at most 1)

The 19 pins lie on 16 nets. We compared each net's estimate after the clock tree (``4_1_cts.odb``, placement
parasitics) and after global routing (``5_1_grt.odb``) with its routed wire and with sign-off's SPEF of R09.

Cause
-----

Three things add up on these nets.

* Detours round the macros. 14 of the 16 nets join cells on either side of one macro, mostly at the bottoms
  of two neighbouring channels. The macros stand flush with the core's edge and block met1 to met4, so the
  route climbs about 680 um to the central channel and comes down again. The routed nets are 1,083 to 2,373 um
  long against a pin span of 442 to 1,250 um (4.7 times for the worst). The estimate after the clock tree
  counts the pin span: rebuffer2353/A read 0.389 ns there, with 0.122 pF of wire. Global routing sees the
  detour (2,484 um, 0.448 pF, 1.014 ns), but the repair at that stage puts its buffers on the straight line
  between the pins, which crosses the macro, so they land beside the pins. The path from
  ``u_buffer_0.capture_tile[24]`` in channel A to the gain fitter in the central channel now runs down
  channel A to y = 3 um, round the window macro and up channel B. 14 of the 16 drivers are already buf_12,
  buf_16, clkbuf_16 or bufinv_16, so sizing alone cannot mend them.
* Wire values. The flow estimates with the platform's values, sign-off extracts with the kit's maximum rules.
  A fit of sign-off's extraction over the 11,716 nets of R09 longer than 50 um gives 1.67 ohm/um on met1 and
  met2 (platform 0.893), 0.232 ohm/um on met3 and met4 (0.157), 3.5 ohm per via3 cut (0.38) and 9 to 35% more
  capacitance. These nets carry 60% of their wire on met1 and met2, as the design does. For rebuffer2353/A
  the flow's own extraction gives 2.39 kohm, 0.388 pF and 0.961 ns, sign-off 3.26 kohm, 0.418 pF and
  1.293 ns. A long net that the flow's repair left just under the limit therefore came out up to 29% over.
* Antenna cells after the last repair. The antenna step after global routing (``antennas.tcl``) added 170
  diodes, 103 repeaters and 45 load gates after the stage's repair_design and repair_timing, and the antenna
  repair after detailed routing another 142 diodes, 17 repeaters and 21 load gates. Five of the 19 pins are
  such cells (antbuf11499, antbuf11319, antload4, ANTENNA_155, ANTENNA_172). The flow's own estimate of
  ``5_1_grt.odb`` already had 41 pins over the limit, antbuf11319/A at 1.195 ns.

=================================== =========== ===== ======= ======= ====== ========= =========== =========
Load pin                            Driver      Loads Span    Routed  Wire R After CTS Global      Sign-off
                                                      (um)    (um)    (kohm) (ns)      route (ns)  (ns)
=================================== =========== ===== ======= ======= ====== ========= =========== =========
rebuffer2353/A                      buf_16      1     490     2,291   3.26   0.389     1.014       1.293
load_slew10557/A                    buf_12      1     463     2,217   3.49   added     0.918       1.266
u_buffer_0.u_tile.u_macro/din0[16]  bufinv_16   3     1,015   1,867   3.20   0.507     0.904       1.253
antbuf11499/A                       buf_16      1     462     2,328   3.18   added     added       1.192
rebuffer8891/A                      buf_12      1     442     2,008   3.33   0.418     0.906       1.082
antbuf11319/A                       inv_8       2     928     1,978   1.74   added     1.195       1.045
=================================== =========== ===== ======= ======= ====== ========= =========== =========

"added" marks a cell that the flow put in after that stage.

A larger slew margin did not help (runs/r09_routed.rst), since it adds more buffers beside the pins. The earlier
ECO that sized drivers up stopped at ``check_placement`` (DPL-0011) on the tie-cell padding of a diode that
detailed routing had placed, and its plain repair_design found no parasitics for the nets that it made.

Flow change
-----------

``route_setup.tcl``, read before global routing, now sets sign-off's wire values (``set_layer_rc`` for met1 to
met4 and the cuts), so the repairs at global routing and in the ECO price long nets as sign-off does. After the
antenna repair, ``antennas.tcl`` repairs slews once more: a net over the limit with a macro between its driver and
such a load gets a buf_8 at the point of its global route farthest from both, halfway round the detour, and
repair_design takes the rest. The procedures that find that point stand in ``route_setup.tcl``, since the ECO
uses them too. No line of ``config.mk`` changes.

Runs A to E started from R09's clock-tree database (``make flow-final FLOW_THREADS=4``, 1 minute 16 seconds from
global routing). The last two rows ran the whole flow from R09's synthesized netlist with the placement scripts
of the present commit (90c2a7d), 3 minutes 14 seconds. Each layout was judged by ``signoff run --only
slack,electrical``, with placement, routing and antenna from D on:

================================================== ========== ========== ========= ========= ===========
Run                                                Pins over  Worst      Setup     Hold      Cell area
                                                              slew (ns)  (ns)      (ns)      (um2)
================================================== ========== ========== ========= ========= ===========
R09                                                19         1.293      +1.466    +0.065    501,870
A: sign-off's wire values only                     14         1.267      +1.066    +0.063    not read
B: A, repair behind the antenna cells, diodes only 18         1.352      +1.089    +0.065    not read
C: A, route splits of every net over, repair       0          0.990      +1.064    +0.059    not read
D: C, splits only across a macro (this change)     0          0.977      +1.067    +0.054    507,226
E: D, a second split after repair_design           1          1.066      +1.059    +0.052    507,194
D, present placement scripts                       1          1.164      +1.576    +0.073    500,120
E, present placement scripts                       5          1.241      +1.628    +0.077    500,185
================================================== ========== ========== ========= ========= ===========

Setup is func at ss_100C_1v60 and hold the worst of both modes, all from sign-off. Sign-off prints no worst slew
while nothing is over, so those entries read sign-off's SPEF of the run in a timing session of the same layout.
In D, global routing split 25 nets and repair_design added 125 buffers in 114 nets. Placement, routing and
antenna passed. The change cuts the misses from 19 to between none and one, but which nets end near the limit
varies from run to run, and E, which split again what repair_design left over, did worse on both placements.
The slew ECO takes what is left.

Slew ECO
--------

``make flow-eco`` runs ``flow/eco_slew.tcl`` on the filled database after a sign-off run (``SLEW_ECO_SIGNOFF``,
default ``build/signoff/roi_reducer``). It first checks that sign-off's ``report.json`` names the digest of the
flow's final DEF of that database, and stops otherwise. It reads sign-off's SPEF of both corners by
``read_spef -corner``, takes every net with a pin over 0.95 ns, gives its driver the next sizes of its family
where the net and the nets into the driver then stay a tenth under that, and otherwise splits the net on its
routed wire as above. Only new and resized cells move (at most 10.7 um), the nets that they touch are routed
again, antennas are repaired, the rows are filled, and ``make flow-final`` writes the final views. The session
then extracts the result with the kit's maximum rules and reports its slews.

On R09 it took 47 seconds with the final views: 20 nets over 0.95 ns, two inverters sized up, 18 buffers,
router and antenna violations 0::

  ECO before: 19 pins over the slew limit, worst slew slack -0.293 ns
  ECO: 20 nets over 0.95 ns
  ECO: rebuffer9587 driving net9301 to sky130_fd_sc_hd__inv_8
  ECO: rebuffer9604 driving net9318 to sky130_fd_sc_hd__inv_12
  ECO: 18 cells added, 4 nets rerouted
  ECO after: 0 pins over the slew limit, worst slew slack 0.039 ns

Sign-off of the result::

  PASS  placement    4 of 4 items passed
  PASS  antenna      1 of 1 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   19 of 20 items passed
        fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row roi_reducer:electrical:slew/*/ss_100C_1v60: remove the row
  PASS  slack        42 of 42 items passed
  figures: ... cell_area_um2=5.0215e+05 wire_length_um=2.8482e+06 period_ns=13.333 setup_slack_ns=1.4656 hold_slack_ns=0.062616

============================= ========== ========== ========== ========== ==================
Layout                        Pins over  Worst slew Setup (ns) Hold (ns)  ECO cells
============================= ========== ========== ========== ========== ==================
R09                           19         1.293      +1.466     +0.065
R09 with the ECO              0          0.944      +1.466     +0.063     18 added, 2 resized
D                             0          0.977      +1.067     +0.054
D with the ECO                0          0.945      +1.067     +0.054     1 added, 1 resized
D, present scripts            1          1.164      +1.576     +0.073
D, present scripts, with ECO  0          0.902      +1.577     +0.073     1 added, 1 resized
============================= ========== ========== ========== ========== ==================

All figures are sign-off's, with the worst slews read as above. Placement, routing and antenna passed on every
layout after the ECO. The row ``roi_reducer:electrical:slew/*/ss_100C_1v60`` in ``signoff/pending`` must go
once the change lands.

We recommend both: the flow change, so that the routed layout comes within a pin or two of the limit, and the ECO
after every sign-off run that still shows slew misses (``make flow-final``, ``signoff run``, ``make flow-eco``,
``signoff run`` again).

What failed or went unchecked
-----------------------------

* The first version of the ECO sized rebuffer8950 from inv_8 to inv_16 and checked only the net that it drives.
  Its larger input put rebuffer8950/A and remap9421/Y at 1.037 ns at sign-off. The ECO now checks the nets into
  a resized driver too.
* In B, the antenna pass with diodes alone after the repair added 840 diodes. In C, nets into SRAM pins whose
  global routes ran to the die's corner were split there (net681 at 2,065.7, 17.2 um), which is why D splits
  only nets with a macro between driver and load.
* From R09's clock-tree database, setup slack fell from +1.466 to +1.067 ns with the new wire values (A and D
  alike) on a multiplier path of the stitch datapath (``u_stitch.gain_setting[3]`` to
  ``u_stitch.u_pixel_1.u_equalize.partial_low[23]``), which no split touches. We have not found why. The whole
  flow with the present placement scripts ended at +1.576 ns.
* The ECO's own extraction matches sign-off's slews within about 20 ps, but reads setup about 0.2 ns worse
  (+1.250 against +1.466 on the same layout), so it reports slews only.
* Runs A to E started from R09's clock-tree database in a copy of R09's commit with the changed files, because
  the placement scripts in the work tree changed meanwhile. The last two ran a copy of the present commit.
* drc ran on the present scripts' layout after the ECO only, and passed (3 of 3 items, 700 s). lvs, power, ir
  and the function and logic checks were not run on any of these layouts, and no whole sign-off run was made.
* The ECO's check of ``report.json`` was seen to stop the round once, given R09's sign-off run against D's
  layout, and make stops on a missing SPEF.
