..
   ============================================================================
   r17_second_closing_run.rst : release 1.4 power recovery, second closing run
   ============================================================================

=====================================================================
Runs T29 to T41 and R17: second closing run of the power recovery
=====================================================================

1. Summary
==========

The first closing run R16 missed the data slew limit on 15 pins in the two
rows under lane 3's SRAMs (runs/r16_power_recovery.rst, section 7). Two
changes went into the second candidate, commit d9e9507: a soft blockage
keeps the global placer out of the south edge strip, and a gated SRAM whose
input gate stands within half a branch span joins its clock subtree at that
gate's depth instead of behind a pad buffer.

The second closing run R17 (``make signoff NUM_THREADS=8`` on a clean
checkout of commit d9e9507, untouched, 14:44 to 17:40 UTC, 10,563 s) cleared
that miss: no data pin is over 90 ps at any corner (worst 85.8 ps at SS),
and the ECO left 0 slew misses by its own count where R16's left 15. Setup
(+8.9 ps) and hold (+5.8 ps), power (26.68 mW block's own draw, F23), IR
drop, DRC, the hand-off read-back, the scan flush and both reset
simulations pass. R17 misses three targets of its own, so no release was
made and release 1.3 stays the release:

* clock slew (own clock report): 51.7 ps at ``clkbuf_tree_878/A`` and
  47.0 ps at ``clkbuf_tree_1008/A`` against 45 ps, the far loads of two
  input gates' top nets, each driven by a BUFx12 gate buffer from one end;
* trunk layers (own clock report): 4 segments off M6 and M7 on three nets
  at one spot, where the trunk stage's check passes left
  ``clkbuf_tree_25/A`` without a via stack;
* routing and LVS (sign-off F22): one short on M6 between the trunk nets
  ``clknet_tree_1370`` and ``clknet_tree_941``, left by the trunk route.

Two fixes were written and tried after R17 (trials T38 to T40): at global
route the clock report passes (39.4 ps of slew), and the trunk stage leaves
no pin without a stack, but the trunk route of T40 still left 2 segments
off M6 and M7 on two other nets. A third fix (the short) was tried and
failed (T41). R16 and R17 are two of the three
closing runs that the power recovery's stop rule allows; one is left.

2. Trials
=========

R16's record (section 7) left two causes of its slew misses: the two rows
under the south SRAMs, which the placer filled with input registers and
logic, and the SRAM pads, which clock each SRAM a stage after its write
data registers, so that its pins need hold buffers in those rows. The
trials below took each cause at placement, at the tree and at global
route. T29 to T32 were made in an earlier session on a machine that was
then replaced, and their folders were lost with it; their figures are
those read from their logs at the time. T33 to T38 were rebuilt from
synthesis. WNS and hold in the run table are the global route's before its
repair, as for T26 and T27, unless stated.

At FF on R14's final database and SPEF (release 1.3), read with the script
that measured R16 (record of R16, section 7), every SRAM clock pin came 27
to 50 ps after its write data registers, against 20 to 36 ps in R16, so
release 1.3 had that skew too and bought it with hold buffers placed
elsewhere. In R16, at FF, lane 3 guest 1's SRAM pin read 197.6 ps against
168.2 ps at its registers; the SRAM's path held one pad buffer more
(a BUFx12f at depth 3, where its gate joins the subtree at the input
gate's depth 4), and the SRAM's own hold requirement is 50 ps.

====== ============================================ ==========================================
Run    What                                         Result
====== ============================================ ==========================================
T29    SRAM gate joins its subtree at its input     hold buffers after the tree 2,676 (R16
       gate's depth, at any distance; R16's         3,782); global route 0 overflow, setup
       placement, to global route                   -1.3 ps and hold +6.4 ps after its repair,
                                                    8 slew misses (R16 24); the rows under
                                                    lane 3 still 38.6 um2; clock report at
                                                    global route FAIL: 11 stages, 362.7 ps,
                                                    region 2 0 with a depth-6 input
T30    T29 with soft blockages over both edge       placement WNS +3.1 ps (R16 +38.0 ps),
       strips, from R16's scan database             rows under lane 3 2.5 um2 at placement and
                                                    6.3 um2 after the tree, no hold buffer in
                                                    them, 3,426 hold buffers, 11 stages;
                                                    stopped at global route
T31    the join only within one branch span         10 stages (lane 2 guest 3 keeps its pad,
       (100 um); tree on R16's placement            101.1 um)
T32    T31's rule on T30's placement, to global     10 stages, 3,297 hold buffers; 0
       route                                        overflow, setup -29.2 ps before and
                                                    -15.5 ps after its repair, hold +11.4 ps,
                                                    5 slew misses; clock report FAIL: 361.9 ps
                                                    at lane 0 guest 2's input registers,
                                                    skew 85.2 ps, slew 44.5 ps
T33    synthesis to placement, soft blockages over  placement WNS +3.1 ps, rows under lane 3
       both edge strips (8 threads)                 2.5 um2, as in T30
T34    R16's tree on T33's placement                11 stages, 3,996 hold buffers; on the
                                                    tree's estimates 392.5 ps at lane 0
                                                    guest 2's input registers and 48.2 ps of
                                                    slew; stopped in the global route's repair
T35    the join within half a branch span (50 um)   11 stages (region 1 0 of seven), 3,817
       on T33's placement, to global route          hold buffers; 0 overflow, setup -24.1 ps
                                                    before and -42.2 ps after its repair, hold
                                                    +10.7 ps, 6 slew misses; clock report
                                                    FAIL: 379.9 ps, 926 sinks over, skew
                                                    87.1 ps, slew 39.5 ps
T36    T35's tree with the south strip blocked      placement WNS +2.3 ps, rows under lane 3
       alone, from T33's scan database, to global   1.1 um2 at placement, 4.9 um2 after the
       route                                        tree, 7.3 um2 at global route; 10 stages,
                                                    3,475 hold buffers; 0 overflow,
                                                    setup -32.8 ps before and -1.2 ps after its
                                                    repair, hold +8.9 ps, 8 slew misses,
                                                    80,295 instances; clock report: latency
                                                    338.0 ps PASS (SRAM pins 275.7 to
                                                    328.9 ps), skew 62.3 ps, slew FAIL 46.3 ps
                                                    at one pin, trunk guides PASS
T37    R16's tree on T36's placement                10 stages, 3,631 hold buffers; on the
                                                    tree's estimates the same 352.8 ps as T36,
                                                    SRAM pins from 296.3 ps (T36 282.0 ps)
T38    T36 with a gate and its gate buffer moved    2 gates moved (lane 1 guest 1's input gate
       to the middle of a top net that reaches      from 91.1 to 46.6 um, lane 0 guest 3's
       more than 60 um from them, on T36's          from 70.6 to 61.9 um); 10 stages, 3,501
       placement, to global route (6 threads)       hold buffers; 0 overflow, setup -19.0 ps
                                                    before and -4.1 ps after its repair, hold
                                                    +11.1 ps, 4 slew misses; clock report all
                                                    PASS: latency 336.7 ps, SRAM pins 274.5 to
                                                    324.4 ps, skew 62.2 ps, slew 40.9 ps
T39    T38's tree with the trunk check's moves      check passes 7, then 0 pins without a
       held to the corridor rule, to the trunk      stack (R17: 7, 2, 1); stopped in the
       stage                                        global route's repair once T40 took its
                                                    place
T40    T38 with a BUFx16f stage where a moved top   lane 1 guest 1's top net 46.3 um from its
       net still reaches over 60 um, and T39's      BUFx12, lane 0 guest 3's 61.5 um from a
       trunk rule, on T36's placement, to the       BUFx16f; 10 stages, 3,459 hold buffers;
       trunk route (7 threads)                      trunk check passes 7, then 0; 0 overflow,
                                                    setup -23.1 ps before and -0.1 ps after
                                                    its repair, hold +8.9 ps, 7 slew misses,
                                                    80,314 instances; clock report at global
                                                    route all PASS: latency 334.4 ps, SRAM
                                                    pins 275.6 to 325.5 ps, skew 58.8 ps,
                                                    slew 39.4 ps; trunk route 0 pins left
                                                    open, but three mend rounds left 2
                                                    segments off M6 and M7 at pins of two
                                                    gated branches (``place_clk`` of lane 0's
                                                    reader and of ``u_packet.g_place[9]``);
                                                    the checker's 18 markers on the routed
                                                    trunk hold no short
T41    trunk mend of shorts between trunk nets,     the short and the three nets of section
       on R17's trunk database                      4.2 taken; FLW 137, 2 of 5 nets without
                                                    a wire; not kept
====== ============================================ ==========================================

T29 to T32 tried each cause on R16's databases. Blocking both edge strips
(T30, T33) emptied the rows under lane 3, but the tree then took an
eleventh stage in its region 1 0 and the insertion delay rose over the
limit (T34, T35), so only the south strip is blocked (T36). Joining every
gated SRAM at its input gate's depth cut the hold buffers but put one long
net at the top of subtrees whose input gate stood far from the SRAM (T29,
T32); within half a branch span (T35, T36) the join keeps the tree at ten
stages. T36 is the placement, tree and global route of commit d9e9507, and
R17 repeats its figures to the global route (the same 8 slew misses,
-1.2 ps setup, +8.9 ps hold and 80,295 instances after its repair).

3. Closing run R17
==================

R17 is ``make signoff NUM_THREADS=8`` on a clean checkout of commit d9e9507,
run untouched from 14:44 to 17:40 UTC (10,563 s). Its flow took the changed
placement and tree without a stop. The trunk stage ended its three check
passes with one pin without a stack (``clkbuf_tree_25/A``), and the trunk
route and three mend rounds left 4 segments off M6 and M7 on the nets
around it. The signal route ended with 0 markers, and the ECO took the
extracted route's 14 slew misses to 0 and setup from +11.8 to +8.9 ps
(69 instances changed, 977 nets routed again in one attempt). Its project
scripts and sign-off runs gave::

  PASS scan_flush
  PASS reset_sim
  PASS reset_sim_netlist
  FAIL clock_report, log build/signoff/logs/clock_report.log
  PASS check_floorplan
  PASS handoff
  FAIL  lvs          6 of 7 items passed, 236 s
          fail shorts: 1 shorts: clknet_tree_1370 to clknet_tree_941
  FAIL  electrical   19 of 20 items passed, 296 s
          fail pending/slew/*/SS: nothing fails under the pending row
          replay_engine:electrical:slew/*/SS: remove the row
  FAIL  routing      4 of 6 items passed, 1052 s
          fail rules/Short/M6: 1 in .../routing/violations.txt:
          clknet_tree_1370 and clknet_tree_941 at 157.916 95.312 um
          fail shorts: 1 shorts: clknet_tree_1370 to clknet_tree_941 on M6
          at 157.932 95.312 um
  OPEN  goals        5 of 6 items passed
  OPEN  record       17 of 19 items passed
  SIGNOFF FAIL replay_engine (not signed off): 24 passed; failed: routing,
  lvs, electrical; open: goals, record; not applicable: lock, frozen,
  antenna, rebuilt, levels
  PASS  power        4 of 4 items passed, 344 s
  figures: power_mw=26.681

The clock report on the final database and SPEF::

  PASS latency clk: 10684 sinks, 16 SRAMs, max 346.3 ps at
       g_lane[0].u_bank.sram_wdata[145]$_DFF_P_/CLK, limit 350 ps, 0 over
       SRAMs from 276.3 to 329.1 ps
  INFO skew clk: 70.0 ps
  PASS latency reg_clk: 33 sinks, max 113.0 ps
  FAIL clock slew: 642 trunk and 1001 leaf nets, max 51.7 ps at
       clkbuf_tree_878/A, limit 45 ps, 2 pins over (47.0 ps clkbuf_tree_1008/A)
  PASS routed clock nets: 1643 of 1643 clock nets have wires
  FAIL trunk layers: 642 of 642 trunk nets routed, 15993.3 um of wire,
       4 segments off M6/M7, 8876 pin access segments
       clknet_tree_1209 on M5, 0.268 um, 0.000 um from a pin
       u_regs.g_counter\[1\].counter_clk on M5, 0.268 um, 0.030 um from a pin
       clknet_tree_26 on M4, 0.147 um, 0.000 um from a pin
       clknet_tree_26 on M5, 0.216 um, 0.000 um from a pin

F22 is the sign-off run inside R17 and F23 the power check without the SRAM
adder (``build/signoff/draw``). The electrical failure is the sign-off's
demand to remove the pending row of R16's slew miss, since nothing fails
under it any more; the row is removed. ``record`` stays open as in R16.
The lock check was not applicable in that clone only, because no locked
copy lay beside it. The table sets R17 against R14 (release 1.3) and R16.

===================================== ==================== ==================== ==================== ============
Figure                                R14 (release 1.3)    R16                  R17                  Limit
===================================== ==================== ==================== ==================== ============
power, block's own draw               61.56 mW             26.61 mW (F17)       26.68 mW (F23)       40 mW
SRAM clock pins                       36.63 mW             7.72 mW              7.72 mW              -
SRAM other pins                       0.07 mW              0.05 mW              0.06 mW              -
SRAM input registers                  1.65 mW              0.49 mW              0.49 mW              -
other sequential                      5.03 mW              4.58 mW              4.59 mW              -
clock tree                            6.95 mW              4.80 mW              4.78 mW              -
combinational                         8.94 mW              6.67 mW              6.75 mW              -
leakage                               2.30 mW              2.30 mW              2.30 mW              -
power in the drop analysis            61.56 mW             56.55 mW             56.62 mW (F22)       -
static drop VDD, VSS                  1.28%, 1.34%         1.30%, 1.27%         1.31%, 1.26%         2%
setup, worst of modes and corners     +7.0 ps              +7.1 ps              +8.9 ps              0
hold, worst of modes and corners      +5.1 ps              +6.0 ps              +5.8 ps              0
data slew at SS                       82.9 ps              106.0 ps, 15 over    85.8 ps, none over   90 ps
insertion delay ``clk``, max          322.6 ps             344.8 ps             346.3 ps             350 ps
insertion delay, SRAM clock pins      289.5 to 319.8 ps    284.4 to 319.6 ps    276.3 to 329.1 ps    350 ps
skew ``clk``                          53.2 ps              71.7 ps              70.0 ps              -
clock slew at SS (own report)         39.2 ps              38.7 ps              51.7 ps, 2 over      45 ps
clock slew at TT (sign-off)           26.4 ps              -                    33.1 ps              45 ps
trunk segments off M6 and M7          0                    0                    4                    0
routing, LVS                          clean                clean                1 short (M6)         clean
DRC (default draw, judged markers)    0                    0                    0                    0
rows under lane 3, cells after ECO    26.1 um2             45.6 um2             7.4 um2              -
final cells, SLVT share               78,894, 10.97%       76,720, 11.15%       77,739, 11.11%       35%
hand-off read-back, ports outside     2 at SS              0                    0                    0
scan chains, reset simulations        pass                 pass                 pass                 pass
===================================== ==================== ==================== ==================== ============

The power groups are those of ``scripts/power_groups.py`` on F22's
``power/instances.tsv``. The drop is the sign-off's static analysis with
ideal supplies at the feed points of ``power.sources``, on F22's power with
the SRAM adder (specification, section 7.1). The hand-off read-back at SS
lies within +1.80 to +4.51 ps on all 415 ports (``rst_n`` and ``reg_rst_n``
+1.80 to +1.90 ps, ``reg_rdata`` +4.38 to +4.49 ps) and at FF within
-1.32 to +0.11 ps on all 381. The rows under lane 3 are measured as in
R16's record, section 7 (cells whose centre lies under y = 2.70 um east of
x = 130 um, of 59.4 um2 of sites).

The final database of R17 is shown below, without fill, cells coloured by
unit (``make route_picture`` on R17's build).

.. image:: r17_route_layout.png

4. Causes of R17's misses
=========================

4.1 Clock slew at two input gates' top nets
-------------------------------------------

``clkbuf_tree_878`` and ``clkbuf_tree_1008`` are loads of the top nets of
two input gates' branches, lane 1 guest 1 (``clknet_tree_881``) and lane 0
guest 3 (``clknet_tree_1009``). A gated branch is topped by one gate buffer
at the gate, and the gate moves to the centre of its registers. These two
gates' registers are spread so far that the centre of the registers lies
near one end of the top net: ``clkbuf_tree_881``, a BUFx12 at
x = 167.0 um, drives two loads beside it and ``clkbuf_tree_878`` at
x = 77.9 um (91.7 by 3.2 um), and ``clkbuf_tree_1009`` drives loads up to
70 um away. The tree builds a net over 60 um (``CTS_LONG_WIRE``) with a
BUFx16f at least, but a gate buffer may present no more than 1.25 fF to
the weak ICGx1 output, so it stays a BUFx12, and the tree's slew repair
names both nets (FLW 84) without resizing them. At global route the clock
report read 46.3 ps at ``clkbuf_tree_878/A`` (T36), and the final
extraction read 51.7 ps.

4.2 Trunk segments off M6 and M7
--------------------------------

At (24.5, 150) um two clock gates of ``u_regs`` and their gate buffers
stand within 2 um. ``clkbuf_tree_26``, the gate buffer of
``u_regs.g_counter[1]``, drives ``clkbuf_tree_25`` 0.8 um away over a trunk
net. The check passes plan every trunk pin's stack and refuse a stack whose
corridor meets the corridor of another pin of the same net; every stack of
``clkbuf_tree_25/A`` met the corridor of ``clkbuf_tree_26/Y`` (5 stacks from
its preferred access point and 12 from others, all refused, in a check pass
with a trace on R17's trunk database). The cell is then moved to the
nearest site where each pin has a stack, but that search does not apply
the corridor rule, so each of the three passes moved it beside its driver
again. The trunk route and the trunk mend then routed those nets with
M4 and M5 segments of 0.147 to 0.268 um at the pins.

4.3 Short between two trunk nets
--------------------------------

The trunk route's own report and its checker session (22 markers) show the
short on M6 at (157.9, 95.3) um. The trunk route's iterations are bounded,
since the router also counts shorts where two of its obstructions meet,
and no later step routes the trunk again: the trunk mend takes only nets
with segments off M6 and M7, and the signal route and the ECO hold the
trunk. The other 21 markers of the checker are end-of-line and spacing
markers within single trunk nets; F22's routing check fails on the short
alone. R16's build was lost with its machine, so its trunk route's markers
can no longer be read; its final routing was clean.

5. Fixes after R17
==================

Trials T38 to T41 took the three causes on T36's placement, which R17
repeats. Their figures are in the trial table of section 2.

* Clock slew (T38, T40, ``flow/cts.tcl``): a gate buffer whose top net
  reaches more than ``CTS_LONG_WIRE`` moves with its gate to the point
  nearest to the farthest of its loads; where the net still reaches farther
  from there, the gate buffer drives a ``CTS_LONG_WIRE_BUFFER`` at that
  point, one stage more. In T40 lane 1 guest 1's top net reaches 46.3 um
  from its BUFx12 (91.1 before), and lane 0 guest 3's is driven by a BUFx16f
  61.5 um from its farthest load; the tree keeps ten stages.
* Trunk stack (T39, ``flow/trunk.tcl``, ``flow/trunk_stacks.tcl``): in a
  check pass a moved cell's pins must find stacks clear of the corridors of
  their nets' other pins, the rule of the check's own planning, and a
  failing cell's planned corridors are given up before it moves. On R17's
  trunk database one check pass moved ``clkbuf_tree_25`` one site east, and
  the next found 0 pins without a stack; on T38's tree the passes went
  7, 0 (R17: 7, 2, 1).
* Short (T41, not kept): the trunk mend also took the nets of a short
  between trunk nets named in the checker's report, with a checker session
  before each round. On R17's trunk database the mend found the short and
  the three nets of section 4.2, and ended with FLW 137, ``2 of 5 nets
  without a wire``: the two shorted nets were left unrouted. The cause was
  not found, and the change was not committed.

6. Worst paths
==============

``scripts/worst_paths.tcl`` on R17's final database and SPEF gives the five
worst setup paths at SS and hold paths at FF below (slack in ps, distance in
um).

===== ======== ============================ ============================ ====== =====================================================
Check Slack    Start                        End                          um     Endpoint
===== ======== ============================ ============================ ====== =====================================================
setup 8.9      u_merge                      u_packet                     181.3  ``out_data[98]``
setup 9.8      u_merge                      u_packet                     181.8  ``out_data[96]``
setup 9.9      u_merge                      g_lane[1].u_reader           118.8  ``head_data[4]``
setup 10.0     u_merge                      g_lane[1].u_reader           118.5  ``head_data[3]``
setup 10.4     u_merge                      g_lane[1].u_reader           116.7  ``head_data[2]``
hold  5.8      g_lane[1].u_bank             g_lane[1].u_bank             47.4   ``guest[2].u_sram.u_macro/wd_in[62]``
hold  6.4      g_lane[0].u_bank             g_lane[0].u_bank             76.4   ``guest[2].u_sram.u_macro/wd_in[62]``
hold  6.8      port ``cap_data[76]``        u_capture                    4.2    ``pin_data[76]``
hold  7.0      port ``cap_data[69]``        u_capture                    4.8    ``pin_data[69]``
hold  7.1      port ``scan_in[1]``          g_lane[3].u_fifo             29.8   ``entry[0].word_q[25]``
===== ======== ============================ ============================ ====== =====================================================

All five setup paths start at ``u_merge.out_count[1]``. The worst hold
paths are now SRAM write data pins of guest 2 in lanes 0 and 1, two SRAMs
that keep their pads (their input gates stand 62.6 and 86.2 um from the SRAM's
gate), and the script's +5.8 ps equals the sign-off's worst hold (F22,
func and shift at FF), where in R16 the two read +0.4 and +6.0 ps.

F24 is the sign-off's routing, LVS, electrical and record checks on R17's
build with the pending list as R17 left it: ``routing`` and ``lvs`` read
OPEN under the short's rows, ``electrical`` passes without the slew row,
and ``record`` asks for its row to be removed, because with ``--only`` it
compares the wire length alone; in the full run F22 it fails on
``power_mw`` and ``excepted_endpoints``, so the row stays.

7. Misses and what was not run
==============================

* R17 misses the clock slew limit (51.7 ps on 2 pins), the trunk layers (4
  segments off M6 and M7) and routing and LVS (one short between trunk
  nets), so it closes nothing, and release 1.3 stays the release. The
  short stands in signoff/pending under ``routing`` and ``lvs``; the slew
  and trunk misses are the own clock report's.
* The fixes of section 5 for the clock slew and the trunk stack were tried
  to the trunk route (T39, T40), not through a detailed route, an ECO or a
  sign-off run. T40's trunk route still left 2 segments off M6 and M7 after
  three mend rounds, on two other nets, so main's flow is not yet ready for
  the last closing run; the cause of those two was not examined. T40's
  trunk checker found no short, so R17's short came with R17's tree; no
  step of the flow yet mends one. The short between trunk nets has no fix: the mend of T41
  left its nets unrouted, and its cause was not found.
* The insertion delay at lane 0 guest 2's input registers (346.3 ps) lies
  3.7 ps under the limit.
* ``record`` stays open (runs/signoff.csv holds release 1.3's figures).
* The sustained-capture goal stays open (129 against 2,000).
* Review case G4 (an idle SRAM's read data no longer turns unknown in the
  model) stays a weakness.
* The four extra DRC draws, the release run and ``--record`` were not run
  on R17, since it did not close.
* T29 to T32's folders were lost with their machine; their figures are
  those read from their logs then.
