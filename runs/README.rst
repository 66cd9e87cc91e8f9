Runs
====

Each run that decided something has a record in this folder. Timing is at ss_100C_1v60 in functional mode unless a
record says otherwise.

===== ================================== ============ ========== ========== ========= ====== ========== ===========
Run   Stage reached                      WNS (ns)     TNS (ns)   Hold (ns)  Overflow  DRC    Cells      Area (um2)
===== ================================== ============ ========== ========== ========= ====== ========== ===========
R01   synthesis, LANES 23 to 32          n/a          n/a        n/a        n/a       n/a    37,101     381,682
R02   placement (3_5), ideal clocks      +0.13        0          +0.284     not run   n/a    38,266     not read
===== ================================== ============ ========== ========== ========= ====== ========== ===========

R01 gives the 30-lane figures. Its area is the synthesized cell area without the macros.
