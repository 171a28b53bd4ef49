..
   ============================================================================
   r16_power_recovery.rst : release 1.4 power recovery, first closing run
   ============================================================================

=====================================================================
Runs T25 to T28, R15 and R16: power recovery on the SRAM clocks
=====================================================================

1. Summary
==========

Release 1.3 (commit c0dc0c9, run R14) draws 61.56 mW in the sustained
workload (F13 ``power``), and 38.75 mW of it is in the 16 SRAMs, 36.63 mW on
their clock pins alone. The kit's model of ``fakeram_256x64`` charges
1.345 pJ at every clock edge whether the SRAM is accessed or not, and every
SRAM ran on the ungated ``clk``. The RTL was changed after freeze for this
reason (commit 94784d9): each SRAM is clocked through a clock gate opened by
its registered chip enable, its 73 input registers load through a gate of
their own only before an access, and the lane's read word and response
entry load only after a read.

The first closing run R16 (``make signoff`` on a clean checkout of commit
db9f035, untouched, 159 minutes) met the power target and every target of
release 1.3 but one. Its sign-off run F16 fails ``electrical``: 15 data pins
read up to 106.0 ps of slew at SS against the 90 ps limit, all on nets that
the ECO's repair had buffered in the two rows under lane 3's SRAMs. The
block's own draw is 26.61 mW (F17, target 40 mW; 61.56 mW in release 1.3),
against about 30 mW expected in the specification before the run. The
hand-off read-back passes at SS and FF for the first time (415 and 381
ports within 5 ps). No release was made, and release 1.3 stays the release.

The slew misses were read on the routed database: the two placement rows
under lane 3's SRAMs are full, and the legalizer moved the ECO's new
repeaters up to 36.4 um along them. A second ECO round on R16's result
(trial T28) took the count from 15 to 6 but the worst pin from 106.0 to
179.6 ps, so it was not kept, and the flow stays as R16 ran it. The fix at
the cause was not found in this attempt. A second closing run has not been
made, and the stop rule of the power recovery allows two more.

2. Change and reason
====================

The sign-off power check of release 1.3 (F13, ``power/instances.tsv``,
summed by ``scripts/power_groups.py``) gave the groups below.

====================== ============= ==================================
Group                  F13 (mW)      Content
====================== ============= ==================================
SRAM clock pins        36.63         internal power of the 16 SRAMs
SRAM other pins        0.07          their switching power
SRAM input registers   1.65          1,152 registers, every cycle
other sequential       5.03          other registers and clock gates
clock tree             6.95          1,454 tree buffers
combinational          8.94          the rest of the cells
leakage                2.30          every cell and SRAM
total                  61.56
====================== ============= ==================================

In the sustained workload one guest captures and compacts. In the bench's
sustained run on the RTL (8,882 cycles), guest 0's SRAM in each lane is
accessed in 7,305 to 7,407 cycles and the other twelve SRAMs in none. The
specification's section 7.1 derives from these counts an expected power of
about 30 mW, and it was written into the specification before the closing
run (commit 1bea730).

The change got a design review with the requirements, the specification and
the change only (design review, section 5, cases G1 to G12). The reviewer
compared released and gated designs side by side for 11,000,000 cycles and
found no difference at any output. Its physical findings led to the clock
tree changes below (G8, G9), the drop analysis adder (G11) and the gating
bench (G12).

3. Trials
=========

The gated netlist was judged at placement, after the tree and at global
route before the closing run, in the project's build folder and in two
trial folders from its placement.

====== ============================================ ==========================================
Run    What                                         Result
====== ============================================ ==========================================
T25    synthesis to the clock tree, gated netlist   52.03% utilization in the frozen outline;
                                                    the tree 11 stages deep, since lane 0's
                                                    guests 2 and 3 have input registers over
                                                    106 by 54 um and their input gates' deep
                                                    branches deepened the SRAM subtrees
T26    tree with such input gates kept apart, to    10 stages; after repair setup +2.0 ps,
       global route                                 hold +13.4 ps at FF; global route 0
                                                    overflow, setup -33.3 ps before its repair;
                                                    clock report at global route FAIL on slew,
                                                    63.0 ps at two region roots, 346.0 ps of
                                                    insertion delay behind them
R15    make signoff, clean checkout of 1bea730      stopped by hand at the trunk stage once
                                                    T26 had shown the slew miss
T27    T26 with far region roots moved halfway to   clock report at global route PASS: slew
       the trunk line                               42.4 ps, insertion delay 348.1 ps, skew
                                                    67.3 ps; global route 0 overflow, setup
                                                    -28.1 ps before its repair
====== ============================================ ==========================================

Release 1.3's global route, read by the same clock report (run on R14's
``8_global_route.odb``), gives 39.4 ps of slew and 332.0 ps of insertion
delay, so T27's tree is deeper in delay by about 16 ps at global route.
Commits 82cf4c3 (frozen outline), 4fb3a59 (SRAM gates in the tree) and
db9f035 (far region roots) hold these changes.

4. Closing run R16
==================

R16 is ``make signoff NUM_THREADS=8`` on a clean checkout of commit db9f035,
run untouched from 07:26 to 10:05 UTC (9,525 s). Its flow took the changed
netlist without a stop: the trunk stage ended its three check passes with
one pin without a stack, the trunk route and mend left 0 segments off M6
and M7 (5 nets mended), the signal route left no marker between the trunk
and another net, and the ECO raised setup from 0.0 to +7.1 ps. Its project
scripts and sign-off runs gave::

  PASS scan_flush
  PASS reset_sim
  PASS reset_sim_netlist
  PASS clock_report
  PASS check_floorplan
  PASS handoff
  FAIL  electrical   17 of 19 items passed, 300 s
        fail slew/func/SS: 15 pins over; worst wire45167/A 0.106 ns (at most 0.09), ...
  FAIL  record       15 of 19 items passed, 0 s
  SIGNOFF FAIL replay_engine (not signed off): 26 passed; failed: electrical, record; open: goals
  PASS  power        4 of 4 items passed, 343 s
  figures: power_mw=26.609

F16 is the sign-off run inside R16 and F17 the power check without the SRAM
adder (``build/signoff/draw``). ``record`` fails because runs/signoff.csv
holds release 1.3's figures, which a release run records again. The table
below sets R16 against R14.

===================================== ======================= ======================= ============
Figure                                R14, F13 (release 1.3)  R16, F16, F17           Limit
===================================== ======================= ======================= ============
power, block's own draw (F17)         61.56 mW                26.61 mW                40 mW
SRAM clock pins                       36.63 mW                7.72 mW                 -
SRAM other pins                       0.07 mW                 0.05 mW                 -
SRAM input registers                  1.65 mW                 0.49 mW                 -
other sequential                      5.03 mW                 4.58 mW                 -
clock tree                            6.95 mW                 4.80 mW                 -
combinational                         8.94 mW                 6.67 mW                 -
leakage                               2.30 mW                 2.30 mW                 -
power in the drop analysis (F16)      61.56 mW                56.55 mW (adder         -
                                                              29.94 mW)
static drop VDD, VSS                  1.28%, 1.34%            1.30%, 1.27%            2%
setup, worst of modes and corners     +7.0 ps                 +7.1 ps                 0
hold, worst of modes and corners      +5.1 ps                 +6.0 ps                 0
data slew at SS                       82.9 ps, none over      106.0 ps, 15 pins over  90 ps
insertion delay ``clk``, flops        269.3 to 322.6 ps       273.2 to 344.8 ps       350 ps
insertion delay, SRAM clock pins      289.5 to 319.8 ps       284.4 to 319.6 ps       350 ps
skew ``clk``                          53.2 ps                 71.7 ps                 -
clock slew at SS                      39.2 ps                 38.7 ps                 45 ps
trunk segments off M6 and M7          0                       0                       0
routing, DRC, LVS                     clean                   clean                   clean
DRC windows (default draw)            85 of 425               85 of 425               -
final cells, SLVT share               78,894, 10.97%          76,720, 11.15%          35%
hand-off read-back, ports outside     2 at SS                 0                       0
scan chains, reset simulations        pass                    pass                    pass
===================================== ======================= ======================= ============

The power groups are those of ``scripts/power_groups.py``; the sign-off's
own split of F16 gives 4.99 mW of clock power and 39.78 mW of macro power
with the adder. The drop is the sign-off's static analysis with ideal
supplies at the 15 VDD and 16 VSS feed points of ``power.sources``, on the
power of F16, in which every SRAM counts its own power and the adder of
1.871 mW (specification, section 7.1). The measured draw lies 3.7 mW below
the specification's estimate, mostly in the clock tree (4.80 mW against
6.5 mW estimated) and the combinational cells (6.67 against 8.94 mW), which
the estimate had kept unchanged.

The insertion delay at the flops rose from 322.6 to 344.8 ps, within 5.2 ps
of the limit. The latest sinks are the input registers of lane 2's guest 2
and lane 0's guests 2 and 3, behind their input gates.

The final database of R16 is shown below, without fill, cells coloured by
unit (``make route_picture`` on R16's build).

.. image:: r16_route_layout.png

5. Worst paths
==============

``scripts/worst_paths.tcl`` on R16's final database and SPEF gives the five
worst setup paths at SS and hold paths at FF below (slack in ps, distance in
um).

===== ======== ============================ ============================ ====== =====================================================
Check Slack    Start                        End                          um     Endpoint
===== ======== ============================ ============================ ====== =====================================================
setup 7.1      u_context                    g_lane[3].u_reader           77.9   ``deep_write[1]``
setup 8.5      g_lane[2].u_reader           g_lane[1].u_bank             89.9   ``guest[3].u_input_gate.u_icg/ENA``
setup 8.7      u_context                    g_lane[3].u_reader           112.8  ``next_data[9]``
setup 9.1      u_context                    g_lane[3].u_reader           115.1  ``next_data[12]``
setup 9.4      u_context                    g_lane[3].u_reader           77.1   ``deep_write[2]``
hold  0.4      port ``rpl_ready``           u_packet                     57.6   ``last_done``
hold  4.7      port ``cap_valid[0]``        u_capture                    6.4    ``pin_valid[0]``
hold  5.2      port ``cap_valid[3]``        u_capture                    34.2   ``pin_valid[3]``
hold  5.3      port ``cap_data[77]``        u_capture                    6.5    ``pin_data[77]``
hold  5.3      port ``cap_data[55]``        u_capture                    9.0    ``pin_data[55]``
===== ======== ============================ ============================ ====== =====================================================

An input gate's enable is now the second worst setup endpoint, as review
case G10 expected. The sign-off's hold check reads the worst hold path,
``rpl_ready`` to ``u_packet.last_done`` at FF, at +6.0 ps, where the
project's script reads +0.4 ps. The difference was not examined.

6. Hand-off read-back
=====================

Commit e298ab5 writes the arcs under the latency-free bounds (reset setup,
``reg_rdata`` clock-to-output at SS) at the clock's reference pin. On R14's
final database (run H1, the views written again in a build folder of
their own) every port at SS lay within +1.60 to +4.72 ps, ``rst_n`` at
+1.73 and ``reg_rst_n`` at +2.03 ps (R14: -10.77 and +5.59 ps), and hold at
FF was unchanged port by port. In R16 ``make handoff`` passes:

=========================== ================== ==================
Figure                      R14                R16
=========================== ================== ==================
SS setup, 415 ports         -10.77 to +5.59 ps +1.81 to +4.53 ps
``rst_n``, ``reg_rst_n``    -10.77, +5.59 ps   +1.81, +1.85 ps
``reg_rdata``, 32 ports     -1.36 to +3.19 ps  +4.37 to +4.46 ps
FF hold, 381 ports          -1.38 to +0.11 ps  -1.35 to +0.10 ps
ports outside 5 ps          2                  0
=========================== ================== ==================

``reg_rdata`` now reads like every other output, 0.5 ps inside the
tolerance. ``make handoff_fault`` and ``make handoff_readback_fault`` refuse
their cases on H1's views.

7. Slew misses and the ECO
==========================

The 15 pins over 90 ps at SS lie on SRAM write data nets of lane 3's guests
1 and 2, in the two placement rows between the south SRAM row and the core
edge, where the input registers and their hold buffers of those SRAMs
stand. The ECO's repair found 22 misses on the extracted route, buffered
them and left 0 misses by its own estimate before the route, but the
legalizer, which may move only the new cells, moved its new repeaters up to
36.4 um along those two full rows. Their nets then ran 64 to 69 um between
repeaters (``wire45168`` at x = 143.6 um driving ``wire45167`` at
x = 213.2 um, both at y = 2.4 um), and read up to 106.0 ps once routed and
extracted (15 misses in the ECO's own summary after its route, as in F16).

The rows are fuller than in release 1.3. Under lanes 2 and 3 east of
x = 130 um, the two rows between the south SRAM row's halo and the core
edge (about 59 um2 of sites) hold 45.6 um2 of cells in R16 against
26.1 um2 in R14: 74 hold buffers against 7, 31 SRAM input registers
against 11, and 24 clock tree cells and gates against 10. The hold buffers
sit on the SRAM pins, whose clock now comes through the SRAM's own gate
branch while the input registers are clocked through theirs, and the
placer put more of lane 3's input registers into those rows. At FF, on
R16's final database and SPEF, every SRAM's clock pin is clocked 20 to 36 ps
after the latest of its write data registers (lane 3: SRAM pins 197.6 to
200.9 ps, their registers 162.8 to 178.2 ps), so each of those pins needs
that much hold delay on top of the SRAM's own 50 ps. Release 1.3's skew at
the same pins was not measured. Neither difference was taken further in
this attempt.

Two trials of the ECO were made on R16's databases. In the first (T28,
first start) the ECO timed the moved cells' nets again after its
legalization and repeated the repair while a miss remained, but it read 0
misses there, because a moved net's estimate is not renewed after the
legalization, and it was stopped. In the second (T28) the whole ECO ran
again on R16's ECO result, from that result's own extraction, as a second
round. Its summary after the route::

  round 1 (R16):  slew_violations 15, setup_wns_ps 7.1, hold_worst_ps 8.7
  round 2 (T28):  slew_violations 6,  setup_wns_ps 7.1, hold_worst_ps 5.7
                  wire45198/A 179.58 ps, sram_wdata[125]/QN 176.74 ps, ...

The second round repaired the 15 pins with 30 new or resized cells, which
the legalizer again moved along the same rows, and two of the remaining
pins read far worse than before. The rounds were therefore not kept. The
fix at the cause, room for the repair in those rows or a lower hold need at
the SRAM pins, is left for the next closing run.

8. DRC draws
============

F16's DRC ran the deck on its default draw of 85 of the die's 425 windows.
Four more draws on R16's build, ``signoff run signoff/replay_engine.toml
--only drc --seed N -D build=<R16's build>`` with N from 1 to 4, each in an
output folder of its own, gave the results below.

======= ============ ========================= ===============
Draw    Windows      Judged markers            Stock markers
======= ============ ========================= ===============
default 85           0 (F16 PASS)              74,794
seed 1  85           0 (F18 PASS, 939 s)       73,269
seed 2  85           0 (F19 PASS, 949 s)       73,757
seed 3  85           0 (F20 PASS, 939 s)       75,169
seed 4  85           0 (F21 PASS, 937 s)       72,821
======= ============ ========================= ===============

The draws overlap. ``scripts/drc_windows.py`` places each window on the
die's division into 25 by 17 windows by the smallest extent of its layers,
and finds 207 distinct windows in the five draws together, 48.7% of the
die. In each draw two windows, one of them almost wholly over an SRAM, fall
on one place, so the true count lies between 207 and 212. No draw found a
marker in a judged rule, so no marker was left to fix. The stock markers
lie in the 14 or 15 rules that stock blocks break too, which the sign-off
does not judge.

9. Misses and what was not run
==============================

* R16 misses the data slew limit on 15 pins (106.0 ps at SS), so it closes
  nothing, and release 1.3 stays the release. The cause was traced to the
  full rows under lane 3's SRAMs but not fixed, and no second closing run
  was made.
* The insertion delay at the gated input registers (344.8 ps) lies 5.2 ps
  under the limit, where release 1.3 kept 27.4 ps.
* ``record`` fails in F16 because runs/signoff.csv holds release 1.3's
  figures. It is rewritten only with a release. Both F16 failures stand in
  signoff/pending with their figures; a sign-off run on R16's build with
  ``--only electrical,record`` reads both as OPEN under those rows.
* The sustained-capture goal stays open (129 against 2,000).
* The worst hold path reads +0.4 ps in the project's script and +6.0 ps in
  the sign-off. The difference was not examined.
* Review case G4 (an idle SRAM's read data no longer turns unknown in the
  model) is left as a weakness. Only the bench's data check catches a read
  taken one cycle early.
* The trunk stage ended with one pin without a stack after its three check
  passes, as the stage allows. The trunk route and mend then left no
  segment off M6 and M7.
* The release run (``--release``) and ``--record`` were not run, since no
  release candidate closed.
