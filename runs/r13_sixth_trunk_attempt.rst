..
   ============================================================================
   r13_sixth_trunk_attempt.rst : sixth trunk attempt, stopped at its trial gate
   ============================================================================

=========================================================================
Runs K1, T15 to T20 and R13: the sixth trunk attempt, stopped at its gate
=========================================================================

1. Summary
==========

The sixth attempt at the clock report's trunk layers took the fifth
attempt's flow (the trunk stage, the trunk route in corridors and the held
signal route of commit ca8161e) and changed the hold of the routed trunk
during the signal route and the ECO's routes, the trunk stage, the M5
corridors and the stacks of one net. Both holds that the plan named were
tried on the whole design up to the signal route:

* held as one pin-less special net (T16), the trunk let every other net
  route to no violation of the router's count, but the router's checker in
  a new session found 550 markers between the trunk and the signal wires
  beside it, as many as with plain obstructions in the fifth attempt (558).
  The router does not keep the end-of-line keep-out or the corner spacing to
  special wiring any more than to an obstruction;
* held as obstructions grown by the kit's end-of-line and corner rules
  (T17 to T19), the trunk let every other net route to no violation of the
  router's count, and the trunk-to-signal markers fell from 550 to 1 (T18,
  T19), with 3 trunk segments off M6 and M7 (R13, T19; release 1.2:
  3,453). Grown all round (T15), the obstructions left the router stuck at
  19 shorts.

Neither hold reached the trial gate of the plan: every trial ends with more
markers of the router's checker on the whole design (432 and 448 in the
best runs) than release 1.0's route (342, R9; 342 again on R11's routed
database, K1 below), and with marker classes on M6 and M7 that R9 does not
have. The excess lies away from the trunk (426 of T17's 436 markers between
other nets are more than 0.2 um from any trunk shape). T19's route, made final without the ECO and read by
four of sign-off's checks (F12), passes the DRC deck and LVS, but fails the
routing check on its one trunk-to-signal marker and setup by 8.1 ps. So, as
the plan's stop rule says, no closing run was made and no release is made.
The attempt's flow was taken out again in commit 55dcc17, so main builds
release 1.2's design, release 1.2 (commit 4097513) stays the current
release, and the trunk-layer item stays in signoff/pending.

2. The attempt
==============

2.1 Changes to the fifth attempt's flow
---------------------------------------

Commit 2b83b5e brought back the fifth attempt's stages (``flow/trunk.tcl``,
``flow/trunk_stacks.tcl``, ``flow/trunk_route.tcl``,
``flow/detail_route.tcl``) and changed them as follows.

* Hold (``hold_trunk`` and ``release_trunk`` in ``flow/common.tcl``,
  ``TRUNK_HOLD`` in ``flow/route.mk``). The trunk nets lose their guides and
  have their wires detached, so that the router neither routes them nor sees
  them as its own nets, and the shapes of their wiring on M2 and up are held
  in place, either as one pin-less special net ``trunk_hold`` (``special``;
  vias from M2 up whole, V1 vias by their M2 pad only, nothing on a trunk
  cell's own pin) or as obstructions (``obstruct``; metal and cut layers
  from V1 up). After the route the wires are attached again and every trunk
  net must have the same number of shapes as before, or the stage stops
  (FLW-133). The ECO's routes (``flow/eco_route.tcl``) hold the trunk the
  same way.
* Grown obstructions. Each figure is read from the technology by query:
  the end-of-line keep-out rules (forward, backward and side extents), the
  end-of-line spacing rules (space, within, end-to-end), the corner spacing
  (its spacing from the layer's ``LEF58_CORNERSPACING`` property, its within
  from the rule) and the minimum spacing. The final form (commit 93e7518)
  grows each held shape along its layer by the largest reach of these rules
  and, over the first stretch beyond each end, across by what a rule reaches
  past the layer's minimum spacing:

  ====== ======= ====== ==================
  Layer  along   across over, beyond an end
  ====== ======= ====== ==================
  M2, M3 31 nm   2 nm   20 nm
  M4, M5 48 nm   16 nm  48 nm
  M6     48 nm   8 nm   48 nm
  M7     75 nm   8 nm   75 nm
  ====== ======= ====== ==================

* Trunk stage (``flow/trunk.tcl``, ``TRUNK_PASS``). After the placing pass,
  up to three check passes, each in a session of its own, plan the stacks
  exactly as the trunk route does, from the access points that the router
  picks on the placement as it now stands, and move any cell with a pin
  left without a stack (``flow/cts.mk``). This is aimed at the pin that T12
  left open (the clock gate output of lane 0's result slot 3).
* Stacks of one net (``plan_pin`` in ``flow/trunk_stacks.tcl``). Each pin's
  stack is its own owner, so that two stacks of one net keep the clearance
  that stacks of two nets keep, and a stack whose corridor meets a corridor
  of another pin of the same net is not taken. In T12 two such stacks had
  been joined by the router into M5 landings of 0.132 and 0.264 um, and two
  landings of one net stood 10 nm apart on M5.
* M5 corridors. They are the planned landing grown by the margins, not
  stretched to the 0.114 um limit (``TRUNK_CORRIDOR_UNSTRETCHED``), and from
  commit 355e212 they end at M5's minimum spacing past the landing instead
  of the wide-metal spacing, since the router keeps only the minimum spacing
  at a line end (section 3.6).
* ECO. The trunk's cells and nets are set dont-touch around the repairs of
  ``flow/eco.tcl`` and the threshold swaps of ``flow/eco_swap.tcl``
  (``protect_trunk``), so that no trunk cell is resized, swapped or moved
  and no trunk net buffered. This never ran, since no closing run was made.

2.2 Trial targets
-----------------

``flow/trial.mk`` has the trials as make targets, each in a build folder of
its own:

* ``make trial_check`` runs the flow up to the signal route of its build and
  then, in a new session (``flow/trial_check.tcl``), the router's checker
  over the die, the markers by the nets that they join (trunk to trunk,
  trunk to another net, neither) and by type and layer
  (``flow/trial_markers.tcl``), an extraction with the count of trunk nets
  that its SPEF carries with resistance and capacitance, and the clock
  report on the routed database with that SPEF;
* ``make trial_hold_obstruct`` and ``make trial_hold_special`` run the
  detailed route stage with that hold on the trunk route's database of
  ``TRIAL_SOURCE`` in ``TRIALS/hold_<hold>``, then the same checks;
* ``make trial_markers_fault`` feeds the marker count a report with a marker
  that it can read only in part, which must be refused. It was::

    trial_markers_fault: refused: read 1 of 2 markers whole

The trial check first printed 427 of 607 trunk nets with parasitics for
T16, because it matched SPEF names without escapes against database names
with them; it was corrected before T17 (607 of 607 for T16 as well), and its
marker classes were then read again from T16's report.

3. Runs
=======

Every route of the trials ran on seven or eight threads; K1's check ran on
two, and F12's checks on the sign-off command's own setting. T15 to T18 start from T12's
trunk-routed database (fifth attempt, ``8_2_trunk.odb``), which a trial
driver outside the repository made with the trunk stage and trunk route of
commit ca8161e; that database itself does not rebuild from committed files,
the trials on it do (``make trial_hold_<hold> TRIAL_SOURCE=<T12 build>`` at
the commit named), except T15. R13, T19, T20 and F12 rebuild from committed
files alone.

3.1 K1: R9's checker figure again
---------------------------------

``make trial_check`` of commit 2b83b5e on the routed database of a fresh
clone of 4097513 (release 1.2, run R11, whose route equals R9's) gives 342
markers, R9's figure, in these classes: corner spacing on M2 to M4, the
end-of-line keep-out and end-of-line spacing on M2 to M5, metal spacing on
M2 to M5 and minimum width on M3 and M4. None lies on M6 or M7.

3.2 T15: obstructions grown all round
-------------------------------------

Each held shape grown along and across by the largest rule figure on its
layer (M2, M3: 31 and 20 nm; M4 to M7: 48 and 40 nm). T15 ran the working
tree before commit 2b83b5e, which replaced this growth by T17's; the
all-round growth is in no commit, so T15 alone does not rebuild from
committed files. The router's passes::

  [INFO DRT-0199]   Number of violations = 28890.
  [INFO DRT-0199]   Number of violations = 4772.
  ...
  [INFO DRT-0199]   Number of violations = 19.

It stayed at 19 from its 21st pass, all shorts of 2 nm between signal wires
and the obstructions on M3 around (41 to 45, 107 to 109) um: a trunk shape
grown 20 nm across reaches 2 nm into the next M3 track, which those nets
needed. The run was stopped by hand in its 23rd pass.

3.3 T16: one special net
------------------------

Commit 2b83b5e, ``TRUNK_HOLD=special``. 31,155 shapes held::

  trunk held (special): 607 nets, 31155 shapes, wires detached
  [INFO DRT-0199]   Number of violations = 21013.
  [INFO DRT-0199]   Number of violations = 2958.
  [INFO DRT-0199]   Number of violations = 1885.
  [INFO DRT-0199]   Number of violations = 74.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  trunk released (special): 607 nets, wiring unchanged

22 minutes, no net left open. The checker found 948 markers: 550 between
the trunk and another net (corner spacing 232, end-of-line keep-out 250,
end-of-line spacing 64, spacing 4, on M2 to M5; 159 corner and 120 keep-out
markers on M4), 11 of the trunk alone (T12's) and 387 between other nets.
607 of 607 trunk nets in the SPEF with resistance and capacitance. The
trunk is T12's: 9 segments off M6 and M7.

3.4 T17: obstructions grown along, and across on M2 and M3 only
----------------------------------------------------------------

Commit 2b83b5e with the end zones, but across growth only where a rule
reaches past the spacing that the router was taken to keep beside an
obstruction (the wide-metal 72 nm on M4 to M7, so only M2 and M3 grew
across). The router reached no violation in five passes (26,648, 4,982,
3,423, 195, 0), 21 minutes. The checker found 454 markers: 7 between the
trunk and another net, all corner spacing (1 on M3, 5 on M5, 1 on M6), 11
of the trunk alone and 436 between other nets. On M5 a signal wire's corner
stood 24 nm from a trunk via pad's corner on the next track, its end 2 nm
short of the grown obstruction: beside a short run the router keeps only the
minimum spacing to an obstruction, not the wide-metal one. 426 of the 436
markers between other nets lie more than 0.2 um from any trunk shape.

3.5 T18: the end zones on every layer
-------------------------------------

Commit 93e7518 (the table of section 2.1). The router needed 33 passes,
with a small cluster around (42, 108) um that it worked down from 48 to 0
(33,650, 6,524, 4,960, 629, 353, ..., 8, 4, 4, 0), 32 minutes. The checker
found 432 markers: 1 between the trunk and another net (corner spacing on
M3, net ``_039879_`` 18 nm beside and 7 nm past a via pad of
``clknet_tree_817``), 11 of the trunk alone and 420 between other nets.

3.6 R13: the new trunk stage and trunk route, T17's hold
--------------------------------------------------------

A fresh clone of commit 2b83b5e, ``make trial_check NUM_THREADS=8``, untouched,
5,839 s. The trunk stage moved 501 cells in its placing pass and its first
check pass found every trunk pin with a stack::

  cells_moved              0
  cells_without_site       0
  pins_without_access_class 0
  pins_without_stack       0

(Before R13, one check pass of the same code, run by hand on a copy of
T12's trunk-stage database on two threads, found the pin that T12 had left
open, ``u_compactor.lane_queue[0].slot[3].u_result_gate.u_icg/GCLK``, and
moved its cell.) Global route and repair: overflow 0, setup WNS -18.5 ps
and TNS -69.6 ps, hold +12.5 ps, 81,448 instances. The trunk route planned a stack for every pin::

  trunk route: 2241 stacks planned, 2 of them away from the access point, 0 pins left open
  trunk_markers            6

The 6 trunk markers are on two nets: ``clknet_tree_1086``, whose M6 via pads
of the M5-M6 and M6-M7 vias stand 26 nm apart on one M6 wire (a notch the
router left in its 12 passes), and ``clknet_tree_734`` (one minimum-width
marker on M3). Both are where T12 had them; the M5 markers of
``clknet_tree_1239`` in T12 are gone. The signal route (T17's hold) reached
no violation in eight passes (26,823 to 0), 21 minutes, no net open. The
checker found 472 markers: 7 between the trunk and another net (T17's
hold: corner spacing on M4 and M7, end-of-line keep-out on M3), 6 of the
trunk alone and 459 between other nets, with classes that R9 has not on M2
(minimum width), M6 and M7. The clock report on the routed database with
the trial's SPEF::

  PASS latency clk: 10684 sinks, 16 SRAMs, max 322.6 ps at g_lane[3].u_reader.head_data[36]$_DFFE_PP_/CLK, limit 350 ps, 0 over
  INFO skew clk: 53.8 ps, from 268.8 ps at g_lane[3].u_fifo.read_index[1]$_SDFFE_PN0P_/CLK to 322.6 ps
  PASS clock slew: 607 trunk and 1031 leaf nets, max 40.0 ps at clkbuf_tree_1435/A, limit 45 ps, 0 pins over
  FAIL trunk layers: 607 of 607 trunk nets routed, 17303.3 um of wire, 3 segments off M6/M7, 8743 pin access segments
       clknet_tree_967 on M5, 0.148 um, 0.024 um from a pin
       clknet_tree_492 on M5, 0.132 um, 0.000 um from a pin
       clknet_tree_480 on M5, 0.148 um, 0.000 um from a pin

The three are M5 landings in corridors of planned landings: at a line end
the router kept only M5's minimum spacing to the obstruction, not the
0.072 um margin, and drew up to 34 nm past each end. Commit 355e212 makes
the M5 margin along the layer the minimum spacing.

3.7 T19: T18's hold on R13's trunk
----------------------------------

``make trial_hold_obstruct`` of commit 93e7518 with ``TRIAL_SOURCE`` R13's
build, seven threads. The router reached no violation in 17 passes (33,246,
6,924, 4,707, 929, ..., 9, 9, 0), 29 minutes, no net open. The checker
found 448 markers: 1 between the trunk and another net (corner spacing on
M3, ``clknet_tree_1210`` and ``u_regs.g_counter[3].u_gate.gate_open``, the
same pattern as T18's), R13's 6 of the trunk alone and 441 between other
nets, among them corner spacing on M5 (2) and M6 (1) and an end-of-line
keep-out on M6 (1), classes that R9 does not have. 607 of 607 trunk nets in
the SPEF with resistance and capacitance; the trunk is R13's (3 segments off
M6 and M7).

3.8 T20: the M5 margin, T18's hold
----------------------------------

``make trial_check`` of commit 355e212 on a build that took R13's database
up to its global route, eight threads. The trunk route planned every stack
again (2,241, 2 away from the access point, none open), but with the M5
corridors ending at the minimum spacing the router kept 9,308 violations of
its own after its 12 passes (R13: 613), and the routed trunk came out worse
on every count::

  router_violations        9308
  trunk_markers            122
  FAIL trunk layers: 607 of 607 trunk nets routed, 17460.6 um of wire, 167 segments off M6/M7, 8539 pin access segments

(the clock report on the trunk-routed database, without parasitics). Most
of the 167 are M3 and M4 landings of 0.081 to 0.153 um: pressed at the M5
ends, the router moved the vias below. T20 was stopped by hand two minutes
into its signal route, and commit 355e212 is not a fix.

3.9 F12: sign-off checks on T19's route
---------------------------------------

To see how sign-off reads a route of the attempt, a fresh clone of commit
93e7518 took R13's synthesis, floorplan, placement and clock databases and
T19's detailed route in place of its own stages, skipped the ECO (T19's
route as ``9_1_eco.odb``), and ran ``make build/final/replay_engine.gds``
(fill, extraction, DEF, netlist, GDS) and then ``signoff run`` with
``--only`` for four checks, each with its own ``--out``::

  PASS  drc          3 of 3 items passed, 413 s
        note: the deck ran on 85 of the die's 425 windows; --seed draws others
  PASS  lvs          7 of 7 items passed, 117 s
  FAIL  slack        41 of 42 items passed, 248 s
        fail setup/func/SS: -0.008063 ns (at least 0), g_lane[3].u_fifo.read_index[1]$_SDFFE_PN0P_/QN to g_lane[3].u_bank.sram_wdata[59]$_DFF_P_/D; 3 of 22748 endpoints miss, by 0.009342 ns in all
  figures: period_ns=1.176 setup_slack_ns=-0.008063 hold_slack_ns=0.00537
  FAIL  routing      5 of 6 items passed, 422 s
        fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_tree_1210 and u_regs.g_counter[3].u_gate.gate_open at 18.027 149.948 um

So the deck passes the attempt's route in its windows, and LVS passes with
the trunk wires attached again. Sign-off's routing check fails, on exactly
the one trunk-to-signal corner-spacing marker that the trial check had
found in T19, and names no other. Setup misses by 8.1 ps on three
endpoints of lane 3's FIFO-to-bank path without the ECO, whose threshold
swaps took R11 from a miss to +6.4 ps; hold is +5.4 ps. F12 is not a closing run: the ECO, the clock report on a final
database, power, IR drop and the other checks were not run.

4. Gate
=======

The plan's trial gate, against each trial that routed the whole design:

=============================== ======= ======= ======= ======= =======
Gate item                       T16     T17     T18     R13     T19
=============================== ======= ======= ======= ======= =======
hold                            special grown   zones   grown   zones
unrouted nets 0                 0       0       0       0       0
trunk segments off M6, M7 0     9       9       9       3       3
checker markers, at most 342    948     454     432     472     448
trunk-to-signal markers 0       550     7       1       7       1
classes that R9 has not         5       5       5       6       5
trunk nets in the SPEF with R,C 607     607     607     607     607
=============================== ======= ======= ======= ======= =======

"grown" is T17's hold (along, and across on M2 and M3 only), "zones" T18's
(commit 93e7518). T16 to T18 carry T12's trunk (9 segments off), R13 and
T19 the new trunk stage's. T20 did not reach the end of its signal route
(section 3.8). No trial met the marker items. The classes that R9
has not (counted as type and layer) are those on M6 and M7 (end-of-line
keep-out, end-of-line spacing, spacing and corner spacing, on the trunk's
own notches as well as between other nets), corner spacing on M5 (T16 to
T19) and minimum width on M2 (T16, R13). T18's and T19's one trunk-to-signal
marker is corner spacing on M3 beside a trunk via pad, in a 7 nm high box
past the pad's end. In T19 the hold had put the pad's end zone there (an
obstruction 2 nm wider than the pad on each side, 20 nm long), and the
signal net's M3 shapes as read from the routed database begin 44 nm past
the pad on the next track, farther than the 20 nm corner spacing; the shape
that the checker measured was not found, nor why the router placed it.

The marker items of this gate counted markers that sign-off's routing
check leaves out. The bare checker reports false markers at its tiles'
edges, which sign-off's routing check drops (``signoff help layout``,
section routing): on R11's route the checker gives 342 markers (K1) and
sign-off's routing check passed clean (F10), and on T19's route the checker
gives 448 markers and sign-off's routing check names exactly one, the
trunk-to-signal corner marker (F12). The seventh attempt
(runs/r14_seventh_trunk_attempt.rst) gates its trials on sign-off's own
routing check instead, and keeps the checker's count as a figure only.

5. Before and after
===================

Release 1.2 (R11, final database and sign-off) against R13, the attempt's
clean-checkout run, read on its detailed route with the trial check's
extraction, before any ECO. R13's figures are therefore not sign-off
figures, and the rows that need a final database were not read.

============================== ================ =====================
Figure                         R11 (1.2)        R13, detailed route
============================== ================ =====================
trunk segments off M6 and M7   3,453            3
trunk pin-access segments      3,630            8,743
trunk wire                     17,303 um        17,303 um
router checker markers         342 (K1)         472; 448 with T18's
                                                hold (T19)
markers by class, top three    EOL keep-out M3  EOL keep-out M3 196,
                               132, M2 36,      M2 40, spacing M3 41
                               spacing M3 29
``clk`` insertion delay, skew  321.7, 53.0 ps   322.6, 53.8 ps
clock slew at SS               42.8 ps          40.0 ps
setup at SS, hold at FF        +6.4, +4.3 ps    +0.6, +3.2 ps (before
                               (sign-off)       ECO, own script)
sign-off DRC and LVS           clean            pass on T19's route
                                                without ECO; routing
                                                check 1 marker (F12)
power, sustained workload      61.6 mW          not read
instances                      81,563           81,448 (global route)
============================== ================ =====================

6. Worst paths
==============

``scripts/worst_paths.tcl`` on R13's detailed route with the trial's SPEF,
before any ECO (no closing run was made, so there is no final database of
the attempt). Setup at SS in the func mode::

  #    slack_ps  start_unit          end_unit               um  endpoint
  1         0.6  g_lane[3].u_fifo    g_lane[3].u_bank     84.5  g_lane[3].u_bank.sram_wdata[59]$_DFF_P_/D
  2         3.4  u_merge             g_lane[1].u_reader  119.0  g_lane[1].u_reader.head_data[8]$_DFFE_PP_/D
  3         4.6  u_merge             g_lane[1].u_reader  119.7  g_lane[1].u_reader.head_data[10]$_DFFE_PP_/D
  4         5.4  u_merge             g_lane[1].u_reader  122.9  g_lane[1].u_reader.head_data[9]$_DFFE_PP_/D
  5         5.6  u_merge             g_lane[1].u_reader  121.1  g_lane[1].u_reader.head_data[11]$_DFFE_PP_/D

Hold at FF::

  #    slack_ps  start_unit          end_unit               um  endpoint
  1         3.2  g_lane[1].u_bank    g_lane[1].u_bank     40.3  g_lane[1].u_bank.guest[1].u_sram.u_macro/wd_in[62]
  2         4.3  g_lane[0].u_bank    g_lane[0].u_bank    104.8  g_lane[0].u_bank.guest[3].u_sram.u_macro/wd_in[27]
  3         6.4  g_lane[0].u_bank    g_lane[0].u_bank     71.1  g_lane[0].u_bank.guest[2].u_sram.u_macro/wd_in[12]
  4         6.5  g_lane[0].u_bank    g_lane[0].u_bank     99.9  g_lane[0].u_bank.guest[3].u_sram.u_macro/wd_in[21]
  5         6.7  g_lane[0].u_bank    g_lane[0].u_bank    112.6  g_lane[0].u_bank.guest[3].u_sram.u_macro/wd_in[34]

Lane 3's FIFO-to-bank path (84.5 um here, 150.3 um in R11) and the
merge-to-reader paths of lane 1 lead. This script reads them on the trial
check's extraction with the flow's SDC and finds setup met by 0.6 ps;
sign-off reads the same path at -8.1 ps on T19's route made final (F12).
Whether the ECO's swaps would have met it, or the placement regions of the
plan were needed, was not found out, since no closing run was made.

The picture runs/r13_route_layout.png is R13's detailed route
(``make route_picture`` script, ``scripts/unit_picture.py``, on
``build/route/9_route.odb``), with the top of the clock tree drawn from its
M6 and M7 wires. runs/route_layout.png stays R11's, release 1.2's.

7. What stays open, and next
============================

* The gate's marker items. Every trial read 420 to 459 markers between other
  nets, against 342 for R9's route, and the excess is not beside the trunk
  (section 3.4). The trials did not show what makes it: the trunk stage's
  moved cells, the 2,241 stacks through M2 to M5, or the obstructions in the
  router's search. On T19's route (F12) sign-off's DRC deck passed in the
  windows that it ran, and its routing check named only the one
  trunk-to-signal marker, so that marker, not the count, is what stands
  between this route and sign-off's routing and DRC checks.
* The hold. Held geometry of either kind, special wiring or obstruction,
  gets neither the end-of-line keep-out nor the corner spacing from the
  router (T14, T16). Grown obstructions take the rules' reach into the
  router's own spacing and bring the trunk-to-signal markers to 1, which
  stays unexplained (section 4) and fails sign-off's routing check (F12).
  A third hold, the trunk nets themselves made special in a session read
  from a DEF rather than the database, was not tried; T16 suggests that the
  router would not keep those two rules to them either.
* The trunk's own markers. 6 markers on two nets stay (R13, T19): the M6
  pads of a stack's M5-M6 via and of the router's M6-M7 via 26 nm apart on
  ``clknet_tree_1086``, a notch that the router left in its 12 passes, and a
  minimum-width marker on M3 of ``clknet_tree_734``. A fix would put each
  stack's M6 pad on an M7 track, or far enough from one, when the stack is
  planned; it was not made. The same-net markers of T12's
  ``clknet_tree_1239`` are gone.
* The trunk layers. R13 has 3 segments off M6 and M7, three M5 landings of
  0.132 to 0.148 um. Ending the M5 corridors at the minimum spacing made
  it far worse (T20: 167), so a fix has to keep the router's via on the M6
  track that the plan chose rather than narrow the corridor.
* The pin that T12 left open has a stack in R13: the trunk stage's check
  pass found every pin with one, and the trunk route planned all 2,241.

8. Not run or not checked
=========================

* No closing run: the ECO, the clock report, power, IR drop and the rest of
  sign-off were not run on a final database of the attempt. The ECO's hold
  and ``protect_trunk`` never ran. F12 ran four of sign-off's checks on one
  trial route without the ECO, and its DRC deck ran on 85 of 425 windows,
  as in R11's sign-off runs.
* Only T19's route went to sign-off's checks; the other trials' markers
  between other nets were read by the router's checker alone.
* The cause of the excess of markers between other nets, and of the one
  trunk-to-signal marker that grown obstructions leave, was not found.
* T15 to T18 start from T12's database, whose trial driver is not in the
  repository.
* T15 was stopped by hand; its checker was not run.
