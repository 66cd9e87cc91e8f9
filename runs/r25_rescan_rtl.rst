R25: rescan words and addresses on the idle buffer's wires
=========================================================

R12 made two RTL changes that take wires off the central channel, on a copy of the design outside the repository,
and the copy was lost. We made them again in the RTL, each in a commit of its own, and verified each change alone
and both together. The frozen RTL, on which the routed base and the functional ECO rest, stays as it is. Both
changes are kept as a patch of the frozen RTL, ``r25_rescan_rtl.patch`` beside this record (``patch -p1`` in a
copy), for the layouts at the requirement's outline. No layout stage beyond synthesis was run for this record.

Rescan words on the lane feed
-----------------------------

While a buffer is rescanned the lanes search the other buffer, so the rescanned buffer's lane feed is idle. Its read
stage now registers the rescan's tile word and one window word on the 64 wires of its live and stream feeds (the
tile word on the live feed and stream bits 15:0, the window word on stream bits 47:16), and the fitter takes them
from the feed of the buffer that it rescans. The read stage's clock gate is open in search and in rescan.

The window word's two halves do not always come from one macro. The low half comes from the row's macro. The high
half goes to the carry register for an odd dx, so in a row's last cycle it comes from the next row's macro, whose
first word is read in that cycle. The fitter sends both hubs two one-hot macro selects, one for each half, and for
an even dx both name the row's macro (R12 records the bench failing with either half taken from the next row's
macro for an even dx). The hub's feed register adds one stage to the fitter's
read pipeline, so ``rescan_done`` comes 522 cycles after ``rescan_start`` instead of 521, and a frame takes one cycle
more.

No captured bit leaves a hub by another wire. We checked it with a short script on the synthesized netlist, which
follows the output net of every capture flip-flop: on the frozen RTL all 256 drive cells of the fitter, after this
change none drives a cell outside its own buffer.

Rescan addresses on the search address wires
--------------------------------------------

A rescanned buffer's search address wires are idle as well. There were two ways to use them:

* the fitter selects, for each buffer, its own rescan addresses while that buffer is rescanned and the SAD array's
  search addresses otherwise, and each buffer gets one address bus of 40 wires
* each buffer generates the rescan addresses itself, from a start pulse and the vector (11 wires to both hubs)

At the cut east of hub A the first leaves 46 wires for the rescan (the hub's own bus of 40 and the 6 macro selects),
the second 51 (the shared search bus of 40 and the start and vector, from which the hub could also derive the macro
selects). The second also needs the address counters three times, in both hubs and in the fitter, whose pipeline
follows them, and more of the buffer's RTL changes. We took the first.

The select is a register of the fitter, set from the cycle after ``rescan_start`` to ``rescan_done``. In the cycle of
``rescan_start`` the buffer is already in rescan and may take a search read of the other buffer. Its words pass the
capture flops and the feed before the rescan's first word and are never used. A first version also selected the
rescan addresses in that cycle. Its extra term cannot be seen at the outputs, and the mutant check left a control
mutant of it alive (16 of 20 caught), so we dropped it.

The first synthesis of this change gave the same wires as before: synthesis optimizes over the units' borders, and
it merged a select taken from the buffer's mode, and then the fitter's own select too, into the buffer's address
mode decode, which brought the rescan and search addresses to both hubs again. The tile buffer therefore keeps its
borders in synthesis (attribute ``keep_hierarchy``), and the 40 select cells of each bus now sit outside it.

Wires
-----

Top-level nets of hub A (``u_buffer_0``) in the synthesized netlist, by the units that they join; buffers and
inverters of the top level count as wire. Hub C has the same counts.

================================================ ========== ========== ========== ==========
Nets of hub A                                    Frozen RTL Words only Addresses  Both
                                                                       only
================================================ ========== ========== ========== ==========
captured words to the fitter                     128        0          128        0
lane feed to the SAD array and the fitter        0          64         0          64
lane feed to the SAD array                       112        48         112        48
rescan addresses (and word selects) to both hubs 40         46         0          6
search addresses and selects to both hubs        62         62         19         19
address bus of this hub alone                    0          0          40         40
loader, sequencer, clock, resets and others      98         99         93         93
total                                            440        319        392        270
================================================ ========== ========== ========== ==========

Between hub A and the fitter only (not to the SAD array) 168 nets become 46: the 6 macro selects and the hub's own
address bus, whose select cells take the search addresses from the SAD array and the rescan addresses from the
fitter. On the frozen RTL the search bus counts 62 nets, since synthesis moves part of the select logic between the
units. By the count of wires across the busiest cut in the plan, the cut east of hub A goes from 622 wires to 460.

Cells
-----

Synthesis of each version (``make synth``):

=============== ========== ========== ========== ==========
Unit            Frozen RTL Words only Addresses  Both
                                      only
=============== ========== ========== ========== ==========
u_buffer_0      849        1,039      908        1,109
u_buffer_1      848        1,038      873        1,115
u_gain_fitter   7,573      7,368      7,443      7,283
u_sad_array     18,906     18,989     18,788     18,887
top level       319        273        327        311
other units     10,177     10,273     10,215     10,198
total           38,672     38,980     38,554     38,903
=============== ========== ========== ========== ==========

Each read stage gains the rescan word's select and 64 two-way multiplexers in front of its feed, and the fitter
loses the selects of the captured words. The other units are unchanged in the RTL and move with synthesis alone.
Synthesis estimates the clock as met with 0.06 ns (frozen), 0.008, 0.05 and 0.06 ns to spare, each time on a path
in the stitch datapath or the fitter's products that the changes do not touch. On the netlist with both changes,
without wire loads at ss_100C_1v60, the worst path into a feed register keeps 8.55 ns of slack (9.41 ns frozen),
into a macro address pin 10.00 ns (10.01 ns), and into the fitter's input stage 10.30 ns (8.41 ns).

Verification
------------

Each version was checked in a clean copy of its commit with ``FLOW_THREADS=4 CHECK_THREADS=4``, and the frozen RTL
with ``make signoff-ci`` alone for comparison.

=================================== ============= ============= ============= =============
Check                               Frozen RTL    Words only    Addresses     Both
                                                                only
=================================== ============= ============= ============= =============
``make signoff-ci``: bench, 12 runs pass          pass          pass          pass
frame_cycles, test=workload         75,892        75,893        75,892        75,893
coverage, lines                     99.03%, 1,432 99.04%, 1,440 99.05%, 1,461 99.06%, 1,469
                                    of 1,446      of 1,454      of 1,475      of 1,483
coverage, branches                  97.77%, 569   97.77%, 570   97.79%, 575   97.79%, 576
                                    of 582        of 583        of 588        of 589
mutants caught, all                 26 of 30      26 of 30      26 of 30      26 of 30
mutants caught, control             17 of 20      17 of 20      17 of 20      17 of 20
``make equiv-synth``                not run       exit 0        exit 0        exit 0
``make xcheck``                     not run       pass          pass          pass
``make frame-1024``: frame_cycles   not run       691,057       691,056       691,057
``make eco-bench``: 12 runs         not run       pass          pass          pass
=================================== ============= ============= ============= =============

In every version coverage misses the same 14 lines and 13 branches, and the mutant check's seven survivors sit
where they sit on the frozen RTL. The 1024 x 1024 frame gave every output beat and register equal to the model in
each version, and the model's own estimate is 690,092 cycles throughout. With the words only, the copy's sign-off
found no lock folder, and its lock check passed on its own afterwards (``signoff run ... --only lock``).

The second revision's patch applies to each version without fuzz, at offsets of up to 57 lines: the fitter keeps
``tile_word``, ``window_word``, ``carry_high``, ``odd_shift``, ``data_pair`` and ``data_last`` for the words that
its input stage loads, and the lines around its three hunks.

Not run: layout beyond synthesis, so no placed equivalence, fit-enables check, floorplan check or global route of
either change. The flow's placement rules still name the fitter's input stage by its registers and put it where
the captured words of both buffers met it, which no longer holds. The model's cycle estimate counts 512 cycles for
the last rescan as before.
