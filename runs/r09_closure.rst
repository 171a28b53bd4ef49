..
   ============================================================================
   r09_closure.rst : closure of slew, routing, clock and capture misses
   ============================================================================

==========================================================================
Runs X1 to R8: closure of the misses of R7 by class, and the closing run
==========================================================================

1. Summary
==========

Run F4 on R7 left data slew at 116 pins, one M4 routing marker, the own
clock report (7 clock pins over 45 ps at SS, 508 trunk segments off M6 and
M7), the placed-cell row and the sustained-capture goal. Each class was
traced on R7's databases before any new run, fixed at its cause, and the
fixes were run together in the closing run R8 from a clean checkout of
commit 9013ecb. F5 is its sign-off run.

Run R8 took 146 minutes on eight threads and ran to its end untouched.
F5 reports SIGNOFF OPEN with 28 checks passed and the sustained-capture goal
as the only open item: data slew, routing, setup (+6.4 ps) and hold
(+4.3 ps) pass in both modes at SS, TT and FF, and the drop stays at 1.27%
on VDD and 1.34% on VSS. Of the own scripts, scan flush, both reset
simulations, the floorplan check and the hand-off views pass. The clock
report passes latency (321.7 ps), skew and clock slew (42.8 ps at SS), and
fails on trunk layers, which stays in signoff/pending.

2. Data slew
============

2.1 The misses of R7
--------------------

Analysis X1 read R7's routed database with the flow's extraction
(``9_route.spef``) and the same database globally routed again with the
route stage's settings and estimated (``estimate_parasitics
-global_routing``). The flow's extraction gave 117 pins over 90 ps at SS on
39 nets (sign-off's F4 gave 116). They are classified by driver below.

===================================== ===== ===== ========= ======== =====
Driver and load                       Pins  Nets  Estimate  Estimate Worst
                                                  >= 90 ps  81-90 ps (ps)
===================================== ===== ===== ========= ======== =====
placement repeater (``place*``)       57    10    47        2        142.3
wire repeater (``wire*``)             20    4     20        0        174.4
hold buffer or repeater into an SRAM  18    18    1         10       108.1
flop output (scan flop, QN)           15    3     0         12       94.3
logic output                          7     4     0         4        95.4
===================================== ===== ===== ========= ======== =====

Six nets were over 100 um long, eight 50 to 100 um and 25 shorter. No SRAM
read-data output, scan enable or reset net was among them. The detailed
route followed the global route closely: on every failing net the routed
length was 0.55 to 0.93 times the length of its guides (median 0.81), with
the same layers.

The estimate after global routing already read 68 of the 117 pins over
90 ps and 28 more over the repair's aim of 81 ps. The route stage's own
report (``global_electrical.rpt``) listed 78 pins over 90 ps after its
repair. The worst two nets were made by the timing repair: ``wire37718``
and ``wire37632`` are missing from R7's netlist (repair_timing removed 19
buffers), which joined two repeater chains into nets of 198 um (BUFx12f,
174.4 ps) and 139 um (BUFx12f, 152.4 ps). The hold repair ran after the
slew repair and added 176 BUFx2 buffers, some 30 um from the SRAM input
they drive (108.1 ps). Only 21 pins had been repaired to 81 ps or less at
the estimate and then read over 90 ps after extraction.

2.2 Estimate against extraction
-------------------------------

Over every signal net of R7 (23,004 nets longer than 5 um), the wire
capacitance and resistance per um of each layer were fitted from the
routed lengths, for the extraction and the estimate. The estimate's means
are close, as listed below. The scatter from net to net is what the margin
must cover.

====== ================= ================= ================= =================
Layer  C extracted       C estimated       R extracted       R estimated
       (fF/um)           (fF/um)           (ohm/um)          (ohm/um)
====== ================= ================= ================= =================
M2     0.154             0.183             30.1              44.3
M3     0.132             0.156             31.4              37.3
M4     0.192             0.184             17.8              18.5
M5     0.152             0.171             18.4              19.6
M6     0.185             0.176             11.2              12.0
M7     0.166             0.146             11.3              12.3
====== ================= ================= ================= =================

On nets of 50 to 100 um the extracted capacitance was 0.99 times the
estimate at the median, 1.20 at the 90th and 1.40 at the 99th percentile;
nets mostly on M5 to M7 reached 1.26 at the 90th. Upper-layer nets beside
the power straps take the most coupling that the estimate omits. Per pin,
on the 7,269 pins that the estimate read at 70 ps or more, the extracted
slew was 0.97 times the estimate at the median, 1.14 at the 99th percentile
and 1.36 at most. Had each pin been repaired exactly to the aim, a margin
of 10% would have left 21 pins over 90 ps, 15% nine, 20% seven, 25% two and
30% none.

2.3 Fix
-------

The route stage (commit 0099a80) keeps every repeater in its timing repair
(``-skip_buffer_removal``), repairs slew once more after the timing and hold
repair, and aims 20% below the limit. A margin of 30% would have covered
the worst ratio but kept the repair busy for over 45 minutes in run R3, and
the ECO mends the few pins above the 99th percentile. Trial T1 ran the new
route stage on R7's clock-tree database up to global routing on four
threads.

============================== =============== ===============
After global routing           R7              T1
============================== =============== ===============
slew repair                    1,972 buffers   3,440 buffers,
                                               then 194
buffers removed for setup      19              0
pins over 90 ps (estimate)     78              6
setup WNS                      -25.2 ps        -19.7 ps
setup TNS                      -58.5 ps        -132.6 ps
hold                           +11.5 ps        +11.2 ps
instances                      79,861          81,566
============================== =============== ===============

The first slew repair took about 25 minutes on a loaded machine.

2.4 The ECO's setup loss
------------------------

R7's ECO mended every slew miss and read +6.9 ps of setup before its route,
but -3.7 ps after it. Analysis X1 timed the ECO's unrouted database again
with the same parasitics and reported the path that failed after the route
(``g_lane[3].u_fifo.read_index[0]`` to ``g_lane[3].u_bank.sram_wdata[189]``,
the lane 3 FIFO to its SRAM write data). Before the route it had +54.0 ps,
after it -3.7 ps. The stages that changed are listed below.

=============================== ============================ ============================
Stage                           Before route (cap, delay)    After route (cap, delay)
=============================== ============================ ============================
``place25896`` (old net, split) 28.2 fF, 42.6 ps             8.4 fF, 35.6 ps
``load_slew45121`` (new)        1.7 fF, 33.6 ps              10.9 fF, 37.4 ps
``wire45120`` (new)             5.6 fF, 24.8 ps              11.5 fF, 39.9 ps
``place25894``                  13.2 fF, 30.8 ps             13.2 fF, 46.5 ps
``wire37650`` (old net, split)  26.2 fF, 34.2 ps             7.3 fF, 33.2 ps
``load_slew45110`` (new)        10.7 fF, 37.1 ps             20.5 fF, 39.4 ps
``_070930_``                    2.9 fF, 16.1 ps              2.3 fF, 43.6 ps
arrival at the endpoint         1,317.4 ps                   1,374.8 ps
=============================== ============================ ============================

The loss is on the ECO's own new nets, not on the rerouted neighbours or on
coupling. A new net such as the output of ``load_slew45121`` spans 48 um
(115.5 to 163.8 um in x) and was timed with its pin loads only (1.7 fF),
while the net it was split from kept its whole extracted load. Once the
extracted values are read, ``repair_timing`` cannot time a new net with a
wire. The later stages then see slower slews (``_070930_`` 16.1 to 43.6 ps).

The ECO now follows its route with threshold swaps on the extracted route
(``flow/eco_swap.tcl``): a swap keeps the footprint and pins, so only the
swapped cells' nets are routed again. Trial E7 ran the new ECO on R7's
routed database.

================================ ============ ============
ECO on R7's routed database      R7           E7
================================ ============ ============
slew misses before (extraction)  117          117
new or resized cells             363          363
route attempts (DRT-1231)        3            3
setup after the route            -3.7 ps      -3.7 ps
threshold swaps                  none         3 cells, 7 nets
                                              routed again
setup after the ECO              gave way     +6.4 ps
hold after the ECO               -            +2.6 ps
slew misses after (extraction)   -            0
routing violations               -            0
================================ ============ ============

E7 is the only run of the swap step on a real ECO. The swaps repair what
the estimate misses after the fact. The new nets are still timed without
wire before the route, which is not fixed.

3. Routing marker
=================

The marker of F4 lay between net33416 and a VDD shape on M4 at (29.601,
96.951) um. The VDD shape is the M4 landing of the core grid's M2 to M5 via
stack, where the VDD M5 strap at x 29.592 to 29.712 um crosses the M2
follow-pin at y 96.930 um. The landing spans 96.918 to 96.942 um, centred
6 nm above its M4 track, so it lies 18 nm from a wire on the next track
where 24 nm are needed. The stack is in ``3_pdn.odb`` and unchanged to the
final database, and net33416's shape came from the main detailed route, not
the ECO (which gave way in R7). The net ends in two patches that the router
added to clear corner spacing to a neighbour. Removed one at a time, the
router's own ``check_drc`` found corner spacing with none, corner spacing
and an end-of-line keep-out with the first, and the sign-off marker with
both, which the route log had not reported.

35,108 of the 38,608 M4 landings of the core stacks were off their tracks.
The grid (commit bfc996e) now places the M3 and M4 landings of those stacks
on their tracks (``-ongrid {M3 M4}``). Trial G2 built the grid on R7's
floorplan: the strap count of every layer, the M6 to M9 geometry and the
via counts are unchanged, the M5 straps grew by 2.1 um on VDD and 0.6 um on
VSS to reach the moved vias, and no landing is off its track. A scan of
R7's final database for signal shapes in the end-of-line keep-out of a
supply M4 line end found the one shape of the marker, as sign-off did.

4. Clock tree
=============

4.1 Clock slew
--------------

Six of R7's seven clock pins over 45 ps were clock-gate outputs whose gate
buffer was BUFx12f or larger (2.34 fF input). The gates stay ICGx1, whose
output slew at SS grows by about 14 ps per fF. All 36 such gates read 40.7
to 46.5 ps, and the 146 gates under BUFx10 (1.20 fF) at most 31.8 ps. The
seventh pin, ``clkbuf_tree_935/A`` at 48.7 ps, ended a 108 um BUFx12f net of
which 55 um was routed on M2 and M4. Commit 146838f limits gate buffers to
1.25 fF of input (BUFx12 in place of BUFx12f and up), drives tree nets
estimated over 60 um with BUFx16f at least, and aims at 41.7 ps, the limit
over the late clock derate. Trial C6 built the tree on R7's placement and
routed it globally.

============================== ============= =============
Figure                         R7            C6
============================== ============= =============
latency after the tree         337.0 ps      332.9 ps
skew after the tree            56.4 ps       52.3 ps
worst clock slew, tree         43.9 ps       42.1 ps
setup after the tree's repair  +0.6 ps       +1.1 ps
latency after global route     338.7 ps      334.0 ps
worst clock slew, global route 52.3 ps, 23   39.9 ps, 0
                               over          over
trunk guides off M6/M7         685 on 76     0
                               nets
============================== ============= =============

4.2 Trunk layers
----------------

Of the 7,189 trunk segments below M6 in R7's routed database, 3,511
(149 um) fit the pin-access limits derived from the kit's rules
(specification, section 6.5), 3,151 (772 um) lay within 1 um of a pin but
were longer than those limits, 279 (1,175 um) were longer than 1 um and
started near a pin, and 248 (388 um) lay more than 1 um from any pin. The
global router had left 685 guides of 76 trunk nets on M2 to M5 away from
any pin, although M6 was 15% and M7 2% used. The route stage now moves them
up before detailed routing (``restrict_trunk_guides``). The router's short
jogs near pins are not controlled by the guides.

5. Sustained capture
====================

The specification (section 11) derives the rate that one guest can sustain
on one single-port SRAM per lane: with S survivors per lane it is
2(256 - S)/(256 + S) writes a cycle, 1,200 per 1,000 cycles at S = 64, and
about 930 over the bench's 8,192 cycles, in which the ordered entries grow.
Bench run B5 (``lossless``) offers the sustained sequence at 920 writes per
1,000 cycles and loses no write; at 921 it loses one after 7,510 writes.
The goal of 2,000 stays a listed miss.

6. Closing run R8
=================

6.1 Run
-------

R8 is ``make signoff NUM_THREADS=8`` in a fresh clone of commit 9013ecb with
an empty build folder, left untouched to its end. The machine was shared with
trial E7 and one CI run. The stage times come from the dates of each stage's
products.

============================== ============ ================================
Stage                          Minutes      Product
============================== ============ ================================
Synthesis, floorplan, grid     4            ``3_pdn.odb``
Scan and placement             19.5         ``6_place.odb``
Clock stage                    5            ``7_cts.odb``
Global route and repair        32           ``8_global_route.odb``
Detailed route                 27.5         ``9_route.odb``
Slew ECO                       22           ``9_1_eco.odb``
Final views and GDS            8            ``replay_engine.gds``
Own scripts and hand-off       12.5         ``build/signoff/logs``
Sign-off run F5                16           ``build/signoff/full``
Whole run                      146          exit status 2 (clock report)
============================== ============ ================================

The target ended with these lines::

  PASS scan_flush
  PASS reset_sim
  PASS reset_sim_netlist
  FAIL clock_report, log build/signoff/logs/clock_report.log
  PASS check_floorplan
  PASS handoff
  PASS signoff run, report build/signoff/full
  SIGNOFF OPEN replay_engine (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check is not applicable in a clone outside the project's working
folder, where no lock is beside it. After R8, ``signoff run
signoff/replay_engine.toml --record`` wrote runs/signoff.csv from the same
build (13 minutes, SIGNOFF OPEN with 27 checks passed and the same open
item, 17 figures written), and that file is committed, so that the record
check holds R8's figures from then on. It moved cell area from 10,842.6 to
10,999.2 um2, setup from 9.1 to 6.4 ps, hold from 5.4 to 4.3 ps and power
from 61.4 to 61.6 mW against F2's recorded figures.

6.2 Figures by stage
--------------------

The route stage and the ECO behaved as the trials predicted. The figures
below are the flow's own, at SS for setup and over SS and FF for hold.

================================= ============ ============
Figure                            R7           R8
================================= ============ ============
slew pins over 90 ps, global      78           4
route (estimate)
setup after global route          -25.2 ps     -20.4 ps
slew pins over 90 ps, detailed    117          7
route (extraction)
setup after detailed route        +13.5 ps     -6.1 ps
hold after detailed route         +2.4 ps      -0.2 ps
ECO cells changed                 363          63
ECO route attempts                3            1
ECO result                        gave way     applied, no swap
                                               needed
setup after the ECO               -            +6.4 ps
hold after the ECO                -            +4.3 ps
instances                         79,861       81,563
================================= ============ ============

The repair at 20% bought the slew with 1,700 more cells and 26 ps less
setup gain from global to detailed route than R7 had. The detailed route
left setup at -6.1 ps on eight lane 1 reader endpoints (``head_valid`` to
``head_data``) and hold at -0.2 ps on one SRAM input, both on extracted
parasitics, and the ECO's repair mended them with the seven slew misses.

6.3 Sign-off F5
---------------

============================== ====================== ======================
Item                           F4 (R7)                F5 (R8)
============================== ====================== ======================
verdict                        FAIL, 25 passed        OPEN, 28 passed
setup, worst mode and corner   +13.5 ps               +6.4 ps (func, SS)
hold, worst mode and corner    +2.4 ps                +4.3 ps (FF)
data slew, SS / TT / FF        116 / 45 / 46 pins     0 / 0 / 0, worst
                               over                   85.5 ps at SS
routing                        1 marker               0
clock slew (sign-off, TT)      25.1 ps                29.9 ps
port skew, clk at SS           -                      20.6 ps (limit 58.8)
drop VDD / VSS                 1.27% / 1.34%          1.27% / 1.34%
power, sustained workload      61.5 mW                61.6 mW
cells (sign-off count)         -                      55,213 without
                                                      buffers and ties
coverage, lines / branches     99.7% / 98.9%          99.7% / 98.9%
mutants, all / control         26 of 30 / 19 of 20    26 of 30 / 19 of 20
============================== ====================== ======================

6.4 Own scripts on R8
---------------------

The clock report on the final database with its extracted parasitics gave
the results below.

============================== ====================== ======================
Item                           R7                     R8
============================== ====================== ======================
``clk`` insertion delay        327.3 ps               321.7 ps
``clk`` skew                   58.1 ps                53.0 ps
``reg_clk`` insertion delay    112.2 ps               111.9 ps
clock slew at SS               48.7 ps, 7 pins over   42.8 ps, none over
trunk segments off M6/M7       3,678 (2,335 um)       3,453 (1,257 um)
(pin-access rule of the kit)
of them longer than 1 um       359                    154
of them over 1 um from a pin   248 (388 um)           166 (142 um)
============================== ====================== ======================

Of R8's 3,453 segments, 3,167 (757 um) are at most 1 um long and within
1 um of a pin: the detailed router's jogs into and out of the pin access
points, which the guides do not govern. The longest is 13.5 um of M5 on
``clknet_tree_1228``. The trunk-layer item stays in signoff/pending with
this figure. Two fixes have been run (the tree builder's placement of
trunk buffers in R5 to R7, and the guides held to M6 and M7 in R8); a third,
a detailed route of the trunk nets alone with M6 and M7 as their only
layers above the pin stacks, has not been tried.

6.5 Worst paths
---------------

Setup binds at SS and hold at FF. The five worst setup paths of the final
database, timed by the flow with the extracted parasitics, are listed below.

====== ================================================ ============================================== ========
Slack  From                                             To                                             Distance
====== ================================================ ============================================== ========
6.4 ps lane 3 FIFO ``read_index[1]`` (52.2, 42.3)       lane 3 bank ``sram_wdata[253]`` (162.8, 2.6)   150 um
6.9 ps lane 1 reader ``head_valid`` (191.9, 83.8)       lane 1 reader ``head_data[8]`` (232.2, 104.4)  61 um
7.9 ps lane 1 reader ``head_valid``                     lane 1 reader ``head_data[10]``                62 um
8.3 ps lane 1 reader ``head_valid``                     lane 1 reader ``head_data[12]``                64 um
8.6 ps lane 1 reader ``head_valid``                     lane 1 reader ``head_data[11]``                63 um
====== ================================================ ============================================== ========

The five worst hold paths are the lane 0 bank's input registers to the
SRAMs of guests 2 and 3, listed below.

====== ================================================ ============================================== ========
Slack  From                                             To                                             Distance
====== ================================================ ============================================== ========
4.3 ps lane 0 bank ``sram_we[3]`` (86.6, 110.0)         guest 3 SRAM ``we_in`` (139.0, 135.6)          78 um
4.8 ps lane 0 bank ``sram_wdata[147]`` (44.0, 136.5)    guest 2 SRAM ``wd_in[19]`` (112.0, 135.6)      69 um
5.9 ps lane 0 bank ``sram_wdata[213]`` (43.0, 139.5)    guest 3 SRAM ``wd_in[21]`` (139.0, 135.6)      100 um
6.0 ps lane 0 bank ``sram_wdata[144]`` (47.1, 137.0)    guest 2 SRAM ``wd_in[16]`` (112.0, 135.6)      66 um
6.4 ps lane 0 bank ``sram_wdata[174]`` (45.9, 147.6)    guest 2 SRAM ``wd_in[46]`` (112.0, 135.6)      78 um
====== ================================================ ============================================== ========

The lane 3 FIFO to SRAM write-data path, from the west strip to the
south-east SRAMs, is still the worst setup path, as it has been since P4.
The FIFO's read index and entry muxes sit in the west strip, 150 um from the
lane 3 bank's write-data registers beside its SRAMs. The next step in the
floorplan would be a soft region for each lane's FIFO read side at the mouth
of its lane group's channel, so that the capture-to-FIFO wires (which have
a whole cycle) take the distance instead. The hold paths come from the lane 0
bank's registers in the west strip reaching the north-west SRAMs of guests
2 and 3, which a region for the bank registers near their channel would
shorten as well. The RTL stays as it is while setup is met.

6.6 Layout picture
------------------

runs/route_layout.png (75 KB) is drawn from R8's final database by
``scripts/unit_picture.py`` (``make route_picture``), without fill, with
cells coloured by unit, the SRAMs labelled by lane and guest and the clock
trunk on M6 and M7 drawn. 0.4% of the logic cells have no unit within six
net levels of a named register and stay grey.

7. Not run or not checked
=========================

* No detailed route was made of trials T1 and C6; R8 is the first run of
  the route-stage and clock changes past global routing.
* The grid change (G2) was checked on R7's floorplan with the router's DRC
  on three windows; the sign-off DRC of R8 read its usual windows.
* The ECO's threshold swaps ran only in trial E7; R8's ECO did not need
  them.
* The ECO still times its new nets without wire before its route.
* The lossless bench figure is printed by the coverage and mutant checks,
  not by the bench check, whose design file holds twelve runs.
* A third attempt at the trunk layers (section 6.4) was not made.
