..
   ============================================================================
   r18_third_closing_run.rst : release 1.4 power recovery, third closing run
   ============================================================================

=====================================================================
Runs T42 to T56 and R18: third closing run, release 1.4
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
again (T46, T51). Trial T44 took that flow from R17's placement to the
final database and met every target that it was measured against.

The third and last closing run R18 (``make signoff NUM_THREADS=8`` on a
clean checkout of commit 600d30d, untouched, 10,098 s) met every target of
the power recovery. Its sign-off run F31 reports SIGNOFF OPEN with 28
checks passed, the lock check among them, and two open items, the
sustained-capture goal and the record of release 1.3's figures; the
project's scripts (scan flush, both reset simulations, clock report,
floorplan check, hand-off views and read-back) all pass. The block draws
26.71 mW in the sustained workload (F32, the power check without the SRAM
adder), against 61.56 mW in release 1.3 and the target of 40 mW. R18
repeats T44's figures wherever both were measured. Commit 600d30d is
release 1.4. Its release run F39, with R18's figures recorded by F34, fails
on the sustained-capture goal alone, as release 1.3's did (section 9), so
the block is not signed off.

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
``clkbuf_tree_1056/A``). T54 went no further than global route. In R18
(section 4) the repair step again mirrored 27,172 instances, and the trunk
stage's database came out equal to T44's byte for byte all the same.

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

4. Closing run R18
==================

R18 is ``make signoff NUM_THREADS=8`` on a clean checkout of commit 600d30d,
run untouched from 02:33 to 05:22 UTC (10,098 s), alone on the machine. A
copy of the locked files lay beside the clone, so its sign-off run checked
the lock too. Its stages repeat T44 as far as the flow repeats itself:

* placement: equal byte for byte to R17's, from which T44 started;
* tree: equal byte for byte to T44's (127 of 206 gates moved apart, ten
  stages); the tree's repair mirrored 27,172 instances where T44's mirrored
  27,171, as in T53 and T54;
* trunk stage: 499 cells moved, then check passes with 5 and 0 pins without
  a stack; its database, the pin access database and the unmended trunk
  route are equal byte for byte to T44's, so the one mirrored instance of
  the repair left no trace there;
* global route: overflow 0, WNS -19.1 ps before its repair and -4.1 ps
  after, hold +9.6 ps, 8 slew misses left for the ECO (T44's figures);
* trunk route: 7 stacks away from the access point, 0 pins left open,
  1,039 router markers, 5 nets with segments off M6 and M7 (M4 and M5
  landings of 0.116 to 0.225 um); one mend round: no short between trunk
  nets in the checker's report, one pin without a clear stack, so 2 held
  nets joined, 7 nets routed again and 0 segments off; the second round
  found nothing; the checker after it reads 32 markers (21 end-of-line
  keep-out, 6 end-of-line spacing, 4 metal spacing, 1 minimum width), each
  within one trunk net, none with a supply net (T44: 32 markers of the same
  types); the mended database is not equal byte for byte to T44's, as T55
  found;
* signal route: 0 router violations; the signal mend's checker found 456
  markers, none between the trunk and another net;
* ECO: 17 slew misses on the extracted route taken to 0, setup from +2.4 to
  +6.5 ps, hold +4.7 ps, 68 instances changed and 993 nets routed again in
  one attempt, 80,314 instances (T44's figures).

Its project scripts and sign-off runs gave::

  PASS scan_flush
  PASS reset_sim
  PASS reset_sim_netlist
  PASS clock_report
  PASS check_floorplan
  PASS handoff
  PASS signoff run, report build/signoff/full
  OPEN  goals        5 of 6 items passed, 0 s
          fail bench_sustained_writes_per_1000_cycles: 129 (at least 2000) [open: ...]
  OPEN  record       17 of 19 items passed, 0 s
          fail excepted_endpoints: 6853, recorded as 6773 (within 0.02) [open: ...]
          fail power_mw: 56.642, recorded as 61.562 (within 1.23) [open: ...]
  SIGNOFF OPEN replay_engine (not signed off): 28 passed; open: goals, record;
  not applicable: frozen, antenna, rebuilt, levels
  PASS signoff power without the SRAM adder, report build/signoff/draw
  PASS  power        4 of 4 items passed, 390 s
  figures: power_mw=26.706
  signoff: every script and the sign-off run passed

F31 is the sign-off run inside R18 and F32 the power check without the
SRAM adder (``build/signoff/draw``). Every check of F31 that ran passes
(lock, size, structure, placement, design, crossings, grid, equiv, lvs,
electrical, parasitics, corners, slack, bench 16 of 16, macros, coverage,
power, gatesim, rtl, drc, routing, exceptions, constrained, clocks, sdc,
mutants, ir, faults); ``record`` is open because runs/signoff.csv still
held release 1.3's figures, which section 9 records again. The clock report
on the final database and SPEF::

  PASS latency clk: 10684 sinks, 16 SRAMs, max 329.1 ps at
       g_lane[2].u_bank.sram_addr[20]$_DFF_P_/CLK, limit 350 ps, 0 over
       SRAMs from 274.0 to 315.3 ps, latest g_lane[2].u_bank.guest[3].u_sram.u_macro/clk
  INFO skew clk: 55.1 ps, from 274.0 ps at
       g_lane[2].u_bank.guest[0].u_sram.u_macro/clk to 329.1 ps
  PASS latency reg_clk: 33 sinks, 0 SRAMs, max 111.3 ps at
       u_port.addr_pin[3]$_DFFE_PN_/CLK, limit 350 ps, 0 over
  INFO skew reg_clk: 11.1 ps, from 100.2 ps at u_port.u_irq_sync.sync_out$_DFF_P_/CLK to 111.3 ps
  PASS clock slew: 642 trunk and 1001 leaf nets, max 40.7 ps at
       clkbuf_tree_1008/A, limit 45 ps, 0 pins over
  PASS routed clock nets: 1643 of 1643 clock nets have wires
  PASS trunk layers: 642 of 642 trunk nets routed, 16107.5 um of wire,
       0 segments off M6/M7, 8894 pin access segments
  INFO leaf layers: 1001 leaf nets, 25038.4 um of wire, 34 segments (308.0 um) off M2/M3/M4/M5

``clkbuf_tree_1008/A`` is a load of lane 0 guest 3's input gate's top net
``clknet_tree_1009``, one of R17's two misses (47.0 ps there). In R18 that
net's BUFx12 gate buffer stands at (58.6, 111.5) um, this load at (102.8,
110.4) um, 45 um away, and the farthest of its three loads 49 um away
(Manhattan, between cell corners; a one-off OpenROAD query on the final
database), under the 60 um reach (``CTS_LONG_WIRE``) at which the tree adds
a BUFx16f, and the net has none. The worst clock slew at TT in the sign-off's own check is
26.6 ps.

5. Release 1.4 against release 1.3
==================================

5.1 Change and reason
---------------------

Release 1.3 (R14) drew 61.56 mW in the sustained workload, 36.63 mW of it
on the clock pins of the 16 SRAMs, because the kit's model of
``fakeram_256x64`` charges 1.345 pJ at every clock edge and every SRAM ran on
the ungated ``clk`` (runs/r16_power_recovery.rst, section 2). The RTL was
changed after freeze for that reason (commit 94784d9): each SRAM is clocked
through a clock gate opened by its registered chip enable, its 73 input
registers load through a gate of their own only before an access, and the
lane's read word and response entry load only after a read. The
specification (section 7.1) expected about 30 mW before the first closing
run. The sign-off's power check reads, in R18::

  F32 (no adder):  PASS  power  4 of 4 items passed
                   total : 26.71 mW on the run test=sustained, mode func, corner TT
                   annotated : 100 % (at least 95), of 269228 pins
  F31 (adder):     total : 56.64 mW on the run test=sustained, mode func, corner TT
                   drop/VDD : 1.3056 % (at most 2), 9.14 mV at
                              g_lane[2].u_bank.guest[0].u_sram.u_macro (66.14, 25.704)
                   drop/VSS : 1.2629 % (at most 2), 8.84 mV at
                              g_lane[0].u_bank.guest[0].u_sram.u_macro (66.14, 135.36)

5.2 Figures
-----------

The table sets R18 against R14, release 1.3. R14's figures are from its
record (runs/r14_seventh_trunk_attempt.rst) and F13's
``power/instances.tsv``; R18's from F31, F32, the clock report and
``make handoff`` above, the DRC draws of section 8 and the script lines
named below.

===================================== ======================== ======================== ============
Figure                                R14 (release 1.3)        R18 (release 1.4)        Limit
===================================== ======================== ======================== ============
power, block's own draw               61.56 mW (F13)           26.71 mW (F32)           40 mW
SRAM clock pins                       36.63 mW                 7.72 mW                  -
SRAM other pins                       0.07 mW                  0.06 mW                  -
SRAM input registers                  1.65 mW                  0.49 mW                  -
other sequential                      5.03 mW                  4.59 mW                  -
clock tree                            6.95 mW                  4.80 mW                  -
combinational                         8.94 mW                  6.75 mW                  -
leakage                               2.30 mW                  2.30 mW                  -
power in the drop analysis            61.56 mW                 56.64 mW (F31, adder     -
                                                               1.871 mW each SRAM)
static drop VDD, VSS                  1.28%, 1.34%             1.31%, 1.26% (F31)       2%
setup, worst of modes and corners     +7.0 ps                  +6.5 ps (F31)            0
hold, worst of modes and corners      +5.1 ps                  +4.7 ps (F31)            0
data slew at SS                       82.9 ps                  81.9 ps, none over       90 ps
insertion delay ``clk``, all sinks    269.3 to 322.6 ps        274.0 to 329.1 ps        350 ps
insertion delay, SRAM clock pins      289.5 to 319.8 ps        274.0 to 315.3 ps        350 ps
skew ``clk``                          53.2 ps                  55.1 ps                  -
insertion delay ``reg_clk``           92.1 to 111.7 ps         100.2 to 111.3 ps        350 ps
clock slew at SS (own report)         39.2 ps                  40.7 ps                  45 ps
clock slew at TT (sign-off)           26.4 ps                  26.6 ps                  45 ps
trunk segments off M6 and M7          0 (17,303.5 um)          0 (16,107.5 um)          0
routing, LVS                          clean                    clean (F31)              clean
DRC windows, judged markers           85 of 425, 0             at least 207 of 425 in   0
                                                               five draws, 0
final cells, SLVT share               78,894, 10.97%           77,692, 11.11%           35%
read-back, ports outside 5 ps         2 of 415 at SS           0 of 415 at SS, 0 of     0
                                                               381 at FF
bench, mutants, coverage              16 of 16, 27 of 30 and   16 of 16, 27 of 30 and   16, 26, 14,
                                      19 of 20, 99.7% and      19 of 20, 99.7% and      90%
                                      98.9%                    98.9% (F31)
scan chains, reset simulations        pass                     pass                     pass
===================================== ======================== ======================== ============

The power groups are those of ``scripts/power_groups.py`` on F32's
``power/instances.tsv`` (the instance power of F31 gives the same groups,
since the adder is not booked to instances). The drop is the sign-off's
static analysis with ideal supplies at the 15 VDD and 16 VSS feed points of
``power.sources``, on F31's power with the SRAM adder (specification,
section 7.1), so every SRAM counts at least 2.0 mW there. The insertion
delay and skew are the clock report's at SS on the final database and its
SPEF; ``clk``'s earliest sink is an SRAM clock pin. The cells and their
SLVT share are the floorplan check's on the final database (``PASS slvt
share: 8628 of 77692 cells, 11.11%, limit 35.0%``), which counts every
standard cell but taps, fillers and decaps, as for R14. T44's 77,670 in
section 3 came from a one-off count of the CORE masters alone, which leaves
out 22 cells of other types; on R18's database it gives 8,628 of 77,670.
The measured draw lies
about 3 mW below the specification's estimate of about 30 mW, mostly in
the clock tree (4.80 against 6.5 mW) and the combinational cells (6.75
against 8.94 mW), which the estimate kept unchanged.

The final database of R18 is shown below, without fill, cells coloured by
unit (``make route_picture`` on R18's build). It is also runs/route_layout.png.

.. image:: r18_route_layout.png

6. Worst paths
==============

``scripts/worst_paths.tcl`` on R18's final database and SPEF gives the five
worst setup paths at SS and hold paths at FF below (slack in ps, distance in
um between start and end).

===== ======== ============================ ============================ ====== =====================================================
Check Slack    Start                        End                          um     Endpoint
===== ======== ============================ ============================ ====== =====================================================
setup 6.5      u_merge                      g_lane[1].u_reader           132.5  ``head_data[13]``
setup 6.9      u_merge                      g_lane[1].u_reader           132.2  ``head_data[15]``
setup 7.0      u_merge                      g_lane[1].u_reader           132.1  ``head_data[16]``
setup 7.1      u_merge                      g_lane[1].u_reader           131.7  ``head_data[12]``
setup 7.1      u_merge                      g_lane[1].u_reader           129.9  ``head_data[17]``
hold  4.7      g_lane[2].u_bank             g_lane[2].u_bank             81.1   ``guest[2].u_sram.u_macro/wd_in[63]``
hold  6.8      g_lane[1].u_bank             g_lane[1].u_bank             51.0   ``guest[2].u_sram.u_macro/wd_in[61]``
hold  7.9      g_lane[3].u_bank             g_lane[3].u_bank             37.5   ``guest[0].u_sram.u_macro/we_in``
hold  8.1      g_lane[1].u_bank             g_lane[1].u_bank             63.0   ``guest[3].u_sram.u_macro/wd_in[63]``
hold  8.4      g_lane[1].u_bank             g_lane[1].u_bank             59.2   ``guest[3].u_sram.u_macro/wd_in[58]``
===== ======== ============================ ============================ ====== =====================================================

All five setup paths start at ``u_merge.out_count[1]`` (123.7, 81.4 um) and
end in lane 1's reader head word at the east edge, as in R17. All five hold
paths end on SRAM input pins, from their input registers; the worst,
lane 2 guest 2's ``wd_in[63]`` from ``sram_wdata[191]`` 81 um away, equals
the sign-off's worst hold in F31 (+4.7 ps at FF in both modes). The paths
that touch ``fakeram_256x64`` are estimates, since its timing views are
typical only (F31's note).

7. Hand-off read-back
=====================

``make handoff`` in R18 writes every view, checks it and reads the LEF and
the SS and FF models back as one instance in an empty top::

  handoff readback: group resets         setup   2 ports +1.79 to +1.91 ps      0 misses
  handoff readback: group register_data  setup  32 ports +4.38 to +4.52 ps      0 misses
  PASS timing func ss: 415 ports within 5 ps of the block in setup, 6 derates left to the model
  PASS timing func ff: 381 ports within 5 ps of the block in hold, 6 derates left to the model
  handoff_readback: every view read back within 5 ps

=========================== ================== ==================
Figure                      R14 (release 1.3)  R18 (release 1.4)
=========================== ================== ==================
SS setup, 415 ports         -10.77 to +5.59 ps +1.79 to +4.52 ps
``rst_n``, ``reg_rst_n``    -10.77, +5.59 ps   +1.79 to +1.91 ps
``reg_rdata``, 32 ports     -1.36 to +3.19 ps  +4.38 to +4.52 ps
FF hold, 381 ports          -1.38 to +0.11 ps  -1.32 to +0.11 ps
ports outside 5 ps          2                  0
=========================== ================== ==================

The fix is the model writer of commit e298ab5, which measures the arcs
under latency-free bounds at the clock's reference pin (integration notes,
section 7.1; runs/r16_power_recovery.rst, section 6).

8. DRC draws
============

F31's DRC ran the deck on its default draw of 85 of the die's 425 windows.
Four more draws on R18's build, ``signoff run signoff/replay_engine.toml
--only drc --seed N -D build=<R18's build>`` with N from 1 to 4, each in an
output folder of its own (two at a time beside F39, five cores each), gave
the results below.

======= ============ ========================= ===============
Draw    Windows      Judged markers            Stock markers
======= ============ ========================= ===============
default 85           0 (F31 PASS)              72,726
seed 1  85           0 (F35 PASS, 698 s)       72,524
seed 2  85           0 (F36 PASS, 714 s)       73,174
seed 3  85           0 (F37 PASS, 592 s)       71,940
seed 4  85           0 (F38 PASS, 596 s)       72,584
======= ============ ========================= ===============

``scripts/drc_windows.py`` on the five draws counts at least 207 distinct
windows of the die's 425 (48.7%). It places each window on the die's grid
of 25 by 17 windows; in seeds 1 to 3 the 85 windows map to 83 grid places
and in seed 4 to 84, so the count is low by up to seven and the true count
lies between 207 and 214. No draw found a
marker in a judged rule, so no marker was left to fix. The stock markers
lie in the 14 or 15 rules that stock blocks break too, which the sign-off
does not judge; their counts equal T44's draw for draw.

9. Release and record runs
==========================

F33 is ``signoff run signoff/replay_engine.toml --release -D build=<R18's
build>`` from a clone of commit 600d30d, and F34 ``--record`` on the same
build from a second clone, side by side on seven cores each (F33 took
1,467 s). F33 ran on the repository as R18 left it, with release 1.3's
figures in runs/signoff.csv::

  F33: FAIL  goals        5 of 6 items passed, 0 s
  F33:         fail bench_sustained_writes_per_1000_cycles: 129 (at least 2000) [open: ...]
  F33: FAIL  record       17 of 19 items passed, 0 s
  F33:         fail excepted_endpoints: 6853, recorded as 6773 (within 0.02) [open: ...]
  F33:         fail power_mw: 56.642, recorded as 61.562 (within 1.23) [open: ...]
  F33: SIGNOFF FAIL replay_engine (not signed off): 28 passed; failed: goals, record;
       not applicable: frozen, antenna, rebuilt, levels
  F34: FAIL  record       0 of 1 items passed, 0 s
  F34:         fail pending/*: nothing fails under the pending row replay_engine:record:*: remove the row
  F34:         note: 17 figures were written to runs/signoff.csv, not compared
  F34: SIGNOFF FAIL replay_engine (not signed off): 28 passed; failed: record; open: goals;
       not applicable: frozen, antenna, rebuilt, levels

A release allows nothing to be pending, so F33 fails on the
sustained-capture goal, as release 1.3's F14 did, and on the record of
release 1.3's figures, which R18's differ from (power 56.64 against
61.56 mW with the adder, 6,853 against 6,773 excepted endpoints). F34 wrote
R18's 17 figures to runs/signoff.csv (power_mw 56.6416, setup_slack_ns
0.006468, hold_slack_ns 0.004661, wire_length_um 617711, cell_area_um2
10880 among them) and asks for the record's pending row to be removed,
which the release records do. F39 is the release run again, from a third
clone of commit 600d30d with F34's runs/signoff.csv and the pending list
without the record's row, as the release records commit them::

  F39: PASS  lock         3 of 3 items passed, 0 s
  F39: FAIL  goals        5 of 6 items passed, 0 s
  F39:         fail bench_sustained_writes_per_1000_cycles: 129 (at least 2000) [open: ...]
  F39: PASS  record       19 of 19 items passed, 0 s
  F39: SIGNOFF FAIL replay_engine (not signed off): 29 passed; failed: goals;
       not applicable: frozen, antenna, rebuilt, levels

F39 took 1,884 s on five cores, beside the DRC draws. It fails on the
sustained-capture goal alone, as release 1.3's F14 did; every other check
passes, the lock and the record among them. This is the state of release
1.4: ``record`` now compares later runs with R18's figures, and the goal
stays in signoff/pending.

10. Misses, weaknesses and what was not run
===========================================

* The sustained-capture goal stays open (129 against 2,000 writes per
  1,000 cycles): one single-port SRAM per guest and lane cannot carry the
  capture and the compaction of one guest at 2 writes a cycle. The release
  runs fail on it, and it stays in signoff/pending.
* The block is not signed off: no run reports SIGNOFF PASS.
* The tree's repair step gave a database one mirrored instance apart from
  T44's in R18, as in T53 and T54, for a cause not found. In R18 the trunk
  stage's database came out equal to T44's all the same, but a run of the
  flow cannot be relied on to repeat another's database byte for byte from
  the tree's repair on; the mended trunk and the ECO's database of R18 also
  differ from T44's, with the same figures.
* The widening mend was seen to clear every leftover on T42's, T44's and
  R18's trunks, but not in the denser clusters of T40 (1 segment left) and
  R17 (the short and 4 segments left, T49). The gates apart make those
  clusters smaller; a cluster that the mend cannot clear is still possible.
* T50's marker between a trunk net and VDD was drawn by a mend round on
  T42's trunk. Neither T44's nor R18's trunk route and mend drew one, and
  no fix is in the flow (T46 and T51 failed); the trunk checker's count in
  the trunk route's summary would show it, but nothing stops the flow on it.
* The M6 pad rule was tried on one trunk only: R18's unmended trunk is
  T44's, byte for byte.
* The gates apart can move a gate by up to 24 um (lane 0 guest 2's input
  gate in T43, T44 and R18), where other gates and the SRAM halos leave no
  nearer point in its region.
* The sign-off's routing check draws its own tiles and the DRC deck 85 of
  425 windows per draw; the five DRC draws of R18 cover the windows counted
  in section 8, not the whole die.
* Review case G4 (an idle SRAM's read data no longer turns unknown in the
  model) stays a weakness: only the bench's data check catches a read taken
  one cycle early.
* The SRAM model is characterised at 0.7 V and 25 C only and used unscaled,
  and paths that touch it are timed on typical views only (F31's notes), so
  the SRAM power, the drop and those paths are estimates.
* The checks ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` were not
  applicable in F31 (nothing frozen or listed, no antenna rules in the kit,
  no hardened macro).
* T43 and T54 went no further than global route, T45 than the tree and T53
  than the tree's repair; T46 stopped in its first trunk mend; T47 to T52
  are mend rounds alone, without the later stages.
