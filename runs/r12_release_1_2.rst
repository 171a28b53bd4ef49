..
   ============================================================================
   r12_release_1_2.rst : fifth trunk attempt, ECC upset test, release 1.2
   ============================================================================

=======================================================================
Runs T9 to F11: the trunk drawn by the router, SRAM upsets, release 1.2
=======================================================================

1. Summary
==========

The fifth attempt at the clock report's trunk layers let the detailed router
draw the trunk itself. The trunk nets were routed alone, with M2 to M5
closed by obstructions but for a corridor over each trunk pin that stays
within the specification's pin-access limits, so that every via stack is the
router's own geometry. On a trial build of the whole design (T12) the routed
trunk had 9 segments off M6 and M7 (release 1.1: 3,453) and 11 markers of the
router's checker (the fourth attempt's written wiring: 23,234 on the trunk
nets). Held as special nets for the signal route, the trunk nets stopped the
router as it wrote its pin access back to the database (T11 crashed, T13
stopped with DRT-0300). Held as obstructions with their wires detached
instead (T14), they let the router route every other net of the trial build
to no violation of its own count, and the trunk came back unchanged, but the
router's checker then found 558 markers between the trunk and the signal
wires beside it, end-of-line and corner rules that the router does not
appear to apply against an obstruction. The attempt's closing run (R12) had been stopped at its
global route because its trunk route held nets as special nets, and a
closing run with a new hold, with its ECO, extraction and sign-off, takes
over three hours and was not started. The attempt's code (commits
7acf2a2 and ca8161e) was therefore taken out of the flow again (commit
9f1efd0), and the trunk-layer item stays in signoff/pending after five
attempts, with the next step written down in section 2.8.

The bench now upsets every bit of a stored word in every lane through the
SRAM model (section 3), which kills mutant 14. Release 1.2 is release 1.1's
design with that bench, commit 4097513, run R11 (section 4).

2. Trunk layers: fifth attempt
==============================

2.1 Method
----------

The fourth attempt (trials T4 to T8) failed for two reasons: the wiring that
the flow wrote broke the kit's rules, and the detailed router routed a net's
wiring again rather than leave it. This attempt answers the first by letting
the router draw the trunk, and the second by holding the drawn trunk during
the signal route. It has three stages.

* A trunk stage after the clock tree (``flow/trunk.tcl``) moves trunk cells
  to sites where each trunk pin has a clear via stack from the router's own
  access point to M6. The access points come from the router's pin access
  on the placed design, taken per cell, orientation and offset to the M1
  tracks (108 nm). Where the router may pick one of several points at a
  site, every one of them needs a stack.
* A trunk route after global routing and repair (``flow/trunk_route.tcl``)
  plans one stack per trunk pin from its access point, with one landing on
  each of M2 to M5 within the pin-access limits of the clock report, and
  closes M2 to M5 over the die by obstructions except a corridor around
  each landing. A corridor is the landing stretched along its layer to the
  limit and grown by the clearance that the router keeps to an obstruction.
  The router then routes the trunk nets alone, while the other nets' guides
  are set aside.
* The signal route and the ECO's routes hold the routed trunk as fixed
  shapes and give it back as ordinary wires afterwards, for extraction,
  timing and LVS.

The core M6 pairs went back to the 5.3 um pitch from 1.53 um of commit
bbc7d02, which gives every edge-row trunk cell a stack site.

2.2 Trials T9 and T10: ten trunk nets
--------------------------------------

Both trials route ten trunk nets of T5's database (58 pins) with every other
net removed.

T9 took the corridors from the fourth attempt's planned stacks. The router
kept 696 violations after 15 iterations. Most were metal spacing between the
trunk and the obstructions, because the router gives an obstruction the
spacing of wide metal (72 nm on M4 and M5, against 24 nm at minimum width;
an obstruction's effective width did not change it), and the rest were
shorts where the router entered a pin at its own access point, outside the
planned corridor::

  violation type: Metal Spacing
        srcs: obstruction:  obstruction:  ...  net:clknet_tree_1242
        bbox = (39.3120, 107.8320) - (39.4530, 107.8560) on Layer M4

T10 planned each stack from the router's preferred access point and grew
the corridors by the wide-metal spacing. Two facts came out of it. The router
reads the design once a session, so obstructions made after a pin-access
command in the same session are not seen by the route or by the checker
(the first T10 run routed straight through them with no violation); the
access points are therefore found in a session of their own. And the
router's own count keeps shorts of one nanometre where two obstructions meet
beside a corridor, which it cannot mend and which go with the obstructions.
54 of the 58 pins had a stack; the other four stood between the two straps
of an M5 power pair, which the stage must move them away from. After 8
iterations the router counted 88 violations. Read again without the
obstructions in a new session, the router's checker found 1 marker, and the
clock report's rule found no trunk segment off M6 and M7::

  check markers 1
  trial: trunk segments on M6/M7 138, pin access 220, off 0

2.3 Trial T11: the trunk alone on the whole design
--------------------------------------------------

The trunk stage ran on T5's clock-tree database and moved 501 of the 1,636
trunk cells, all to sites with stacks. On a global route without repair,
2,239 of the 2,241 trunk pins got a stack. With the other 75,804 nets held
as special nets, the first pass counted 7,826 violations, most of them
obstructions over the scan flops' M2 pins and end-of-line keep-outs (31 nm
on M2 and M3) that the corridors did not leave room for. With every pin shape
on M2 to M5 left open and the end-of-line margin along each corridor, the
first pass counted 2,106 and the twentieth 526. The router then crashed as it
wrote its access points back::

  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

With ten nets and three of them special the router had not crashed. A net
without guides is left unrouted by the router, so the other nets were then
held by setting their guides aside (commit ca8161e).

2.4 Trial T12: the flow up to the routed trunk
----------------------------------------------

T12 ran the trunk stage, the route stage's global route and repair, and the
trunk route on T5's netlist and grid. The trunk stage moved 501 cells, none
without a site. After global routing and repair the design stood close to
release 1.1's at the same point:

============================== ===================== =====================
Figure after global route      R9 (as R10)           T12
============================== ===================== =====================
overflow                       0                     0
setup WNS, TNS                 -20.4 ps, -87.3 ps    -14.5 ps, -82.4 ps
hold, worst                    +10.4 ps              +12.2 ps
instances                      81,505                81,435
============================== ===================== =====================

The trunk route planned 2,240 stacks, two of them from another point of the
pin than the preferred access point, and left one pin open (the output of
the clock gate of lane 0's result slot 3), for which no stack cleared the
power grid and its neighbours' stacks. It closed M2 to M5 with 55,453
obstructions and ran 12 iterations. The report reads::

  trunk_nets               607
  stacks_planned           2240
  stacks_off_access_point  2
  pins_left_open           1
  obstructions             55453
  router_violations        565
  unrouted_trunk_nets      0
  trunk_markers            11

The 565 violations of the router's count are the obstruction seams of
section 2.2. Read without obstructions in a new session, the routed trunk
has 11 markers (end-of-line and spacing on M5 and M6, one ``Min`` marker on
M3), 10 of them on two nets. Against the clock report's rule it has 6,191
segments on M6 and M7, 8,736 pin-access segments and 9 segments off the
trunk layers. Six of those lie around the pin left open, and the other three
are M5 landings of 0.132 um (two) and 0.264 um against the 0.114 um limit.

2.5 Trials T13 and T14: the signal route with the trunk held
------------------------------------------------------------

T13 held the 607 trunk nets of T5's database as special nets, with their
wires copied as special wiring and their guides removed (the router stops on
a special net with guides, DRT-0218), and routed the rest. After two passes
(20,478 and 3,049 violations) the router stopped as it wrote back::

  [ERROR DRT-0300] Preferred access point is not found

T14 held the routed trunk of T12 as obstructions instead (61,358 shapes of
its metal and cut layers, leaving out M1 and the trunk cells' own pin
shapes), with the trunk wires detached from their nets and the trunk nets'
guides removed, routed every other net, and attached the wires again. Its
result is in section 2.7.

2.6 Run R12: the attempt's closing run
--------------------------------------

R12 was ``make signoff NUM_THREADS=6`` in a fresh clone of commit 7acf2a2. It
had passed the trunk stage (501 cells moved, 0 without a site, the same
report as T12) and was in its global route when T11 crashed. Its trunk route
held the other nets as special nets and would have crashed too, so R12 was
stopped there, 30 minutes in.

2.7 Result of T14
-----------------

The router routed every other net of T12's database around the held trunk
in 7 iterations, down to no violation, and left no net open. Its first pass
counted 22,491 violations, against 14,292 for release 1.0's route (R9), since
an obstruction takes the spacing of wide metal::

  [INFO DRT-0199]   Number of violations = 22491.
  [INFO DRT-0199]   Number of violations = 3161.
  [INFO DRT-0199]   Number of violations = 2005.
  [INFO DRT-0199]   Number of violations = 39.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.
  T13: wires attached, unrouted 0

(The trial script printed T13 for T14.) With the wires attached again the
trunk read as it had before the signal route: 607 nets, 17,253 um, 6,191
segments on M6 and M7, 8,736 pin-access segments and the same 9 segments
off. Read again in a new session, the router's checker found 945 markers on
the whole routed design, against 342 on R9's routed database. Eleven are the
trunk's own of T12 and 376 lie between other nets, about as many as R9's
342, but 558 lie
between the trunk and the signal wires beside it, most of them end-of-line
keep-outs and corner spacing on M3 and M4. The router had counted none of
them, so it does not appear to apply those rules against an obstruction as
it does against a net's wire. So the obstruction hold gives a routed design, but not a clean
one::

  check markers 945
    192 Lef58EolKeepOut  M3
    175 Corner Spacing M4
    160 Lef58EolKeepOut  M4
     81 Lef58EolKeepOut  M5

2.8 What stays open
-------------------

No detailed route of the attempt reached sign-off's DRC, LVS or timing, so
the closing plan's two full routes were not spent. The trunk that the router
draws in its corridors is rule-correct but for 11 markers, and the trunk rule
is met but for 9 segments. The next attempt is the flow of commit ca8161e
with three changes: a hold of the routed trunk that the router both accepts
and keeps every rule to, for which T14's obstructions need an added margin
of the end-of-line keep-out and corner spacing (or the router a release
that holds special nets with pins without failing); a trunk stage that also
moves the cell whose pin was left open; and M5 corridors that keep the
landing to its 0.114 um limit. Its closing run then decides, on sign-off's
DRC and LVS and on timing in both modes.

3. Test for mutant 14
=====================

Mutant 14 survived because ``ECC_INJECT`` can make only syndromes 3 and 6.
The ``ecc`` run now upsets the SRAM model's stored words directly (commit
12562dd): every bit of a stored word, data and check bits, once in each lane,
read back through a restore, a compaction pass and a second restore, and
five double-bit upsets met by a restore or a pass. Each outcome is checked
against the interface description (doc/verification.rst, section 5.5). In
the mutant check M4 the lane 1 sweep kills mutant 14::

  ecc sweep of lane 1, restore, guest 1: entry 30 is offset 0x0dd ... expected offset 0x0e1

M4 killed 27 of 30 mutants (19 of 20 in the control unit), and coverage C4
equals C3. The other four survivors keep their reasons. The model change
was run through the reset simulation (40 RTL runs pass) and the scan flush
of R10's final netlist (8 chains pass) before the closing run.

4. Release 1.2
==============

4.1 Run
-------

Release 1.2 is commit 4097513, release 1.1's flow and design with the bench
of section 3. Run R11 is ``make signoff NUM_THREADS=8`` in a fresh clone of
that commit with an empty build folder, untouched to its end. It took 124
minutes (7,413 s), while the trials T12 to T14 shared the machine. Its design
is release 1.1's: the DEF and the final netlist are equal byte for byte to
R10's, and the SPEF differs only in its date line. Its own scripts gave::

  PASS scan_flush
  PASS reset_sim
  PASS reset_sim_netlist
  FAIL clock_report, log build/signoff/logs/clock_report.log
  PASS check_floorplan
  FAIL handoff, log build/signoff/logs/handoff.log
  SIGNOFF OPEN replay_engine (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels

The clock report fails on its trunk-layer item alone, as in R10::

  FAIL trunk layers: 607 of 607 trunk nets routed, 17303.2 um of wire, 3453 segments off M6/M7, 3630 pin access segments

The hand-off read-back fails on the same 19 ports at SS and passes at FF.

4.2 Sign-off runs
-----------------

F10, the sign-off run inside R11, reports SIGNOFF OPEN on the sustained
capture goal alone. Its mutant check kills 27 of 30 mutants (90.0%) and 19 of
20 in the control unit (95.0%), with survivors 12, 16, 30 and 91, and
coverage reads 99.7% of lines and 98.9% of branches. F11 is
``signoff run signoff/replay_engine.toml --release`` on R11's build, and the
record run ``--record`` was made beside it, each with its own output folder.

F11 reports SIGNOFF FAIL with 29 checks passed and the goals check failed,
because a release allows nothing to be pending. It took 1,313 s, and the
record run 1,294 s beside it::

  SIGNOFF FAIL replay_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF OPEN replay_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The record run wrote runs/signoff.csv equal byte for byte to the committed
file. F11's mutant check repeats F10's: 27 of 30 and 19 of 20 caught, with
the same four survivors, and its coverage 99.7% and 98.9%.

4.3 Before and after
--------------------

The table sets release 1.1 against the fifth attempt's trial build, whose
trunk was routed in T12 and kept through the signal route of T14, and
against release 1.2. T12 and T14 were not extracted, timed or taken through
the ECO, so their timing, clock and power figures were not read.

============================== =============== ================ ===============
Figure                         R10 (1.1)       T12 and T14      R11 (1.2)
============================== =============== ================ ===============
trunk segments off M6 and M7   3,453           9                3,453
trunk pin-access segments      3,630           8,736            3,630
trunk wire                     17,303 um       17,253 um        17,303 um
router checker markers         342 (R9)        945 (558 trunk   -
                                               to signal)
``clk`` insertion delay, skew  321.7, 53.0 ps  not read         321.7, 53.0 ps
clock slew at SS               42.8 ps         not read         42.8 ps
setup, hold (sign-off)         +6.4, +4.3 ps   not read         +6.4, +4.3 ps
sign-off DRC and LVS           clean           not run          clean
power, sustained workload      61.6 mW         not read         61.6 mW
instances after routing        81,563          81,435           81,563
============================== =============== ================ ===============

4.4 Worst paths
---------------

``scripts/worst_paths.tcl`` on R11's final database and SPEF gives the same
paths as on R10. Setup at SS in the func mode::

  #    slack_ps  start_unit          end_unit               um  endpoint
  1         6.4  g_lane[3].u_fifo    g_lane[3].u_bank    150.3  g_lane[3].u_bank.sram_wdata[253]$_DFF_P_/D
  2         6.9  g_lane[1].u_reader  g_lane[1].u_reader   60.9  g_lane[1].u_reader.head_data[8]$_DFFE_PP_/D
  3         7.9  g_lane[1].u_reader  g_lane[1].u_reader   61.8  g_lane[1].u_reader.head_data[10]$_DFFE_PP_/D
  4         8.3  g_lane[1].u_reader  g_lane[1].u_reader   63.8  g_lane[1].u_reader.head_data[12]$_DFFE_PP_/D
  5         8.6  g_lane[1].u_reader  g_lane[1].u_reader   63.2  g_lane[1].u_reader.head_data[11]$_DFFE_PP_/D

Hold at FF::

  #    slack_ps  start_unit          end_unit               um  endpoint
  1         4.3  g_lane[0].u_bank    g_lane[0].u_bank     77.9  g_lane[0].u_bank.guest[3].u_sram.u_macro/we_in
  2         4.8  g_lane[0].u_bank    g_lane[0].u_bank     69.0  g_lane[0].u_bank.guest[2].u_sram.u_macro/wd_in[19]
  3         5.9  g_lane[0].u_bank    g_lane[0].u_bank     99.9  g_lane[0].u_bank.guest[3].u_sram.u_macro/wd_in[21]
  4         6.0  g_lane[0].u_bank    g_lane[0].u_bank     66.4  g_lane[0].u_bank.guest[2].u_sram.u_macro/wd_in[16]
  5         6.4  g_lane[0].u_bank    g_lane[0].u_bank     78.1  g_lane[0].u_bank.guest[2].u_sram.u_macro/wd_in[46]

The setup paths cross lane 3's FIFO read side to its bank registers at the
south edge, 150 um, and lane 1's reader head; the hold paths run from lane
0's bank registers to the guest 2 and 3 SRAM pins, 66 to 100 um. The layout
picture runs/route_layout.png is R11's final database; it draws the trunk of
R11, not the trial's.

5. Not run or not checked
=========================

* T12's trunk and T14's routed design were not extracted or timed, and T14
  was not taken through the ECO, the clock report's latency and slew items,
  or sign-off. Its DRC figure is the router's checker, not sign-off's deck.
* The trunk stage's access-point classes were checked against the route's
  access points on T12 only (2 of 2,241 pins differed).
* The ECO's hold of the trunk (commit 7acf2a2) never ran.
* The trials' own driver scripts (T9 to T11, T13 and T14) were scratch
  scripts outside the repository. The trunk stage, trunk route and hold of
  commits 7acf2a2 and ca8161e are in the history, and T14's hold is described
  in section 2.5 only.
* The gate-level run of the new ``ecc`` test inside the sign-off (``gatesim``)
  passed in F10 and F11; the bench's other runs were not timed against B4.
