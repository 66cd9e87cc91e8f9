Runs
====

Each run that decided something has a record in this folder. Timing is at ss_100C_1v60 in functional mode unless a
record says otherwise.

===== ================================== ============ ========== ========== ========== ====== ========== ===========
Run   Stage reached                      WNS (ns)     TNS (ns)   Hold (ns)  Overflow   DRC    Cells      Area (um2)
===== ================================== ============ ========== ========== ========== ====== ========== ===========
R01   synthesis, LANES 23 to 32          n/a          n/a        n/a        n/a        n/a    37,101     381,682
R02   placement (3_5), ideal clocks      +0.13        0          +0.284     73,261     n/a    38,266     not read
R03   placement (3_5), ideal clocks      +1.300       0          +0.314     55,048     n/a    47,169     502,465
R04   clock tree (4_1)                   +1.166       0          +0.082     not run    n/a    47,739     511,996
R05   global route (5_1), stopped        not timed    n/a        n/a        62,077     n/a    47,739     511,996
R06   global route, eleven floorplans    not timed    n/a        n/a        6,085 best n/a    n/a        n/a
R08   global route, compare chain        +1.635       0          n/a        40,039     n/a    38,672     n/a
R09   routed, whole sign-off run         +1.466       0          +0.065     1 edge     0      47,576     501,870
R10   global route, 44% outline, feeds   not read     n/a        n/a        18,723     n/a    n/a        n/a
R11   global route, 44%, wide channel B  not read     n/a        n/a        18,725     n/a    n/a        n/a
R12   global route, 44%, RTL wire cuts   +1.280       0          n/a        10,693     n/a    39,259     n/a
R13   clock tree (4_1), clk trunk        +1.398       0          +0.049     0 edges    n/a    n/a        n/a
R14   routed, slew ECO                   +1.577       0          +0.073     n/a        0      n/a        500,120
R15   release, base, whole sign-off      +1.577       0          +0.073     3 edges    0      47,753     500,136
R16   release, functional ECO, sign-off  +0.254       0          +0.073     n/a        0      47,851     500,651
R17   global route, 44%, narrower die    not read     n/a        n/a        18,413     n/a    n/a        n/a
R18   global route, R15's mouth overflow not read     n/a        n/a        3 edges    n/a    n/a        n/a
R19   routed, via4 arrays after GR       not read     n/a        n/a        3 edges    0      n/a        n/a
R20   release, base, whole sign-off      +1.572       0          +0.074     3 edges    0      47,759     500,125
R21   release, functional ECO, sign-off  +0.298       0          +0.074     n/a        0      47,859     500,651
R22   routed, channels A and C fenced    +1.408       0          +0.104     0 edges    0      n/a        n/a
R23   functional ECO with ID, sign-off   +0.240       0          +0.075     n/a        0      47,905     500,868
R24   functional ECO with ID, partial    +0.292       0          +0.075     n/a        n/a    n/a        n/a
R25   synthesis, rescan RTL wire cuts    n/a          n/a        n/a        n/a        n/a    38,903     n/a
R26   synthesis, loader and link cuts    n/a          n/a        n/a        n/a        n/a    39,176     n/a
R27   global route, outline, RTL cuts    +0.674       0          n/a        8,950      n/a    39,515     n/a
R28   global route, outline, fenced map  +0.314       0          n/a        31,271     n/a    39,515     n/a
R29   global route, outline, fitter east +0.769       0          n/a        25,888     n/a    39,515     n/a
R30   release, base, whole sign-off      +1.408       0          +0.104     0 edges    0      46,296     493,339
R31   release, functional ECO, sign-off  +1.408       0          +0.104     n/a        0      46,416     494,006
R32   routed, first spares, sign-off     +1.243       0          +0.046     0 edges    0      47,888     505,023
R33   global route, spare flops chained  not timed    n/a        n/a        637 edges  n/a    n/a        n/a
R34   global route, reference buffers    +1.226       0          +0.052     518 edges  0      n/a        n/a
R35   routed, chain ends, central line   not read     n/a        n/a        0 edges    0      n/a        n/a
R36   release, base with spares          +1.176       0          +0.077     0 edges    0      47,994     507,935
R37   release, metal-only ECO, sign-off  +1.176       0          +0.079     n/a        0      47,994     507,935
R38   routed at 11.111 ns, slack only    +0.572       0          +0.123     0 edges    n/a    n/a        n/a
R39   routed, grade layout, sign-off     +0.162       0          +0.021     0 edges    2      50,586     514,789
R40   release 1.3, base, 90 MHz          +0.165       0          +0.021     0 edges    0      50,587     514,791
R41   release 1.3, base, 75 MHz          +2.387       0          +0.021     0 edges    0      50,587     514,791
R42   release 1.3, ECO, 90 MHz           +0.164       0          +0.020     n/a        0      50,587     514,791
R43   release 1.3, ECO, 75 MHz           +2.386       0          +0.020     n/a        0      50,587     514,791
R44   power analysis of R40              n/a          n/a        n/a        n/a        n/a    n/a        n/a
R45   routed, first gates, power, slack  +0.438       0          +0.044     0 edges    n/a    not read   not read
R46   routed, every gate, power, slack   +0.221       0          +0.0005    0 edges    n/a    not read   not read
R47   routed, ports and shift hold       +0.873       0          +0.035     0 edges    n/a    not read   not read
R48   routed, region budget, spares      +0.674       0          +0.076     0 edges    n/a    not read   not read
R49   release 1.4, base, 90 MHz          +0.905       0          +0.092     0 edges    0      52,032     520,485
R50   release 1.4, base, 75 MHz          +3.127       0          +0.092     0 edges    0      52,032     520,485
R51   release 1.4, ECO, 90 MHz           +0.806       0          +0.091     n/a        0      52,032     520,485
R52   release 1.4, ECO, 75 MHz           +3.028       0          +0.091     n/a        0      52,032     520,485
R53   routed, base, clk0 delay cells     +0.727       0          -0.057     0 edges    n/a    not read   not read
R54   routed, shift hold sees crossings  +0.341       0          +0.121     0 edges    n/a    not read   not read
R55   global route, port nets held       not timed    n/a        n/a        6,160      n/a    n/a        n/a
R56   routed, ports out of shift repair  +0.341       0          +0.121     0 edges    n/a    not read   not read
R57   global route, derivative, 7 steps  +1.630       0          n/a        100 best   n/a    n/a        n/a
R58   routed, derivative trial           +1.625       0          +0.111     100        0      45,043     478,941
R59   derivative, whole sign-off         +1.643       0          +0.133     not read   0      45,123     479,302
R60   derivative ECO stage, stopped      n/a          n/a        n/a        n/a        n/a    n/a        n/a
R61   trial, base, 90 MHz, sign-off      +0.341       0          +0.134     0 edges    0      52,470     524,021
R62   trial, base, 75 MHz, sign-off      +2.563       0          +0.134     0 edges    0      52,470     524,021
R63   trial, base ECO stage, stopped     n/a          n/a        n/a        n/a        n/a    n/a        n/a
R64   trial, derivative, sign-off        +1.221       0          +0.142     not read   0      45,278     472,862
R65   trial, derivative ECO, stopped     n/a          n/a        n/a        n/a        n/a    n/a        n/a
R66   trial, derivative ECO rule         n/a          n/a        n/a        n/a        n/a    n/a        n/a
R67   trial, derivative ECO, stopped     n/a          n/a        n/a        n/a        n/a    n/a        n/a
R68   trial, base ECO, stopped           n/a          n/a        n/a        n/a        n/a    n/a        n/a
R69   trial, base, 90 MHz, sign-off      +1.055       0          +0.138     0 edges    0      52,432     521,185
R70   trial, derivative ECO, stopped     n/a          n/a        n/a        n/a        n/a    n/a        n/a
R71   trial, base, global route          not timed    n/a        n/a        72 edges   n/a    n/a        n/a
R72   trial, derivative ECO stage        n/a          n/a        n/a        n/a        0      n/a        n/a
R73   trial, base ECO stage              n/a          n/a        n/a        n/a        0      n/a        n/a
R74   release 1.5, base, 90 MHz          +0.201       0          +0.133     0 edges    0      51,744     516,938
R75   release 1.5, base, 75 MHz          +2.423       0          +0.133     0 edges    0      51,744     516,938
R76   release 1.5, ECO, 90 MHz           +0.183       0          +0.133     n/a        0      51,744     516,938
R77   release 1.5, ECO, 75 MHz           +2.405       0          +0.133     n/a        0      51,744     516,938
R78   release 1.5, derivative            +1.401       0          +0.144     0 edges    0      45,397     479,875
R79   release 1.5, derivative ECO        +1.401       0          +0.144     n/a        0      45,397     479,875
R80   release 1.5, base, 90 MHz          +0.201       0          +0.133     0 edges    0      51,744     516,938
R81   release 1.5, base, 75 MHz          +2.423       0          +0.133     0 edges    0      51,744     516,938
R82   release 1.5, ECO, 90 MHz           +0.183       0          +0.133     n/a        0      51,744     516,938
R83   release 1.5, ECO, 75 MHz           +2.405       0          +0.133     n/a        0      51,744     516,938
R84   release 1.5, derivative            +1.401       0          +0.144     0 edges    0      45,397     479,875
R85   release 1.5, derivative ECO        +1.401       0          +0.144     n/a        0      45,397     479,875
R86   trial, derivative, diode round     n/a          n/a        n/a        n/a        n/a    n/a        n/a
R87   trial, derivative, diode round     n/a          n/a        n/a        n/a        n/a    n/a        n/a
R88   clock tree (4_1), shift constants  +0.858       0          +0.489     not run    n/a    not read   not read
R89   trial 1.6, base, 90 MHz            +0.086       0          +0.142     18 edges   0      not read   527,008
R90   trial, metal-only stage, both      n/a          n/a        n/a        n/a        0      n/a        n/a
R91   release 1.6, base, 90 MHz          +0.086       0          +0.142     18 edges   0      53,075     527,008
R92   release 1.6, base, 75 MHz          +2.308       0          +0.142     18 edges   0      53,075     527,008
R93   release 1.6, ECO, 90 MHz           +0.084       0          +0.142     n/a        0      53,075     527,008
R94   release 1.6, ECO, 75 MHz           +2.306       0          +0.142     n/a        0      53,075     527,008
R95   release 1.6, derivative            +1.420       0          +0.143     0 edges    0      45,408     480,186
R96   release 1.6, derivative ECO        +1.420       0          +0.143     n/a        0      45,408     480,186
R97   no run names, base, 90 MHz         +0.086       0          +0.142     18 edges   0      53,075     527,008
R98   no run names, base, 75 MHz         +2.308       0          +0.142     18 edges   0      53,075     527,008
R99   no run names, ECO, 90 MHz          +0.084       0          +0.142     n/a        0      53,075     527,008
R100  no run names, ECO, 75 MHz          +2.306       0          +0.142     n/a        0      53,075     527,008
R101  no run names, derivative           +1.420       0          +0.143     0 edges    0      45,408     480,186
R102  no run names, derivative ECO       +1.420       0          +0.143     n/a        0      45,408     480,186
===== ================================== ============ ========== ========== ========== ====== ========== ===========

R01 gives the 30-lane figures. Its area is the synthesized cell area without the macros. From R03 on, cells and
area are the placed standard cells without taps, and R04's hold is the worst of both modes at ff_n40C_1v95. R02's
overflow comes from a global route of its placed database in R03. R06 gives the best of eleven global routes with
a taller central channel, emptier channels or a sparser met4 grid (runs/r06_channel_height.rst).

R07 (runs/r07_checks_on_placement.rst) holds no layout figures: it records the sign-off gatesim, structure and
crossing checks on the placed netlist, which all passed.
R08's setup figure is the flow's estimate after the clock tree and its cells the synthesized count. R09's figures
are sign-off's, on extracted parasitics; its overflow is the one gcell edge that global routing left short.

R10 to R12 are the three attempts at the requirement's outline (die 2,065.68 x 1,591.20 um): their overflow is the
tracks that global routing lacked, and R12's setup and cells are the flow's estimate after the clock tree and the
synthesized count of the changed RTL, which was not adopted. R13 compares a clock trunk with the tree builder's own
tree on R09's placement (placement parasitics; its row gives the trunk, which was not kept). R14's row is the flow
change and slew ECO on the layout of commit 90c2a7d's flow, with sign-off's slack and the cell area before the ECO.
R15 and R16 are the two revisions of a first release run, ``make signoff`` on a clean checkout of commit ca19726,
with sign-off's figures; R15's overflow is the three gcell edges that global routing left short, and R16 was not routed
globally, since the functional ECO routes incrementally on R15's database.
R17 is a fourth attempt at the outline's area, at R09's height with a die 1,978.74 um wide; its overflow is the
tracks that global routing lacked.
R18 repeats R15's global route with three changes; its overflow is the gcell edges short of free tracks without
them.
R19 adds two via4 cuts at the margins' crossings with met5 and routes R15's global routes with them; its DRC figure
is the router's violations. R20 and R21 are the two revisions of release 1.0 from ``make signoff`` on a clean
checkout of commit b131c43, with sign-off's figures, and take the place of R15 and R16.
R22 fences channels A and C empty at global placement on R20's floorplan; its slack is sign-off's before the
slew ECO, its overflow the gcell edges that global routing left short, and its DRC figure the router's violations.
R23 is a whole sign-off run of the second revision with its own ``ID`` on R20's routed database, which failed on
slew, and R24 the same ECO with the repair's smallest buffer at 2x, judged only by the frozen, electrical, slack and
goals checks (runs/r23_eco_id.rst).
R25 makes R12's rescan word cut and a rescan address cut in the RTL, kept as a patch that the frozen RTL does
not adopt. Its cells are the synthesized count with both cuts. R26 does the same for a one-word loader and a
4-bit link for the solve results.
R27 to R29 are the three layouts at the requirement's outline in release 1.1, with the RTL of both patches: their
overflow is the tracks over the adjusted capacity that global routing left, their setup the flow's estimate after
the clock tree, and their cells the synthesized count.
R30 and R31 are the two revisions of release 1.1 from ``make signoff`` on a clean checkout of commit ce73db6, with
sign-off's figures, and take the place of R20 and R21. R30 is R22's layout judged whole; its overflow is the gcell
edges short of tracks at the start of detailed routing. R31 was not routed globally, since the functional ECO
routes incrementally on R30's database.
R32 to R37 are release 1.2. R32's figures come from a whole sign-off run without the slew ECO. R33 and R34 list the
failed global route first; R34's timing is the flow's own, on the filled layout of its fix. R36 and R37 come from
``make signoff`` on a clean checkout of commit e1fa4e7. R37 was not routed globally, since the metal-only ECO routes
incrementally on R36's database, and its cells and area are R36's, since it adds none.
R38 is the current RTL synthesized, placed and routed at 11.111 ns with release 1.2's flow and the ports from the
I/O placer; its figures come from sign-off's slack check alone. R39 is the grade's layout judged by a whole
sign-off run at 90 MHz; its DRC figure is the two markers of one merged mcon cut, which the routing setup now
avoids. R40 to R43 are release 1.3 from ``make signoff`` on a clean checkout of commit df08390: R40 and R41 judge
the same base at 90 and 75 MHz, and R42 and R43 the second revision. R42 and R43 were not routed globally, and
their cells and area are the base's, since the metal-only change adds none. R44 sums R40's workload power by unit
and class. R45 to R48 are the power recovery's layouts, each judged by sign-off's power and slack checks alone at
90 MHz (R48's figures are those of its budget before the channel buffers; runs/r48_budget_buffers.rst). R49 to R52
are release 1.4 from ``make signoff`` on a clean checkout of commit 31c9eed (runs/r49_power_release.rst).
R53 to R56 rebuild the base for release 1.5 with the ``clk0`` delay cells and the shift-mode hold repair, each judged
by sign-off's slack and electrical checks at 90 MHz (runs/r53_base_rebuild.rst). R57 and R58 are the derivative's
first placements and routed trial (runs/r57_derivative_trials.rst); R57's overflow counts tracks over the router's
adjusted capacity, with no edge short of real tracks. R59 and R60 are the derivative's first whole sign-off and its
metal-only stage (runs/r59_derivative_signoff.rst). R61 to R66 are trial runs of release 1.5's targets in scratch
checkouts (runs/r61_trial_runs.rst). R67 to R73 take both second revisions through the metal-only stage, whose
DRC column is the router's count after the stage (runs/r67_eco_trials.rst). R74 to R79 are release 1.5 from ``make signoff`` on a
clean checkout of commit 55c7504, with R79 judged again on commit 6938084 (runs/r74_release.rst). R80 to R85 repeat
them on a clean checkout of commit d440acd, all six from one commit, with the same layouts and figures
(runs/r80_release.rst). R86 and R87 are trial layouts of the derivative with part of the fitter island's diodes at
the hub, run through the spare-diode round only (runs/r80_release.rst). R88 is the base taken to the clock tree
before and after the tree's hook took off the shift constants, timed with each run's own tree constraints
(runs/r88_stage_constants.rst). R89 is a trial of ``make signoff`` for release 1.6 that stopped in the base's
metal-only stage, and R90 the stage's runs on R89's databases with its new choice of spares
(runs/r89_trial_release.rst). R91 to R96 are release 1.6 from ``make signoff`` on a clean checkout of commit
163962c (runs/r91_release.rst). R97 to R102 are ``make signoff`` with no arguments on a clean checkout of commit
6467067, whose tables name them by commit and configuration, with release 1.6's layouts and figures
(runs/r97_default_names.rst). The base's overflow counts the gcell edges that global routing's last incremental
round left with more wires than free tracks (GRT-1288); detailed routing ended without a violation.
