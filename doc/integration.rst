Integration notes
=================

``roi_reducer`` is a hard block of 2,065.68 x 1,667.36 um with eight SRAM macros in two rows and a 295.63 um channel
between them. It owns met1 to met4, for its signals and for its own power grid with met4 straps in its channels, margins
and central channel. The chip owns met5. The block relies on the chip's met5 straps for all of its power and draws them
in its own layout at exactly the chip's positions, as its supply pins. The design and its derivations are in the design
plan, and what is seen at the ports and registers is in the interface specification.

Positions below are in micrometres from the block's south-west die corner, in the block's own orientation.

Met5 straps
-----------

The chip's straps over the block alternate VDD and VSS. Each VSS strap lies 75.03 um above a VDD strap, and the
pattern repeats every 150.05 um. The block expects the first VDD strap's centre 8.35 um above its south die edge,
which puts twelve VDD and eleven VSS straps over it:

=== ================================================= =====
Net Strap centres, um                                 Count
=== ================================================= =====
VDD 8.35 + 150.05 k, k = 0 to 11 (8.35 to 1,658.90)   12
VSS 83.38 + 150.05 k, k = 0 to 10 (83.38 to 1,583.88) 11
=== ================================================= =====

Four of these straps feed the SRAMs through via4 along the macros' met4 rails, and the rest feed the block's met4
straps in its channels and margins:

=========== ========== ===================================================================
Strap       Centre, um Feeds
=========== ========== ===================================================================
VDD, k = 0  8.35       VDD rail of the four south macros, 5.63 um above their south edge
VSS, k = 4  683.58     VSS rail of the four south macros, 680.87 um above their south edge
VSS, k = 6  983.68     VSS rail of the four north macros, 2.23 um above their south edge
VDD, k = 11 1,658.90   VDD rail of the four north macros, 677.47 um above their south edge
=========== ========== ===================================================================

The block draws its straps 1.6 um wide across its whole width. The chip's straps must lie on them, centred on the
positions above, so that the two merge along the block's width. The block has no other supply pins and no ring.

The static IR limit of 3% per rail, 54 mV, covers the whole path from the chip's supply to the block's cells, and
the block and the chip share it. The block's share is measured from the two ends of each met5 strap at the block's
west and east edges, all ends taken at the nominal supply, with each SRAM at 5 mW on top of its Liberty power. The
block's network is linear and passive, so a cell's drop is at most the block's share plus the largest drop that the
chip leaves at any strap end.

==== =================== ==================
Net  Block's share, R09  Chip's share
==== =================== ==================
VDD  25.2 mV (1.40%)     28.8 mV (1.60%)
VSS  23.3 mV (1.29%)     30.7 mV (1.71%)
==== =================== ==================

The chip's share is its drop from its supply to each strap end, with the currents below. They come from the same
run, at 82.2 mW, and each net carries 45.7 mA in all. The last column gives the largest drop along each strap
inside the block.

=== ========== ============ ============ ========= ================
Net Centre, um West end, mA East end, mA Strap, mA Largest drop, mV
=== ========== ============ ============ ========= ================
VDD 8.35       4.06         3.94         7.99      25.1
VSS 83.38      0.69         0.88         1.57      6.1
VDD 158.40     1.55         1.78         3.33      14.6
VSS 233.43     0.81         0.96         1.77      7.0
VDD 308.45     1.18         1.30         2.48      10.7
VSS 383.48     1.20         1.25         2.45      9.3
VDD 458.50     1.16         1.19         2.34      8.8
VSS 533.53     1.84         1.85         3.69      13.1
VDD 608.55     1.17         1.36         2.52      8.5
VSS 683.58     4.65         4.89         9.54      23.2
VDD 758.60     2.20         2.62         4.82      11.3
VSS 833.63     4.20         4.68         8.88      18.5
VDD 908.65     2.23         2.62         4.85      11.0
VSS 983.68     4.65         4.79         9.44      22.7
VDD 1,058.70   1.09         1.21         2.30      8.1
VSS 1,133.73   1.66         1.77         3.43      12.5
VDD 1,208.75   0.91         1.12         2.03      8.1
VSS 1,283.78   0.97         1.16         2.12      8.4
VDD 1,358.80   1.01         1.18         2.19      9.8
VSS 1,433.83   0.67         0.82         1.49      5.9
VDD 1,508.85   1.47         1.66         3.13      13.7
VSS 1,583.88   0.58         0.70         1.28      4.8
VDD 1,658.90   3.92         3.77         7.69      24.2
=== ========== ============ ============ ========= ================

The four macro-row straps carry the most, because each SRAM's current enters the block only through the strap on
its rail and the block's met4 straps pass the rest on to neighbouring straps in the channels. A 1.6 um met5 strap
may carry 16.3 mA by the technology LEF's average limit, so every strap end stays well within it.

Pins
----

Pins are on met3 on the west and east edges and on met2 on the north and south edges. The pin placer puts each
interface within the span below, keeping each bus in bit order. The spans keep 5 um from the macros' edges.

========================== ============================================== ===== ==================== ============================
Interface                  Ports                                          Edge  Span, um             Order
========================== ============================================== ===== ==================== ============================
DMA streams, frame shift   ``dma_live_*``, ``dma_ref_*``, ``dma_shift_*`` west  y 5.0 to 898.0       ``tdata`` buses in bit order
compositor stream          ``cmp_*``                                      east  y 690.8 to 898.0     ``tdata`` in bit order
register ring              ``ring_*``                                     north x 5.0 to 77.8        free
pass-through out           ``pt_out[71:0]``                               north x 1,967.9 to 2,060.7 bit order
pass-through in            ``pt_in[71:0]``                                south x 1,967.9 to 2,060.7 bit order
clock, reset, test control ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` south x 1,000.8 to 1,044.8 free
scan chains 0 to 3         ``scan_in[3:0]``, ``scan_out[3:0]``            south x 504.3 to 574.3     free
scan chains 4 to 7         ``scan_in[7:4]``, ``scan_out[7:4]``            south x 1,471.4 to 1,541.4 free
========================== ============================================== ===== ==================== ============================

The order of the placed pins on each edge, with the layer and the centre of each pin, follows for both revisions.
The tables are generated from each revision's routed DEF by ``doc/tables/integration_tables.py`` (``make
doc-tables``). The functional ECO keeps every pin, and sign-off's frozen check of the second revision confirms that
pins and pin order are those of the base.

Base revision (run R15)
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: tables/base_pins.rst

Second revision (run R16)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: tables/eco_pins.rst

SRAM placement
--------------

The macros are rotated by 90 degrees, 416.54 um wide and 683.1 um tall. The floorplan script fixes them on the
plan's columns, and the functional ECO leaves them in place. The tables give each macro's origin and orientation
as read from the routed DEF of each revision.

Base revision (run R15)
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: tables/base_srams.rst

Second revision (run R16)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: tables/eco_srams.rst

Every macro uses port 0 only. Port 1 is tied off inside the block (``csb1`` high, ``clk1`` and ``addr1`` low), and
its ``dout1`` pins are left open.

DMA and the frame shift
-----------------------

In the tile pass the DMA sends each tile's 32 x 32 live pixels on ``dma_live_*`` and its 48 x 48 window of the last
full-field frame on ``dma_ref_*``, the window's pixel (8, 8) lying over the tile's pixel (0, 0). Every live tile
must lie wholly inside the region of interest. Outside it the dose is lower, and the fit would carry the dose ratio
into the periphery. The block never sees where the tiles are, so it cannot check this rule, and the DMA's tile list
and the software that sets the region of interest must keep to it. Software marks a new full-field frame through the
``FULL_FIELD`` register.

When the block has solved a frame's fit, it raises ``dma_shift_valid`` for one ``clk`` cycle. ``dma_shift_dx`` and
``dma_shift_dy`` then hold, until the next pulse, the change of the frame's position since the last completed frame,
in two's complement from -16 to +16. They are 0 after a core reset. The DMA uses them for the stitch pass:

* It starts the stitch pass's reference stream only after the pulse. The block accepts no stitch-pass beat before
  it.
* The reference stream is the block's previous output moved by the last pulse. Pixel (x, y) of the stream is pixel
  (x + dma_shift_dx, y + dma_shift_dy) of the previous output, and pixels beyond the frame's edge are the DMA's
  choice (repeating the edge is suggested).
* For example, if the median moves from (2, 1) to (-1, 3), the pulse carries dx = -3 and dy = 2, and pixel (x, y) of
  the reference stream is pixel (x - 3, y + 2) of the previous output.
* A frame abandoned after its pulse stores no position, so the next pulse again counts from the last completed
  frame. The DMA always applies the latest pulse to the last completed output.

The ``dma_shift_*`` outputs come straight from flip-flops and are timed with 5.3 ns of output delay, like the rest
of the DMA interface.

Clocks, resets and boundary timing
----------------------------------

The chip supplies:

========================== =================================================================== ============================= =======================
Signal                     Functional mode                                                     Shift mode                    Enters
========================== =================================================================== ============================= =======================
``clk``                    75 MHz (13.333 ns)                                                  25 MHz (40 ns)                south edge, channel B
``ring_clk``               20 MHz (50 ns), asynchronous to ``clk``                             25 MHz, in phase with ``clk`` north edge, west margin
``rst_n``                  active low, asserted asynchronously, at least 16 ``clk`` cycles     bypassed by ``test_mode``     south edge, channel B
``ring_rst_n``             active low, asserted asynchronously, at least 4 ``ring_clk`` cycles bypassed by ``test_mode``     north edge, west margin
``test_mode``, ``scan_en`` 0                                                                   1                             south edge, channel B
========================== =================================================================== ============================= =======================

Each clock must run while its reset is asserted. The block times its ports against the chip's side as follows, each
delay counted from the mean clock arrival at the block's registers, with inputs driven by a
``sky130_fd_sc_hd__buf_4`` and outputs loaded with 20 fF:

===================================== =============== ================
Interface                             Input delay, ns Output delay, ns
===================================== =============== ================
DMA streams and frame shift (``clk``) 5.3             5.3
compositor stream (``clk``)           6.7             6.7
register ring (``ring_clk``)          20              20
pass-through (``clk``)                7.3             6.0
===================================== =============== ================

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles, no more and no less, in functional mode and during
either reset. The two register stages have no reset and no enable, so ``pt_out`` is unknown for the first two cycles
after power-up. Like every other flip-flop of the block they are in the scan chains, so in shift mode ``pt_out``
carries chain data. The bus enters on the south edge under the east margin and leaves on the north edge above it.
The first stage stands within 200 um of ``pt_in`` and the second within 200 um of ``pt_out``, so the chip's
neighbours see one register close to each edge and a fixed latency.

Timing and IR drop
------------------

The figures below are sign-off's, on extracted parasitics of each routed revision with 5% OCV, from the whole
sign-off runs of ``make signoff`` (runs R15 and R16). They are generated from each run's report by
``doc/tables/signoff_tables.py``. Paths through the SRAMs rest on the kit's typical-only view with a 10% derate and
are estimates. The IR drop is the block's share with the chip's met5 straps fed at their two ends (Met5 straps
above), with each SRAM at 5 mW on top of its Liberty power.

Base revision (run R15)
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: tables/base_signoff.rst

Second revision (run R16)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: tables/eco_signoff.rst

Hand-off views
--------------

``make signoff`` builds the views of both revisions under ``build/handoff/base`` and ``build/handoff/eco`` and
reads each back (``make handoff-base handoff-eco handoff-check-base handoff-check-eco``). They are never committed.

=========== =========================================================================================
View        Contents
=========== =========================================================================================
GDS         the routed block merged with the SRAM macros' layout, pins on the drawing datatype too
LEF         abstract with the outline and the pins; met1 to met4 obstructed over the whole outline,
            met5 only in the supply pins
Liberty     timing model in functional mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
            written in a session of its own
netlist     Verilog of the routed block with its scan chains
SPEF        sign-off's extraction of the routed block at each of the three corners
SDC         constraints of the functional and shift modes as written on the routed layout
database    routed DEF and the layout tool's database
=========== =========================================================================================

The timing models carry the block's own derates, 5% OCV and 10% on the SRAM paths, so the chip must not derate the
block again. The model writer leaves out the exceptions that name ``-through`` or ``-to`` points (the bounded
crossings and the removed hold checks of the synchronizers), so the models can be tighter than sign-off. The models
are written without a driving cell on the inputs: the ring inputs' hold requirement then depends on the chip's own
driver (the ff model reads -5 ps on ``ring_in_data[11]`` with an ideal input edge, sign-off +0.099 ns with the
``buf_4`` driver of the limits).

The second revision differs from the base only inside the outline. Its LEF, pins, supply pins and SRAM placement
are the base's, and its timing models differ only on paths through the fitter's accumulate enables, which reach no
port.

Known limits of the block
-------------------------

* Sign-off does not judge current density. In R09's IR run the via4 cut that joins the east margin's VSS met4 strap
  (x 2,011.12 um) to the VSS met5 strap at y 833.63 um carried 2.62 mA, over the technology LEF's 2.49 mA for one
  cut, and its twin in the west margin 2.37 mA. A crossing of a 1.6 um met4 strap with a 1.6 um met5 strap has room
  for one cut only.
* The ``ID`` register reads the same value in both revisions, so software cannot tell them apart.
