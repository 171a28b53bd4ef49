..
   ============================================================================
   r10_release.rst : third attempt at the trunk layers, and release 1.0
   ============================================================================

======================================================================
Runs T2 to F7: the trunk layers tried a third time, and release 1.0
======================================================================

1. Summary
==========

After the closing run R8, the only failing item of the project's own
scripts was the clock report's trunk layers (3,453 trunk segments off M6
and M7). A third attempt at it was made on R8's routed database (trials T2
and T3, section 2); it did not close the class, which stays in
signoff/pending with each attempt recorded.

Release 1.0 is commit f846a74. Run R9 is ``make signoff NUM_THREADS=8`` in a
fresh clone of that commit, untouched to its end (141 minutes). It made the
same design as R8: the DEF, the final netlist and the SPEF's body are equal
byte for byte, and the GDS has the same size and differs only in the date
fields of its headers (all 1,356 differing bytes lie in the 226 library and
structure headers, found by walking the GDS records). Its sign-off run F6
reports SIGNOFF OPEN with 29 checks passed (the lock check now runs, since
the clone stands beside the project's lock) and the sustained-capture goal
as the only open item. The release run F7, ``signoff run
signoff/replay_engine.toml --release``, on the same build, reports SIGNOFF
FAIL with 29 checks passed and the goals check failed: at a release, a
pending item counts as failed. The block is not signed off.

2. Trunk layers: third attempt
==============================

2.1 Where the segments come from
--------------------------------

Before the third attempt, R8's routed database was read net by net. The
guides that the route stage hands to the detailed router are as intended:
on ``clknet_tree_1207``, for example, M2 to M5 guides lie only on the eight
pin gcells (0.57 um square), and the runs between them lie on M6 and M7.
The router's wire does not keep to those layers: it joins
``clkbuf_tree_1192/A`` to ``clkbuf_tree_1194/A`` with 4.7 um of M5 at
x = 8.268 um, inside the footprint of the M7 guide that runs from
y = 110.58 to 116.28 um, and ``clkbuf_tree_1193/A`` to
``clkbuf_tree_1194/A`` with 3.9 um of M4. Of the 2,241 pins of the trunk
nets, 1,708 have a segment longer than the pin-access limits within
0.6 um. Pins within 0.1 um of an M5 power strap, or of an M6 strap across
their row, are about twice as common among them (22% and 23% of the
failing pins, against 12% and 11% of the others), so the grid explains
part of the jogs, not most.

2.2 Trial T2: the trunk nets routed again along their guides
-------------------------------------------------------------

The hypothesis was that the router's first pass keeps to the guides and
its repair passes, which rip up nets around markers, leave them. T2
(scripts/trunk_reroute.tcl, also ``make trunk_reroute``) reads R8's database
after the ECO, whose trunk guides are the restricted ones, destroys the
wires of all 607 trunk nets, and runs the detailed router again with the
other nets' wires in place, on six threads: 938 markers after the first
pass and none after the fourth, about 19 minutes with pin access. It was
first run from a scratch copy of the same steps and then from the
committed script, with equal results. Both ran on R8's build folder through
``make run_script`` (the ``trunk_reroute`` target would first bring that
build up to date with the current flow files, that is, run the ECO again).
The clock report on its extraction:

============================== ====================== ======================
Item                           R8                     T2
============================== ====================== ======================
trunk segments off M6/M7       3,453 (1,257 um)       3,648 (1,294 um)
of them longer than 1 um       154 (463 um)           157 (470 um)
``clk`` insertion delay        321.7 ps               322.3 ps
``clk`` skew                   53.0 ps                52.7 ps
clock slew at SS               42.8 ps                43.0 ps
setup, flow's figure at SS     +6.4 ps                +4.6 ps
hold, flow's figure at FF      +4.3 ps                +4.4 ps
============================== ====================== ======================

The same nets come out on the same lower layers (``clknet_tree_1207``
again has 5.2 um of M5), so the lower-layer runs are made in the router's
first pass, not in its repair. The router takes a guide as a region and,
inside it, the layer that costs it the fewest vias.

2.3 Trial T3: the router held to M6 and M7
------------------------------------------

T3 repeats T2 with the detailed router's layer range set to M6 and M7
(``TRUNK_REROUTE_LAYERS=M6-M7``, which calls ``set_routing_layers``), so
that only the trunk nets, whose wires were destroyed, are routed there. In
the first tenth of its first pass the router reported ``DRT-0255`` (maze
route cannot find a path) 184 times on 126 trunk nets, and the trial was
stopped after ten minutes (an earlier run from the scratch copy gave 176
times on 123 nets in eight minutes). The router has no range that admits
M2 to M5 for a pin's via stack alone, so the M1 pins cannot be reached from
M6.

2.4 Result
----------

Three different attempts have now been made: the tree builder's placement
of trunk buffers (R5 to R7), the guides held to M6 and M7 (R8), and the
trunk nets routed again on their own, along those guides or within M6 and
M7 only (T2, T3). None closes the class, and it stays in signoff/pending
with R9's figure, which equals R8's. What is left would be a trunk routed
outside the detailed router: the via stacks and M6/M7 wires of each trunk
net written by script as fixed wiring before the signal route, with the
kit's enclosure, spacing and minimum-area rules checked by the router's
DRC. That has not been tried.

3. Release run R9
=================

3.1 Run
-------

R9 is ``make signoff NUM_THREADS=8`` in a fresh clone of commit f846a74,
with an empty build folder, left untouched to its end. Trials T2 and T3 shared the machine on six threads
for about 80 minutes of it, between global routing and the sign-off run. The stage times come from the dates of each
stage's products.

============================== ============ ================================
Stage                          Minutes      Product
============================== ============ ================================
Synthesis, floorplan, grid     3            ``3_pdn.odb``
Scan and placement             17           ``6_place.odb``
Clock stage                    4            ``7_cts.odb``
Global route and repair        37           ``8_global_route.odb``
Detailed route                 28           ``9_route.odb``
Slew ECO                       20.5         ``9_1_eco.odb``
Final views and GDS            6.5          ``replay_engine.gds``
Own scripts and hand-off       11           ``build/handoff``
Sign-off run F6                14           ``build/signoff/full``
Whole run                      141          exit status 2 (clock report)
============================== ============ ================================

The flow's figures repeat R8's at every stage: 695 trunk guides on 77 nets
moved to M6/M7, ECO with 6.1 ps setup before its route and 63 new or resized
instances, its route ended in attempt 1 (the first flow run of the ECO's
route-result procedure of commit 1a79890), setup +6.4 ps and hold +4.3 ps
after it. The target ended with these lines::

  PASS scan_flush
  PASS reset_sim
  PASS reset_sim_netlist
  FAIL clock_report, log build/signoff/logs/clock_report.log
  PASS check_floorplan
  PASS handoff
  PASS signoff run, report build/signoff/full
  SIGNOFF OPEN replay_engine (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels
  signoff: failed: clock_report

3.2 Sign-off F6 and release run F7
----------------------------------

F6 is the sign-off run inside R9. Its figures equal F5's, and the record
check passed all 19 figures against runs/signoff.csv (recorded from R8).
``signoff run signoff/replay_engine.toml --record`` on R9's build (767 s,
SIGNOFF OPEN with 28 checks passed, the same open item, 17 figures written)
wrote that file again, equal byte for byte to the committed one.

============================== ====================== ======================
Item                           F5 (R8)                F6 (R9)
============================== ====================== ======================
verdict                        OPEN, 28 passed        OPEN, 29 passed
lock                           not applicable         passed
setup, worst mode and corner   +6.4 ps (func, SS)     +6.4 ps (func, SS)
hold, worst mode and corner    +4.3 ps (FF)           +4.3 ps (FF)
data slew, SS / TT / FF        0 / 0 / 0 pins over    0 / 0 / 0 pins over
routing, DRC, LVS              clean                  clean
drop VDD / VSS                 1.27% / 1.34%          1.27% / 1.34%
power, sustained workload      61.6 mW                61.6 mW
mutants, all / control         26 of 30 / 19 of 20    26 of 30 / 19 of 20
============================== ====================== ======================

F7 is ``signoff run signoff/replay_engine.toml --release`` in the same
clone, on R9's build (832 s). Its result, as it came out::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  ...
  N/A   levels       no macro is a hardened block with a gds and no netlist
  FAIL  goals        5 of 6 items passed, 0 s
          fail bench_sustained_writes_per_1000_cycles: 129 (at least 2000) [open: 129 against 2,000: one single-port SRAM per guest and lane cannot carry capture and compaction of one guest at 2 writes a cycle (review R1 and S2; model figure 125)]
  PASS  faults       1 of 1 items passed, 14 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL replay_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

The open items of release 1.0 are therefore the sustained-capture goal
(129 against 2,000 writes per 1,000 cycles, failed by F7) and the clock
report's trunk layers (3,453 segments off M6 and M7, failed by the own
script). At a release, the mutant check judges the design's own bench
alone: 86.7% of all mutants and 95.0% of the control mutants, and it
passed.

3.3 Own scripts on R9
---------------------

Scan flush (8 chains, 10,697 flops), both reset simulations (40 runs
each), the floorplan check (9 passed, SLVT 8,576 of 78,941 cells, 10.86%)
and the hand-off views (15 views, each checked) pass. The clock report
gives R8's figures: ``clk`` insertion delay 321.7 ps, skew 53.0 ps,
``reg_clk`` 111.9 ps, clock slew 42.8 ps at SS with no pin over 45 ps, and
trunk layers FAIL with 3,453 segments (1,257 um) off M6 and M7.

3.4 Worst paths
---------------

The five worst setup endpoints at SS and hold endpoints at FF of R9's final
database, timed by the flow with its extracted parasitics, are those of R8
(runs/r09_closure.rst, section 6.5): setup 6.35, 6.91, 7.88, 8.31 and
8.65 ps (lane 3 bank ``sram_wdata[253]``, then lane 1 reader
``head_data[8]``, ``[10]``, ``[12]``, ``[11]``), hold 4.35, 4.82, 5.87,
6.03 and 6.45 ps (the lane 0 bank's inputs of the guest 2 and 3 SRAMs).
The lane 3 FIFO to SRAM write-data path stays the worst setup path, and
the next step in the floorplan is the one given there.

3.5 Layout picture
------------------

runs/route_layout.png is drawn from R9's final database by
``scripts/unit_picture.py`` (75 KB), with cells coloured by unit, the SRAMs
labelled by lane and guest and the clock trunk drawn.

4. Not run or not checked
=========================

* T2 and T3 were run on R8's database only; no flow run routes the trunk
  nets a second time, and none writes the trunk's wiring by script.
* T3 was stopped in its first pass; its count of unroutable nets is that of
  the part it ran.
* R9's hand-off LEF and Liberty were checked by the project's own checker,
  not read by a chip-level tool. No TT timing model is written.
* The worst paths were read with the flow's timer on R9's final database,
  not taken from the sign-off's reports.
