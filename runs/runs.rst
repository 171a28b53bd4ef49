..
   ============================================================================
   runs.rst : table of flow and sign-off runs
   ============================================================================

=====================
Replay engine: runs
=====================

1. Run table
============

Every run that decided something is listed below, failed ones too. WNS and
TNS are setup slack at SS with the automotive derates, in the func mode
unless stated, with ideal clocks up to placement and the built tree from the
clock stage on. Hold is the worst hold slack over SS and FF after the clock
stage's repair. Overflow and DRC are given only for routed runs.

====== =================== ========== ============ ============ ====== ========== ====== ============= ==============================
Run    Stage reached       WINDOW     WNS (ps)     TNS (ns)     Hold   Overflow   DRC    Cells         Record
====== =================== ========== ============ ============ ====== ========== ====== ============= ==============================
S1     synthesis           1536       -            -            -      -          -      62,615        r01_first_synthesis.rst
S2     synthesis           1024       -            -            -      -          -      59,741        r01_first_synthesis.rst
S3     synthesis           1024       -            -            -      -          -      61,321        r04_scan_and_reset.rst
P1     detailed placement  1024       -173.8       -24.7        -      0 (GR est) -      68,510        r02_first_placement.rst
P2     detailed placement  1024       -215.1       -41.2        -      -          -      66,828        r02_first_placement.rst
P3     detailed placement  1024       -211.9       -24.6        -      -          -      67,819        r02_first_placement.rst
P4     detailed placement  1024       +95.2        0.0          -      -          -      67,785        r02_first_placement.rst
P5     detailed placement  1024       +55.4        0.0          -      -          -      67,883        r02_first_placement.rst
P6     detailed placement  1024       +75.1        0.0          -      -          -      70,586        r04_scan_and_reset.rst
C1     clock tree          1024       +2.6         0.0          +5.9   -          -      74,951        r05_clock_tree.rst
C2     clock tree          1024       +5.9         0.0          -1.9   -          -      86,763        r05_clock_tree.rst
P7     detailed placement  1024       +4.3         0.0          -      -          -      69,471        r05_clock_tree.rst
C3     clock tree          1024       +3.3         0.0          +13.5  -          -      81,431        r05_clock_tree.rst
C4     clock tree          1024       +2.5         0.0          +13.1  -          -      74,976        r05_clock_tree.rst
R1     global route        1024       -173.2       -            -4.6   0          -      86,763        r06_first_full_pass.rst
R2     final, GDS          1024       +16.4        0.0          +0.7   0          0      76,821        r06_first_full_pass.rst
F1     sign-off of R2      1024       pass         pass         pass   -          0      76,821        r06_first_full_pass.rst
S4     synthesis           1024       -            -            -      -          -      61,021        r06_first_full_pass.rst
P8     detailed placement  1024       -60.4        -0.8         -      -          -      69,538        r06_first_full_pass.rst
B1     bench (sign-off)    1024       -            -            -      -          -      -             r03_bench.rst
B2     bench (sign-off)    1024       -            -            -      -          -      -             r03_bench.rst
B3     bench (sign-off)    1024       -            -            -      -          -      -             -
R3     repair after GR     1024       -30.7        -0.9         -      0          -      75,088        r07_frozen_rtl_pass.rst
E1     ECO on R2           1024       -            -            -      -          -      -             r07_frozen_rtl_pass.rst
E2     ECO on R2           1024       -27.0        -0.08        +0.6   -          0      79,734 inst.  r07_frozen_rtl_pass.rst
E3     ECO on R2           1024       -5.3         -0.01        +0.6   -          0      79,734 inst.  r07_frozen_rtl_pass.rst
R4     final, GDS          1024       +9.1         0.0          +5.4   0          0      77,081        r07_frozen_rtl_pass.rst
F2     sign-off of R4      1024       pass         pass         pass   -          0      77,081        r07_frozen_rtl_pass.rst
R5     sign-off, GDS       1024       +9.1         0.0          +5.4   0          0      77,081        r08_clean_signoff.rst
F3     sign-off of R5      1024       pass         pass         pass   -          0      77,081        r08_clean_signoff.rst
E4     ECO on R4           1024       -            -            -      -          3,663  -             r08_clean_signoff.rst
E5     ECO on R4           1024       +3.4         0.0          +6.3   -          0      80,017 inst.  r08_clean_signoff.rst
G1     grid on F2          1024       -            -            -      -          -      77,081        r08_clean_signoff.rst
C5     clock tree on R4    1024       +0.6         0.0          +13.9  -          -      77,729 inst.  r08_clean_signoff.rst
R6     ECO (stopped)       1024       +10.9        0.0          +7.1   0          0      79,677 inst.  r08_clean_signoff.rst
E6     ECO on R6           1024       -14.6        -0.02        +6.9   -          0      79,993 inst.  r08_clean_signoff.rst
R7     sign-off, GDS       1024       +13.5        0.0          +2.4   0          0      77,239        r08_clean_signoff.rst
F4     sign-off of R7      1024       pass         pass         pass   -          2      77,239        r08_clean_signoff.rst
X1     analysis of R7      1024       -            -            -      -          -      79,861 inst.  r09_closure.rst
S5     synthesis, hier.    1024       -            -            -      -          -      65,668        r09_closure.rst
T1     global route on R7  1024       -19.7        -0.13        +11.2  0          -      81,566 inst.  r09_closure.rst
E7     ECO on R7           1024       +6.4         0.0          +2.6   -          0      80,190 inst.  r09_closure.rst
G2     grid on R7          1024       -            -            -      -          -      -             r09_closure.rst
C6     clock tree on R7    1024       +1.1         0.0          +13.9  -          -      77,724 inst.  r09_closure.rst
B5     bench (sign-off)    1024       -            -            -      -          -      -             r09_closure.rst
R8     sign-off, GDS       1024       +6.4         0.0          +4.3   0          0      81,563 inst.  r09_closure.rst
F5     sign-off of R8      1024       pass         pass         pass   -          0      81,563 inst.  r09_closure.rst
T2     trunks on R8        1024       +4.6         -            +4.4   -          0      81,563 inst.  r10_release.rst
T3     trunks on R8        1024       -            -            -      -          -      81,563 inst.  r10_release.rst
R9     sign-off, GDS       1024       +6.4         0.0          +4.3   0          0      81,563 inst.  r10_release.rst
F6     sign-off of R9      1024       pass         pass         pass   -          0      81,563 inst.  r10_release.rst
F7     release run on R9   1024       pass         pass         pass   -          0      81,563 inst.  r10_release.rst
T4     trunk stage on R9   1024       -            -            -      -          -      -             r11_release_1_1.rst
T5     detailed route      1024       -16.6        -0.11        +8.3   0          17,820 81,434 inst.  r11_release_1_1.rst
T6     ten trunk nets      1024       -            -            -      -          0      -             r11_release_1_1.rst
T7     ten obstructed      1024       -            -            -      -          0      -             r11_release_1_1.rst
T8     obstructed trunk    1024       -            -            -      -          30,350 -             r11_release_1_1.rst
R10    sign-off, GDS       1024       +6.4         0.0          +4.3   0          0      81,563 inst.  r11_release_1_1.rst
F8     sign-off of R10     1024       pass         pass         pass   -          0      81,563 inst.  r11_release_1_1.rst
F9     release run on R10  1024       pass         pass         pass   -          0      81,563 inst.  r11_release_1_1.rst
T9     ten trunk nets      1024       -            -            -      -          696    -             r12_release_1_2.rst
T10    ten in corridors    1024       -            -            -      -          1      -             r12_release_1_2.rst
T11    trunk alone         1024       -            -            -      -          526    -             r12_release_1_2.rst
T12    trunk route         1024       -14.5        -0.08        +12.2  0          11     81,435 inst.  r12_release_1_2.rst
T13    special trunk       1024       -            -            -      -          3,049  -             r12_release_1_2.rst
T14    obstructed trunk    1024       -            -            -      -          945    81,435 inst.  r12_release_1_2.rst
R12    global route        1024       -            -            -      -          -      -             r12_release_1_2.rst
R11    sign-off, GDS       1024       +6.4         0.0          +4.3   0          0      81,563 inst.  r12_release_1_2.rst
F10    sign-off of R11     1024       pass         pass         pass   -          0      81,563 inst.  r12_release_1_2.rst
F11    release run on R11  1024       pass         pass         pass   -          0      81,563 inst.  r12_release_1_2.rst
K1     checker on R11      1024       -            -            -      -          342    -             r13_sixth_trunk_attempt.rst
T15    grown all round     1024       -            -            -      -          19     -             r13_sixth_trunk_attempt.rst
T16    special-net hold    1024       -            -            -      -          948    81,435 inst.  r13_sixth_trunk_attempt.rst
T17    grown along         1024       -            -            -      -          454    81,435 inst.  r13_sixth_trunk_attempt.rst
T18    grown, end zones    1024       -            -            -      -          432    81,435 inst.  r13_sixth_trunk_attempt.rst
R13    to signal route     1024       -18.5        -0.07        +12.5  0          472    81,448 inst.  r13_sixth_trunk_attempt.rst
T19    R13, end zones      1024       -            -            -      -          448    81,448 inst.  r13_sixth_trunk_attempt.rst
T20    M5 margin           1024       -            -            -      -          122    81,448 inst.  r13_sixth_trunk_attempt.rst
F12    checks on T19       1024       -8.1         -0.01        +5.4   -          1      -             r13_sixth_trunk_attempt.rst
T21    trunk mend on R13   1024       -            -            -      -          6      -             r14_seventh_trunk_attempt.rst
T22    signal mend on T19  1024       -            -            -      -          449    81,448 inst.  r14_seventh_trunk_attempt.rst
T23    ECO, mends on T19   1024       +7.3         0.0          +5.4   -          0      81,517 inst.  r14_seventh_trunk_attempt.rst
T24    trial gate          1024       +7.0         0.0          +5.1   0          0      81,516 inst.  r14_seventh_trunk_attempt.rst
R14    sign-off, GDS       1024       +7.0         0.0          +5.1   0          0      81,516 inst.  r14_seventh_trunk_attempt.rst
F13    sign-off of R14     1024       pass         pass         pass   -          0      81,516 inst.  r14_seventh_trunk_attempt.rst
F14    release run on R14  1024       pass         pass         pass   -          0      81,516 inst.  r14_seventh_trunk_attempt.rst
V1     check of 17d4bd9    1024       -            -            -      -          0      81,448 inst.  r14_seventh_trunk_attempt.rst
V2     check of e1832cf    1024       -            -            -      -          1      81,448 inst.  r14_seventh_trunk_attempt.rst
H1     hand-off on R14     1024       -            -            -      -          -      -             r16_power_recovery.rst
T25    clock tree, gated   1024       -            -            -      -          -      -             r16_power_recovery.rst
T26    global route        1024       -33.3        -            +5.2   0          -      -             r16_power_recovery.rst
R15    stopped at trunk    1024       -            -            -      -          -      -             r16_power_recovery.rst
T27    global route        1024       -28.1        -            +5.6   0          -      -             r16_power_recovery.rst
R16    sign-off, GDS       1024       +7.1         0.0          +6.0   0          0      79,342 inst.  r16_power_recovery.rst
F16    sign-off of R16     1024       pass         pass         pass   -          0      79,342 inst.  r16_power_recovery.rst
F17    power of R16        1024       -            -            -      -          -      -             r16_power_recovery.rst
T28    ECO round 2 on R16  1024       +7.1         0.0          +5.7   -          -      -             r16_power_recovery.rst
F18    DRC seed 1 on R16   1024       -            -            -      -          0      -             r16_power_recovery.rst
F19    DRC seed 2 on R16   1024       -            -            -      -          0      -             r16_power_recovery.rst
F20    DRC seed 3 on R16   1024       -            -            -      -          0      -             r16_power_recovery.rst
F21    DRC seed 4 on R16   1024       -            -            -      -          0      -             r16_power_recovery.rst
T29    global route        1024       -            -            -      0          -      -             r17_second_closing_run.rst
T30    placement, tree     1024       +3.1         -            -      -          -      -             r17_second_closing_run.rst
T31    clock tree          1024       -            -            -      -          -      -             r17_second_closing_run.rst
T32    global route        1024       -29.2        -            -      0          -      80,341 inst.  r17_second_closing_run.rst
T33    placement           1024       +3.1         0.0          -      -          -      -             r17_second_closing_run.rst
T34    stopped at repair   1024       -33.3        -            +3.6   0          -      -             r17_second_closing_run.rst
T35    global route        1024       -24.1        -            +3.8   0          -      80,842 inst.  r17_second_closing_run.rst
T36    global route        1024       -32.8        -            +3.7   0          -      80,295 inst.  r17_second_closing_run.rst
T37    clock tree          1024       -            -            -      -          -      -             r17_second_closing_run.rst
T38    global route        1024       -19.0        -            +3.4   0          -      80,297 inst.  r17_second_closing_run.rst
T39    trunk stage         1024       -            -            -      -          -      -             r17_second_closing_run.rst
T40    trunk route         1024       -23.1        -            +1.5   0          -      80,314 inst.  r17_second_closing_run.rst
T41    trunk mend on R17   1024       -            -            -      -          -      -             r17_second_closing_run.rst
R17    sign-off, GDS       1024       +8.9         0.0          +5.8   0          1      80,361 inst.  r17_second_closing_run.rst
F22    sign-off of R17     1024       pass         pass         pass   -          1      80,361 inst.  r17_second_closing_run.rst
F23    power of R17        1024       -            -            -      -          -      -             r17_second_closing_run.rst
F24    checks on R17       1024       -            -            -      -          1      -             r17_second_closing_run.rst
T42    final, old mend     1024       +6.7         0.0          +5.9   0          -      80,574 inst.  r18_third_closing_run.rst
T43    global route        1024       -20.0        -            +10.8  0          -      80,241 inst.  r18_third_closing_run.rst
T44    final               1024       +6.5         0.0          +4.7   0          0      80,314 inst.  r18_third_closing_run.rst
T45    clock tree          1024       -            -            -      -          -      -             r18_third_closing_run.rst
T46    stopped at mend     1024       -            -            -      -          -      -             r18_third_closing_run.rst
T47    trunk mend on T40   1024       -            -            -      -          -      -             r18_third_closing_run.rst
T48    trunk mend on R17   1024       -            -            -      -          -      -             r18_third_closing_run.rst
T49    trunk mend on R17   1024       -            -            -      -          -      -             r18_third_closing_run.rst
T50    trunk mend on T42   1024       -            -            -      -          -      -             r18_third_closing_run.rst
T51    trunk mend on T50   1024       -            -            -      -          -      -             r18_third_closing_run.rst
T52    trunk mend on T50   1024       -            -            -      -          -      -             r18_third_closing_run.rst
F25    checks on T44       1024       pass         pass         pass   -          0      80,314 inst.  r18_third_closing_run.rst
F26    DRC seed 1 on T44   1024       -            -            -      -          0      -             r18_third_closing_run.rst
F27    DRC seed 2 on T44   1024       -            -            -      -          0      -             r18_third_closing_run.rst
F28    DRC seed 3 on T44   1024       -            -            -      -          0      -             r18_third_closing_run.rst
F29    DRC seed 4 on T44   1024       -            -            -      -          0      -             r18_third_closing_run.rst
F30    power of T44        1024       -            -            -      -          -      -             r18_third_closing_run.rst
H2     hand-off on T44     1024       -            -            -      -          -      -             r18_third_closing_run.rst
T53    tree repair again   1024       -            -            -      -          -      -             r18_third_closing_run.rst
T54    global route        1024       -19.1        -            +9.6   0          -      80,251 inst.  r18_third_closing_run.rst
T55    trunk mend on T44   1024       -            -            -      -          -      -             r18_third_closing_run.rst
T56    trunk mend on T42   1024       -            -            -      -          -      -             r18_third_closing_run.rst
R18    sign-off, GDS       1024       +6.5         0.0          +4.7   0          0      80,314 inst.  r18_third_closing_run.rst
F31    sign-off of R18     1024       pass         pass         pass   -          0      80,314 inst.  r18_third_closing_run.rst
F32    power of R18        1024       -            -            -      -          -      -             r18_third_closing_run.rst
F33    release run on R18  1024       pass         pass         pass   -          0      80,314 inst.  r18_third_closing_run.rst
F34    record run on R18   1024       pass         pass         pass   -          0      80,314 inst.  r18_third_closing_run.rst
F35    DRC seed 1 on R18   1024       -            -            -      -          0      -             r18_third_closing_run.rst
F36    DRC seed 2 on R18   1024       -            -            -      -          0      -             r18_third_closing_run.rst
F37    DRC seed 3 on R18   1024       -            -            -      -          0      -             r18_third_closing_run.rst
F38    DRC seed 4 on R18   1024       -            -            -      -          0      -             r18_third_closing_run.rst
F39    release run, record 1024       pass         pass         pass   -          0      80,314 inst.  r18_third_closing_run.rst
B6     bench, release 1.4  1024       -            -            -      -          -      -             r19_release_1_5.rst
B7     bench, mended RTL   1024       -            -            -      -          -      -             r19_release_1_5.rst
T60    leaf layers trial   1024       -4.1 (GR)    -            +9.6   0          0      80,251 inst.  r19_release_1_5.rst
T61    leaf mend on T60    1024       -            -            -      -          -      -             r19_release_1_5.rst
R19    final, GDS          1024       +6.3         0.0          +7.5   0          0      81,330 inst.  r19_release_1_5.rst
F40    sign-off of R19     1024       fail         -            -      -          -      81,330 inst.  r19_release_1_5.rst
F41    power of R19        1024       -            -            -      -          -      -             r19_release_1_5.rst
T62    clock repair on R19 1024       +2.8         0.0          -      -          -      -             r19_release_1_5.rst
X2     reset sim of R19    1024       -            -            -      -          -      61,846        r20_closing_run.rst
S6     synthesis, gates    1024       -            -            -      -          -      61,703        r20_closing_run.rst
T63    tree step on R19    1024       -            -            -      -          -      -             r20_closing_run.rst
T64    leaf mend on R19    1024       -            -            -      -          -      -             r20_closing_run.rst
R20    final, GDS          1024       +6.6         0.0          +8.8   0          0      82,488 inst.  r20_closing_run.rst
F42    sign-off of R20     1024       pass         pass         pass   -          0      82,488 inst.  r20_closing_run.rst
F43    power of R20        1024       -            -            -      -          -      -             r20_closing_run.rst
T65    trunk check on R20  1024       -            -            -      0          -      -             r20_closing_run.rst
T66    clock stage on R20  1024       -            -            -      -          -      -             r21_closing_run.rst
R21    final, GDS          1024       +7.2         0.0          +5.4   0          0      82,501 inst.  r21_closing_run.rst
F44    sign-off of R21     1024       pass         pass         pass   -          0      82,501 inst.  r21_closing_run.rst
F45    power of R21        1024       -            -            -      -          -      -             r21_closing_run.rst
F46    record run on R21   1024       pass         pass         pass   -          0      82,501 inst.  r21_closing_run.rst
F47    release run on R21  1024       pass         pass         pass   -          0      82,501 inst.  r21_closing_run.rst
====== =================== ========== ============ ============ ====== ========== ====== ============= ==============================

Cell counts are placed standard cells without taps; P1 and P2 also have
2,633 tap cells, P3 and P4 2,643. Runs P4 and B2 were made at commit 692eafc, P5 at 2ebc70e. The
core area of P1 is 37,123.6 um2 with 11,235.8 um2 of SRAM.

Run S3 synthesized the RTL of commit c636232, and run P6 placed that netlist
at commit 872c194, with 2,652 tap cells and a core of 37,511.1 um2. P6 is the
first run with stitched scan chains. Run B3 is the sign-off bench
(``--only lock,design,bench``) at commit c636232, in which all 16 runs
passed. It has no record of its own.

Run C1 built the first clock tree on the placement of P5. Run C2 is the
clock stage of the first full pass from a clean checkout at commit 9f16998,
on the placement of P6. Run P7 placed the same netlist with the SRAM rows ten
rows in from the core edges, with 2,616 tap cells. Runs C3 and C4 built the
own clock tree on P7, C4 with the scan reorder of commit 1ce40e3. Cell counts
of the C runs are taken after the clock stage's repair.

Run R1 is the routing stage of the same clean checkout, stopped after global
routing. Run R2 routed C4 with the routing stage of commit 1ce40e3, and F1 is
the sign-off command on R2, run in seven groups; in its row "pass" stands for
the slack check at every mode and corner, and its misses are listed in
r06_first_full_pass.rst. Run S4 synthesized the frozen RTL of commit 966f44f
from a clean checkout, and P8 placed it; the clock stage then stopped on P8.
The bench run B4, the mutants runs M1 to M3 and the coverage runs are in
doc/verification.rst, whose coverage runs C1 to C3 are not the clock runs of
the same names above.

Run R3 is a clean checkout of commit c7b3490 (frozen RTL, clock-stage fix,
grid change) stopped in the repair after global routing; its cell count is
the clock stage's. E1 to E3 are trials of the ECO stage on the routed
database of R2, whose figures are the flow's extraction after the ECO. Run
R4 is the clean checkout of commit 1c02dd4 taken to GDS by make signoff, and
F2 is the sign-off command on it, with the misses listed in
r07_frozen_rtl_pass.rst. R4's placement gave 69,533 cells and -7.1 ps.

Run R5 is the clean checkout of commit fccfcfb taken through the whole of
make signoff, and F3 is the sign-off run inside it; both give R4's and F2's
figures. E4 and E5 are trials of the ECO stage on the routed database of
R4, E6 on that of R6, with the flow's extraction after the ECO; E4's DRC
column is the router's marker count where it stopped. G1 is the sign-off's
grid, routing, ir and drc checks on F2's database with a new grid, and C5
the clock stage on R4's placement with the changed tree builder (its cell
count includes taps and the tree). R6 is the clean checkout of commit
e8c5137, stopped in the ECO with the route extraction's figures in its row.
R7 is the clean checkout of commit cf748b6 taken through the whole of make
signoff on seven threads, and F4 its sign-off run; F4's DRC column counts
the routing check's markers.

X1 reads R7's routed database with the flow's extraction against the same
database routed globally again and estimated. S5 synthesizes the frozen RTL
with its hierarchy kept, to measure each unit's share, at commit 279a640.
T1 runs the route stage of commit 0099a80 on R7's clock-tree database up to
global routing; its TNS is the estimate's. E7 runs the ECO of commit
0099a80 on R7's routed database, with the flow's extraction after it. G2
builds the grid of commit bfc996e on R7's floorplan. C6 runs the clock stage
of commit 146838f on R7's placement, its cell count taken after the clock
stage's repair (its global route read a clock latency of 334.0 ps). B5 is
the sign-off's lock, design, bench, coverage and mutant checks with the
lossless bench run, on the checkout of commit 025fb03 before it was
committed.

R8 is the clean checkout of commit 9013ecb taken through the whole of make
signoff on eight threads, and F5 its sign-off run (SIGNOFF OPEN on the
sustained-capture goal only). Their cell counts are the instances of the
flow's database after the ECO, taps included.

T2 and T3 are trials of the trunk layers on R8's database after the ECO:
T2 routes the 607 trunk nets again along their guides with the other nets'
wires in place (its figures are the flow's extraction after it), and T3
holds the router to M6 and M7 for them and was stopped in its first pass.
R9 is the clean checkout of commit f846a74, release 1.0, taken through the
whole of make signoff on eight threads; it made R8's design again, byte for
byte in its DEF, final netlist and SPEF body. F6 is its sign-off run (SIGNOFF OPEN on
the sustained-capture goal only) and F7 the release run on the same build
(``--release``, SIGNOFF FAIL on the same goal, which a release does not
allow to be pending).

T4 to T8 are trials of the fourth attempt at the trunk layers, all with the
trunk stage of commit 35d75f1. T4 runs it on R9's clock-tree database with
the 5.4 um M6 grid. T5 rebuilds R9's netlist from the floorplan with the
5.3 um grid of commit bbc7d02 and runs the trunk and route stages; its WNS,
TNS and hold are the route stage's after global routing and repair, and its
DRC column counts the router's markers after its first pass, where it
stopped (DRT-0206). T6 and T7 route ten trunk nets and 200 other nets of
T5's database, T6 with the trunk wiring and T7 with obstructions in its
place. T8 routes the whole of T5's database with obstructions in place of
the trunk wiring (0 violations) and then writes the wiring; its DRC column
is the router's checker on the result, against 342 markers on R9's routed
database.

R10 is the clean checkout of commit 30f3bbc (release 1.1) taken through the
whole of make signoff on eight threads, F8 its sign-off run and F9 the
release run on its build.

T9 to T14 are trials of the fifth attempt at the trunk layers. T9 and T10
route ten trunk nets of T5's database alone in corridors, T9 around the
fourth attempt's planned stacks and T10 around stacks from the router's own
access points; T10's DRC column is the router's checker in a new session
without obstructions. T11 routes all trunk nets alone on a global route
without repair, with the other nets held as special nets; its DRC column is
the router's count after 20 iterations, before it crashed. T12 runs the
trunk stage, the route stage's global route and repair, and the trunk route
of commit ca8161e; its WNS, TNS and hold are after global routing and
repair, and its DRC column is the routed trunk's markers in a new session.
T13 routes T5's database with its trunk wiring held as special nets (the
router's count after two passes, then DRT-0300). T14 routes T12's database
with the routed trunk held as obstructions; its DRC column is the router's
checker on the whole result in a new session. R12 is a clean checkout of
commit 7acf2a2, stopped by hand in its global route. R11 is the clean
checkout of commit 4097513 (release 1.2) taken through the whole of make
signoff on eight threads, F10 its sign-off run and F11 the release run on
its build.

K1, T15 to T20 and R13 belong to the sixth attempt at the trunk layers; their
DRC column is the router's checker on the whole routed design in a new
session (``make trial_check`` or ``make trial_hold_<hold>``), except T15's,
which is the router's own count when it was stopped by hand, and T20's
(below). K1 reads R11's
routed database (release 1.2) with that check. T15 to T18 route T12's
trunk-routed database with the trunk held as obstructions grown all round
(T15), as one pin-less special net (T16), as obstructions grown along their
layer (T17) and grown along with end zones (T18, commit 93e7518). R13 is a
clean checkout of commit 2b83b5e taken by ``make trial_check`` through the
new trunk stage, global route and repair, trunk route and signal route (T17's
hold); its WNS, TNS and hold are after global routing and repair. T19 routes
R13's trunk-routed database with T18's hold, and T20 runs R13's global route
through the trunk route of commit 355e212 (M5 corridor margin); its DRC
column is its trunk's own markers, since it was stopped by hand in its
signal route. F12 is sign-off's DRC, LVS, slack and routing checks
(``signoff run --only``) on T19's route made final without the ECO; its
WNS, TNS and hold are sign-off's, and its DRC column is sign-off's routing
check (1 marker, trunk to signal); the DRC deck and LVS passed. No closing
run was made.

T21 to T24, R14 and F13 and F14 belong to the seventh attempt at the trunk
layers (commit c0dc0c9). T21 runs the trunk mend on R13's trunk-routed
database; its DRC column is the routed trunk's own markers of the router's
checker in a new session (R13's six, on two nets). T22 runs the signal mend
on T19's route; its DRC column is the router's checker on the whole design
after the mend (0 markers between the trunk and another net). T23 runs the
ECO and the signal mend on T19's route and then ``make trial_gate``; T24 is
a fresh clone of c0dc0c9 on R13's databases up to the trunk route and
T21's mended trunk, through the signal route, the mends, the ECO and
``make trial_gate``. Their WNS, TNS and hold are sign-off's slack check on
the trial's final database, and their DRC column is sign-off's routing
check (0 violations). R14 is the clean checkout of commit c0dc0c9 taken
through the whole of make signoff on eight threads (release 1.3), F13 its
sign-off run and F14 the release run on its build; a record run
(``--record``) was made beside F14. V1 and V2 rerun the route stages of the
commits after the release on the attempt's databases, to show that main
still builds release 1.3's design (record, section 9); V1's DRC column is
the router's count of its signal route, V2's the signal mend's count of
trunk-to-signal markers on T19's route (T22's figure again).

H1 to R16 belong to the power recovery of release 1.4 on the gated RTL
(runs/r16_power_recovery.rst). H1 writes and reads back the hand-off views
of R14's final database with the fixed model writer. T25 takes the gated
netlist from synthesis to the clock tree in the project's build folder, and
T26 and T27 take its placement through the tree and global route in trial
folders, with the WNS at global route before its repair; their hold column
is the worst hold slack at global route before its repair. R15 is a clean
checkout of commit 1bea730, stopped at its trunk stage once T26 showed the
clock slew miss. R16 is the clean checkout of commit db9f035 taken through
the whole of make signoff on eight threads, F16 its sign-off run (SIGNOFF
FAIL on ``electrical`` and ``record``) and F17 its power check without the
SRAM adder. T28 runs a second ECO round on R16's ECO result, with WNS and hold
from the ECO's own summary after its route (6 slew misses, worst 179.6 ps).
F18 to F21 are the sign-off's DRC on R16's build with seeds 1 to 4, 85
windows each, with the judged markers in the DRC column.

T29 to T41 and R17 belong to the second closing run of release 1.4
(runs/r17_second_closing_run.rst). T29 to T32 were made on a machine that
was later replaced, and their figures are those read from their logs at the
time. WNS and hold of the trials that reached global route are the global
route's before its repair, as for T26 and T27; T30 and T33 give the
placement's WNS. T39 is the trunk stage's check passes on T38's tree, T40
the trunk route on T40's own tree, and T41 a trunk mend on R17's trunk
database. R17 is the clean checkout of commit d9e9507 taken through the
whole of make signoff on eight threads, F22 its sign-off run (SIGNOFF FAIL
on ``routing``, ``lvs`` and ``electrical``), F23 its power check without the
SRAM adder, and F24 the sign-off's routing, LVS, electrical and record
checks on R17's build with the pending list that R17 left; R17's DRC column
counts the one short between trunk nets.

T42 to T52 prepare the third closing run of release 1.4
(runs/r18_third_closing_run.rst); all start from R17's placement. T42 and
T44 ran to the final database on eight threads, and their WNS and hold are
their final stage's own summary; T43's WNS is its global route's before
the repair and its hold the one after it. T45 built the tree alone, T46
stopped in its first trunk mend, and T47 to T52 are rounds of the trunk
mend alone on the trunk databases named. F25 is the sign-off's layout,
decks and timing groups on T44's build (``-D build=``), F26 to F29 its DRC
with seeds 1 to 4, F30 its power without the SRAM adder, and H2
``make handoff`` on T44's build. T44 is the flow of commit 1421f3e; it is a
trial, not a closing run. T53 made the tree's repair step again on T44's
tree, and T54 is the CI clone of commit 65353e3 taken on to global route on
eight threads (WNS before the repair, hold after it). T55 and T56 are
rounds of the trunk mend of commit 8ecc939 on T44's and T42's unmended
trunks. R18 is the clean checkout of commit 600d30d taken through the whole
of make signoff on eight threads (release 1.4), F31 its sign-off run
(SIGNOFF OPEN on the sustained-capture goal and the record of release 1.3's
figures) and F32 its power check without the SRAM adder. F33 is the release
run (``--release``) on R18's build from a clone of the same commit, F34 the
record run (``--record``) beside it in a clone of its own, and F39 the
release run again with the figures of F34 in runs/signoff.csv and without
the record's pending row, the state of the release records. F35 to F38 are
the sign-off's DRC on R18's build with seeds 1 to 4, 85 windows each, with
the judged markers in the DRC column.

B6 and B7 are the new benches' runs on release 1.4's RTL (commit a40cbde
with the bench files copied in), where each test fails, and on commit
8213676, where each passes. T60 is release 1.4's RTL taken on six threads to
the clock tree and through the route stages with the leaf layer flow of
commit 513f2cc, stopped in its signal mend (WNS at global route after the
repair, DRC the signal route's router count). T61 is the signal mend with a
2 um closure around each leaf wire on T60's signal route, stopped in its
route. R19 is the closing run of the head's RTL (commit 8213676, its mends
from commits 09ea90d to c1b0e2f as its record gives), with the route
stage's timing after the ECO; F40 is its sign-off run, which fails the
equivalence and slack checks and had not ended when the record was written,
and F41 its power check without the SRAM adder, which stopped on the
sustained workload failing on the final netlist. T62 is the clock stage's
repair step made again on R19's tree with the scan reorder of commit
d513aa3, whose database passes the sign-off's equivalence check.

X2 is the four-state reset simulation of R19's synthesized netlist with a
dump of every net, traced back to the flops that stayed unknown, and S6 the
synthesis of commit c77a626 in the main checkout, whose netlist passes all
40 runs of that simulation. T63 is the clock stage's tree step of commit
4c08432 on R19's placement,
which gives ten stages. T64 is five tries of the signal mend's leaf route on
R19's ECO database before its mend. R20 is the second closing run of
release 1.5's RTL, ``make signoff NUM_THREADS=8`` on a clean clone taken
from commit c77a626 to commit b662b6d as its record gives, with the route
stage's timing after the ECO (instances: cells, taps and SRAMs of the final
database); F42 is its sign-off run, which fails the record of release 1.4's
figures alone and leaves the sustained-capture goal open, and F43 its power
check without the SRAM adder. T65 is R20's clock stage database taken
through the trunk stage of the check rule committed after R20, the global
route and the trunk route, on three threads.

T66 is the clock stage's tree and repair steps of the buffers apart and the
split across an SRAM row on R20's placement, in three tries. R21 is the
third closing run of release 1.5, ``make signoff NUM_THREADS=8`` on a clean
clone of commit a666406 from the clock stage on, with R20's synthesis,
floorplan and placement; F44 is its sign-off run, which leaves the
sustained-capture goal and the record of release 1.4's figures open, F45
its power check without the SRAM adder, F46 the record run that wrote
R21's figures to runs/signoff.csv, and F47 the release run on the release
records, which fails on the sustained-capture goal alone.
