..
   ============================================================================
   r11_release_1_1.rst : fourth trunk attempt, view read-back, release 1.1
   ============================================================================

============================================================================
Runs T4 to F9: the trunk wired by the flow, the views read back, release 1.1
============================================================================

1. Summary
==========

The fourth attempt at the clock report's trunk layers wired every trunk net
on M6 and M7 in the flow itself, before the signal route, so that the
detailed router would only route around it. The wiring itself was clean of
the trunk-layer rule after global routing (0 trunk segments off M6 and M7,
trial T5). The detailed router did not leave it: it made guides of the
wiring, routed those nets again in its first pass and stopped with five of
them open (DRT-0206). As the closing plan asks for that case, the attempt was
stopped there and taken out of the flow. The trunk-layer item stays in
signoff/pending with R9's figure, now after four attempts. The trials T6 to
T8 (section 2.5) show why the router did not leave the wiring, and that the
wiring as written also breaks the kit's rectangle, area and end-of-line
rules, which a fifth attempt would have to meet.

The hand-off views were read back as a chip team would read them (section
3). The read-back found four faults in release 1.0's views, which are fixed.
It passes at FF and leaves 19 listed misses at SS on the ports that are
bounded without a clock budget.

Release 1.1 is the design of release 1.0 with the fixed hand-off views and
their read-back. Run R10 is ``make signoff NUM_THREADS=8`` in a fresh clone
of commit 30f3bbc, untouched to its end (section 4).

2. Trunk layers: fourth attempt
===============================

2.1 Method
----------

A trunk stage (``flow/trunk.tcl``, commit 35d75f1) ran after the clock stage.
Each trunk pin gets one via stack to M6. The kit's M3 and M5 tracks never
meet, nor do its M4 and M6 tracks, so a stack cannot stand straight on the
track grid. It takes one short landing on each of M2 to M5 instead, within
the pin-access limits of the clock report and stretched to the layer's
minimum area (0.037 um on M2 and M3, 0.084 um on M4 and M5). A stack must
clear the power grid by 80 nm on M4 to M7 and 40 nm on M2 and M3, and other
trunk nets' shapes by one track pitch. A trunk cell whose pins had no clear
stack where it stood was moved to the nearest site within 8 rows and 40
sites where all of them had one, and every trunk cell was then fixed. Each
net was planned as a spine with stubs, on an M7 spine when taller than wide
and on an M6 spine otherwise. The route stage wrote that plan after its
repairs as fixed wiring, dropped those nets' guides and marked them
dont-touch. The nets stayed ordinary signal nets.

2.2 Trial T4: the stage on R9's clock tree
------------------------------------------

On R9's clock-tree database the stage moved 477 of the 1,636 trunk cells
and found no site for 15 of them, all in the two cell rows along the south
core edge::

  trunk: 477 cells moved to clear stack sites, 15 without one
  [WARNING FLW-0121] trunk cell clkbuf_tree_1151 (BUFx16f_ASAP7_75t_SL) at 170154 2430 has no site with clear stacks within 8 rows and 40 sites

The core M6 pair of the south strip (VSS at 2.200 to 2.488 um, VDD at 2.584
to 2.872 um) lies over both of those rows. The nearest free M6 track above it
is 0.3 um beyond what the M5 landing may reach, and the rows above are SRAM
halo or channel without sites. Thirteen trunk nets were left to the router.
The first route-stage run on T4 then stopped in the repair, because the
trunk cells were marked dont-touch and one of them is a clock gate whose
enable needed a buffer::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_compactor.lane_seen\[1\].u_seen.group\[0\].u_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net37059

From then on only the trunk nets were marked dont-touch. A second run was
stopped in its repair when it had run 20 minutes at iteration 0; the same
repair later took about as long in T5, so it was not hung.

2.3 Trial T5: a grid that leaves the edge rows clear
----------------------------------------------------

The core M6 pitch went to 5.3 um from an offset of 1.53 um, which puts the
south pair at 3.546 to 4.218 um and the north pair at 157.246 to 157.918 um,
over the SRAM halo rows and clear of the two cell rows at each edge (commit
bbc7d02). T5 rebuilt the floorplan, grid, placement and clock tree on R9's
netlist and ran the trunk stage and the route stage. The stage moved 422
trunk cells, every cell found a site, and all 607 trunk nets were planned.
The placement and the clock stage's timing came out as R9's.

After global routing and repair, with the wiring written, the trunk passed
the clock report and timing was close to R9's at the same point:

============================== ===================== =====================
Figure after global route      R9                    T5
============================== ===================== =====================
overflow                       0                     0
setup WNS, TNS                 -20.4 ps, -87.3 ps    -16.6 ps, -106.0 ps
hold, worst                    +10.4 ps              +8.3 ps
instances                      81,505                81,434
trunk segments off M6 and M7   on guides, 0          0 of 8,782 stack
                                                     landings, 17,831 um
``clk`` insertion delay        -                     332.9 ps (estimate)
clock slew                     -                     42.1 ps (estimate)
============================== ===================== =====================

The clock report read, on the database after global routing (placement
estimate for the clock wires)::

  PASS trunk layers: 607 of 607 trunk nets routed, 17831.0 um of wire, 0 segments off M6/M7, 8782 pin access segments

The detailed route stopped after its first pass, 44 minutes into the stage,
with 17,820 violations in that pass (R9: 14,292)::

  Error: clknet_tree_65 6 pin not visited #guides = 71
  Error: checkConnectivity break, net clknet_tree_65
  [ERROR DRT-0206] checkConnectivity error.

The database had given the router 798,330 guides, none on a trunk net, so
the router made guides of the wiring itself (71 for ``clknet_tree_65``) and
treated the nets as its own. The objects that it listed as not reached were
no longer the wiring as written: the M5 landing of ``clkbuf_tree_62`` at
x = 33.612 um, from y = 113.168 to 113.196 um, was held on M6 (layer 12 in
the router's numbering) and the landings below it one layer up. Five trunk
nets were open after the pass, and the router stopped.

2.4 Verdict
-----------

The closing plan stops the attempt when the router rips up the fixed wiring.
It did, so the attempt ends here, after one detailed route. The trunk stage,
the route stage's wiring step, the ECO's trunk guards and the 5.3 um grid
were taken out again (commit 3543f98), and the design of release 1.1 is that
of release 1.0. The trunk-layer item stays in signoff/pending with R9's
3,453 segments.

2.5 What the trials T6 to T8 show
---------------------------------

Three trials on T5's database after global routing looked for the cause and
for a way past it. They are not part of the flow and decide nothing for
release 1.1.

- T6 kept ten trunk nets with their wiring, among them the five that opened
  in T5, and 200 other nets, and removed the rest. The router ended with no
  violation (41, 7, 0 in three passes), and the ten wirings came out shape
  for shape as written. With little around them the router rebuilds the
  wiring where it was, so it loses it only where other nets compete.
- T7 turned the same ten wirings into routing obstructions (1,417 shapes,
  metal and cut) and removed the wires. The router passed over the ten
  nets, which then had neither wire nor guide, routed the others around the
  obstructions and ended with no violation.
- T8 did the same on the whole database, 57,146 obstructions for the 607
  trunk nets. The router ended with no violation after five passes (21,290,
  3,104, 2,034, 36, 0) in 35 minutes on six threads. The obstructions were
  then removed and the wiring written in their place, and the router's own
  checker (``drt::check_drc_cmd`` over the die) read the result.

The checker found 30,350 markers on T8's database, against 342 on R9's
routed database, which the sign-off's DRC passes. The markers are listed
below by the nets that they involve.

=============================== ======= =========================================
Nets                            Markers Main rules
=============================== ======= =========================================
a trunk net alone               23,234  rectangle only (8,689), end-of-line
                                        keep-out (4,947), minimum area (4,805),
                                        via enclosure (2,343), spacing (1,666)
a trunk net and a signal net    1,570   shorts on M3 (598) and spacing
a trunk net and a supply        448     spacing on M5
two trunk nets                  295     spacing and end-of-line
no trunk net                    4,803   end-of-line keep-out, minimum area,
                                        rectangle only
=============================== ======= =========================================

Most markers lie in the wiring itself. The kit allows rectangles only on M2
to M7, so a via pad wider than the wire that it lands on breaks the rule,
and so do the landings stretched past a via at one end only. The router
avoids this for its own wires by choosing pad and wire sizes and patches,
which the trunk stage did not model, and which is also why it rebuilt the
wiring in T5. The obstructions also did not keep the other nets at the
spacing that a wire of another net would get. A fifth attempt would have to
write trunk geometry that the kit's rules accept as it stands (rectangular
landings, enclosures and cut spacing) and hand it to the router as
obstructions with the spacing of a wire, in the route stage and in the
ECO's route alike. That is a larger piece of work than this job, and it is
recorded here as the next step.

3. Hand-off views read back
===========================

``make handoff`` now reads its views back as a chip team would
(``flow/handoff_readback.tcl``, integration notes, section 7.1): the LEF and
the model of one corner as one instance in an empty top, one OpenROAD
session for each corner, with the pin set held to the netlist and the pin
order table, the arcs of every port, and each port's worst slack on the
hand-off SDC compared with the block's own on the final database. The
tolerance is 5 ps, derived in the integration notes from what a zero-slew
model loses at the clock port.

Read back on R9's views, release 1.0 failed on every timed port. The causes
lay in the views, and each was mended:

- The LEF could not be read at all. Every pin shape ended in ``{;}``, a Tcl
  list quote, and OpenROAD refused the file::

    [ERROR ODB-0292] LEF data from build/handoff/replay_engine.lef is discarded due to errors

  The view check had passed it. It now reads the LEF with OpenROAD's reader.
- The models held no derates, although their headers said so.
  ``write_timing_model`` drops every ``set_timing_derate``. Each arc is now
  timed again on the block with the derates of its corner and written in.
- The SDC's 5 fF output load was counted twice, once in the arcs and once at
  the top. The models are now written without it.
- Each output has one clock-to-output table, taken from the latest path, so
  hold from the SS model was optimistic. Setup is now read from the SS
  model and hold from the FF model, as each header states.

On the regenerated views every port with a budget lies within the
tolerance, at +1.6 to +4.6 ps in setup at SS and -1.4 to +0.1 ps in hold at
FF. Nineteen ports stay outside it at SS, all on the bounds that ignore clock
latency: 18 bits of ``reg_rdata`` at +5.02 to +7.05 ps (the model is
optimistic) and ``rst_n`` at -10.37 ps (pessimistic). A clocked model holds
such a bound at the register that launches or captures the path, and the
top at the clock's reference pin, so they differ by the gap between the two
clock arrivals. They are listed in signoff/pending, and ``make handoff``
fails on them. Setting the top's bound from the register's own clock
arrival, bit by bit, would remove that gap. It was not done for this
release.


4. Release run R10
==================

4.1 Run
-------

Release 1.1 is commit 30f3bbc. Run R10 is ``make signoff NUM_THREADS=8`` in
a fresh clone of that commit with an empty build folder, untouched to its
end. It started at 10:55 and took 137
minutes, while trial T8 and its DRC check shared the machine for its first
hour. Its design is release 1.0's: the DEF and the final netlist are equal
byte for byte to R9's, and the SPEF differs only in its date line. Its own
scripts gave::

  PASS scan_flush
  PASS reset_sim
  PASS reset_sim_netlist
  FAIL clock_report, log build/signoff/logs/clock_report.log
  PASS check_floorplan
  FAIL handoff, log build/signoff/logs/handoff.log

The clock report fails on the trunk layers alone (3,453 segments, as in R9),
and the hand-off on the read-back's 19 misses at SS (section 3). The view
check passed, and the read-back passed at FF::

  FAIL timing func ss: 19 ports outside 5 ps or without a path on one side
  PASS timing func ff: 381 ports within 5 ps of the block in hold, 6 derates left to the model

Its sign-off run F8 ended as F6 did::

  SIGNOFF OPEN replay_engine (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels

Setup is +6.4 ps (func, SS) and hold +4.3 ps (FF), the router, DRC and LVS
checks find nothing, the worst rail drops 1.34%, and the sustained workload
draws 61.6 mW. The release run F9 and the record of the figures are in
section 4.4.

4.2 Figures against release 1.0
-------------------------------

The figures of R10 and its sign-off runs are listed below against those of
R9 (release 1.0).

=============================== ===================== =====================
Figure                          R9, F6                R10, F8
=============================== ===================== =====================
trunk segments off M6 and M7    3,453 (1,257 um)      3,453 (1,257 um)
``clk`` insertion delay         268.8 to 321.7 ps     268.8 to 321.7 ps
``clk`` skew                    53.0 ps               53.0 ps
clock slew at SS                42.8 ps               42.8 ps
setup, worst                    +6.4 ps               +6.4 ps
hold, worst (FF)                +4.3 ps               +4.3 ps
DRC, LVS, routing markers       0                     0
power, sustained workload       61.6 mW               61.6 mW
cells in the final database     81,563 with taps      81,563 with taps
hand-off read-back              not run               19 misses at SS
=============================== ===================== =====================

4.3 Worst paths
---------------

The five worst setup paths at SS and hold paths at FF of R10's final
database, with its extracted parasitics and the ``func`` constraints, are
listed below (``scripts/worst_paths.tcl``, one corner a session). The
distance is the Manhattan distance between the start and end cells.

== ======= ====================== ====================== ======== =================================
#  Slack   Start unit             End unit               Distance Endpoint
== ======= ====================== ====================== ======== =================================
S1 +6.4 ps ``g_lane[3].u_fifo``   ``g_lane[3].u_bank``   150.3 um ``sram_wdata[253]`` register
S2 +6.9 ps ``g_lane[1].u_reader`` ``g_lane[1].u_reader`` 60.9 um  ``head_data[8]`` register
S3 +7.9 ps ``g_lane[1].u_reader`` ``g_lane[1].u_reader`` 61.8 um  ``head_data[10]`` register
S4 +8.3 ps ``g_lane[1].u_reader`` ``g_lane[1].u_reader`` 63.8 um  ``head_data[12]`` register
S5 +8.6 ps ``g_lane[1].u_reader`` ``g_lane[1].u_reader`` 63.2 um  ``head_data[11]`` register
H1 +4.3 ps ``g_lane[0].u_bank``   ``g_lane[0].u_bank``   77.9 um  ``we_in`` of the guest 3 SRAM
H2 +4.8 ps ``g_lane[0].u_bank``   ``g_lane[0].u_bank``   69.0 um  ``wd_in[19]`` of the guest 2 SRAM
H3 +5.9 ps ``g_lane[0].u_bank``   ``g_lane[0].u_bank``   99.9 um  ``wd_in[21]`` of the guest 3 SRAM
H4 +6.0 ps ``g_lane[0].u_bank``   ``g_lane[0].u_bank``   66.4 um  ``wd_in[16]`` of the guest 2 SRAM
H5 +6.4 ps ``g_lane[0].u_bank``   ``g_lane[0].u_bank``   78.1 um  ``wd_in[46]`` of the guest 2 SRAM
== ======= ====================== ====================== ======== =================================

These are R9's paths, since the design is the same. The worst setup path
still crosses 150 um, from ``read_index[1]`` of lane 3's FIFO at (52.2,
42.3) um in the west strip to its bank register at (162.8, 2.6) um by the
south-east SRAMs, and the worst hold paths still start at
lane 0's bank registers in the west strip (x = 43 to 87 um) and end at
guest 2 and 3 SRAM pins about 70 to 100 um away. The placement regions of
the closure record would shorten both, but with setup and hold met they
were not needed.

4.4 Release run F9 and the record
---------------------------------

After R10 ended, ``signoff run signoff/replay_engine.toml --release`` (F9)
and ``signoff run signoff/replay_engine.toml --record`` ran side by side on
R10's build, each with its own output folder, in 25 and 26 minutes while CI
and the two hand-off fault targets shared the machine. F9 ended::

  SIGNOFF FAIL replay_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

At a release a pending item counts as failed, so the capture goal fails F9
as it failed F7. Its mutant and coverage figures equal F8's. The record run
ended SIGNOFF OPEN with 28 checks passed, and runs/signoff.csv came out equal
byte for byte to the committed file, so it did not change. After R10,
``make handoff_fault`` and ``make handoff_readback_fault`` passed on its
views.

4.5 Layout
----------

runs/route_layout.png is drawn from R10's final database by
``make route_picture``. It is the same picture as R9's.

5. Not run or not checked
=========================

- The fourth attempt ran one detailed route (T5), which stopped after its
  first pass, so its DRC never closed and its timing after detailed routing
  is unknown.
- T8's markers come from the router's own checker, not from the sign-off's
  DRC, and its timing was not read.
- The read-back compares the ``func`` mode only, setup at SS and hold at FF.
- The figures of R10 repeat R9's because the design is the same; only the
  hand-off views and their read-back are new.
