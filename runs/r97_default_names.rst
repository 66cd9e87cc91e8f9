R97 to R102: make signoff without run names
===========================================

On commit 0478021, ``make signoff`` with no arguments stopped before its first stage with exit code 2::

    M4_RUN and M4_ECO_RUN must name the derivative's release runs
    make: *** [Makefile:346: m4-run-names] Error 1

The run names only label the generated tables, but the derivative's targets refused to start without them. The
base's names had defaults, and those were release 1.5's runs (R74 to R77), so a run without names would also have
labelled the base's tables with runs that did not make them. The flow's default thread count was 6, while
releases 1.5 and 1.6 built their layouts at 8 threads, so a plain ``make signoff`` would have placed and routed
new layouts instead of the released ones.

Each run name now defaults to the checked-out commit and the configuration (``6467067-g90`` to
``6467067-m4-eco``), a release still names its runs on the command line, and the flow's default is 8 threads. We
ran ``make signoff`` with no arguments on a clean clone of commit 6467067. It ended with exit code 0 after 129
minutes, beside a CI run of the same commit for its first 9 minutes:

====== ======================== ================== ============================ ===============================
Run    Configuration            Name in the tables Verdict                      Open
====== ======================== ================== ============================ ===============================
R97    ``roi_reducer_g90``      6467067-g90        SIGNOFF OPEN, 27 passed      outline goal, mutants (25/30)
R98    ``roi_reducer``          6467067-base       SIGNOFF OPEN, 27 passed      outline goal, mutants (25/30)
R99    ``roi_reducer_g90_eco``  6467067-g90-eco    SIGNOFF OPEN, 28 passed      outline goal, mutants (25/30)
R100   ``roi_reducer_eco``      6467067-eco        SIGNOFF OPEN, 28 passed      outline goal, mutants (25/30)
R101   ``roi_reducer_m4``       6467067-m4         SIGNOFF PASS, 29 passed      none
R102   ``roi_reducer_m4_eco``   6467067-m4-eco     SIGNOFF PASS, 30 passed      none
====== ======================== ================== ============================ ===============================

The run repeats release 1.6 (R91 to R96) exactly. ``runs/signoff.csv`` came out byte for byte as committed, the
two layout pictures did not change, and the 28 generated tables differ from release 1.6's only in the run names
and in the column widths and line breaks that the longer names give. Those tables were not committed, so the
integration notes keep release 1.6's names.

Excerpts
--------

The base at 90 MHz, R97::

    setup/func/ss_100C_1v60 0.085709 ns (at least 0), dma_live_tvalid to u_stream_input.u_live_buffer.skid_data[9]$_DFFE_PP_/D
    hold/func/ff_n40C_1v95 0.14206 ns (at least 0), ring_in_data[3] to u_register_ring.u_node.data_1[3]$_DFF_PP0_/D
    goals die_area_um2 fail 3.4442e+06 (at most 3.3e+06)
    mutants all fail 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN roi_reducer_g90 (not signed off): 27 passed; open: mutants, goals

The second revisions, stage logs::

    ECO spares used: 112 (1 a311oi_1, 1 and2_1, 5 and3_1, 2 and4_1, 27 buf_2, 22 buf_4, 4 inv_1, 3 inv_2, ...), 1 gates found in place
    ECO identification: 0x524F4907 -> 0x524F4908, bits flipped: 0, 1, 2, 3
    ECO spares used: 53 (2 and3_1, 1 and4_1, 4 buf_2, 3 buf_4, 2 nand2_1, 16 nand4_1, 2 nor2_1, 7 nor4_1, 16 or4_1), 1 gates found in place
    ECO identification: 0x524F4D03 -> 0x524F4D04, bits flipped: 0, 1, 2

The derivative, R101::

    setup/func/ss_100C_1v60 1.4199 ns (at least 0), u_core.u_stitch.u_pixel_0.u_seam.product[0]$_DFF_P_/Q to u_core.u_stitch.u_pixel_0.out_pixel[15]$_DFF_P_/D
    SIGNOFF PASS roi_reducer_m4: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Not checked
-----------

- The lock check had nothing to compare in the clean clone's folder, as in release 1.6.
- ``make eco-metal-diodes`` and ``make eco-metal-mend-setup`` are not part of ``make signoff`` and were not run.
  Both stay in ``signoff/pending`` with release 1.6's figures.
- The base's outline and mutant score stay open with the figures above, as in ``signoff/pending``.
