R05: global routing of the clocked design
=========================================

We routed R04's database globally with the flow's settings (``make flow-grt``, 6 threads, 8 s): signals on met1 to
met4, clocks on met3 and met4, capacity adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4. The route
overflowed, the stage stopped with an error and left ``5_1_grt-failed.odb``, so the flow went no further. Antenna
repair, detailed routing, fill, the GDS and the final DEF were not run, because detailed routing starts only from a
global route without overflow. ``r05_congestion.png`` shows the gcells that lack tracks, red for one or two and
black for more, over the macros drawn grey.

======= ========= ========= ==========================
Layer   Capacity  Demand    Overflow (tracks lacking)
======= ========= ========= ==========================
met1    147,614   112,980   18,469
met2    163,389   157,322   24,071
met3    172,647   119,700   10,829
met4    163,163   106,182   8,708
total   646,813   496,184   62,077
======= ========= ========= ==========================

The router names the cause: 2,641 nets must cross the edges of the area from (0.0, 676.2) to (2065.7, 903.9) um,
across which it counts 1,841 tracks. That area is the central channel. Its long edges are macro edges except at the
mouths of the margins and of channels A to C, 394 um on each side, so every net between a cell in the central
channel and a cell or pin in a channel or margin takes one of the mouths' vertical tracks. Such nets are many. The
capture and write columns stand at the macro pins in channels A and C, and their words meet the read stages in the
central channel. The DMA, ring, pass-through and scan pins lie on the edges of the margins and channels. The units
that do not fit the central channel sit in the channels.

Met2 is 96% full overall, and the worst gcells, at 337% of what detailed routing can fill, lie at the mouth of
channel B beside macro c2. Along the channel the plan's own count puts 622 wires across the cut east of hub A, 97% of
its tracks, and the reduction's lane select adds a 30-way multiplexer of 31 bits across the lane row (R03).

No placement in R03 brought the overflow below 43,323 tracks, so the fix lies in the architecture and is left to
the plan's owners. The plan names two reductions of the cut (the rescan words on the lane feed's wires, 128 fewer;
the loader at one word a cycle, 32 fewer). A reduction that passes each lane's best score along the lanes to the
next one, one lane a cycle, would take the lane select's wires off the row. The plan's table of central channels
also offers 295.63 um for 78 um more die height. At R01's 24 lanes the free placement still lacked 56,414 tracks, so
the lane count alone does not settle it.

======================== ============ ====== ============ ========= ===== ===============
Stage                    WNS (ss)     TNS    Hold (ff)    Overflow  DRC   Cell area, um2
======================== ============ ====== ============ ========= ===== ===============
placement (3_5), R03     +1.300       0      not timed    55,048    --    502,465
clock tree (4_1), R04    +1.166       0      +0.082       not run   --    511,996
global route (5_1)       not timed    --     --           62,077    --    --
======================== ============ ====== ============ ========= ===== ===============

The hold figure is the worst over both modes at ff; R03's placement overflow is a global route of the placed
database without the tree. Cell area leaves out the macros, taps and fill.

Sign-off layout check
---------------------

``signoff run signoff/roi_reducer.toml --only slack,electrical,placement,routing,antenna --out
build/signoff/layout_check`` ended in SIGNOFF FAIL: each of the five checks stopped with ``files.def: there is no
file build/flow/results/sky130hd/roi_reducer/base/6_final.def``, since no routed database exists.

Not run or not checked
----------------------

* Antenna repair (``flow/antennas.tcl``, with the SRAM inputs' ANTENNAGATEAREA from the flow's copy of the LEF),
  detailed routing, fill cells, the final report, DEF, netlist and GDS (``make flow-route flow-final``) have not run on
  this design. The copy of the ports' pin shapes to datatype 20 (``flow/gds_pins.py``) was tried on a small test GDS
  only, where it copied the top cell's pin and failed on a layout without pins and on a missing file.
* Timing with global-route parasitics, since the stage stopped before its repair.
