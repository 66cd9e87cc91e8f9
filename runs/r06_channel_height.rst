R06: central channel height, region density and strap pitch against global routing
==================================================================================

R05's global route of the clocked design lacked 62,077 tracks, most of them at the mouths of channels A to C and
of the margins. A count of the placed nets by unit (R03's placement) showed why: the central channel cannot hold the
datapath at its density limit, so the placer spreads lanes into channel C and the east margin, the stitch datapath
into the west margin and the fitter into channel A, and each of these units then sends its own internal nets
through a mouth. Three causes could be tested in the flow without touching the RTL: the height of the central
channel, the share of cells that the channels may take, and the power via stacks of the met4 straps, which close
met2 and met3 tracks at every rail in the central channel.

Each run went from synthesis through the clock tree to global routing with the project's flow at 4 threads, with
the variables below set on the command line (``MACRO_ROW_PITCHES``, ``MACRO_ROW_PAIR``, ``DIE_AREA``,
``CORE_AREA``, ``CENTRAL_DENSITY``, ``CHANNEL_DENSITY``, ``MARGIN_DENSITY``, ``MET4_STRAP_PITCH``). The taller
channels keep the macro rows on the met5 pattern: 295.6 um puts the north row on the macro's other rail pair,
367.3 um is seven pair pitches and 445.7 um seven pitches on the other pair. Densities are the per-region limits in
percent for channels A to C, the central channel and the margins.

===== =============== ============= ========== ======= ================== ==========================
Run   Central channel Die height    Density    met4    Global route       Note
                      (um)          A-C/ctr/mg pitch   overflow (tracks)
===== =============== ============= ========== ======= ================== ==========================
R05   217.2           1,591.2       58/54/58   27.14   62,077             the committed settings
R06a  295.6           1,667.4       58/54/58   27.14   43,912
R06b  295.6           1,667.4       25/62/60   27.14   33,026
R06c  295.6           1,667.4       20/65/58   27.14   34,244
R06d  367.3           1,740.8       25/62/60   27.14   22,385
R06e  445.7           1,819.7       25/62/60   27.14   11,275
R06f  217.2           1,591.2       10/62/60   27.14   not placed         cells need 105.7% of rows
R06g  295.6           1,667.4       10/62/60   27.14   22,729
R06h  445.7           1,819.7       10/62/60   27.14   6,085
R06i  217.2           1,591.2       25/62/60   54.28   43,195
R06j  217.2           1,591.2       25/62/60   108.56  41,816
R06k  295.6           1,667.4       15/62/60   108.56  16,167
===== =============== ============= ========== ======= ================== ==========================

Keeping cells out of the channels helps most where the central channel has room for them, and a sparser met4 grid
helps a little (R06b to R06k at 295.6 um, R06i and R06j at 217.2 um). Met2 carries the vertical crossings and is the
fullest layer in every run: 70% of its capacity in R06k and 63% in R06h, against 47% and 34% on met4. Even the
tallest channel, which makes the die 1.14:1 and leaves the cells about 30% of the core outside the macros, still
lacks 6,085 tracks. The requirement's outline (about 1.3:1, 44% starting utilization) cannot be kept by the flow
alone.

The wiring of the datapath has to shrink in the RTL before the layout can close. The counts in the plan and in R03
point at the reduction's 30-way select of 31-bit scores across the whole lane row (a compare chain that passes the
best score from lane to lane would take it off the row), the fitter's 128 captured bits from each buffer (a select
at each hub would send 64), and the loader's two write paths into both hubs. The lane count can also come down to
the 24 that the plan started from. These are architecture changes and need the same review as the plan.

None of these settings is committed as the flow's default: the defaults stay those of R05. The new variables are
kept so that the runs above can be repeated. Detailed routing, the GDS and the sign-off run were not reached.
