..
   ============================================================================
   r21_closing_run.rst : closing run R21 of release 1.5, trial T66
   ============================================================================

==========================================================
Runs T66, R21 and F44 to F47: release 1.5's closing run
==========================================================

1. Summary
==========

R21 is the third closing run of release 1.5's RTL, after R19
(runs/r19_release_1_5.rst) and R20 (runs/r20_closing_run.rst). It carries
three flow changes made for R20's two misses: the trunk stage's check
passes refuse a stack away from the router's access point, tree buffers
stand 1 um apart as the clock gates stand 3 um apart, and the clock stage's
slew repair gives a net across an SRAM row a second driver.

R21 meets every target that release 1.4 met. The project's clock report
passes every item: 0 trunk segments off M6 and M7, 0 leaf segments off M2
to M5, the worst clock slew 37.9 ps against 45 and the insertion delay
330.3 ps against 350 (section 5). Its sign-off run F44 passes 28 checks and
leaves open the sustained-capture goal and the record of release 1.4's
figures, both on the pending list (section 6). The record run F46 wrote
R21's figures to runs/signoff.csv, and the release run F47 on the release
records fails on the sustained-capture goal alone, as release 1.4's did
(section 7). Release 1.5 is commit a666406, R21's.

2. Changes since R20
====================

=========== ================================================================
Commit      Change
=========== ================================================================
7f03c94     Trunk stage: a check pass also moves a cell with a pin whose
            only stack starts away from the router's access point (trial
            T65 on R20's tree, runs/r20_closing_run.rst, section 7).
a666406     Clock tree: each tree buffer but a gate buffer takes the point
            nearest to its place that lies at least ``CTS_BUFFER_APART``
            (1 um) in x or in y from every tree buffer placed before it.
            The slew repair gives a net over its target whose driver is
            already BUFx24 and whose loads lie on both sides of an SRAM row
            a second BUFx24 beside the first, on the same input net, for
            the loads across the row; a fourth slew pass only reads what is
            left.
=========== ================================================================

The other commits after b662b6d change the signal mend's code without
changing what it does (76833fe, 7cf9d06) and documents.

3. T66: clock stage on R20's placement
======================================

T66 ran the clock stage's tree and repair steps on R20's placed database
(R20's synthesis, floorplan and placement copied into a build folder of its
own) on eight threads, in three tries. The slews are the stage's estimates
on M5 wire.

===== ================================================ ==========================================
Try   Flow                                             Result
===== ================================================ ==========================================
a     buffers 2 um apart, gate buffers too; second     10 stages, 1,259 buffers, 643 moved apart
      driver at the far loads' centre, made through    (560 with gate buffers at their gates);
      the database                                     35 nets over the 37 ps target at the first
                                                       slew pass (22 with gate buffers at their
                                                       gates), against 15 in R20
b     buffers 1 um apart, gate buffers at their        10 stages, 1,250 buffers, 315 moved apart,
      gates; second driver at the far loads' centre    14 nets over at the first pass; the split
                                                       far loads of clknet_tree_786 read 20.3 ps,
                                                       but its input net, clknet_tree_789 of lane
                                                       1 guest 1's input gate buffer (BUFx12),
                                                       then reached across the SRAM row and read
                                                       61.9 ps at the new driver's input
c     as b, second driver beside the first (commit     clknet_tree_786's far loads 39.9 and 39.0
      a666406)                                         ps (R20's tree: 57.0 ps), its input net
                                                       35.5 ps at most; clknet_tree_760's far
                                                       loads 36.8 ps
===== ================================================ ==========================================

The figures of tries b and c were read from the stage's database in a
session of its own (``make run_script``). In the stage's own session the
moved loads kept their slews from before the split, 57.5 ps in b and c
alike, although the second driver was made through the timer's own netlist
edits; the cause was not traced, and the specification (section 6.5) says
what the stage's later passes and reports read there. Try c's tree and repair
databases equal R21's byte for byte.

4. How R21 ran
==============

R21 is ``make signoff NUM_THREADS=8`` on a clean clone of commit a666406
with an empty HOME, started at 00:29. No input of synthesis, floorplan or
placement changed between commit b662b6d and commit a666406, so R20's
synthesis, floorplan and placement folders were copied into the clone's
build folder and marked up to date (``make -t place``), and the make
started at the clock stage.

The stages gave:

* synthesis, floorplan and placement: R20's (61,703 cells, 71,500 placed
  cells, setup +8.8 ps, 52.19% utilization at the floorplan);
* clock tree: ten stages to every register, 1,250 buffers, 315 of them
  moved apart, 136 gates moved apart; 14 clock nets over the 37 ps target
  at the first slew pass (R20: 15), 32 drivers resized, clknet_tree_760
  and clknet_tree_786 split across the north SRAM row; the repair step
  added 3,812 hold buffers (R20: 3,812), setup +2.2 ps;
* trunk stage: 490 cells moved, then check passes with 18, 3 and 0 pins
  without a clear stack from their access point;
* global route: overflow 0, setup -3.1 ps (R20: -7.4 ps) and hold
  +10.7 ps after the repairs, 7 leaf guides on 7 nets moved down;
* trunk route: 2,095 stacks, 0 of them away from the access point (R20:
  17); before the mend 2 segments off M6 and M7, clknet_tree_379 on M5
  0.124 um at (121.632, 57.312) um and clknet_tree_1139 on M5 0.132 um;
  the first mend round routed both again and left every trunk segment
  below M6 a pin's stack landing;
* signal route: 0 router violations, setup -11.6 ps; the mend's check found
  445 markers, none between the trunk and a signal net, and 4 leaf nets
  above M5, which its first round took; that round's route took
  clknet_tree_153 above M5, which the second round took, and the last check
  found none;
* ECO: setup +7.7 ps before the route, 96 new or resized instances, 1,409
  nets routed again in one attempt, no threshold swap needed; its mend's
  check found 439 markers and no leaf net above M5;
* final: setup +7.2 ps, hold +5.4 ps (the flow's own timing), 79,857 core
  cells and 16 SRAMs, 0 router violations, 0 antenna violations.

The make ended at 03:14, 2 h 45 min after it started.

Commit 2e9d5ab, after the release records, has the clock stage's repair
step share the tree step's procedures for an instance's centre and a legal
site instead of copies of its own. Its tree and repair steps, run again on
R20's placement on eight threads, gave databases byte-equal to R21's.

5. Project scripts on R21's final database
==========================================

R21's final placement, with the cells coloured by unit and the trunk drawn,
is runs/r21_route_layout.png (``make route_picture`` on R21's final
database). ``make signoff`` ran the project's scripts side by side (logs in
R21's build/signoff/logs)::

  PASS scan_flush          8 chains, 10,732 flops
  PASS reset_sim           40 runs on the RTL
  PASS reset_sim_netlist   40 runs on the synthesized netlist
  PASS clock_report
  PASS check_floorplan     52.19% utilization, SLVT 8,199 of 79,879 cells (10.26%)
  PASS handoff             every view read back within 5 ps: setup at SS,
                           415 ports within +1.58 to +4.50 ps; hold at FF,
                           381 ports within -1.34 to +0.28 ps

The clock report::

  PASS latency clk: 10719 sinks, 16 SRAMs, max 330.3 ps at
       g_lane[0].u_bank.sram_wdata[186]$_DFF_P_/CLK, limit 350 ps, 0 over
       SRAMs from 265.0 to 328.2 ps
  INFO skew clk: 67.1 ps, from 263.2 ps at u_capture.pin_data[46]$_DFF_P_/CLK
  PASS latency reg_clk: 33 sinks, max 100.2 ps
  PASS clock slew: 614 trunk and 871 leaf nets, max 37.9 ps at
       clkbuf_tree_190/A, limit 45 ps, 0 pins over
  PASS routed clock nets: 1485 of 1485 clock nets have wires
  PASS trunk layers: 614 of 614 trunk nets routed, 14302.3 um of wire,
       0 segments off M6/M7, 8142 pin access segments
  PASS leaf layers: 871 of 871 leaf nets routed, 21995.5 um of wire,
       0 segments (0.0 um) off M2/M3/M4/M5

R20's two misses are met. The three leaf buffers of clknet_tree_379 no
longer share one x, but the trunk route still landed that net on M5 over
the limit (0.124 um), and the trunk mend's first round mended it, as it
mended clknet_tree_1139; the buffers apart do not by themselves prevent
such a landing. The worst clock pin, clkbuf_tree_190/A at 37.9 ps, is on
the top net of a packet place's gate buffer; R20's worst net,
clknet_tree_786, is split.

6. Sign-off runs F44 and F45
============================

F44 is the sign-off run that ``make signoff`` makes on R21's build,
``signoff run signoff/replay_engine.toml --out build/signoff/full``, and F45
its power check without the SRAM adder (``--only power -D
sram_power=draw``, which ``make signoff`` runs into build/signoff/draw).
F44's last check ended at 1,116 s, while F46 (section 7) shared the
machine::

  F44: PASS lock, size, structure, placement, crossings, design, equiv 6/6,
       grid, coverage, lvs, electrical, parasitics, corners, slack 42/42,
       macros, bench 16/16, power, gatesim 24/24, drc, routing, ir,
       mutants, exceptions, constrained, clocks, sdc, rtl, faults
  F44: OPEN  goals   5 of 6: bench_sustained_writes_per_1000_cycles 129
                     (at least 2000), pending
  F44: OPEN  record  17 of 19: excepted_endpoints 6897, recorded as 6853;
                     power_mw 43.112, recorded as 56.642, pending
  F44: SIGNOFF OPEN replay_engine (not signed off): 28 passed; open: goals,
       record; not applicable: frozen, antenna, rebuilt, levels
  F45: PASS power 4 of 4, power_mw 13.176

F44's figures: setup +7.2 ps (func, SS, to
``g_lane[0].u_reader.next_data[13]``), hold +5.38 ps (FF, both modes, to
an SRAM's ``wd_in[61]``), data slew 81.5 ps at SS against 90, clock slew
26.9 ps at TT, port skew of ``clk`` 32.8 ps at SS against 58.8, drop 0.91%
(VDD) and 1.00% (VSS), power 43.11 mW with the SRAM adder, mutants 27 of 30
and 19 of 20, coverage 99.7% of lines and 98.8% of branches, DRC on 85
windows with no judged marker (73,611 stock markers in the 15 rules that
stock blocks break too).

F45's instance power, summed by group with ``scripts/power_groups.py``,
against release 1.4's run R18 (F32; runs/r18_third_closing_run.rst,
section 5)::

  group                    R21 (mW)   R18 (mW)
  SRAM clock pins             0.631      7.72
  SRAM other pins             0.003      0.06
  SRAM input registers        0.204      0.49
  other sequential            3.205      4.59
  clock tree                  3.694      4.80
  combinational               3.122      6.75
  leakage                     2.317      2.30
  total                      13.176     26.71

The SRAMs are clocked about a twelfth as often as in R18 in the same
workload, and the combinational cells draw half. The cause was not traced.
Two RTL mends of release 1.5 start fewer compaction passes, none on a guest
whose overflow bit is set (commit e8e566e) and none on a log unchanged since
its last pass (commit 5d35f40), and the workload's guest loses writes once
its rings fill; no run has measured how often each rule holds back a pass
in the workload. A second run of the same power check from R21's clone gave
13.176 mW again.

7. Record and release runs F46 and F47
======================================

F46 is ``signoff run signoff/replay_engine.toml --record -D build=<R21's
build>`` from a clean clone of commit a666406 whose signoff/pending had the
record's row and the two clock rows removed, as the release records remove
them; it ran beside F44 and took 1,149 s::

  F46: N/A   record  17 figures were written to runs/signoff.csv, not compared
  F46: OPEN  goals   5 of 6: bench_sustained_writes_per_1000_cycles 129
                     (at least 2000), pending
  F46: SIGNOFF OPEN replay_engine (not signed off): 28 passed; open: goals;
       not applicable: frozen, antenna, rebuilt, levels, record

It wrote R21's 17 figures to runs/signoff.csv, among them power_mw 43.1117,
setup_slack_ns 0.0072, hold_slack_ns 0.005375, excepted_endpoints 6897,
wire_length_um 617202 and synth_cells 61703. F47 is the release run,
``--release -D build=<R21's build>``, from a third clean clone of commit
a666406 with F46's runs/signoff.csv and that pending list, as the release
records commit them; it took 770 s::

  F47: PASS  lock    3 of 3
  F47: FAIL  goals   5 of 6: bench_sustained_writes_per_1000_cycles 129
                     (at least 2000)
  F47: PASS  record  19 of 19
  F47: SIGNOFF FAIL replay_engine (not signed off): 29 passed; failed:
       goals; not applicable: frozen, antenna, rebuilt, levels

A release allows nothing to be pending, so F47 fails on the
sustained-capture goal, as release 1.4's F39 did; every other check passes,
the lock and the record among them. This is the state of release 1.5:
``record`` now compares later runs with R21's figures, and the goal stays
in signoff/pending.

8. Misses, weaknesses and what was not run
==========================================

* The sustained-capture goal stays open (129 against 2,000 writes per
  1,000 cycles): one single-port SRAM per guest and lane cannot carry the
  capture and the compaction of one guest at 2 writes a cycle. The release
  run fails on it, and it stays in signoff/pending. The block is not signed
  off: no run reports SIGNOFF PASS.
* The trunk route still landed clknet_tree_379 on M5 over the limit
  (0.124 um) where its leaf buffers now stand apart, and clknet_tree_1139
  (0.132 um); the trunk mend's first round took both. The buffers apart and
  the access-point rule make such landings fewer, not impossible, and the
  mend is what met the trunk layers.
* The signal mend's first round took four leaf nets above M5, and its route
  took a fifth, which the second round took. The mend has two rounds; a
  route that left a leaf net above M5 after both would miss the leaf layers.
* In the clock stage's own session the timer kept the split nets' loads at
  their slews from before the split (section 3), so the stage's later slew
  passes, its hold repair and its reports read those nets so. Every later
  stage reads the database anew, and the routed clock report reads them
  right. The cause was not traced.
* The split nets' names carry a suffix that the timer's netlist edit gives
  them (clknet_split_036381 and clknet_split_136382).
* R21's synthesis, floorplan and placement are R20's, copied, since no
  input of those stages changed; R21 did not make them again. CI makes them
  on every run (README).
* The power drop from release 1.4 (13.18 against 26.71 mW) is not traced
  to its cause (section 6).
* Not run on R21: DRC draws with other seeds (F44 ran one draw of 85 of 425
  windows, as release 1.4's F31 did before its seeds), the worst-path
  tables of earlier records, and a hand-off to a chip.
