R89 and R90: trial of release 1.6 and the metal-only stage's spare choice
=========================================================================

R89 is ``make signoff FLOW_THREADS=8`` in a scratch checkout of commit 8c13a4b, which holds the reference port's
mend, the new ``ID`` values and the flow's shift constants taken off after the tree, but not yet the bench's case
for the mend. Its run names were placeholders, and nothing of it was recorded in ``runs/signoff.csv``. The base
was laid out and judged at both grades in 43 minutes. It then stopped in the metal-only stage of the base's second
revision, so the derivative was not reached.

====================== ========================= =========================
Figure                 Base, 90 MHz              Base, 75 MHz
====================== ========================= =========================
Verdict                SIGNOFF OPEN, 27 passed   SIGNOFF OPEN, 27 passed
Open                   outline goal, mutants     outline goal, mutants
Setup slack            +0.086 ns                 +2.308 ns
Hold slack             +0.142 ns                 +0.142 ns
Power (workload)       90.29 mW                  75.35 mW
Cell area              527,008 um2               527,008 um2
Mutants, all modules   25 of 30                  25 of 30
Mutants, control logic 17 of 20                  17 of 20
====================== ========================= =========================

The mutant draw over all modules is release 1.5's, with the same five survivors. The control draw follows the
changed text and took a mutant of the new reference port logic, ``stitch_two_left`` stuck at 0 (tile_loader.sv:259),
which survived the bench as it then stood and is the kind of fault that the case added afterwards targets.

The metal-only stage stopped before it changed anything::

    ECO netlist: 60478 cells in .../eco_cones.v
    [ERROR FLW-1342] The spares lack 1 kinds for the change: sky130_fd_sc_hd__inv_1 (7 needed, 4 free).

The stage takes each gate of the new cones from a netlist of the patched RTL synthesized with the fitter island's
gate kinds alone. That netlist is synthesized whole, so its mapping of the accumulate enables moves with any change
elsewhere in the design. With release 1.5's RTL and the new ``ID`` values the same stage on the same base found
every kind (59,564 cells in the netlist). With the reference port's mend in the RTL the cones needed seven ``inv_1``
against the fitter island's four, where release 1.5's needed two.

Four more ``inv_1`` in the fitter island were tried first. The base's global routing then stopped with 10,074
overflows (GRT-0232), so the spare set was left as it is.

R90 runs the metal-only stage alone on R89's databases, with two changes to its choice of spares:

* An inverter of the new cones takes any spare inverter, the islands' ``inv_1`` first and then a general group's
  ``inv_2``. The base's change then took 4 ``inv_1`` and 3 ``inv_2``.
* The derivative's change, whose base had not been through its slew round, stopped in its limit rounds::

      [ERROR FLW-1222] Three rounds of spare buffers left the change short: limit {eco_net_55 {0.5633 0.2633} ...}

  The change taps captured tile words whose base nets run from repeaters near the tile macro to the read stage at
  the hub, and it adds loads in the fitter island. The first round buffered such a net from a general group (g24)
  and moved every load to the buffer, the capture flip-flop's own load beside the driver included. The next
  rounds buffered each new net with another spare of the same group, which stood at the driver and moved the
  long wire back to its own output. The limit mend now takes the spare nearest the loads' centre where the
  driver is a buffer and the first choice stands within 20 um of it, and on a base net it moves only the loads
  nearer the buffer than the driver. A spare gate's net still moves whole, because there the weak gate is the
  cause. A first version that applied both rules to every net left ``u_gain_fitter._1809_`` on the base
  without a buffer within reach (FLW-1231), since the buffer nearest the loads stood farther from the weak gate.

With both changes the stage completes on both designs:

====================== =================================== ===================================
Stage figure           Base second revision                Derivative second revision
====================== =================================== ===================================
Spares used            112 (49 buffers for limits)         53 (7 buffers for limits)
New paths, slow        setup +0.874 ns (90 MHz), hold      setup +3.843 ns, hold +1.077 ns
                       +0.997 ns
New paths, fast        setup +7.751 ns, hold +0.264 ns     setup +10.399 ns, hold +0.311 ns
ID bits flipped        0 to 3 (0x524F4907 to 0x524F4908)   0 to 2 (0x524F4D03 to 0x524F4D04)
Router violations      0                                   0
Instances              none added, removed, moved or       none added, removed, moved or
                       resized                             resized
====================== =================================== ===================================

``make eco-metal-bad``, ``make eco-metal-mend`` and their derivative targets passed on the same databases with the
changed stage. The figures above are the stage's own estimates on its extraction. Sign-off's figures of both second
revisions are in the release run that follows (runs/r91_release.rst).
