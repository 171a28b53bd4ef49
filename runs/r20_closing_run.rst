..
   ============================================================================
   r20_closing_run.rst : closing run R20 of release 1.5, trials T63 to T65
   ============================================================================

===============================================================================
Runs X2, S6, T63, T64, R20, F42, F43 and T65: second closing run of release 1.5
===============================================================================

1. Summary
==========

R20 is the second closing run of release 1.5's RTL, after R19
(runs/r19_release_1_5.rst). It carries three flow changes made for R19's
misses: synthesis keeps each synchronous reset at its flop's D pin, the
clock tree hangs a deep input-gate branch on its trunk tap, and the signal
mend closes the free M6 tracks around a leaf net that the router took above
M5. R20 is not a release. Its clock report fails on two trunk segments off
M6 and M7 and on one clock pin over the slew limit (section 5). Every other
figure of the project's own scripts passed, and section 6 gives its sign-off
run F42.

Trial T65 took R20's tree through a trunk stage whose check passes also move
a cell with a pin whose only stack starts away from its access point
(section 7).

2. Changes since R19
====================

=========== ================================================================
Commit      Change
=========== ================================================================
c77a626     Synthesis applies each active-low synchronous reset through a
            kit AND2 at the flop's D pin (a NAND2 of the inverted next state
            for a reset value of 1), from a techmap file
            (flow/sync_reset_map.v) read before the flops are mapped, so that
            ABC cannot fold the reset into the next-state logic. 922 flops
            get such a gate.
4c08432     Clock tree: an input gate that stays a branch of its own and is
            at least as deep as the deepest region root can be (one stage
            above the deepest other input of any region) joins its trunk tap
            beside the region roots.
363e6e3     Signal mend: a leaf net above M5 is routed again with every free
            M6 track piece over its guides and 3 um around them
            (``LEAF_MEND_REACH``) closed, in place of the closed spots of
            its wires.
b662b6d     Signal mend: the check for macro geometry on M6 no longer
            overwrote the list of boxes to close (363e6e3 closed none), and
            each shape beside a track keeps the spacing of its own width.
=========== ================================================================

3. Trials before and during R20
===============================

3.1 X2 and S6: netlist reset simulation of R19 (cause)
------------------------------------------------------

The four-state reset simulation of R19's synthesized netlist was run again
(X2)
with a dump of every net (``port_alone``, access 0, seed 1) and the unknown
values traced back from the first flops that stayed unknown after the
reset. ``u_context.ctx_state[1]`` and ``[2]`` were never known, not even in
the reset cycles: at 12 ns, with ``rst_n`` low, the D pin of
``ctx_state[1]`` is an OA21 with inputs x, 0 and x. ABC had folded the
synchronous reset into the state machine's next-state logic, where the
reset gives 0 for every state but the gates do not show it to a four-state
simulator. ``ack_q``, ``status_q`` and the other state then went unknown at
13.5 ns, and ``reg_irq`` with them once ``IRQ_ENABLE`` was written. Release
1.4's netlist folded the reset in a way that the simulation resolved; the
RTL mends changed the logic that ABC saw.

With commit c77a626 the synthesized netlist (S6, in the main checkout:
61,703 cells against R19's 61,846) passes all 40 runs of
``make reset_sim_netlist``, in 35 s on ten jobs.

3.2 T63: tree step on R19's placement
-------------------------------------

The tree step of commit 4c08432 on R19's placed database gave ten stages to
every register: lane 1's guest 0 and guest 1 input gates, six stages deep,
join their tap 23.1 and 26.3 um off the trunk line, and region 3 1 has four
stages (R19: seven, and eleven in the whole tree). No later step was run.

3.3 T64: leaf mend on R19's ECO database
----------------------------------------

Each try started from R19's ECO database before its mend
(9_1_eco_unmended.odb), whose check lists clknet_tree_921 and
clknet_tree_1116 above M5, and ran the mend's check, route and check steps
on four threads.

===== ============================================== ===============================================
Try   Route of the two leaf nets                     Result
===== ============================================== ===============================================
a     ``detailed_route -top_routing_layer M5``       stopped, DRT-0510: the option is deprecated
b     ``set_routing_layers -signal M2-M5``           stopped, DRT-0415: net ``cap_class[1]``, which
      ``-clock M2-M5`` before the route              is routed above M5, "already has routes"
c     free M6 track pieces over the guides' box      770 pieces; route clean; both nets still on M6,
      closed, each 48 nm from other shapes           clknet_tree_1116 at its old spot
d     as c, 32 nm (the spacing) across, macro        990 pieces; route clean; both nets still on M6,
      outlines kept open                             clknet_tree_1116 0.23 um beyond its guides and
                                                     over an SRAM's outline, which had been left open
e     commit b662b6d (3 um around the guides, the    1,488 pieces; the route ended with 1 violation
      spacing of each shape's width, macros checked) and both nets still on M6: clknet_tree_1116 on
                                                     a track that another net held before the route,
                                                     which the router moved, clknet_tree_921 on a
                                                     track 2.5 um from its old jog
===== ============================================== ===============================================

A closure cannot lie over another net's wire, and the router may move such
a net during the route and give its track to the leaf net, so the mend of
commit b662b6d does not guarantee leaf nets on M2 to M5. In R20 it took all
three leaf nets of the signal route in its first round, and the ECO left
none (section 4).

4. How R20 ran
==============

R20 started at 19:08 as ``make place NUM_THREADS=8`` on a clean clone of
commit c77a626, with an empty HOME. The clone was moved to commit 4c08432,
which changes flow/cts.tcl only, before ``make signoff NUM_THREADS=8``
started the clock stage at 19:25. That make was stopped at 20:41, after the
trunk stage and the trunk route and as the signal route began, and the clone
was moved to commit 363e6e3 (flow/signal_mend.tcl, flow/route.mk and the
specification), so that make read the new ``LEAF_MEND_REACH``; ``make
signoff NUM_THREADS=8`` then went on from the signal route. The clone was
moved to commit b662b6d (flow/signal_mend.tcl only) during the signal route,
before the mend's first route step. No stage ran on inputs that differ from
commit b662b6d's, so R20's stages are those that a clean ``make signoff
NUM_THREADS=8`` of commit b662b6d makes, as far as the flow repeats itself
at a fixed thread count.

The stages gave:

* synthesis: 61,703 cells and 10,736 flops, 16.8% SLVT;
* placement: 71,500 placed cells, setup +8.8 ps (R19: +29.4 ps), 9.46%
  SLVT, 52.19% utilization at the floorplan;
* clock tree: ten stages to every register, 1,250 buffers (R19: eleven);
  no input gate went to a tap, since the deepest one stayed five stages
  deep; six clock nets were left over the 37 ps target of the tree's slew
  repair with a BUFx24 driver that cannot be sized up, among them
  clknet_tree_647 and clknet_tree_786; the repair step added 3,812 hold
  buffers, setup +2.5 ps;
* trunk stage: 488 cells moved, then check passes with 8, 1 and 0 pins
  without a stack;
* global route: overflow 0, setup -7.4 ps and hold +11.4 ps after the
  repairs, 12 leaf guides on 12 nets moved down;
* trunk route: 2,091 stacks, 17 of them away from the access point; the
  mend rounds left 9, 2 and 2 segments off M6 and M7, and the last two
  stayed (section 5);
* signal route: 0 router violations; the mend's check found 394 markers,
  none between the trunk and a signal net, and 3 leaf nets above M5, which
  its first round (one retry after DRT-1231) took;
* ECO: setup +7.9 ps before the route, 100 new or resized instances, 1,569
  nets routed again in one attempt, threshold swaps from +1.9 to +6.6 ps;
  its mend's check found 391 markers and no leaf net above M5;
* final: setup +6.6 ps, hold +8.8 ps (the flow's own timing), 79,844 core
  cells and 16 SRAMs, 0 router violations, 0 antenna violations.

5. Project scripts on R20's final database
==========================================

R20's final placement, with the cells coloured by unit and the trunk drawn,
is runs/r20_route_layout.png (``scripts/unit_picture.py`` on R20's final
database). ``make signoff`` ran the project's scripts side by side (logs in
R20's build/signoff/logs)::

  PASS scan_flush          8 chains, 10,732 flops
  PASS reset_sim           40 runs on the RTL
  PASS reset_sim_netlist   40 runs on the synthesized netlist
  FAIL clock_report
  PASS check_floorplan     52.19% utilization, SLVT 8,193 of 79,866 cells (10.26%)
  PASS handoff             every view read back within 5 ps

The clock report::

  PASS latency clk: 10719 sinks, 16 SRAMs, max 329.6 ps at
       g_lane[0].u_bank.sram_wdata[186]$_DFF_P_/CLK, limit 350 ps, 0 over
       SRAMs from 264.7 to 325.3 ps
  INFO skew clk: 64.9 ps
  PASS latency reg_clk: 33 sinks, max 100.7 ps
  FAIL clock slew: 612 trunk and 871 leaf nets, max 48.1 ps at
       clkbuf_tree_777/A, limit 45 ps, 1 pins over
  PASS routed clock nets: 1483 of 1483 clock nets have wires
  FAIL trunk layers: 612 of 612 trunk nets routed, 14301.8 um of wire,
       2 segments off M6/M7, 8122 pin access segments
       clknet_tree_647 on M3, 0.087 um, 0.000 um from a pin
       clknet_tree_379 on M5, 0.148 um, 0.024 um from a pin
  PASS leaf layers: 871 of 871 leaf nets routed, 21985.4 um of wire,
       0 segments (0.0 um) off M2/M3/M4/M5

Insertion delay and leaf layers, which R19 missed, are met. Two items that
R19 met are missed:

* Trunk layers: both segments are pin-access landings over the limits (M3
  0.079 um, M5 0.114 um). clknet_tree_647's is at the Y pin of its BUFx24
  driver, whose stack the trunk route planned away from the router's
  access point, ``clkbuf_tree_647/Y (no clear stack from 59769 51885)``,
  with clkbuf_tree_646 in the row above. clknet_tree_379's is at a pin of
  one of three BUFx12f trunk buffers (clkbuf_tree_378, 388 and 393) that
  stand at one x in three rows. The trunk stage's check passes had planned
  a stack for every pin, but they accept a stack away from the access
  point, and the trunk route then joins the access point to it over the
  limit. Three mend rounds did not move them.
* Clock slew: clknet_tree_786, a BUFx24 at (107.5, 112.1) um driving four
  BUFx12f over 30 by 47 um, was already over the tree's 37 ps target at the
  clock stage, with no larger driver. Two of its loads (clkbuf_tree_773 and
  775, y 110 to 112 um) stand south of the north SRAM row, whose SRAMs span
  y 114.6 to 156.6 um, and two (clkbuf_tree_776 and 777, y 159 um) in the
  edge rows north of it, so the net crosses the SRAM row, and its driver
  cannot stand between them. The tree joins such a level in one group where
  its span stays within the branch span of 100 um.

6. Sign-off runs F42 and F43
============================

F42 is the sign-off run that ``make signoff`` makes on R20's build,
``signoff run signoff/replay_engine.toml --out build/signoff/full``, and F43
its power check without the SRAM adder (``--only power -D
sram_power=draw``). F42's last check ended at 865 s::

  F42: PASS lock, placement, size, structure, design, grid, crossings,
       bench 16/16, equiv 6/6, macros, coverage, lvs, electrical,
       parasitics, slack 42/42, corners, power, gatesim 24/24, drc, mutants,
       rtl, ir, exceptions, clocks, constrained, sdc, routing, faults
  F42: OPEN  goals   5 of 6: bench_sustained_writes_per_1000_cycles 129
                     (at least 2000), pending
  F42: FAIL  record  17 of 19: excepted_endpoints 6897, recorded as 6853;
                     power_mw 43.109, recorded as 56.642
  F42: SIGNOFF FAIL replay_engine (not signed off): 28 passed; failed:
       record; open: goals; not applicable: frozen, antenna, rebuilt, levels
  F43: PASS power 4 of 4, power_mw 13.173

The record compares with release 1.4's figures in runs/signoff.csv, which
R20 is not meant to equal; its figures are recorded only with a release.
The record's row in signoff/pending was added after F42 (a run of only the
lock, goals and record checks on R20's build then gives the record as open
with that row's reason). F42's figures: setup +6.56 ps (func, SS, to
``u_packet.out_data[106]``), hold +8.81 ps (FF, to an SRAM's ``ce_in``),
data slew 82.8 ps at SS against 90, clock slew 26.3 ps at TT, port skew of
``clk`` 31.5 ps against 58.8, drop 0.91% (VDD) and 1.00% (VSS), power
43.11 mW with the SRAM adder and 13.17 mW without it (F43; release 1.4:
56.64 and 26.71 mW), mutants 27 of 30 and 19 of 20, coverage 99.7% of lines
and 98.8% of branches, DRC on 85 windows with no judged marker. Where
release 1.4's sustained workload drew 26.71 mW, R20's draws half of it; the
cause was not traced, and one candidate is the compaction rule of commit
5d35f40, under which a full guest whose log has not changed is no longer
compacted again and again.

7. T65: trunk check passes that refuse stacks away from the access point
========================================================================

T65 took R20's clock stage database (7_cts.odb) through a trunk stage whose
check passes also move a cell with a pin whose only stack starts away from
the router's access point (flow/trunk.tcl as committed after R20), then the
global route and the trunk route, on three threads in a worktree of its own.

* trunk stage: 488 cells moved, then check passes with 25 pins on 23 cells,
  5 pins on 4 cells and 0 pins without a stack from their access point
  (R20: 8, 1 and 0 pins without a stack);
* global route: overflow 0;
* trunk route: 2,091 stacks, 0 of them away from the access point (R20: 17);
  before the mend 9 segments off M6 and M7, clknet_tree_647 not among them;
  after the first and the second mend round 1 segment, clknet_tree_379 on
  M5 at 0.148 um, the landing at the three stacked BUFx12f buffers that R20
  kept too; T65 was stopped in the check of its third round.

The rule takes clknet_tree_647's miss and leaves clknet_tree_379's, whose
stack is planned from the access point and still comes out long where three
trunk buffers share one x in three rows. T65 was run on three threads where
R20 ran on eight, so its router steps are not R20's.

8. State and next steps
=======================

R20 is the second closing run of release 1.5 and not a release. It meets
every target of release 1.4 but two of the clock report, the trunk layers
and the clock slew, which stand in signoff/pending with their figures. The
next steps:

1. Keep trunk buffers apart as the clock gates are (the three BUFx12f
   buffers of clknet_tree_379 stand at one x in three rows), and check the
   trunk stage's rule of section 7 in a full run.
2. Keep a tree group from spanning an SRAM row, or split a tree net that
   the clock stage's slew repair leaves over its target with a BUFx24
   driver (clknet_tree_786 crosses the north SRAM row), rather than warning.
3. A third closing run from the clock stage, then the record and release
   runs, which a release needs.
