Sign-off of the slice
=====================

Excerpt of the whole run ``signoff run signoff/dmu_slice.toml -j 6`` (run
``slice_full``, RTL of commit e3d3c6f, layout of commit 0596fb2), read from its
``report.json``. The last line of the run was ``SIGNOFF PASS dmu_slice``.

=========== ====== ============ ========
check       result items passed seconds
=========== ====== ============ ========
lock        PASS   2 of 2       0
design      PASS   14 of 14     1
bench       PASS   14 of 14     196
coverage    PASS   3 of 3       339
mutants     PASS   2 of 2       839
gatesim     PASS   22 of 22     459
size        PASS   2 of 2       6
equiv       PASS   6 of 6       71
rtl         PASS   7 of 7       308
structure   PASS   7 of 7       19
crossings   PASS   2 of 2       116
frozen      N/A                 0
placement   PASS   3 of 3       138
macros      PASS   7 of 7       290
grid        PASS   7 of 7       140
routing     PASS   6 of 6       245
antenna     PASS   1 of 1       48
power       PASS   3 of 3       313
ir          PASS   2 of 2       428
drc         PASS   3 of 3       1292
lvs         PASS   10 of 10     415
corners     PASS   12 of 12     162
parasitics  PASS   3 of 3       161
slack       PASS   42 of 42     162
clocks      PASS   10 of 10     338
electrical  PASS   19 of 19     162
sdc         PASS   20 of 20     339
constrained PASS   19 of 19     338
exceptions  PASS   3 of 3       338
rebuilt     N/A                 0
levels      N/A                 0
goals       N/A                 0
faults      N/A                 0
record      N/A                 0
=========== ====== ============ ========

Main figures:

=============================== ==========
figure                          value
=============================== ==========
setup slack, func, slow (ns)    0.56
hold slack, func, fast (ns)     0.056
setup slack, shift, slow (ns)   8.688
hold slack, shift, fast (ns)    0.056
clock skew (ns)                 0.165
port-register skew (ns)         0.074
clock latency, slow (ns)        1.278
DRC markers                     0
router violations               0
IR drop (%)                     0.047
power (mW)                      36.175
cell area (um2)                 517314.47
placed cells                    32937
cells after synthesis           25240
mutants caught (%)              86.667
line coverage (%)               99.769
branch coverage (%)             98.723
=============================== ==========
