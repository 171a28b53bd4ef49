..
   ============================================================================
   r14_seventh_trunk_attempt.rst : seventh trunk attempt
   ============================================================================

==================================================================
Runs T21 to T24 and R14: the seventh attempt at the trunk layers
==================================================================

1. Summary
==========

The seventh attempt at the clock report's trunk layers started from the
sixth attempt's flow (commit 93e7518) and closed what that flow left between
its route and sign-off: three M5 landings over the pin-access limit, one
corner-spacing marker between the trunk and a signal net, which sign-off's
routing check named, and a setup miss of 8.1 ps without the ECO. Each had
its cause read from the routed database, and each got a scripted step
(commit c0dc0c9):

* two of the three landings lay beside another trunk net's M6 wire, routed
  along the M6 track that the stack's plan had chosen (the third's cause
  was not found); a trunk mend routes the nets of such landings again
  alone, with the rest of the trunk held and known to the plan (T21: 0
  segments off M6 and M7);
* the marker came from the router's patches on a short signal wire beside
  a trunk via pad; a signal mend routes such a net again with
  the trunk held and the spot closed (T22: no marker between the trunk and
  another net);
* the ECO had never run with the trunk held: its dont-touch on every trunk
  cell stopped repair_design on a clock gate's enable net (RSZ-3006); with
  only the trunk's buffers dont-touch it took setup from -8.1 to +7.3 ps on
  T19's route (T23).

The trial gate was sign-off's own routing check, the slack check and the
clock report on a trial written as the final stage writes it (``make
trial_gate``). T24, the whole design from R13's global route through the
mended trunk, the signal route, the mends and the ECO, met every item of it:
0 trunk segments off M6 and M7, routing check PASS, slack PASS (+7.0 and
+5.1 ps), 607 trunk nets with R and C in the SPEF, no net unrouted.

The closing run R14, ``make signoff`` of a clean checkout of c0dc0c9, ran
untouched to its end in 164 minutes. Its clock report passes every item,
the trunk layers included (0 segments off M6 and M7, against 3,453 in
release 1.2), with insertion delay 322.6 ps, skew 53.2 ps and clock slew
39.2 ps at SS. Its sign-off run F13 reports SIGNOFF OPEN on the
sustained-capture goal alone, with routing, DRC, LVS, setup (+7.0 ps) and
hold (+5.1 ps) in both modes at SS, TT and FF passing. Commit c0dc0c9 is
release 1.3. The trunk-layer row leaves signoff/pending; the hand-off
read-back at SS stays in it, on 2 ports instead of 19.

2. The attempt
==============

2.1 Starting point and what the sixth attempt left
--------------------------------------------------

Commit ff21b6c brings back the flow of commit 93e7518 (the sixth attempt's
trunk stage, trunk route in corridors, and signal and ECO routes with the
trunk held as obstructions grown by the kit's end-of-line and corner rules;
runs/r13_sixth_trunk_attempt.rst, section 2), without commit 355e212, whose
narrowed M5 corridors made the trunk worse (T20). On that flow, R13 and T19
left three things between the route and sign-off (F12): three M5 landings
of 0.132 to 0.148 um against the clock report's 0.114 um pin-access limit,
one corner-spacing marker on M3 between the trunk and a signal net, which
sign-off's routing check names, and setup at -8.1 ps without the ECO. The
seventh attempt (commit c0dc0c9) adds three scripted steps and a trial gate
for those, and changes nothing before the trunk route.

2.2 The three M5 landings: trunk mend
-------------------------------------

Cause. The plan puts each stack's M5-M6 via on the M6 track nearest its
M4-M5 via, or one within 80 nm, and reserves the stack's shapes against
other stacks only; M6 is open to every trunk net. In R13's routed trunk, for
two of the three landings another trunk net's M6 wire lies along the track
nearest the M4-M5 via: ``clknet_tree_1000`` on y = 102.928 um from x =
172.752 to 178.896 um, over the stack of ``clknet_tree_967`` at (178.668,
102.924) um, and ``clknet_tree_484`` on y = 65.936 um from x = 180.492 to
192.656 um, over the stack of ``clknet_tree_492`` at (181.596, 65.916) um.
The router put those M5-M6 vias two M6 tracks farther and drew landings of
0.124 and 0.108 um (0.148 and 0.132 um with their ends) inside the
corridors' margin. For the third, ``clknet_tree_480`` at (180.492, 65.100)
um, the nearest M6 tracks are free in the routed trunk, and why the router
went two tracks down (to y = 64.976 um) was not found.

Fix (``flow/trunk_mend.tcl``, rounds in ``flow/route.mk``). After the trunk
route, each round, in a session of its own, finds every trunk net with a
segment below M6 that is not a stack landing within the clock report's
limits (the clock report's own rule: no longer than the layer's limit, and
within the sum of the lower layers' limits of a pin). Those nets lose their
wires; the rest of the trunk is held as in the signal route
(``hold_trunk``), and its routed shapes on M2 to M7 are added to the plan's
obstacles, so that no stack is planned under another trunk net's wire. The
pins of those nets are planned again as in the trunk route, M2 to M5 are
closed but for their corridors, and the router routes those nets alone.
Rounds repeat, at most three, until one finds nothing; the database before
the first round is kept as ``8_2_trunk_unmended.odb``.

2.3 The M3 corner marker: signal mend
-------------------------------------

Cause. In T19 the marker's box (18.018 to 18.036 um, 149.945 to 149.952 um
on M3) lies between the top of the trunk's M3 via pad on
``clknet_tree_1210`` (x = 18.036 to 18.054 um, top at 149.945 um) and six
patches that the router wrote on the signal net
``u_regs.g_counter[3].u_gate.gate_open`` below its own M2-M3 via at
(18.009, 150.003) um, the lowest reaching 149.952 um (written as RECT in the
DEF's routing, from 150.003 - 0.051 um). The patches stand 18 nm beside the
trunk pad's edge and 7 nm past its end, closer than the corner spacing of
M3. The hold had put the end zone of that pad there (2 nm across, 20 nm
beyond the end), and the net's wire segments keep their distance from it,
but the patches came within 16 nm of the zone, closer than the minimum
spacing that the router keeps between its wires and an obstruction. Why the
router put patches there was not found beyond that: they are patches of a
short M3 wire (0.072 um between its two M2-M3 vias), not wire segments.

Fix (``flow/signal_mend.tcl``, rounds in ``flow/route.mk``), after the
signal route and again after the ECO, each step in a session of its own: the
router's checker over the die with the trunk attached, as a later stage
reads it; every marker between a trunk net and another net names a signal
net, which loses its wire and is routed again with the trunk held as in the
signal route and the marker's box, grown by its layer's largest
end-of-line or corner reach (31 nm on M3), closed on its layer. The router
of such a route can stop with DRT-1231 on an untouched pin (the closing
notes' ECO trap); as in the ECO, each attempt routes in a session of its
own and the signal nets of each cell that it names lose their wires before
the next. Two rounds at most; the last check's count stands in
``reports/<stage>_signal_mend.rpt``.

2.4 The ECO's protection of the trunk
-------------------------------------

``protect_trunk`` set every cell with a pin on a trunk net dont-touch
around the ECO's repairs. On T19's route repair_design then stopped with
RSZ-3006 as it buffered the enable net of a clock gate on the trunk
(``u_packet.g_place[18].u_gate.gate_open``), and the ECO gave way with
setup at -8.1 ps (T23's first run). Around the repairs of ``flow/eco.tcl``
only the trunk's buffers (cells whose every signal pin is on a trunk net)
are now dont-touch; the other trunk cells, clock gates and any flop on a
trunk net, keep their masters on record and get them back if a repair
resized them, and the ECO's own guards still give way if a new or moved
cell sits on a trunk net. The threshold swaps (``flow/eco_swap.tcl``) keep
every trunk cell dont-touch, since a swapped cell's nets lose their wires.

2.5 Trial gate
--------------

``make trial_gate`` (``flow/trial.mk``) on a build folder writes the
folder's ECO route as the final stage writes it (``flow/final.tcl``), then
runs, each part even when an earlier one fails: the clock report on it with
its SPEF, sign-off's own routing check and slack check on that folder
(``signoff run signoff/replay_engine.toml -D build=<folder> --only routing``
and ``--only slack``, each with its own ``--out``; the configuration's
files name ``$build``, which is ``build`` unless set), and the trial check
(the router's checker as a figure, unrouted nets, and the trunk nets that an
extraction carries with resistance and capacitance). The gate's lines are
gathered in ``trial_gate/gate.txt``.

3. Runs
=======

Every trial ran the committed code of commit c0dc0c9 (T21 and T22 the same
scripts before they were committed); T23's gate ran commit 0087a92's trial
target, which differs only in how it calls the clock report. T21 to T23
start from databases of the sixth attempt's clean-checkout run R13 (fresh
clone of 2b83b5e, whose stages up to the trunk route are those of c0dc0c9);
R14 is the closing run, a fresh clone of c0dc0c9, and T24 a fresh clone of
c0dc0c9 that takes R13's stages up to the trunk route and T21's mended
trunk. T21 and T22 ran the mend scripts one step at a time by ``make
run_script`` with make's environment, as the recipes of ``flow/route.mk``
run them in rounds; T23 and T24 ran make targets (``make
<folder>/route/9_1_eco.odb`` and ``make trial_gate``). Thread counts are
given with each run.

3.1 T21: the trunk mend on R13's trunk route
--------------------------------------------

``flow/trunk_mend.tcl`` on R13's ``8_2_trunk.odb``, four threads. It found
exactly the clock report's three::

  trunk mend: clknet_tree_967 on M5, 0.148 um, 0.024 um from a pin, at (178.656 102.788)
  trunk mend: clknet_tree_492 on M5, 0.132 um, 0.000 um from a pin, at (181.584 65.796)
  trunk mend: clknet_tree_480 on M5, 0.148 um, 0.000 um from a pin, at (180.480 64.964)
  trunk held (obstruct): 604 nets, 61993 shapes, wires detached
  trunk mend: 798452 guides of other nets kept aside, 118 guides left for the route
  trunk mend: 3 nets, 11 stacks planned, 0 of them away from the access point, 0 pins left open
  trunk released (obstruct): 604 nets, wiring unchanged
  trunk mend: 3 nets routed again, 0 segments still off M6/M7

The router's route of the three nets took 1 min 29 s and kept one marker
of its own count against an obstruction of the corridors (M4, at (192.10,
68.88) um on ``clknet_tree_480``), which the check without obstructions
does not find. A second round found nothing to mend. The trunk check
(``TRUNK_STEP=check``, the router's checker without obstructions) found the
6 markers of R13 on the same two nets and no other: one minimum-width
marker on M3 of ``clknet_tree_734`` and five on the M6 notch of
``clknet_tree_1086``. The clock report on the mended trunk route, without
parasitics::

  PASS trunk layers: 607 of 607 trunk nets routed, 17303.5 um of wire, 0 segments off M6/M7, 8746 pin access segments

(its "routed clock nets" item fails there because the leaf nets are not
routed before the signal route, as expected on that database).

An earlier start of T21 was stopped by hand after a minute to add the count
of guides left for the route; it had not reached the router.

3.2 T22: the signal mend on T19's route
---------------------------------------

``flow/signal_mend.tcl`` on T19's detailed route (R13's trunk, T18's hold),
seven threads for the routes and six or seven for the checks. The check
(1 min 33 s) read 448 checker markers, one between the trunk and another
net, T19's marker::

  signal mend: 448 checker markers, 1 between the trunk and another net
    {u_regs.g_counter\[3\].u_gate.gate_open} M3 18.0180 149.9450 18.0360 149.9520

The first route of that net stopped with DRT-1231 on an untouched pin
(``g_lane[3].u_fifo.entry[6].word_q[25]$_DFF_P_/SE``, far from the marker),
as the closing notes describe for an ECO's route; the step then routed the
net again in attempts of a session each, and the second attempt, with that
flop's signal nets unrouted too, reached no violation in four passes (47,
7, 10, 0)::

  signal mend: attempt 1 stopped on DRT-1231, nets of g_lane\[3\].u_fifo.entry\[6\].word_q\[25\]$_DFF_P_ routed again next
  signal mend: u_regs.g_counter\[3\].u_gate.gate_open routed again, M3 closed over 17.987 149.914 18.067 149.983
  signal mend: 6 nets routed again, 0 router violations, 0 nets unrouted

The route step took 19 minutes in all. The check after it (1 min 30 s)::

  signal mend: 449 checker markers, 0 between the trunk and another net

3.3 T23: the ECO and the mends on T19's route, and its gate
------------------------------------------------------------

T19's detailed route as ``9_route.odb`` of a trial folder, and
``make <folder>/route/9_1_eco.odb`` (the ECO, then the signal mend) on four
threads. The first run stopped in the ECO's repair::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_packet.g_place\[18\].u_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_packet.g_place\[18\].u_gate.gate_open
  eco: FAIL, the repair stopped: RSZ-3006, routed database passed through unchanged

After the change of section 2.4 it ran to its end (48 minutes)::

  trunk protected (drivers): 607 nets, 423 cells dont-touch, 0 masters given back
  eco: 0 slew misses and 6.1 ps setup before the route
  trunk released (drivers): 607 nets, 423 cells dont-touch, 0 masters given back
  eco: 101 new or resized instances
  eco: 1436 nets changed, 1367 wires removed
  eco: detailed route attempt 1 stopped on DRT-1231, nets of g_lane\[3\].u_fifo.entry\[6\].word_q\[25\]$_DFF_P_ unrouted
  eco: detailed route ended in attempt 2
  signal mend: 456 checker markers, 0 between the trunk and another net

The ECO's route reached no violation in 14 passes, with the trunk held and
released unchanged. Its timing summary went from setup -8.1 ps (TNS -9.3
ps, 12 slew misses) to +7.3 ps (TNS 0, no slew miss) with hold +5.4 ps,
without threshold swaps ("not needed"), and 81,517 instances. The signal
mend after it found no marker between the trunk and another net.

``make trial_gate`` on that folder (commit 0087a92, four threads)::

  PASS latency clk: 10684 sinks, 16 SRAMs, max 322.6 ps at g_lane[3].u_reader.head_data[36]$_DFFE_PP_/CLK, limit 350 ps, 0 over
  PASS clock slew: 607 trunk and 1031 leaf nets, max 39.4 ps at clkbuf_tree_939/A, limit 45 ps, 0 pins over
  PASS routed clock nets: 1638 of 1638 clock nets have wires
  FAIL trunk layers: 607 of 607 trunk nets routed, 17303.3 um of wire, 3 segments off M6/M7, 8743 pin access segments
  PASS  routing      6 of 6 items passed, 331 s
  PASS  slack        42 of 42 items passed, 269 s
  figures: period_ns=1.176 setup_slack_ns=0.007304 hold_slack_ns=0.005361
  checker_markers          456
  trunk_nets               607
  trunk_nets_with_rc_in_spef 607
  unrouted_nets            0

So on the whole design, through the signal route and then the ECO, the
signal mend leaves nothing that sign-off's routing check names, and the
ECO meets setup and hold in sign-off's slack check. T23 carries R13's
unmended trunk, so its trunk-layer item fails on the three landings that
T21 mends; T24 joins the two.

T23's first gate called the clock report through a sub-make, which gets no
``-o`` from make's command line and began to remake the trial folder's
earlier stages, linked to R13's folder: it rebuilt R13's floorplan,
placement and clock-tree databases (at four threads) before it was stopped
by hand.
R13's record had been written from them before; its route folder, from
which T21 to T23 start, was not touched, and T24 had copied R13's folder
before. Commit 0087a92 calls the clock report directly.

3.4 T24: the whole design through the ECO, and the trial gate
-------------------------------------------------------------

A fresh clone of commit c0dc0c9 with R13's databases up to the trunk route
and T21's mended trunk route copied into its build folder, and
``make trial_gate NUM_THREADS=7 -o build/route/8_2_trunk.odb``, untouched,
5,067 s, while R14 and at times T23 shared the machine. (Before the gate
stage began, the copied databases' dates were set in the order of their
stages, so that the sub-make of c0dc0c9's gate would not remake them; their
contents were not touched.) So T24 is the flow of c0dc0c9 from the signal
route on, on R13's placement, tree and global route and on the mended trunk
of T21 (0 segments off M6 and M7).

Signal route (with T18's hold, the end zones of commit 93e7518): no
violation of the router's count in 28 passes (33,314 to 0), no net open.
The signal mend then::

  signal mend: 441 checker markers, 1 between the trunk and another net
  signal mend: u_regs.g_counter\[3\].u_gate.gate_open routed again, M3 closed over 17.987 149.914 18.067 149.983
  signal mend: 1 nets routed again, 0 router violations, 0 nets unrouted
  signal mend: 440 checker markers, 0 between the trunk and another net

The same net and spot as in T18, T19 and T22; routed again, it no longer
meets the trunk. The ECO: setup -8.1 ps (TNS -9.3 ps, 10 slew misses)
before, +7.0 ps (TNS 0, no slew miss) and hold +5.1 ps after, 100 new or
resized instances, 1,417 nets routed again in one attempt (10 passes, 4,895
to 0), no threshold swap needed, 81,516 instances; the trunk held and
released unchanged, and no trunk cell's master changed. The signal mend
after it::

  signal mend: 441 checker markers, 0 between the trunk and another net

The trial gate (``build/trial_gate/gate.txt``)::

  PASS latency clk: 10684 sinks, 16 SRAMs, max 322.6 ps at g_lane[3].u_reader.head_data[36]$_DFFE_PP_/CLK, limit 350 ps, 0 over
  PASS latency reg_clk: 33 sinks, 0 SRAMs, max 111.7 ps at u_port.wdata_pin[0]$_DFFE_PN_/CLK, limit 350 ps, 0 over
  PASS clock slew: 607 trunk and 1031 leaf nets, max 39.2 ps at clkbuf_tree_935/A, limit 45 ps, 0 pins over
  PASS routed clock nets: 1638 of 1638 clock nets have wires
  PASS trunk layers: 607 of 607 trunk nets routed, 17303.5 um of wire, 0 segments off M6/M7, 8746 pin access segments
  PASS  routing      6 of 6 items passed, 286 s
  PASS  slack        42 of 42 items passed, 233 s
  figures: period_ns=1.176 setup_slack_ns=0.007023 hold_slack_ns=0.00512
  checker_markers          441
  trunk_nets               607
  trunk_nets_with_rc_in_spef 607
  unrouted_nets            0
  trial_gate: every part passed

Sign-off's routing check lists no violation (``rules: 0 violations``, an
empty ``routing/violations.txt``, 0 of 80,187 signal nets open, 0 shorts).
So it names none of the trunk's own 6 markers that the bare checker still
reports on the routed trunk (trial check classes ``trunk-trunk``: five on
the M6 notch of ``clknet_tree_1086``, end-of-line keep-out, end-of-line
spacing and spacing, and the minimum-width marker on M3 of
``clknet_tree_734``); they were left as they are.

3.5 R14: the closing run
------------------------

R14 is ``make signoff NUM_THREADS=8`` in a fresh clone of commit c0dc0c9
with an empty build folder, untouched to its end: 9,852 s (164 minutes),
started at 00:54 UTC, while T23, T24 and a CI run shared the
machine at times. Up to the trunk route its databases equal R13's in size
(placement, clock tree and trunk stage), and its synthesis netlist equals
R13's byte for byte. Its trunk route and mend repeat T21's::

  trunk mend: 3 nets, 11 stacks planned, 0 of them away from the access point, 0 pins left open
  trunk mend: 3 nets routed again, 0 segments still off M6/M7
  trunk mend: every trunk segment below M6/M7 is a pin's stack landing

and its signal route, signal mends and ECO repeat T24's figures (441
markers with one trunk-to-signal marker on ``gate_open``, routed again to
440 and 0; ECO from -8.1 to +7.0 ps, 100 instances, 1,417 nets, one
attempt; 441 markers and 0 trunk-to-signal after it). Its final DEF and
final netlist are equal byte for byte to T24's. The project's own scripts::

  PASS scan_flush
  PASS reset_sim
  PASS reset_sim_netlist
  PASS clock_report
  PASS check_floorplan
  FAIL handoff, log build/signoff/logs/handoff.log

The clock report on the final database with its SPEF::

  PASS latency clk: 10684 sinks, 16 SRAMs, max 322.6 ps at g_lane[3].u_reader.head_data[36]$_DFFE_PP_/CLK, limit 350 ps, 0 over
  INFO skew clk: 53.2 ps, from 269.3 ps at g_lane[3].u_bank.sram_wdata[195]$_DFF_P_/CLK to 322.6 ps
  PASS latency reg_clk: 33 sinks, 0 SRAMs, max 111.7 ps at u_port.wdata_pin[0]$_DFFE_PN_/CLK, limit 350 ps, 0 over
  INFO skew reg_clk: 19.6 ps, from 92.1 ps at u_port.addr_pin[4]$_DFFE_PN_/CLK to 111.7 ps
  PASS clock slew: 607 trunk and 1031 leaf nets, max 39.2 ps at clkbuf_tree_935/A, limit 45 ps, 0 pins over
  PASS routed clock nets: 1638 of 1638 clock nets have wires
  PASS trunk layers: 607 of 607 trunk nets routed, 17303.5 um of wire, 0 segments off M6/M7, 8746 pin access segments
  INFO leaf layers: 1031 leaf nets, 24929.5 um of wire, 37 segments (108.7 um) off M2/M3/M4/M5

The hand-off fails on its read-back at SS, now on 2 of 415 ports (release
1.2: 19)::

  handoff readback: group register_data  setup  32 ports -1.36 to +3.19 ps      0 misses
  handoff readback: group resets         setup   2 ports -10.77 to +5.59 ps     2 misses
  FAIL timing func ss: 2 ports outside 5 ps or without a path on one side
  PASS timing func ff: 381 ports within 5 ps of the block in hold, 6 derates left to the model

(``rst_n`` -10.77 ps and ``reg_rst_n`` +5.59 ps; the 18 bits of
``reg_rdata`` that release 1.2 had outside now lie within). Every view is
written and checked, and the hand-off's copy of the clock report reads
"every check passed".

3.6 F13 to F15: sign-off runs on R14's build
--------------------------------------------

F13 is the sign-off run inside R14 (``signoff run
signoff/replay_engine.toml --out build/signoff/full``)::

  SIGNOFF OPEN replay_engine (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels

The one open item is the sustained-capture goal (129 against 2,000
writes per 1,000 cycles), as in releases 1.0 to 1.2. The lock check was not
applicable there only because the fresh clone lay where there is no locked
copy beside it; F14 and F15, run from the project's own checkout on R14's
build (``-D build=<R14's build folder>``), compare it. Setup +7.0 ps (func,
SS, lane 3 FIFO ``read_index[0]`` to bank ``sram_wdata[190]``) and hold +5.1
ps (func, FF, lane 1 bank ``sram_wdata[126]`` to guest 1's SRAM
``wd_in[62]``) are met in both modes at SS, TT and FF with the derates; no
data pin is over the 90 ps slew limit at any corner (worst 82.9 ps at SS);
routing (6 of 6, 0 violations, 0 of 80,187 signal nets open), DRC (258
rules on 85 of 425 windows, 0 markers in the judged rules) and LVS (7 of
7) pass; both rails drop under 2% (VDD 1.28%, VSS 1.34%); power is 61.56 mW
on the sustained workload at TT; clock slew 26.4 ps at TT and port skew
20.1 ps at SS (``clocks``); 27 of 30 mutants and 19 of 20 in control are
caught, and coverage reads 99.7% of lines and 98.9% of branches.

F14 is ``signoff run signoff/replay_engine.toml --release`` and F15
``--record``, each with its own ``--out``, side by side::

  F14: SIGNOFF FAIL replay_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
  F14: FAIL  goals        5 of 6 items passed, 0 s
  F14:         fail bench_sustained_writes_per_1000_cycles: 129 (at least 2000) [open: ...]
  F14: PASS  lock         2 of 2 items passed, 0 s
  F15: N/A   record       17 figures were written to runs/signoff.csv, not compared
  F15: SIGNOFF OPEN replay_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

F14 took about 17 minutes beside F15. It fails on the sustained-capture goal
alone, because a release allows nothing to be pending, as release 1.2's F11
did; every other check passes, the lock check included. F15 wrote the
figures of R14's build to runs/signoff.csv (wire length 626,207 um, setup
+7.0 ps and hold +5.1 ps among them, in place of R11's).

4. Gate
=======

The plan's trial gate against the trials that ran the whole design through
the signal route and the ECO:

================================================ ============ ===========
Gate item                                        T23          T24
================================================ ============ ===========
trunk                                            R13's        T21's (mended)
unrouted nets 0                                  0            0
trunk segments off M6 and M7 0                   3            0
sign-off's routing check PASS                    PASS         PASS
trunk nets in the SPEF with R and C, 607         607          607
sign-off's slack check (setup, hold at SS, FF)   PASS, +7.3,  PASS, +7.0,
                                                 +5.4 ps      +5.1 ps
checker markers (figure, not a gate)             456          441
================================================ ============ ===========

T24 met every item of the gate at 02:48 UTC. The closing run R14 had been
started at 00:54 UTC, from a fresh clone of the same commit, before the gate
was read (section 3.5), so as to end within the session; it reached its
ECO after 02:48 and ended at 03:38 UTC. Its verdict counts only because T24
met the gate, and it is the only closing run of the attempt.

5. Before and after
===================

Release 1.2 (R11, final database, and its sign-off run F10), the sixth
attempt's run R13 (its detailed route, before any ECO, with the trial
check's extraction) and release 1.3 (R14 and F13). R14's checker count is
T24's trial check on T24's final database, whose DEF equals R14's.

=============================== ================ ================= ==================
Figure                          R11 (1.2)        R13, detailed     R14 (1.3)
                                                 route
=============================== ================ ================= ==================
trunk segments off M6 and M7    3,453 (1,257 um) 3                 0
trunk pin-access segments       3,630            8,743             8,746
trunk wire                      17,303 um        17,303 um         17,303.5 um
sign-off routing items          6 of 6, 0        -                 6 of 6, 0
                                violations                         violations
                                                 (T19 made final:
                                                 1 marker, F12)
router checker markers (figure) 342 (K1)         472               441 (T24)
``clk`` insertion delay, skew   321.7, 53.0 ps   322.6, 53.8 ps    322.6, 53.2 ps
(own report, SS)
clock slew, own report at SS    42.8 ps          40.0 ps           39.2 ps
clock slew, sign-off at TT      29.9 ps          -                 26.4 ps
setup at SS, hold at FF         +6.4, +4.3 ps    +0.6, +3.2 ps     +7.0, +5.1 ps
                                (sign-off)       (own script,      (sign-off)
                                                 before ECO)
DRC and LVS                     pass             -                 pass
IR drop, VDD and VSS            1.27%, 1.34%     -                 1.28%, 1.34%
power, sustained workload       61.6 mW          -                 61.56 mW
instances, final database       81,563           81,448 (global    81,516
                                                 route)
placed cells, SLVT share        78,941, 10.86%   -                 78,894, 10.97%
hand-off read-back at SS        19 of 415 ports  -                 2 of 415 ports
                                outside 5 ps                       outside 5 ps
=============================== ================ ================= ==================

6. Worst paths
==============

``scripts/worst_paths.tcl`` on R14's final database with its SPEF, one
corner a session. Setup at SS in the func mode::

  #    slack_ps  start_unit          end_unit               um  endpoint
  1         7.0  g_lane[3].u_fifo    g_lane[3].u_bank    118.6  g_lane[3].u_bank.sram_wdata[190]$_DFF_P_/D
  2         7.7  u_merge             g_lane[1].u_reader  127.0  g_lane[1].u_reader.head_data[8]$_DFFE_PP_/D
  3         8.9  u_merge             g_lane[1].u_reader  127.6  g_lane[1].u_reader.head_data[10]$_DFFE_PP_/D
  4         9.0  u_merge             g_lane[2].u_reader   24.2  g_lane[2].u_reader.next_valid$_SDFF_PP0_/D
  5         9.4  g_lane[1].u_reader  u_ring              139.1  u_ring.head_ptr[106]$_SDFFE_PN0P_/D

Hold at FF::

  #    slack_ps  start_unit          end_unit               um  endpoint
  1         5.1  g_lane[1].u_bank    g_lane[1].u_bank     40.3  g_lane[1].u_bank.guest[1].u_sram.u_macro/wd_in[62]
  2         6.3  g_lane[0].u_bank    g_lane[0].u_bank     71.1  g_lane[0].u_bank.guest[2].u_sram.u_macro/wd_in[12]
  3         6.6  g_lane[0].u_bank    g_lane[0].u_bank    104.8  g_lane[0].u_bank.guest[3].u_sram.u_macro/wd_in[27]
  4         6.9  g_lane[0].u_bank    g_lane[0].u_bank     99.9  g_lane[0].u_bank.guest[3].u_sram.u_macro/wd_in[21]
  5         7.3  g_lane[0].u_bank    g_lane[0].u_bank    112.6  g_lane[0].u_bank.guest[3].u_sram.u_macro/wd_in[34]

The script and sign-off agree on the worst of each (+7.0 and +5.1 ps). Lane
3's FIFO-to-bank path still leads setup, from the FIFO's read index in the
west strip (54.2, 47.7) to the bank's write-data register (127.7, 2.6); the
ECO's repair met it without threshold swaps, so the placement regions of
the closure record (runs/r09_closure.rst, section 6.5) were not needed and
were not tried. Hold is led by the banks' write-data registers into their
SRAMs, as in every release.

7. Layout picture
=================

runs/route_layout.png is now R14's final database (``scripts/unit_picture.py``
as ``make route_picture`` runs it, on R14's ``build/final/replay_engine.odb``),
cells coloured by unit, SRAMs labelled, and the top of the clock tree drawn
from its M6 and M7 wires. R11's picture is no longer in the tree (it is in
release 1.2's commit); runs/r13_route_layout.png stays R13's.

8. What stays open, and what was not run
========================================

* The sustained-capture goal stays open (129 against 2,000), as the
  architecture fixes one single-port SRAM per guest and lane; it is the
  one open item of F13 and makes the release run F14 fail, as in releases
  1.0 to 1.2.
* The hand-off read-back at SS stays open on 2 ports (``rst_n`` -10.77 ps,
  ``reg_rst_n`` +5.59 ps), bounds that ignore clock latency as before.
* The trunk's own 6 markers of the bare checker (M6 notch on
  ``clknet_tree_1086``, M3 minimum width on ``clknet_tree_734``) stay in
  the routed trunk; sign-off's routing check does not name them (T24,
  section 3.4; F13: 0 violations). They were not fixed.
* The signal mend mends the one net that the signal route leaves beside the
  trunk; it does not change the cause, the router's patches on a short
  wire, which do not keep the hold's end zones, and why the router placed
  them so was not found. The same net and spot came back in T18, T19, T22, T24 and R14,
  and each time a second route of that net alone cleared it.
* The trunk mend cures the three landings by routing their nets again with
  the rest of the trunk known to the plan; the trunk route itself still lets
  a trunk net's M6 wire run over another net's planned M5-M6 via, and the
  cause of the third landing (``clknet_tree_480``) was not found. The
  message of commit c0dc0c9 gives the M6 wire as the cause of all three;
  section 2.2 corrects it.
* The bare checker's count on the whole design (441) stays above R9's 342
  and is kept as a figure only; its excess over R9 was not explained, and
  sign-off's routing check names none of it.
* DRC ran on 85 of the die's 425 windows, as the sign-off command draws
  them by default, as in releases 1.0 to 1.2; other draws (``--seed``) were
  not run.
* R14 was started before T24 had met the trial gate (section 4), so that it
  could end within the session; it is the only closing run of the attempt,
  and it counts because T24, the same flow from R13's global route, met
  the gate first.
* T21 to T23 start from R13's databases, which a fresh clone of 2b83b5e
  made; T23's first gate rebuilt R13's earlier databases in place before it
  was stopped (section 3.3). T24's input dates were set by hand, not its
  contents (section 3.4).

9. Main after the release
=========================

Commits after c0dc0c9 change the records, two comments of the mend scripts
(aab0d08), the trial gate's call of the clock report (0087a92), and, in
17d4bd9, code that the attempt had written twice, as the duplicates listing
showed: the guides set aside and restored around the trunk route and the
trunk mend (``set_aside_guides``, ``restore_guides``), the held detailed
route of the signal route and the ECO route (``held_detailed_route``), and
the plan's count, which ``plan_nets`` now prints (with the net count on the
trunk route's line too). To see that main still builds release 1.3's
design, a fresh clone of 17d4bd9 ran, on the databases of T24's folder:

* the trunk route (eight threads) on R13's ``8_1_access.odb``: its
  ``8_2_trunk.odb`` is equal byte for byte to R13's (commit 2b83b5e, eight
  threads). R14's, from the same input and thread count, differs from both
  in 3,633 bytes at one place of the file, so the database file itself is
  not always repeated exactly; its figures are (section 3.5);
* two rounds of the trunk mend (eight threads) on that database: the same
  three nets, 11 stacks, 0 segments left, and a database equal byte for
  byte to T21's (commit c0dc0c9, four threads);
* the signal route (``flow/detail_route.tcl`` with ``held_detailed_route``,
  seven threads) on T24's mended trunk: 28 passes to no violation, and a
  ``9_route.odb`` equal byte for byte to T24's before its signal mend
  (``9_route_unmended.odb``, commit c0dc0c9, seven threads).

These are run V1. The ECO route (``flow/eco_route.tcl``) with
``held_detailed_route`` was not run again.

A review of the whole change then found three more places where the attempt
had written again what the project had: the signal mend parsed the
checker's report as ``flow/trial_markers.tcl`` already did, the trunk mend
expanded the held trunk's vias as ``trunk_hold_boxes`` already did, and the
trunk route walked the nets twice to count those whose guides it set
aside. Commit 72b2428 makes the signal mend and ``marker_classes`` use one
parser (``read_markers``, which refuses a marker read in part as before:
``make trial_markers_fault`` printed "refused: read 1 of 2 markers whole"),
the trunk mend use ``trunk_hold_boxes``, and ``set_aside_guides`` count its
nets. Run V2, fresh clones of 72b2428 and e1832cf:

* the trunk route (eight threads) on R13's ``8_1_access.odb``: equal byte
  for byte to R13's database again;
* the trunk mend of 72b2428 stopped at once: its new loop named a variable
  ``layer``, which is an array of ``flow/trunk_stacks.tcl``
  (``can't set "layer": variable is array``). Commit e1832cf renames it;
  its two mend rounds (eight threads) gave the same three nets and 11 stacks
  and a database equal byte for byte to T21's;
* the signal mend's check (four threads) on T19's route: 448 markers, 1
  between the trunk and another net, the same line as T22's; on T24's final
  database: 441 markers, 0 between the trunk and another net.

CI passed on a fresh clone of 72b2428 with an empty HOME, 14 steps in 826
s (it runs none of these scripts).
