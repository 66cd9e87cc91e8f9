R08: compare chain in place of the lane select
==============================================

R05's global route lacked 62,077 tracks, and R03 had shown that taking the reduction's 30-way select of 31-bit scores
out of a placement cut the overflow by a third: the select's wires ran along the whole lane row. The reduction is now
a chain. After a tile's last round each lane's best score, round and tie flag move one lane a cycle toward lane 0
through the lanes' own best registers, and a single compare stage at lane 0 keeps the winner and the ambiguity flag
by the specification's rules. The search grows from 10,292 to 10,302 cycles.

The changed RTL passed the twelve bench runs (frame_cycles 75,892 in test=workload), the 1024 x 1024 frame check
(691,056 cycles, every beat equal to the model) and equivalence of its synthesized netlist with the RTL. A side-by-side
simulation of the old and the new SAD array on 320 random and tie-heavy searches at 23 to 32 lanes, outside the
repository, gave the same vectors and ambiguity flags every time. Synthesis gave 38,672 cells (R02: 38,266): each
lane's best registers gained a chain input, which outweighs the select.

The layout was taken through the clock tree to global routing with the committed flow settings, 4 threads, next to
a rerun of the unchanged netlist, which reproduced R05 exactly.

================================ ============== ==============
Figure                           R05 netlist    compare chain
================================ ============== ==============
overflow, met1                   18,469         9,905
overflow, met2                   24,071         17,450
overflow, met3                   10,829         6,711
overflow, met4                   8,708          5,973
overflow, total                  62,077         40,039
share of die over capacity       25%            17%
nets across the central channel  2,641          2,445
setup slack after the tree (ss)  +1.166 ns      +1.635 ns
================================ ============== ==============

The router still counts only about 1,846 tracks across the central channel's edges, so the design does not route.
The setup figure is the flow's estimate after the clock tree's repair, not a sign-off figure.
