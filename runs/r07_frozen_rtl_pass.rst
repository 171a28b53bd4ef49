..
   ============================================================================
   r07_frozen_rtl_pass.rst : frozen RTL to GDS, drop fix and slew ECO
   ============================================================================

==================================================================
Runs R3, R4, E1, E2 and F2: the frozen RTL to GDS and sign-off
==================================================================

1. Summary
==========

The clock stage stalled on the frozen RTL's placement P8 because the tree
builder could loop without end on two far-apart elements. With that fixed,
the power grid was given a whole M6 pair in the rows between each SRAM row
and the core edge, where run F1 had read a drop of 38 mV. A clean-checkout
pass with a wider slew margin in the route stage (run R3) was stopped in the
repair after global routing. Setup repair was added at placement, and a slew
ECO stage between routing and the final views was written and tried on the
routed database of R2 (runs E1 to E3). Run R4 is the clean-checkout
``make signoff`` with all of these, and F2 is its sign-off run.

R4 reached GDS with no routing violation, setup +9.1 ps and hold +5.4 ps in
the sign-off's extraction. In F2 the sign-off passed 25 checks and failed on
data slew (80 pins at SS), the VDD drop (2.425%, down from 5.46%) and the
record row, with the sustained-capture goal open. The ECO stage gave way in
R4, so its final database is the routed one. The project's scripts passed
except the own clock report.

2. Clock stage on P8
====================

The tree step of the clock stage on P8 stopped making progress after the SRAM
leaf of lane 1, guest 0, and its memory grew to 24 GB (run record r06). Timing
lines around the SRAM loop showed that the time went into ``build_tree`` for
that SRAM's 73 input registers and its leaf buffer. The last level of
``build_tree`` joins the remaining elements once the branch span limit is
lifted, but it kept the branch load limit of 26 fF. Two elements whose wire
estimate alone passes that load were then each padded one stage deeper on
every pass, so the loop never ended and each pass added buffers.

The fallback now lifts the load limit as well, and the group buffer is sized
by its load (the repair step mends its slew). The tree step on P8 then took
11 s and built 10 stages to every register with 1,443 buffers, the same depth
as the tree of run C4.

3. Static drop in the edge rows
===============================

The drop map of F1 (VDD, worst voltage in bins of 20 x 10 um) was read from
the sign-off's ``ir/VDD.voltage.csv``. The rows between the south SRAMs and
the core edge dropped 31 to 38 mV, the rows over the north SRAMs up to 22 mV,
and the rest of the core 5 to 17 mV::

  y (um)  x = 0    20   40   60   80  100  120  140  160  180  200  220  240
   150        7    8   12   14   22   22   16   15   15   15   14   13   13
    80        6    6    7    7    9   10   10   10   10   10   10    7    7
     0       11   11   16   20   38   38   34   36   31   36   36   19   19

The grid of R2 was then read over an SRAM column. The core grid's M6 pair
nearest the south edge (VSS at 2.529 um, VDD at 2.913 um) reached into the
SRAM grid's 2 um cut above and below each SRAM, so over every SRAM column
pdngen left only two M6 slivers 32 nm high and M5 stubs 0.2 um long. The
cells in those rows were fed along the 18 nm M1 and M2 followpins from the
channels between SRAMs. On the north side the VSS strap was whole and the VDD
strap was a sliver, which fits VSS (3.28%) being better than VDD (5.46%).

The SRAM grid now cuts the core grid 2 um beside an SRAM, where its pins
are, but only 0.5 um above and below it, and the core M6 pairs start 2.2 um
up. The grid of R3, read the same way, has VSS at 2.200 um and VDD at
2.584 um over the whole width of the south edge rows, and VSS at 158.800 um
and VDD at 158.080 um over the north SRAMs, each crossed by M5 straps that
reach the followpins and by the M7 straps every 21.6 um.

4. Run R3: the clean checkout, stopped in the repair after global routing
=========================================================================

R3 was ``make signoff`` on eight threads in a clean clone of commit c7b3490
(the two fixes above and a route-stage slew margin of 30 ps, which aimed at
60 ps where F1 had read 115 ps on nets repaired to 80 ps). Its stages are
listed below.

============================== ================ ==============================
Stage                          Wall time        Result
============================== ================ ==============================
synthesis, floorplan, grid     2 min            grid connected
scan, placement                15 min           69,538 cells, WNS -60.4 ps
clock tree and repair          4 min            75,088 cells, setup +0.9 ps
global route                   31 s             overflow 0, WNS -30.7 ps
repair on global-route RC      over 45 min      stopped
============================== ================ ==============================

With a 30 ps margin ``repair_design`` had not finished after 45 minutes, where
it had taken a few minutes at 10 ps in R2, so the run was stopped. The
route-stage margin is back at 10 ps, and the extracted misses go to the ECO
stage instead (section 6).

The clock stage's slew repair aimed at 37 ps (limit 45 ps less a margin of
8 ps) and ended with 49 clock nets over that, of which only 9 could be
resized. The others are driven by clock gates, whose size is kept for the scan
bench's gate model, or by the largest buffer already.

5. Setup repair at placement
============================

Placement had only ``repair_design``, so the placed setup of the frozen RTL
stayed at -60.4 ps (P8), on the lane 3 FIFO read index to the SRAM write data
through the SEC-DED encoder. A ``repair_timing -setup`` on ideal clocks was
added after ``repair_design``. The placement stage run again on the scan
database of R3 (three threads) gave -7.1 ps and TNS -7.7 ps, with 69,533 cells
against 69,538.

6. Slew ECO, runs E1 and E2
===========================

The ECO stage extracts the routed database in a session of its own, reads
that SPEF at SS and FF, and runs ``repair_design`` with ``ECO_SLEW_MARGIN``.
Cells that the repair did not touch are locked while new and resized cells are
legalized, and the nets of changed cells, of cells beside them in the row and
of nets whose pin count changed lose their wires and are routed again. The
flow's own extraction of R2 read the same 81 pins and the same worst slew
(115.09 ps at ``_071279_/B``) as the sign-off's, so the stage judges with the
flow's extraction.

Run E1 tried the stage on R2's routed database with a 15 ps margin::

  [INFO RSZ-0034] Found 472 slew violations.
  [INFO RSZ-0039] Resized 65 instances.
  [INFO RSZ-0038] Inserted 745 buffers in 421 nets.
  eco: 810 new or resized instances
  eco: 9316 nets changed, 8571 wires removed
  [ERROR DRT-1231] Pin u_ring.head_ptr\[16\]$_SDFFE_PN0P_/SI does not have access point

The router stopped in its third iteration on the scan input of an untouched
flop beside the new cells. The stage then meant to unroute that flop's nets
from the name in its log and route again, and the second route stopped on the
same pin; the run ended after 74 minutes without a result. Whether anything
was unrouted is not known: in R4 (section 7) the same step found no name in a
log that does hold the line, so the log was read before the router's line
reached the file. The stage was changed all the same: new and resized cells
keep one site clear on each side while they are legalized, ``pin_access``
runs again on the new placement, a second DRT-1231 removes every signal wire
and routes the whole design on the kept guides, and if the router still
cannot finish cleanly the stage passes the routed database through and says
so in its summary.

Run E2 ran the changed stage on R2 with a 10 ps margin, on four threads. It
changed 293 cells and routed 4,051 nets again, and the router ended in its
first attempt with no violation (9,970, 845, 494, 12, then 0 violations). The
stage took 44.5 minutes. Its figures, from the flow's extraction before and
after, are listed below.

============================== ================ ================
Figure                         R2, before       E2, after
============================== ================ ================
slew misses over 90 ps         81               4 (worst 93.96 ps)
setup WNS                      +16.4 ps         -27.0 ps
setup TNS                      0.0 ps           -84.7 ps
hold, worst                    +0.7 ps          +0.6 ps
instances                      79,475           79,734
============================== ================ ================

The repeaters that ``repair_design`` put on near-critical nets cost 43 ps of
setup. The stage now runs ``repair_timing -setup`` and ``repair_timing -hold``
(hold only where it fails) on the same parasitics before anything moves, and
it does not take a result whose setup or hold fails where the routed database
met it.

Run E3 ran that version on R2 (four threads, 47.7 minutes)::

  [INFO RSZ-0039] Resized 34 instances.
  [INFO RSZ-0038] Inserted 259 buffers in 162 nets.
  [INFO RSZ-0094] Found 3 endpoints with setup violations.
  [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
  [INFO RSZ-0033] No hold violations found.
  eco: 297 new or resized instances
  eco: 4093 nets changed, 3834 wires removed
  eco: detailed route ended in attempt 1
  eco: FAIL, setup -5.3 ps and hold 0.6 ps after the ECO against 16.4 and 0.7 before, routed database passed through unchanged

The slew misses fell to 4 again, but setup ended at -5.3 ps (TNS -12.0 ps),
so the stage gave way as intended. The worst path runs from
``u_context.guest_q[1]`` to the enable of the clock gate
``g_lane[3].u_reader.g_deep[3].u_gate.u_icg``, through the NOR3x2 whose net
``_015724_`` had the worst slew in F1. The ECO put three repeaters on that net
(``wire44144``, ``wire44143``, ``load_slew44142``). Their new nets had no
parasitics when ``repair_timing`` ran, so it saw the path as met. Timing the
new nets before the repair (an estimate from the incremental global route)
is the next change to the stage.

7. Run R4 and sign-off run F2
=============================

R4 was ``make signoff SIGNOFF_FLAGS=--record`` on eight threads in a clean
clone of commit 1c02dd4, moved on during the run to 08bce43 and 872648b
(ECO stage only, before that stage began) and 8d260d5 (feed points). Its
stages are listed below.

============================== ================ ==============================
Stage                          Wall time        Result
============================== ================ ==============================
synthesis                      2 min            61,021 cells
floorplan, grid, scan swap     1 min            grid connected
placement                      18 min           69,533 cells, WNS -7.1 ps
clock tree and repair          4 min            75,090 cells, setup +1.5 ps
global route and repair        25 min           overflow 0, WNS -8.5 ps
detailed route                 37 min           0 violations
ECO stage                      53 min           gave way, database unchanged
final, fillers, GDS            4 min            952,671 vias streamed
============================== ================ ==============================

The ECO stage read 80 slew misses (worst 142.9 ps) on the extracted route,
changed 344 cells and unrouted 4,821 nets. The router stopped on DRT-1231 at
the SE pin of ``g_lane[3].u_fifo.entry[6].word_q[25]``, an untouched flop.
The stage read no name from its log (section 6), repeated the route, which
stopped again, and then routed the whole design on the kept guides. That
route stayed at 7,857 violations from iteration 59 to 64::

  eco: detailed route attempt 1 stopped on DRT-1231, nets of 0 cells unrouted
  eco: detailed route attempt 2 stopped on DRT-1231, 73840 signal wires removed
  eco: detailed route ended in attempt 3
  eco: FAIL, 7857 routing violations and 0 unrouted nets, routed database passed through unchanged

The first script of the sign-off target, started as a second make, then
found flow/common.tcl newer than the floorplan (the checkout had been moved on
after the floorplan was built) and began to build the design again. It was
stopped, and the five scripts and ``signoff run --record`` were run with the
same commands on the built database; the rebuilt clock stage had given the
same 75,090 cells and +1.5 ps, so the chain list matched. That is run F2. A
single ``make signoff`` that runs to its end is therefore still open.

The sign-off results of F2 are listed below.

=============================== ============ ============================================
Check                           Result       Figure
=============================== ============ ============================================
slack                           pass         setup +9.1 ps (func, SS), hold +5.4 ps (FF)
clocks                          pass         latency 277 ps, skew 55.7 ps, slew 26.4 ps
electrical                      fail         slew 80 pins at SS (157.5 ps), 27 at TT, 22 at FF
ir                              fail         VDD 2.425% (17.0 mV), VSS under 2%
power                           pass         61.4 mW
drc, lvs, routing               pass         0 violations
goals                           open         sustained capture 129 against 2,000
record                          fail         the pending row was left in while recording
=============================== ============ ============================================

The other checks (bench, coverage, mutants, gatesim, rtl, equiv, crossings,
structure, sdc, constrained, exceptions, placement, macros, grid) pass. The
worst drop now stands at a clock buffer in the south edge rows (130.68,
2.43), 17 mV, so those rows still carry the most current per strap.

The project's scripts on the final database gave::

  PASS scan_flush (8 chains, 10,697 flops)
  PASS reset_sim, reset_sim_netlist (40 runs each)
  PASS check_floorplan (SLVT 11.02%, utilization 52.08% at the floorplan)
  FAIL clock_report: latency 344.5 ps (limit 350), 9 clock pins over 45 ps,
       worst 96.9 ps at clkbuf_tree_963/A, 484 trunk segments off M6/M7

``clkbuf_tree_963`` is a pad buffer at (36.1, 158.0) um driven by a BUFx24 at
(109.7, 112.1) um: a net of 139 x 52 um that the last-level join of section
2 made between input registers of one SRAM placed far apart. The fix of
section 2 ended the stall but left this long branch; such registers should
rather leave the SRAM's subtree.

8. Not run or not checked
=========================

- E1 and E2 ran on R2, whose netlist is that of the RTL before the freeze.
- The grid change was judged by reading the shapes of the grid database and
  by the sign-off's drop analysis of R4, not by a drop analysis of its own.
- The capture of the router's messages with ``tee -variable`` (commit
  412b9d3) was checked only on a thrown error in a short OpenROAD session,
  not on a real route.
- Why the full reroute in R4 stayed at 7,857 violations was not examined.
