..
   ============================================================================
   r08_clean_signoff.rst : clean-checkout sign-off runs, ECO route, grid, tree
   ============================================================================

==========================================================================
Runs R5 to R7: make signoff from clean checkouts, ECO, grid and tree fixes
==========================================================================

1. Summary
==========

Run R5 is ``make signoff`` on eight threads in a clean clone of commit
fccfcfb, left untouched from synthesis to the end of the sign-off run. It
took 105 minutes and gave the same design and figures as R4 and F2. Its
slew ECO gave way again, which showed that a second detailed route in the
same session keeps the first one's markers. The ECO now routes each attempt
in a session of its own and times the new nets from a placement estimate
(trials E4 and E5). A trial on F2's routed database (G1) traced most of the
VDD drop to the M8 and M9 mesh, and M8 pairs are now twice as dense. A trial
of the clock stage on R4's placement (C5) removed the long last-level joins
of the tree builder. Run R6 is the clean checkout with the ECO and grid
changes, and R7 adds the clock-tree change.

R7 ran to its end in 169 minutes on a shared machine. Its sign-off run F4
passed 25 checks, with setup +13.5 ps, hold +2.4 ps, the VDD drop at 1.27%
and VSS at 1.34%. It failed on one M4 spacing marker in the routing check
and on the IR check's pending row for the VDD drop, which no longer fails;
data slew (116 pins at SS) and the sustained-capture goal stay open. R7's
ECO mended every slew miss but lost setup in its route and gave way. Run R6
stopped in its ECO on a router error that commit e878285 avoids, and trial
E6 ran that commit's ECO on R6's routed database.

2. Run R5: make signoff from a clean checkout
==============================================

R5 was started in a fresh clone of commit fccfcfb with an empty build
folder (``make signoff NUM_THREADS=8``) and ran to its end without any
change to the checkout. The stage times below are taken from the dates of
each stage's products.

============================== ============ ================================
Stage                          Minutes      Product
============================== ============ ================================
Synthesis, floorplan, grid     3            ``3_pdn.odb``
Scan and placement             12.5         ``6_place.odb``
Clock stage                    3.5          ``7_cts.odb``
Global route and repair        15.5         ``8_global_route.odb``
Detailed route                 23.5         ``9_route.odb``
Slew ECO (gave way)            25           ``9_1_eco.odb``
Final views and GDS            3.5          ``replay_engine.gds``
Own scripts                    4            ``build/signoff/logs``
Sign-off run                   14.5         ``build/signoff/full``
Whole run                      105          exit status 2
============================== ============ ================================

The target ended with these lines::

  PASS scan_flush
  PASS reset_sim
  PASS reset_sim_netlist
  FAIL clock_report, log build/signoff/logs/clock_report.log
  PASS check_floorplan
  PASS signoff run, report build/signoff/full
  SIGNOFF OPEN replay_engine (not signed off): 26 passed; open: ir, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels
  signoff: failed: clock_report

The routed database gave the same extraction as R4 (80 slew misses, setup
+9.1 ps, hold +5.4 ps, 79,703 instances), and the sign-off's figures equal
F2's: data slew 80 pins at SS (worst 157.5 ps), VDD drop 2.425%, power
61.4 mW, sustained capture 129. The record check passed, since every figure
lay within 2% of runs/signoff.csv. The own clock report failed as on R4
(9 clock pins over 45 ps, worst 96.9 ps at clkbuf_tree_963/A, and 484 trunk
segments off M6 and M7).

3. Slew ECO: one session an attempt
===================================

In R5 the router stopped in the first pass of the ECO route::

  [ERROR DRT-1231] Pin g_lane\[3\].u_fifo.entry\[6\].word_q\[25\]$_DFF_P_/SE does not have access point
  eco: detailed route attempt 1 stopped on DRT-1231, nets of 1 cells unrouted

The name was now read from the router's messages, and the flop's nets were
unrouted. The second ``detailed_route`` in the same session then reported
3,929 violations in each of its 64 iterations without change, the count at
which the first attempt had stopped, and the stage gave way.

The named flop was read in the ECO's placed database. Neither it nor any
cell within 2 um of it had moved or changed, and ``pin_access`` had found an
access point for every pin (``#stdCellPinNoAp = 0``). Its D net had been
buffered and its clock net was routed again as a neighbour's net; its SE net
was untouched. A fresh session on that database with the flop's nets
unrouted passed the point at which the router had stopped.

Trial E4 ran the ECO of commit d5d7853's first form on the routed database
of R4 (which equals R5's in its extraction), with the name read from the
messages and both attempts in one session. It stopped the same way and kept
3,663 markers through the second attempt. Trial E5 ran the committed form:
each attempt routes the unrouted database in a child session
(``flow/eco_route.tcl``), which also extracts and times the result, and the
parent unroutes the nets of each named cell before the next attempt. New
nets are timed from ``estimate_parasitics -placement`` under the extracted
values, where before they had no wire at all (EST-0027), and the repair runs
twice with a setup margin of 5 ps.

===================================== ============== ===============
Figure (flow's extraction, SS)        R4 route       E5 after ECO
===================================== ============== ===============
Pins over the 90 ps slew limit        80             3
Setup WNS                             +9.1 ps        +3.4 ps
Hold, worst of SS and FF              +5.4 ps        +6.3 ps
Instances                             79,703         80,017
Route attempts                        -              2
Routing violations, unrouted nets     0, 0           0, 0
===================================== ============== ===============

E5 took 31 minutes on eight threads. Its repair inserted 313 buffers in 187
nets and resized 32 cells, then read -15.1 ps before ``repair_timing`` and
+5.4 ps after it, ahead of any routing. The second attempt routed 4,743 nets
from 11,613 violations in its first iteration to none in 12 minutes. Three
pins stayed over the limit::

  wire45150/A                            90.00  105.54  -15.54 (VIOLATED)
  clkbuf_tree_963/A                      90.00   96.71   -6.71 (VIOLATED)
  hold39228/Y                            90.00   92.05   -2.05 (VIOLATED)

The first is a repeater that the ECO added, whose routed wire read more
than its estimate. The second is the clock net of the long last-level join
(section 5), which the ECO does not repair.

4. Power grid trial G1
======================

G1 removed the supply wires of F2's final database, built the grid again
from the grid commands of ``flow/pdn.tcl`` with pdngen, and ran copies of
F2's own IR scripts (its instance powers and bump points) on the result.
With the grid unchanged it gave voltage files equal to F2's byte for byte
(VDD 16.97 mV, VSS 12.96 mV). With M8, V8 and M9 made nearly lossless the
VDD drop fell to 2.9 mV, so about 14 of the 17 mV lay in the upper mesh.

============================================== ============ ============
Grid                                           VDD drop     VSS drop
============================================== ============ ============
F2 (M8 and M9 1.6 um, pitch 10.8 um)           2.425%       1.851%
M9 2.0 um                                      2.133%       1.700%
M8 and M9 2.0 um                               2.005%       1.546%
M8 1.6 um, spacing 1.1 um, pitch 5.4 um        1.269%       1.340%
M8 2.0 um, spacing 1.0 um, pitch 6.0 um        0.967%       1.143%
============================================== ============ ============

The third M8 row was taken. It keeps the strap width that passed F2, stays
within the technology LEF's maximum width of 2.0 um and its spacing of
1.0 um for wide metal, and leaves M9 and the bump points on its straps as
they were (signoff/power_sources.toml regenerates unchanged). A wider M9
would widen the bump boxes that sign-off reads, so its figures are not
comparable. With the regridded database streamed to GDS, the sign-off's
``grid``, ``routing`` and ``ir`` checks passed (VDD 1.27%, VSS 1.34%), and
its ``drc`` check passed on the same 85 of 425 windows as F2 with no marker
on M8, V8 or M9. The V7.M8.AUX.2 rule, one of those that stock blocks break
and that sign-off does not judge, rose from 11,999 to 22,555 markers with
the doubled M7 to M8 via arrays. ``make pdn`` with the change ended with a
clean ``check_power_grid`` on both nets.

5. Clock tree trial C5
======================

The own clock report's worst pin on R4 was clkbuf_tree_963/A (96.9 ps),
on a net of 139 x 52 um made by the tree builder's last-level join: two
far-apart input registers of one SRAM were each padded in place on every
pass and then joined by one buffer. C5 ran the clock stage on R4's placement
on two threads, first unchanged and then with these changes:

* A lone element more than half a branch span (50 um) from the rest gets
  its pad up to half a span toward them, on a path clear of the SRAMs.
* The last-level fallback pads every element toward a fixed anchor for a
  bounded number of passes, and only then joins the level at any span.
* Tree buffers are placed clear of SRAMs, their halos and hard blockages,
  where the legalizer had moved some by up to 23 um.
* Each trunk tap stands midway between its northmost and southmost loads,
  and the trunk centre covers the clock pin as well as both branches.

The figures are the own clock report at the clock stage and the stage's
own timing summary.

===================================== ================= =================
Figure                                Unchanged         C5
===================================== ================= =================
Worst clock slew                      74.2 ps           43.9 ps
Clock pins over 45 ps                 8                 0
clk latency, max                      359.8 ps          337.0 ps
clk skew                              71.1 ps           56.4 ps
reg_clk latency, skew                 119.2, 19.9 ps    118.9, 23.2 ps
Tree buffers                          1,458             1,454
Setup WNS before, after repair        -49.0, +1.5 ps    -112.1, +0.6 ps
Hold after repair, SS and FF          +29.3, +13.7 ps   +34.4, +13.9 ps
===================================== ================= =================

The worse setup before the repair was not traced to a path. A harness run
of ``build_tree`` on far-apart registers of the placed database ended in
every case, including one with the pads held in place, where it fell back to
the old join after its bounded passes.

6. Run R6 and trial E6: buffer removal in the ECO
=================================================

R6 is ``make signoff`` on eight threads in a clean clone of commit e8c5137
(the ECO of section 3 and the grid of section 4). Placement and the clock
stage gave the same cell counts and slack as R5 (75,090 cells, +1.5 ps after
the clock stage), and global routing had no overflow. The route extraction
read 76 slew misses, setup +10.9 ps and hold +7.1 ps. The ECO then stopped
at the first move of its first ``repair_timing``::

  [INFO RSZ-0094] Found 92 endpoints with setup violations.
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  Error: eco.tcl, 100 GRT-0703

The move sequence of ``repair_timing`` starts with buffer removal, for which
the incremental global router merges the routes of the buffer's two nets.
Here those routes were read from the routed database, and one of them did
not reach the pin. The ECO's ``repair_timing`` now skips buffer removal, and
a tool error in the repair or in the incremental global route passes the
routed database through (commit e878285), as the router's failures already
did. R6 ended there, at 82 minutes, without a sign-off run.

Trial E6 ran the ECO of commit e878285 on R6's routed database on seven
threads, without that commit's error handling, which was written while E6
ran and acts only on a tool error. The repair passed (setup +6.2 ps and no slew miss before the
route), the router named one flop in its first attempt and routed the
second clean, and the extraction read 3 slew misses (worst 93.9 ps at
wire42945/A). Setup read -14.6 ps (TNS -20.9 ps) against +10.9 ps before,
so the ECO gave way::

  eco: FAIL, setup -14.6 ps and hold 6.9 ps after the ECO against 10.9 and 7.1 before, routed database passed through unchanged

The worst path runs from a FIFO read index through a chain of BUFx12f
repeaters, one of them added by the ECO (wire44957, 64 ps), to an SRAM
write-data register. For the 308 nets driven by the ECO's repeaters, the
wire capacitance of the placement estimate and of the extraction agreed
within a median ratio of 1.10 (90th percentile 1.31). The loss is therefore
not in the new nets' capacitance alone. Their resistance, and the 4,465
neighbouring nets that the ECO routes again, were not compared.

7. Run R7 and sign-off run F4
=============================

R7 is ``make signoff`` on seven threads in a clean clone of commit cf748b6
(the ECO of section 3, the grid of section 4 and the clock tree of
section 5), started while R6 was still routing so that the two shared the
machine's 15 cores. It ran to its end in 169 minutes. The buffer-removal
change of commit e878285 came after R7 had started, so R7's ECO still
allowed buffer removal; it did not stop on GRT-0703.

============================== ============ ================================
Stage                          Minutes      Result
============================== ============ ================================
Synthesis, floorplan, grid     3            ``3_pdn.odb``
Scan and placement             16.5         ``6_place.odb``
Clock stage                    4.5          setup +0.6 ps after repair
Global route and repair        25.5         overflow 0
Detailed route                 36           0 violations
Slew ECO (gave way)            55           3 route attempts
Final views and GDS            5.5          ``replay_engine.gds``
Own scripts                    6            clock report failed
Sign-off run                   17.5         SIGNOFF FAIL
============================== ============ ================================

The route extraction read 117 slew misses, setup +13.5 ps and hold
+2.4 ps. The ECO repaired them all before the route (setup +6.9 ps), the
router named three flops over two attempts and routed the third clean, and
the extraction then read no slew miss but setup -3.7 ps (TNS -7.5 ps), so
the ECO gave way::

  eco: detailed route ended in attempt 3
  eco: FAIL, setup -3.7 ps and hold 2.6 ps after the ECO against 13.5 and 2.4 before, routed database passed through unchanged

The own clock report on R7's final database read a clk latency of 327.3 ps
(344.5 ps in R5) and a skew of 58.1 ps. The clock slew check still failed
with 7 pins over 45 ps, worst 48.7 ps at clkbuf_tree_935/A (96.9 ps and
9 pins in R5), and 508 trunk segments lay off M6 and M7::

  FAIL clock slew: 607 trunk and 1031 leaf nets, max 48.7 ps at clkbuf_tree_935/A, limit 45 ps, 7 pins over
  FAIL trunk layers: 607 of 607 trunk nets routed, 17268.9 um of wire, 508 segments off M6/M7, 6681 pin access segments within 1.0 um of a pin

The floorplan check passed with 11.10% SLVT cells (8,575 of 77,239). The
layout picture in runs/route_layout.png is R7's final database.

The sign-off run F4 inside R7 ended with::

  SIGNOFF FAIL replay_engine (not signed off): 25 passed; failed: routing, ir; open: electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels

==================================== ================ ================
Figure (sign-off)                    F3 (R5)          F4 (R7)
==================================== ================ ================
Setup WNS, every mode and corner     +9.1 ps          +13.5 ps
Hold WNS                             +5.4 ps          +2.4 ps
Data slew pins over 90 ps at SS      80 (157.5 ps)    116 (174.4 ps)
Data slew pins at TT, FF             27, 22           45, 46
VDD, VSS drop                        2.425%, 1.85%    1.27%, 1.34%
Routing markers                      0                2 (one place)
Power                                61.4 mW          61.5 mW
Wire length                          626,530 um       627,880 um
==================================== ================ ================

The routing check read one place with two rules::

  fail rules/Lef58EolKeepOut/M4: 1 in build/signoff/full/routing/violations.txt: VDD and net33416 at 29.601 96.951 um
  fail rules/Metal_Spacing/M4: 1 in build/signoff/full/routing/violations.txt: VDD and net33416 at 29.601 96.951 um

The detailed router had reported no violation there, and the DRC check,
which runs the kit's deck on 85 of 425 windows, passed. The IR check failed
only because its pending row still stood::

  fail pending/drop/VDD: nothing fails under the pending row replay_engine:ir:drop/VDD: remove the row

The row has been removed. The VDD and VSS figures equal G1's. The rise in
data slew misses against F3 comes from R7's different tree and route; its
route extraction read 117 misses where R5's read 80.

8. Not run or not checked
=========================

* No clean checkout of commit e878285 (the ECO without buffer removal) has
  been run; E6 is its only run, on R6's routed database.
* The ECO's setup loss after routing (E6 -14.6 ps, R7 -3.7 ps against
  +6.2 and +6.9 ps before the route) was not traced beyond the comparison of
  wire capacitance in section 6.
* G1 judged the grid on F2's routed database with its old instance powers;
  the DRC of G1 covered 85 of 425 windows, as every sign-off run does.
* C5 was judged at the clock stage only; its routed effect is R7's.
* R7 shared the machine with R6, trial E6 and a CI run, so its stage times
  are not comparable with R5's.
* The M4 marker of F4 was not repaired.
