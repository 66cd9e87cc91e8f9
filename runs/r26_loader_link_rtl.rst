R26: a one-word loader and the solve results on a 4-bit link
=============================================================

R12's second RTL cut, the loader narrowed to one word a cycle, was lost with its copy, and R12 left the values that
change once a frame crossing the central channel in parallel. We made both changes again in the RTL, each in a commit
of its own, and verified each alone and both together. The frozen RTL stays as it is. Both changes are kept as a
patch of the frozen RTL, ``r26_loader_link_rtl.patch`` beside this record, for the layouts at the requirement's
outline. No layout stage beyond synthesis was run for this record.

One-word loader
---------------

Each buffer gets its own load bus: a strobe, a 9-bit address, a 2-bit macro (window macro 0 to 2, or 3 for the tile
macro) and a 32-bit word. When both streams load the same buffer the live beat goes first and the reference beat
waits, so the first tile and window take 1,664 cycles, and every later load still overlaps a search. The buffer
changes only in its write ports, where a small load stage rebuilds its old write signals.

Solve results on a link
-----------------------

The frame shift, the fit status, g_rel and o_rel, 94 bits in all, now leave the solver's side through a holding
register, 4 bits a cycle for 24 cycles, and a receiver at the west end assembles them and loads its register in one
cycle. That load is the ``dma_shift_valid`` pulse, so the pins, the status registers and the stitch datapath take the
new values in the same cycle, and the stitch pass starts in the cycle after the pulse as before. The sequencer has a
send state for it, and an early start of frame during the send cancels the word, as an early start during the solve
already did. ``frames_done`` and ``frames_abandoned`` now count in the register ring's core side from the sequencer's
completion and abandon pulses, 2 wires instead of 32. The configuration snapshot crosses with 8 wires and its
handshake between the clocks is unchanged.

Wires and cells
---------------

Top-level nets between the west units (register ring, stitch datapath, stream input, loader, DMA pins) and the east
units, counted on each synthesized netlist:

========================================================= ========== ========== ========== ==========
Nets                                                      Frozen RTL Loader     Link       Both
========================================================= ========== ========== ========== ==========
loader to buffer 1                                        84         44         84         44
sequencer to the register ring and pins                   100        100        9          9
solver to the stitch datapath (g_rel, o_rel)              35         35         0          0
the link                                                  0          0          5          5
all nets between the two groups                           678        597        522        500
synthesized cells                                         38,672     38,846     39,045     39,176
========================================================= ========== ========== ========== ==========

Verification
------------

Each version was checked in a clean copy with ``FLOW_THREADS=4 CHECK_THREADS=4``:

=================================== ============= ============= =============
Check                               Loader        Link          Both
=================================== ============= ============= =============
``make signoff-ci``: bench, 12 runs pass          pass          pass
frame_cycles, test=workload         76,403        75,917        76,428
coverage, lines                     99.03%        98.70%        98.71%
coverage, branches                  97.81%        97.49%        97.54%
mutants caught, all / control       26/30, 17/20  26/30, 17/20  26/30, 17/20
``make equiv-synth``                exit 0        exit 0        exit 0
``make xcheck``                     pass          pass          pass
``make frame-1024``: frame_cycles   691,567       691,081       691,592
``make eco-bench``: 12 runs         pass          pass          pass
=================================== ============= ============= =============

Every output beat of the 1024 x 1024 frame equals the model's. The link leaves two places that no bench run reaches:
the bench never starts a frame early during the 24-cycle send, so the send state's abandon branch and the sender's
cancel are not covered, and line and branch coverage fall below the frozen RTL's. One new mutant survives there too,
bit 4 of ``frames_abandoned`` held at 0 in the register ring, while the frozen RTL's survivor in the search schedule
is no longer reported. A review of the candidate then built a sender without the cancel, which passed all twelve
runs and failed only when the early start was moved into the send (design review, B-1). These are listed weaknesses
of the candidate. The locked bench has no case for them, so a layout that adopts the link would need a project check
of its own for them. The model's cycle estimate still counts a first load of 1,152 cycles.

A review of the four cuts of R25 and R26 against the requirements followed, with six findings (design review, B-1
to B-6). No layout adopted the cuts, so their fixes were not made in the frozen RTL.
