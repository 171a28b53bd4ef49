..
   ============================================================================
   r06_first_full_pass.rst : first full pass to GDS and sign-off
   ============================================================================

=======================================================
Runs R1, R2 and F1: first full pass to GDS and sign-off
=======================================================

1. Summary
==========

The first pass from a clean checkout (run R1) reached global routing and was
stopped in the repair after it. A second route (run R2) of the own clock tree
with the scan reorder (run C4) then went through detailed routing with no
violation, to the final database and the GDS. The sign-off command ran on R2
in full (run F1), split into seven groups run side by side, each with its own
output folder. Setup, hold, DRC, LVS, routing, crossings, equivalence and the
gate-level bench pass. The misses are data slew (81 pins at SS), the drop
analysis, which was first refused for a negative SRAM adder, and the project's
own clock report (clock slew at six pins and short trunk segments off M6 and
M7). They are listed in signoff/pending.

Both routed runs use the netlist of synthesis S3, made from the RTL of commit
c636232. The RTL was frozen afterwards at commit 966f44f, whose one change in
``ring_control`` came from a failing bench test (section 6).

2. Run R1: the clean checkout, stopped after global routing
===========================================================

R1 was a clean clone of commit 9f16998 with ``make place``, ``make cts`` and
``make route`` on eight threads. Placement P6 and the first clock tree C2
(stock tree builder) left 86,763 cells, 14,758 of them hold buffers. Global
routing needed 56 minutes of extra iterations to reach zero overflow. A short
route of the same database with two iterations only showed where::

  M6              652798         80825           12.38%             6 /  0 / 219
  M7              674188         13994            2.08%             1 /  3 / 144

The overflow lay on M6 and M7 at 12% and 2% use, so it came from the trunk
nets, which the layer rule holds to those two layers, and not from a lack of
tracks. After global routing the worst setup slack was -173.2 ps and hold
-4.6 ps, and ``repair_design`` then made no progress on 88,056 nets in 25
minutes. The run was stopped there. The own tree of C4, with 549 shorter
trunk nets and a third of the hold buffers, replaced it.

3. Run R2: routing of the own tree
==================================

R2 routed the database of C4 (placement P7 of the floorplan with the SRAM rows
ten rows in, the own tree, the scan reorder) with the routing stage of commit
1ce40e3 on six threads. The table below gives its stages.

============================== ================ ==============================
Stage                          Wall time        Result
============================== ================ ==============================
pin access and global route    5 min            overflow 0 (36 s of routing)
repair on global-route RC      about 20 min     1,673 repeaters, 196 hold buffers
second global route            27 s             overflow 0, 79,475 instances
detailed route                 27 min           22,850, 4,133, ..., 0 violations
final, fillers, GDS            3.8 min          945,479 vias streamed
============================== ================ ==============================

After the repair on global-route parasitics the worst setup slack was -2.3 ps
(TNS -4.1 ps) and hold +10.8 ps, so detailed routing was started. It ended
with no violation, no antenna violation (the kit has no antenna rules) and no
unrouted net, using 602,927 um of wire and 842,581 vias at a peak of 14.9 GB.
The final stage's own extraction gave setup +16.4 ps at SS and hold +0.7 ps.
The final database holds 76,821 standard cells, 2,616 taps, 340,406 fillers
and the 16 SRAMs. The picture is runs/route_layout.png.

4. Run F1: sign-off of R2
=========================

F1 ran ``signoff run signoff/replay_engine.toml`` on a clone of commit 1ce40e3
whose ``build`` pointed at R2, with ``patience = 3``. The groups ran side by
side with ``--only``, so the command gave no single verdict. The results are
listed below.

=============================== ============ ============================================
Checks                          Result       Figures or reason
=============================== ============ ============================================
design, bench                   pass         16 of 16 runs
coverage, mutants               pass         mutants in 349 s
gatesim                         pass         24 of 24, in 418 s
size, equiv, rtl, crossings     pass         rtl in 627 s
structure                       fail, then   25 unread register-port inputs, then
                                pass         listed under [[allow]] (commit e03396b)
placement, macros, grid         pass
routing                         pass         no marker, open or short
antenna                         N/A          the kit has no antenna rules
drc, lvs                        pass         drc in 743 s
corners, parasitics, slack      pass         slack 42 of 42 items
clocks, sdc, constrained,       pass
exceptions
electrical                      fail         slew at SS 81 pins over 90 ps, worst
                                             115.1 ps; at TT 3 pins, worst 93.4 ps
power, ir                       error, then  a negative SRAM adder was refused; rerun
                                pass, fail   without it: power 60.7 mW; drop VDD 5.46%
                                             (38.2 mV), VSS 3.28% (22.9 mV), limit 2%
goals                           error, then  run alone it had no bench figures; with
                                open         the bench, 3 of 4, sustained 129 (pending)
record                          error        runs/signoff.csv does not exist yet
lock                            N/A          the clone stood outside the project's folder
=============================== ============ ============================================

The electrical misses sit on repeater and gate inputs in long nets that the
repair after global routing left above the limit. A scripted ECO on the
routed database is the next step. The worst drop lies in the rows between the
south SRAMs and the core edge (clock buffers at y = 2.2 to 2.4 um). These
rows were added when the SRAMs moved ten rows in. The likely cause, not yet
checked in the grid, is that the SRAM grid's halo leaves them without core M5
and M6 straps, so that only the M1 and M2 follow-pins feed them. The ``lock`` check runs in CI on the
project's own checkout.

5. The project's own scripts on R2
==================================

The scripts that the sign-off does not cover were run on the final database
of R2. Their results are listed below.

=================== ======== ===================================================
Script              Result   Figures
=================== ======== ===================================================
clock report        fail     clk insertion 320.9 ps max (limit 350), SRAM clock
                             pins 291.4 to 314.7 ps, skew 48.8 ps; reg_clk 112.2 ps;
                             clock slew 6 pins over 45 ps, worst 47.2 ps; 366
                             trunk segments off M6 and M7 beyond the 1 um of pin
                             access, 21 leaf segments off M2 to M5
scan flush          pass     8 chains, 10,697 flops, on the final netlist
floorplan check     pass     9 of 9, SLVT 10.95% of 76,843 cells
reset simulation    pass     40 runs on the RTL and 40 on the synthesized netlist
=================== ======== ===================================================

The trunk segments off M6 and M7 are short pieces (0.15 to 1.8 um) at the
buffers' pins, where the router leaves a trunk net on M3 to M5 for more than
the report's 1 um of pin access. The clock slew misses are on six clock-gate
outputs and tree-buffer inputs, 0.2 to 2.2 ps over.

6. RTL freeze
=============

The bench's compaction run, extended to count passes while automatic
compaction is on, failed on the RTL of commit c636232: a guest that crossed
THRESHOLD once was compacted twice. Commit 966f44f fixed this in
``ring_control``, and the bench, mutants (M2, M3) and coverage (C2, C3) pass on
it. The RTL is frozen at commit 966f44f. A clean checkout of that commit gave
the outline below at the 52% starting utilization (placement run P8).

================= ==============================================
Item              Value
================= ==============================================
synthesized cells 61,021 (10,701 flops, 182 clock gates)
die               242.190 x 161.460 um
core              (2.160, 2.160) to (240.030, 159.300) um
placed cells      69,538 without 2,606 taps, utilization 56.81%
placed setup      -60.4 ps, TNS -804.4 ps at SS with ideal clocks
================= ==============================================

P8's worst path runs from a lane 3 FIFO read index through the SEC-DED
encoder to ``sram_wdata``, the same path as in P5 to P7 at +55, +75 and +4 ps.
The clock stage then stopped on P8: its tree step built the SRAM leaf of lane
1, guest 0, and its memory grew to 24 GB without further output, so it was
stopped after 25 minutes. The cause was not found, and the flow of the
frozen RTL has therefore not been run past placement. R2's routed result is
of the RTL before the freeze.

7. Not run
==========

- A single ``make signoff`` from a clean checkout to the end. R1 was stopped
  after global routing, and the frozen RTL's pass stopped in the clock stage.
- An ECO for the slew misses, and a second routing with the trunk rule held
  at the pins.

8. First ECO attempts for the slew misses
=========================================

A scripted ECO on R2's routed database was tried three times and did not
finish before this record was written, so no script of it is committed. Each
attempt ran ``repair_design`` with a slew margin of 15 ps on the extracted
parasitics, which resized 65 cells and added 745 buffers in 421 nets, and
legalized only the new and resized cells (largest move 26.1 um). The first
attempt extracted parasitics in the same session as the later route, which
corrupted the wires; detailed routing reached 2,595,707 violations and
crashed. Extracting in a session of its own gave the same SPEF and the same
81 pins, setup +16.4 ps and hold +0.7 ps as the sign-off. The second attempt
stopped after 17 minutes with DRT-1231 on the scan input of an untouched
neighbour flop. The third also removed the wires of neighbouring cells (9,316
nets) and was still in its second routing iteration after 16 minutes, when it
was stopped for the end of the session. The detailed router reroutes the
whole design even for this change, so the stage should be planned at 20 to 30
minutes.
