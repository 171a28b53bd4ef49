..
   ============================================================================
   r18_third_closing_run.rst : release 1.4 power recovery, third closing run
   ============================================================================

=====================================================================
Runs T42 to T52: candidate for the third closing run
=====================================================================

1. Summary
==========

The second closing run R17 (commit d9e9507) missed three targets: clock
slew at two input gates' top nets, 4 trunk segments off M6 and M7, and one
short on M6 between two trunk nets (runs/r17_second_closing_run.rst). The
fixes for the first two (commit 99b04a1) were tried in T40 as far as the
trunk route, which still left 2 segments off M6 and M7 on two other nets.

The trials below found why and changed the flow (commits bfab990 and
1421f3e): the clock gates of branches whose registers share a region now
stand apart, the far roots of the deepest regions move towards the trunk
from 25 um instead of 50 um, a stack's M6 pad keeps 0.5 um from other trunk
shapes along its track, and the trunk mend takes shorts between trunk nets,
widens to the held nets around a pin that it cannot plan, and gives the
held nets back their guides. Two further changes were tried and taken out
again (T46, T51).

Trial T44 takes the flow of commit 1421f3e (the repository equal to that
commit file for file) from R17's placement through the clock tree,
global route, trunk route and mend, signal route, ECO and final database,
on eight threads, as ``make signoff NUM_THREADS=8`` would. It meets every
target that it was measured against: clock slew 40.7 ps, insertion delay
329.1 ps, 0 trunk segments off M6 and M7, sign-off routing, LVS, DRC
(default draw and four seeds), timing, electrical, power (26.71 mW block's
own draw) and IR, and the hand-off read-back. T44 is a trial, not a closing
run: its synthesis and placement are R17's (their inputs did not change
after d9e9507), and it was not made from a fresh clone. The third and last
closing run R18 has not been started, since it would not have ended within
this session's time; it is the next step.

2. Trials
=========

All trials start from R17's placement (``6_place.odb``, equal byte for byte
to T40's). "Final" trials ran ``make final`` in a trial folder from a copy
of the repository, with the stages before it given as made.

======= ======================================================= ===============================================================
Trial   What changed                                            Result
======= ======================================================= ===============================================================
T42     register clock gates apart (``CTS_GATE_APART`` 3 um),   a first tree that let gates cross a region's edge had eleven
        same region as the gate's centre                        stages; kept to their region: ten stages, 127 of 206 gates
                                                                moved; no gate has another
                                                                within 2 um (T40: 150 of 222 had); global route overflow 0,
                                                                WNS -27.4 ps before repair and +1.3 after, hold +10.0 ps; clock
                                                                report at global route 43.6 ps at ``clkbuf_tree_1229/A``; the
                                                                old trunk mend left 4 segments off M6/M7 after three rounds and
                                                                the trunk route a short on M6; final (old mend): setup +6.7 ps,
                                                                hold +5.9 ps, clock slew 40.6 ps, insertion delay 331.3 ps
T43     far region roots moved from 25 um off the trunk line    global route: clock slew 39.5 ps at ``clkbuf_tree_1056/A``,
        (``CTS_ROOT_OFF_TRUNK``)                                insertion delay 336.1 ps, WNS +2.9 ps after repair
T44     M6 pads 0.5 um apart along their track                  trunk stage 0 pins without a stack; global route WNS -19.1 ps
        (``TRUNK_PAD_APART``), the widening trunk mend with     before repair and -4.1 ps after, hold +9.6 ps; trunk route: 7
        shorts and kept guides; the flow of commit 1421f3e      stacks away from the access point, 0 pins left open, 5 nets off
                                                                M6/M7 (T42: 9), no short; one mend round: 7 nets, 0 segments
                                                                off; checker 32 markers, none between two nets; final: section 3
T45     gate buffer nets over 40 um driven from their middle    tree of eleven stages (a sixth stage in region 3 1), so not
        (``CTS_GATE_LONG_WIRE``), tree only                     kept
T46     corridors cut back to the power clearance (commit       trunk route: 5,585 router markers (T44: 1,039) and 122 segments
        bfab990) on T44's global route, the trunk stage equal   off M6/M7 before the first mend (27 on M2, 29 on M3, 32 on M4,
                                                                34 on M5); the cut also narrows the M2 and M3 corridors at the
                                                                cell rails, but the segments were not traced one by one;
                                                                stopped in its first mend, and the change taken out (1421f3e)
T47     widening mend on T40's unmended trunk                   round 1: 8 nets widened to 21, 2 segments left; 3 rounds leave
                                                                1 segment (M5 0.132 um) in lane 0's deep reader cluster
T48     widening mend on R17's trunk after its three rounds     3 of 6 nets without a wire: the held nets of earlier rounds had
                                                                lost their guides (T41's cause); the mend now gives them back
T49     mend with guides kept on R17's unmended trunk           the short and 4 segments are still there after three rounds
T50     mend on T42's unmended trunk                            one round: 11 nets and 5 widened, 0 segments off, no short; a
                                                                Metal Spacing marker between ``clknet_tree_1381`` and VDD on
                                                                M5 (0.048 um) that the trunk route had not drawn
T51     mend of trunk nets in markers with supply nets, on      the net was routed again and drew the same marker; taken out
        T50's result                                            (1421f3e)
T52     T46's cut corridors, mend on T50's result               one round removes the marker; not kept, since T46 showed the cut
                                                                corridors to break the trunk route
======= ======================================================= ===============================================================

Causes read in the trials:

* The trunk route's leftovers of T40 and R17 lie in clusters of clock
  gates: every gate moved to the centre of its registers, and gates whose
  registers share a region (the 20 packet place gates, the five deep-reader
  gates of each lane, the FIFO entry gates) stood within a few um with
  their gate buffers. In T40 one pin had 15 trunk pins of other nets within
  1 um. There a pin's stack found no clear place among the held shapes, and
  the router ran one net's M6 wire across another net's M6 pad.
* T41 (and T48) left nets without a wire because ``hold_trunk`` removes
  the held nets' guides, and nothing gave them back; a later mend round
  that routes such a net finds no guide.
* At global route the clock report's slew estimate is not a bound: in R17
  the far load of ``clknet_tree_1009`` read under 30 ps at global route and
  47.0 ps once routed, while BUFx24 tap nets read 1 to 2 ps less once
  routed. In T44 the same net (lane 0 guest 3's input gate, driven by a
  BUFx12 from 48 um) read 37.3 to 38.1 ps at its far loads at global route
  and 40.2 to 40.7 ps once routed (T42: 38.9 to 39.2 ps once routed). Only
  the final report is judged.

3. T44 against R17
==================

Figures of T44 come from its final database and SPEF: the own clock report
(``scripts/clock_report.tcl``), sign-off F25 (``--only layout,decks,timing``
with ``-D build=`` on T44's build), F26 to F29 (``--only drc --seed 1`` to
``4``), F30 (``--only power -D sram_power=draw``) and ``make handoff`` on the
same build (H2). R17's are from its record.

===================================== ==================== ==================== ============
Figure                                R17                  T44                  Limit
===================================== ==================== ==================== ============
power, block's own draw               26.68 mW (F23)       26.71 mW (F30)       40 mW
power in the drop analysis            56.62 mW (F22)       56.64 mW (F25)       -
static drop VDD, VSS                  1.31%, 1.26%         1.31%, 1.26%         2%
setup, worst of modes and corners     +8.9 ps              +6.5 ps              0
hold, worst of modes and corners      +5.8 ps              +4.7 ps              0
data slew at SS                       85.8 ps              81.9 ps              90 ps
insertion delay ``clk``, max          346.3 ps             329.1 ps             350 ps
insertion delay, SRAM clock pins      276.3 to 329.1 ps    274.0 to 315.3 ps    350 ps
skew ``clk``                          70.0 ps              55.1 ps              -
clock slew at SS (own report)         51.7 ps, 2 over      40.7 ps              45 ps
trunk segments off M6 and M7          4                    0                    0
routing, LVS                          1 short (M6)         clean                clean
DRC, default draw and four seeds      0 (default draw)     0 in all five        0
final cells, SLVT share               77,739, 11.11%       77,670, 11.11%       35%
hand-off read-back, ports outside     0                    0 of 415 and 381     0
===================================== ==================== ==================== ============

In F25 every check that ran passes but ``routing`` and ``lvs``, which fail
only because nothing fails any more under the pending rows of R17's short;
the rows are removed from signoff/pending. F25 did not run the function,
logic and project groups, which T44's changes do not touch; the closing
run runs them all. The worst setup path at SS is
``u_merge.out_count[1]`` to ``g_lane[1].u_reader.head_data[13]`` (+6.5 ps),
the worst hold path at FF ``g_lane[2].u_bank.sram_wdata[191]`` to
``wd_in[63]`` of its guest 2 SRAM (+4.7 ps). The hand-off read-back lies within +1.79 to +4.52 ps on all
415 ports at SS and within -1.24 to +0.11 ps on all 381 at FF.

T44's clock report at the final database::

  PASS latency clk: 10684 sinks, 16 SRAMs, max 329.1 ps at
       g_lane[2].u_bank.sram_addr[20]$_DFF_P_/CLK, limit 350 ps, 0 over
       SRAMs from 274.0 to 315.3 ps
  PASS clock slew: 642 trunk and 1001 leaf nets, max 40.7 ps at
       clkbuf_tree_1008/A, limit 45 ps, 0 pins over
  PASS routed clock nets: 1643 of 1643 clock nets have wires
  PASS trunk layers: 642 of 642 trunk nets routed, 16107.5 um of wire,
       0 segments off M6/M7, 8894 pin access segments

The final database of T44 is shown below, without fill, cells coloured by
unit (``make route_picture`` on T44's build).

.. image:: t44_route_layout.png

DRC on T44's GDS, each draw a sign-off run of its own with its own
``--out``:

======= ============ ========================= ===============
Draw    Windows      Judged markers            Stock markers
======= ============ ========================= ===============
default 85           0 (F25 PASS)              72,726
seed 1  85           0 (F26 PASS, 574 s)       72,524
seed 2  85           0 (F27 PASS, 588 s)       73,174
seed 3  85           0 (F28 PASS, 614 s)       71,940
seed 4  85           0 (F29 PASS, 617 s)       72,584
======= ============ ========================= ===============

``scripts/drc_windows.py`` on the five draws counts at least 207 distinct
windows of the die's 425 (48.7%); in seeds 3 and 4 two and one windows
fall on one grid place, so the count is low by up to three. No draw found
a marker in a judged rule. The stock markers lie in the 14 or 15 rules
that stock blocks break too, which the sign-off does not judge.

Whether R18 repeats T44
-----------------------

CI on a fresh clone of commit 65353e3 (14 of 14 steps, 1,014 s, empty
HOME) placed the design into a database equal byte for byte to R17's
placement, the one that T44 started from. The same clone then ran
``make route_global NUM_THREADS=8`` alone on the machine (T54): its tree
equals T44's byte for byte, but the tree's repair step mirrored 27,172
instances in its last detailed placement where T44's mirrored 27,171, and
from there the databases differ (HPWL 538,444.3 against 538,444.0 um).
The repair step made again on T44's tree in a trial folder (T53, beside
T54 alone) wrote a database equal to T54's. T44's repair step had run
beside T42, T43 and T50, so the step seems to depend on something besides
its inputs and thread count; its cause was not found. R18 will therefore not repeat T44 byte for byte
from the tree's repair on, and T44 shows the flow's result on a nearly
equal database, not R18's. T54's trunk stage moved 499 cells and left no
pin without a stack, as T44's did; its global route reads
the same figures as T44's (overflow 0, WNS -19.1 ps before the repair and
-4.1 ps after, hold +9.6 ps, 8 slew misses for the ECO, 80,251 instances)
and so does the clock report on it (insertion delay 336.5 ps, SRAM pins
277.9 to 327.9 ps, skew 58.6 ps, clock slew 39.9 ps at
``clkbuf_tree_1056/A``). T54 went no further than global route.

After the review
----------------

Commit 8ecc939 rewrites three parts of the new code after a review of the
change: the trunk mend reads the checker's report with ``read_markers``
(``flow/trial_markers.tcl``) instead of a parser of its own, it sets aside
every other net's guides before ``hold_trunk`` instead of copying the held
nets' guides itself, and the trunk route's two checker steps share one
block. T55 and T56 are mend rounds of that commit (``TRUNK_STEP=mend_check``
and ``flow/trunk_mend.tcl`` in turn, as the recipe runs them). On T44's
unmended trunk (T55, eight threads) the first round gives T44's figures (7
nets, 31 stacks, 2 away from the access point, 0 pins left open, 0
segments off, 328 guides left for the route), the second finds nothing, and
the checker after them finds 32 markers of the same types as T44's, none
between two nets; the database is not equal byte for byte to T44's. On
T42's unmended trunk (T56) the first round reads the short between
``clknet_tree_1391`` and ``g_lane[1].u_reader.u_window_gate.gclk`` from the
report, routes 16 nets again with 0 segments off, and the second finds no
short and nothing to mend. The tree of that commit on R17's placement is
equal byte for byte to T44's.

4. Misses, weaknesses and what was not run
==========================================

* R18 has not been run. T44 predicts it only as far as the flow repeats:
  the tree's repair step gave a database one mirrored instance apart from
  T44's when made again (T53, T54), for a cause not found.
* The widening mend was seen to clear every leftover on T42's and T44's
  trunks, but not in the denser clusters of T40 (1 segment left) and R17
  (the short and 4 segments left, T49). The gates apart make those
  clusters smaller; a cluster that the mend cannot clear is still possible.
* T50's marker between a trunk net and VDD was drawn by a mend round on
  T42's trunk. Neither T44's trunk route nor its mend drew one, and no
  fix is in the flow (T46 and T51 failed); the trunk checker's count in the
  trunk route's summary would show it, but nothing stops the flow on it.
* The M6 pad rule was tried on one trunk (T44) only.
* The gates apart can move a gate by up to 24 um (lane 0 guest 2's input
  gate in T43 and T44), where other gates and the SRAM halos leave no
  nearer point in its region.
* The sign-off's routing check draws its own tiles and the DRC deck 85 of
  425 windows per draw; the five DRC draws of T44 cover the windows counted
  above, not the whole die.
* T43 and T54 went no further than global route, T45 than the tree and T53
  than the tree's repair; T46 stopped in its first trunk mend; T47 to T52
  are mend rounds alone, without the later stages.
