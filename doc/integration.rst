..
   ============================================================================
   integration.rst : notes for chip integration
   ============================================================================

=====================================
Replay engine: integration notes
=====================================

1. Block
========

``replay_engine`` is one flat ASAP7 block of 242.190 x 161.460 um, with its
core from (2.160, 2.160) to (240.030, 159.300) um. The outline was frozen
with the RTL (run P8, 52% starting utilization). The block holds 16
``fakeram_256x64`` SRAMs in two rows, ten placement rows (2.7 um) in from the
north and south core edges. Signals use M1 to M7, and M8 and M9 carry power
only. The block is handed off as release 1.5, commit a666406, from run R21
(``make signoff`` of a clean clone of that commit, from the clock stage on,
with run R20's synthesis, floorplan and placement, whose inputs that commit
does not change) and its sign-off runs F44 to F47
(runs/r21_closing_run.rst). Release 1.5 mends six RTL defects of release
1.4, three of which lost data without a report or hung the block, and holds
the clock leaf nets to M2 to M5; the block is synthesized, placed, clocked
and routed again on the same outline, pins and grid. Release 1.4 (commit
600d30d, run R18) was a power recovery: each SRAM is clocked through a
clock gate of its own only in the cycles in which it is accessed, and its
input registers load only before an access (specification, section 7.1).
Release 1.3 (commit c0dc0c9, run R14) kept the RTL of releases 1.0 to 1.2
(runs R8 to R11, commit 9013ecb to 4097513) and routed it again from the
clock trunk on, so that every trunk segment lies on M6 and M7 beyond its
pin's via stack (runs/r14_seventh_trunk_attempt.rst). Figures that this
document gives from earlier runs are named by their run; those that release
1.5 changes (timing, clocks, drop, power, scan chains, read-back) are given
for R21 and its sign-off runs.

A chip router meets the block's abstract (``replay_engine.lef``) obstructed
over the whole die on M1 to M8, with the block's supply pins on M8 and M9:
only M9 is open over the block, between its supply straps. Inside, the
clock trunk runs on M6 and M7 and leaves them only in each pin's via stack
(at most 0.114 um on M5, section 3.2), and signals use M2 to M7, so the
obstruction covers what the block draws.

The block is not signed off. Its open misses are listed in section 8.

2. Pins
=======

The pin groups are listed below by edge. The position and layer of every pin
are given in the pin order table of the hand-off views
(``build/handoff/pin_order``), which is generated from the final database.

============= ====== ================================================ =======
Group         Edge   Span (um)                                        Layers
============= ====== ================================================ =======
``cap_*``     west   y 2.4 to 78.5, slot 0 to 3 from north to south   M4, M6
``rst_n``     west   y 79.74                                          M4
``clk``       west   y 80.72, mid-edge                                M6
``ctx_*``     west   y 82.1 to 86.4                                   M4, M6
``rpl_*``     west   y 87.0 to 159.0                                  M4, M6
``reg_*``     north  x 3.5 to 56.5, over the west strip               M5, M7
``reg_clk``   north  x 24.66                                          M7
test          south  x 3.6 to 17.2, at the west end                   M5, M7
============= ====== ================================================ =======

``clk`` is on M6 and ``reg_clk`` on M7, the layers of the block's clock
trunk. The other pins of each edge alternate between its two layers.

3. Clocks and port budgets
==========================

3.1 Port budgets
----------------

``clk`` runs at 850 MHz and ``reg_clk`` at 200 MHz, asynchronous to each
other. The budgets below are the delays allowed outside the block, as the
block's constraints set them. Each is measured from the mean arrival of its
clock at the block's registers, and every minimum delay is 0.

=================== ======================================== =========== ========= =========
Interface           Ports                                    Clock       Input     Output
=================== ======================================== =========== ========= =========
capture             ``cap_valid``, ``cap_data``,             ``clk``     470 ps    -
                    ``cap_offset``, ``cap_class``,
                    ``cap_guest``, ``cap_replay``
replay              ``rpl_ready`` in, ``rpl_valid``,         ``clk``     470 ps    470 ps
                    ``rpl_data``, ``rpl_last`` out
save and restore    ``ctx_req``, ``ctx_op``, ``ctx_guest``   ``clk``     590 ps    590 ps
                    in, ``ctx_ack``, ``ctx_status`` out
register port       ``reg_req``, ``reg_write``,              ``reg_clk`` 2.0 ns    2.0 ns
                    ``reg_addr``, ``reg_wdata`` in,
                    ``reg_ack``, ``reg_irq`` out
register data       ``reg_rdata``                            -           -         1.176 ns
test, chains 0 to 6 ``test_mode``, ``scan_en``,              ``clk``     40%       40%
                    ``scan_in[6:0]``, ``scan_out[6:0]``
test, chain 7       ``scan_in[7]``, ``scan_out[7]``          ``reg_clk`` 40%       40%
resets              ``rst_n``, ``reg_rst_n``                 -           1.176 ns  -
=================== ======================================== =========== ========= =========

The test budgets are 40% of the period of their clock, 470 ps on ``clk`` and
2.0 ns on ``reg_clk`` in functional mode, and 4 ns in the ``shift`` mode.

``reg_rdata`` is driven from a hold register on ``clk``. It is stable for at
least two ``reg_clk`` cycles before ``reg_ack`` rises and until ``reg_ack``
falls, so it is bounded by a maximum delay of 1.176 ns from that register and
carries no ``reg_clk`` output delay. The requester must sample it qualified
by ``reg_ack``. The resets are bounded in the same way, since they have no
clock.

3.2 Clock insertion delay
-------------------------

The budgets start at the mean clock arrival at the block's registers, so a
neighbour whose registers see another insertion delay moves the budget by the
difference. The decoder and fetch neighbours are built to the same insertion
delay of at most 350 ps at SS. The delays that the block reached are listed
below. They are read by the project's clock report at SS with the automotive
derates, on the final database and its extracted parasitics.

==================== ======= ================== ======== =======
Clock                Sinks   Insertion delay    Skew     Limit
==================== ======= ================== ======== =======
``clk``              10,719  263.2 to 330.3 ps  67.1 ps  350 ps
``clk``, SRAM pins   16      265.0 to 328.2 ps  -        350 ps
``reg_clk``          33      90.6 to 100.2 ps   9.7 ps   350 ps
==================== ======= ================== ======== =======

These are run R21's (release 1.5); the ``clk`` sinks count the 16 SRAM
clock pins, which lie behind their own clock gates. Its worst clock slew is
37.9 ps at SS (limit 45 ps), the sign-off's 26.9 ps at TT, and the port
skew that the sign-off reads at SS 32.8 ps for ``clk`` and 5.6 ps for
``reg_clk`` (F44). All 614 trunk nets lie on M6 and M7 beyond their pins'
via stacks (14,302.3 um, 0 segments off), and all 871 leaf nets on M2 to
M5 (21,995.5 um, 0 segments off). Release 1.4 (R18) read 274.0 to
329.1 ps for ``clk``, 55.1 ps of skew and 40.7 ps of clock slew, with 34
leaf segments off M2 to M5 that no check judged then.

4. Resets
=========

Each reset asserts asynchronously and is released through its own synchronizer.
The two resets may be applied in either order or together, and neither needs
the other. Either may fall at any time relative to both clocks, because the
register port reads each of them on ``clk`` through a synchronizer. While the
core is in reset the register port leaves a request unacknowledged, and no port
accepts a transfer while the logic behind it is in reset. What a reset of one
domain alone does is described in the interface description, section 8. The
minimum lengths below cover the synchronizers, one edge of every synchronously
reset flip-flop and, for ``reg_rst_n``, the synchronizer on ``clk`` (20 ns are
17 ``clk`` cycles).

============= ================= ================= =============== ========================================
Reset         Domain            Minimum length    Clocks running  After release
============= ================= ================= =============== ========================================
``rst_n``     core, on ``clk``  4 ``clk`` cycles  ``clk``         the third ``clk`` edge is the first at
                                (4.7 ns)                          which a capture write or ``ctx_req`` is
                                                                  taken, and the fifth the first for a
                                                                  register access
``reg_rst_n`` register port,    4 ``reg_clk``     ``reg_clk`` and inputs of the first two ``reg_clk``
              both sides of the cycles (20 ns)    ``clk``         edges are ignored, and ``reg_req`` must
              crossing                                            be low for one ``reg_clk`` cycle before
                                                                  the next request
============= ================= ================= =============== ========================================

``reg_clk`` may stop between register accesses. The core does not need it,
and ``reg_irq`` follows once it runs again.

5. Power
========

The block is fed from the chip's bumps on its M9 straps, and M8 spreads the
current across it. Since release 1.4 each SRAM is clocked only when it is
accessed (specification, section 7.1), so an idle SRAM books only its
leakage. For the drop analysis every SRAM therefore gets an adder of
1.871 mW (``power.macro_mw`` in ``signoff/sram_power_drop.toml``), which
brings an idle one to the 2.0 mW that the specification asks for and an
accessed one to its own power plus the adder. The drop is the sign-off's
static analysis with ideal supplies at the 15 VDD and 16 VSS feed points of
section 5.1, on the power of the sustained workload with the adder. The
block's own draw is the same power check without the adder
(``signoff run signoff/replay_engine.toml --only power -D sram_power=draw``,
which ``make signoff`` runs into ``build/signoff/draw``); a chip's power
budget takes that figure, and its grid analysis the figure with the adder.
The static drop limit of 2% per rail is the block's whole share, and the
chip's own grid drop adds to it. The figures of release 1.5 are listed
below, with release 1.4's.

================================ ======================== ======================== =====
Figure                           Release 1.5 (R21)        Release 1.4 (R18)        Runs
================================ ======================== ======================== =====
block power, sustained workload  13.18 mW                 26.71 mW                 F45,
                                                                                   F32
power in the drop analysis       43.11 mW, adder included 56.64 mW, adder included F44,
                                                                                   F31
static drop, VDD                 0.91% (6.38 mV at 0.7 V) 1.31% (9.14 mV)          F44,
                                                                                   F31
static drop, VSS                 1.00% (6.98 mV)          1.26% (8.84 mV)          F44,
                                                                                   F31
limit, each rail                 2%                       2%                       -
SRAM power in the drop analysis  at least 2.0 mW each     at least 2.0 mW each     F44,
                                                                                   F31
================================ ======================== ======================== =====

Of the 13.18 mW, 0.63 mW are the clock pins of the accessed SRAMs (7.72 mW
in release 1.4), 3.69 mW the clock tree and 2.32 mW leakage
(``scripts/power_groups.py`` on F45's instance power; specification,
section 7). The SRAMs are clocked about a twelfth as often as in release
1.4 in the same workload, for a cause not traced (specification, section
7). A chip that accesses more guests at once draws up to 2.29 mW more for
each further SRAM clocked in every cycle. The SRAM model is characterised
at 0.7 V and 25 C only and is used unscaled, so the SRAM figures are
estimates.

5.1 Bump sites
--------------

The M9 straps run north to south over the core height, 1.6 um wide at a
pitch of 10.8 um for each rail. They alternate between the rails, VSS first
with its centre at x = 4.16 um and VDD at x = 7.36 um, 22 straps of each. The
M8 straps run east to west, 1.6 um wide, with one VDD and one VSS strap every
5.4 um.

The bump sites assume that the chip's bump array is centred on the block. VDD
lies on a 50 um grid through the die centre (121.10 um, 80.73 um). VSS lies on
the same grid shifted by 25 um in both directions, so that the two rails form
a checkerboard. Each site is moved sideways onto the centre line of the
nearest M9 strap of its rail, at most half the strap pitch, and the drop
analysis feeds the rail at that point. The feed points of the frozen outline
are listed below. They are written by scripts/bump_sources.py from the power
grid database into signoff/power_sources.toml.

==== ====== ====================================
Rail y (um) x (um)
==== ====== ====================================
VDD  30.73  18.16, 72.16, 126.16, 169.36, 223.36
VDD  80.73  18.16, 72.16, 126.16, 169.36, 223.36
VDD  130.73 18.16, 72.16, 126.16, 169.36, 223.36
VSS  5.73   47.36, 101.36, 144.56, 198.56
VSS  55.73  47.36, 101.36, 144.56, 198.56
VSS  105.73 47.36, 101.36, 144.56, 198.56
VSS  155.73 47.36, 101.36, 144.56, 198.56
==== ====== ====================================

6. Scan
=======

The block has eight scan chains with 10,697 scan flip-flops in all, seven
chains on ``clk`` and one on ``reg_clk``. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The test pins lie at the west end of the south edge, in the
order ``test_mode``, ``scan_en``, ``scan_in[7]`` to ``scan_in[0]`` and
``scan_out[7]`` to ``scan_out[0]`` from west to east.

6.1 Chains
----------

The chains of run R21 (release 1.5) are listed below, 10,732 flops in all.
Runs R7, R8 and R18 (release 1.4) had 10,697 flops, with chains 0 to 2, 4
and 5 of 1,524 flops (input true) and chains 3 and 6 of 1,523 (input
inverted).

======= =========== ======== ===================
Chain   Clock       Length   ``scan_out`` gives
======= =========== ======== ===================
0       ``clk``     1,529    input inverted
1       ``clk``     1,529    input inverted
2       ``clk``     1,529    input inverted
3       ``clk``     1,528    input true
4       ``clk``     1,529    input inverted
5       ``clk``     1,529    input inverted
6       ``clk``     1,528    input true
7       ``reg_clk`` 31       input inverted
======= =========== ======== ===================

The ASAP7 scan flop has only an inverting output, so every stage inverts. A
bit applied at ``scan_in[i]`` appears at ``scan_out[i]`` after as many shift
edges as the chain has flops, inverted when that number is odd. The value
held in a flop therefore alternates in polarity along the chain.

After the clock tree each chain is reordered along it, so that a shift hop
seldom runs into a flop clocked later than its source. A chain keeps its
flops, length and parity, and only their order changes. The chain list
(``build/place/scan_chains.txt``) gives each chain's flops in shift order,
its length and its parity, and the pattern generator must take the order and
the polarity of each flop from it. The heads lie beside their ``scan_in``
pins, and the tails of the ``clk`` chains end up to 182 um from their
``scan_out`` pins (run C4). Chain 7 runs to the register port flops in the
north-west corner, 130 um from its pins, and back.

The four flops of the two reset synchronizers are in no chain, because they
have an asynchronous reset and no ASAP7 scan flop has one. In test mode both
synchronizers pass their reset pin straight through.

6.2 Shift
---------

Both clocks shift at 100 MHz (10 ns), as timed in the ``shift`` sign-off
mode. The ``clk`` chains and the ``reg_clk`` chain shift at the same time, and
a full load of the longest chain takes 1,524 cycles, 15.24 us. The pin
settings for shift are listed below.

=============== ======= ==========================================================
Pin             Shift   Effect
=============== ======= ==========================================================
``test_mode``   1       both reset synchronizers bypassed
``scan_en``     1       every scan flop shifts, every clock gate is open
``rst_n``       1       held inactive, as in the flush
``reg_rst_n``   1       held inactive, since its path to ``reg_ack`` is not timed
                        in shift
``clk``         10 ns   chains 0 to 6
``reg_clk``     10 ns   chain 7
=============== ======= ==========================================================

In functional use ``test_mode`` and ``scan_en`` must be 0. The chains are
checked by a zero-delay flush of the final netlist, which shows their
connectivity, order, length and polarity (run R8). Shift timing, hold
included, is checked by the sign-off in the ``shift`` mode on the routed
database (run F5). No test patterns have been generated.

7. Views
========

``make handoff``, which ``make signoff`` runs after the clock report, writes
every view from the final routed database of the same run into
``build/handoff/``. It fails if any view is missing, empty or incomplete, and
then reads the views back as one instance (section 7.1). The check reads the
LEF with OpenROAD's own LEF reader, so that a file that LEF tools refuse fails
there. ``make handoff_fault`` shows the check refusing an empty LEF and a LEF
whose pin shapes end in ``{;}``, each as the only failed view, and the pin
order refusing a database in which ``clk`` has no pin shape. The views are not
kept in the repository. They are listed below.

=============================== ==================================================
View                            Content and use
=============================== ==================================================
``replay_engine.odb``           OpenROAD database of the routed block
``replay_engine.gds``           GDSII stream. The SRAMs are empty cells, because
                                the kit has no layout for them
``replay_engine.lef``           abstract: signal pins on their layers, VDD and VSS
                                as their M8 and M9 straps, M1 to M8 obstructed
                                over the outline, so that the chip routes over the
                                block on M9 between the straps
``replay_engine_ss.lib``        timing model of the ``func`` mode at SS with the
                                automotive derates in its arcs, for setup
``replay_engine_ff.lib``        the same at FF, for hold
``replay_engine_func_ss.sdc``   constraints of each mode and corner as the
and the other three SDCs        sign-off reads them (``func`` and ``shift`` at SS
                                and FF), in ps and fF
``replay_engine.v``             netlist without physical-only cells, for
                                simulation and timing
``replay_engine_physical.v``    netlist with fill, tap and edge cells, for LVS and
                                physical checks
``replay_engine.spef``          extracted parasitics. The kit has one RC model, so
                                one file serves every corner
``replay_engine_pins.csv``      pin order: every port with its edge, order along
                                the edge, layer and centre in um
``automotive_report.txt``       technology set-up report, each tightened rule
                                against the kit's stock value
``clock_report.log``            clock report of the same run: insertion delay,
                                skew, clock slew and the layer of every trunk
                                segment
=============================== ==================================================

Each timing model is written in a session with that corner's libraries only,
because with both loaded the fast view takes the slow clock-to-output and
hides hold misses at the top. The models are written from a copy of the SDC
without ``set_driving_cell`` and ``set_load``, so that the chip's own drivers
and loads count once. OpenSTA's ``write_timing_model`` leaves every
``set_timing_derate`` out of its arcs, whether it is set globally, by library
cell or by instance, as OpenROAD 26Q2 showed on a one-register test design.
flow/handoff.tcl therefore times every arc of the written model again on the
block with the derates of its corner and writes that figure in its place. The
same timing without derates repeats the tool's arcs within 0.13 ps at both
corners, and the flow stops if it differs by more than 0.5 ps, as it would if
a later OpenSTA kept the derates. The derates in the arcs are those of
constraints/automotive.tcl, listed below.

===================================== ====== ======
Derate                                SS     FF
===================================== ====== ======
cells on data paths, late             1.11   1.05
cells on clock paths, late            1.08   1.08
cells on data and clock paths, early  0.95   0.95
nets, late                            1.05   1.05
nets, early                           0.95   0.95
``fakeram_256x64``, late              1.16   1.16
``fakeram_256x64``, early             0.90   0.90
===================================== ====== ======

The arcs hold no clock uncertainty. The chip applies its own, and the block
was signed off with 35 ps for setup and 8 ps for hold on ``clk`` and with
150 ps and 8 ps on ``reg_clk``. In the ``func`` models ``scan_en`` and
``test_mode`` have no arcs and must be tied to 0. The 25 inputs that connect
to nothing inside the block, ``reg_addr[1:0]`` and ``reg_wdata[31:9]``, have
no arcs either. VDD and VSS appear in the models as input pins without arcs.
The SRAM ``fakeram_256x64`` has a typical view only, which underlies both
models with its own derates, so their figures are estimates. No TT model is
written.

Every output has one clock-to-output table in each model. The SS model takes
it from the latest path with the late derates, and the FF model from the
earliest path with the early derates. The input arcs of both models hold
setup and hold. A chip team therefore reads the models as listed below.

=========================== ============================ ==========================
Check at the chip           Model                        Ports
=========================== ============================ ==========================
setup                       ``replay_engine_ss.lib``     every timed port
hold                        ``replay_engine_ff.lib``     every timed port
hold at SS, setup at FF     neither                      not given by the views
=========================== ============================ ==========================

These two corners bind every port. On the block's own timing of R9's
database (R10's is the same), every port has at least 16.5 ps more setup slack at FF than at SS
(415 ports) and at least 35.9 ps more hold slack at SS than at FF (381
ports).

The budgets of the SDC refer to the clock arrival at a register pin inside the
block (section 3.1). At a top with the model that pin is absent, and the arcs
start at the clock port with the insertion delay folded in. The chip team adds
the reference pin's arrival to each budget, the late arrival to a maximum and
the early one to a minimum. The arrivals of releases 1.0 and 1.1, whose
designs are the same, are listed below.

=========== ====== ========== ===========
Clock       Corner Late (ps)  Early (ps)
=========== ====== ========== ===========
``clk``     SS     301.75     251.52
``reg_clk`` SS     105.85     89.54
``clk``     FF     199.67     169.50
``reg_clk`` FF     71.51      60.93
=========== ====== ========== ===========

``reg_rdata`` and the resets are bounded by maximum delays that ignore clock
latency (section 3.1). At the top, ``reg_rdata`` is bounded from ``clk`` by
1.176 ns plus the late reference arrival, and each reset to each clock by
1.176 ns less the early reference arrival of that clock and more its setup
uncertainty, because the block's bound takes no uncertainty and the top's
does. ``write_timing_model`` would put into these arcs the clock arrival at
the register that launches or captures the path, and the top's bound would
then differ from the block's by the difference between that arrival and the
reference pin's. In release 1.3 that gave the read-back misses of ``rst_n``
(-10.77 ps), whose synchronizers are clocked 12.6 ps before the reference
pin, and of ``reg_rst_n`` (+5.59 ps), whose ``clk`` synchronizer is clocked
3.6 ps after it. Since release 1.4, flow/handoff.tcl measures the arcs under
such bounds (the reset setup arcs and the ``reg_rdata`` clock-to-output
tables of the SS model) at the reference pin's arrival, read from the
``func`` SDC of the same corner, so that the top's converted bound repeats
the block's. A chip that times the reset release against the register
clocks themselves is off by the same 12.6 and 3.6 ps. Hold arcs and the FF
model are not changed.

The views of release 1.0 as first written must not be used. Their LEF could
not be read, and their models held no derates, counted the 5 fF output load of
the SDC twice and gave hold at the outputs from the latest paths. Release 1.1
writes the views that this section describes, from the same design, without
those faults.

7.1 Read-back
-------------

After its check, ``make handoff`` reads the views back as a chip team would
(``make handoff_readback``, flow/handoff_readback.tcl). An otherwise empty top,
``readback_top``, holds one instance of the block, built from
``replay_engine.lef`` and the model of one corner, each corner in an OpenROAD
session of its own. The LEF, each model and the pin order table must have the
ports of ``replay_engine.v`` with their directions, and every row of the table
must lie on the layer and centre of a LEF pin shape. Every port must have its
arcs in the models, except ``scan_en``, ``test_mode`` and the 25 unconnected
inputs, which must have none. Each port of the top is then timed on the
``func`` SDC of its corner, with the budgets and bounds taken as in section 7,
and its worst slack is compared with the block's own slack of the same port on
the final database with its SPEF. The comparison is made in setup at SS and in
hold at FF, as a chip team reads the models. On both sides the worst slack of
a port is taken over the paths that end at a port or at a pin with a setup,
hold, recovery or removal check, since a model holds no other end. OpenSTA
also ends a path at a pin whose fanout a constant of the case analysis
blocks. In the ``func`` mode input A of the NAND gate ``_066305_`` is held at
0, and the bound from ``rst_n`` would otherwise be taken at its input B,
which carries no signal in that mode. The block's worst ``rst_n`` path is
therefore taken at the recovery checks of the reset synchronizers, where the
model's arcs end. ``make handoff_readback_fault`` shows the read-back
refusing the SS model with the arcs of ``ctx_req`` removed, and the LEF
without the ``ctx_req`` pin.

A difference is the model's slack less the block's, so a positive difference
means an optimistic model. The tolerance is 5 ps. It covers what a correct
model of this kind still loses at the top. The models take every port at zero
slew and without its driving cell, and at the top the driving cells of the SDC
drive the model pins instead of the block's port nets. The largest part is the
clock port. In the block the BUFx8 driving cell of each clock port gives the
tree an edge of about 15 ps at SS, which slows its first buffers by about
4 ps, and on ``clk`` it takes 3.0 ps into the clock net against 2.7 ps into
the model pin at the top. Every output therefore reads 4.4 to 4.6 ps
optimistic in setup at SS. On the inputs the data port's own driving cell
enters as well, and they read 1.6 to 4.3 ps. At FF the same causes leave
-1.4 to +0.1 ps in hold. With the output tables read at the 5 fF load of the
SDC and the timing repeating the tool within 0.13 ps, every port with a
budget lies within 4.6 ps of the block. A chip whose clock reaches the block
with a slower edge sees the SS model optimistic by a similar amount.

Models whose clock ports took the slew of the SDC's driving cell, 16.2 ps on
``clk`` at SS, with the data ports still at zero slew, were also read back on
the same database. Their outputs lay within 0.5 ps of the block, but their
inputs read 5.0 to 7.7 ps optimistic and 240 ports missed at SS, because the
zero-slew clock port had offset the zero-slew data ports. The models are
therefore written with every port at zero slew.

The views of release 1.1 were written and read back by ``make handoff``
inside run R10 (``make signoff``), those of release 1.2 inside run R11,
those of release 1.3 inside run R14, and those of release 1.4 inside run
R18. The same views regenerated from R9's
final database on R9's build gave the same read-back to the hundredth of a
picosecond, in 445 s with two OpenROAD sessions of four threads at a time,
of which the two models took 3 minutes. ``make handoff_fault`` and
``make handoff_readback_fault`` pass on R10's views. On R14's views the
read-back fails at SS on 2 ports (19 on R10's and R11's) and passes at FF,
so ``make handoff`` fails. R14's results by
interface of section 3.1 are listed below, as the range of the differences
and the number of ports outside the tolerance. The unconnected inputs,
``scan_en`` and ``test_mode`` have no timing on either side, and the bounded
ports have no hold check. In all, 415 ports are compared in setup at SS and
381 in hold at FF. The log of each corner
(``build/handoff/readback/top_func_ss.log`` and ``top_func_ff.log``) gives
every miss as a FAIL line, and ``func_ss.csv`` and ``func_ff.csv`` beside it
give the slacks of every port.

========================= ===== ================== ================== ======
Group                     Ports SS setup (ps)      FF hold (ps)       Misses
========================= ===== ================== ================== ======
capture                   200   +3.19 to +4.33     -0.65 to -0.36     0
replay in                 1     +3.30              -0.36              0
replay out                130   +4.35 to +4.53     -1.32 to -1.15     0
save and restore in       4     +2.95 to +3.10     -0.33              0
save and restore out      3     +4.39 to +4.42     -1.24 to -1.21     0
register port in          25    +2.15 to +3.30     -0.38 to +0.02     0
register port out         2     +4.44 to +4.47     -1.25 to -1.22     0
register data             32    -1.36 to +3.19     -                  0
resets                    2     -10.77 to +5.59    -                  2
test, chains 0 to 6, in   7     +3.08 to +3.15     -0.35 to -0.33     0
test, chains 0 to 6, out  7     +4.39 to +4.58     -1.38 to -1.19     0
test, chain 7, in         1     +1.60              +0.11              0
test, chain 7, out        1     +4.43              -1.24              0
========================= ===== ================== ================== ======

Every miss lies on a bound that ignores clock latency (``set_max_delay
-ignore_clock_latency`` on both resets), which the top takes at the clock's
reference pin and the model at the reset synchronizers. The ``rst_n`` miss is
pessimistic and the ``reg_rst_n`` miss optimistic. The misses of R14 are
listed below.

=================================== ============== ==========================================
Port                                SS setup (ps)  Figures (model against block)
=================================== ============== ==========================================
``rst_n``                           -10.77         1,156.07 ps in the model against 1,166.84
                                                   ps in the block at the recovery checks, so
                                                   the top's bound is tighter than the
                                                   block's (R11: -10.37 ps)
``reg_rst_n``                       +5.59          1,105.88 ps in the model against 1,100.29
                                                   ps in the block (R11: +3.40 ps, within)
=================================== ============== ==========================================

All 32 bits of ``reg_rdata``, 18 of which lay outside on R11's views (+5.02
to +7.05 ps, the hold registers' late clock arrivals a little before the
reference pin's), lie within the tolerance on R14's (-1.36 to +3.19 ps).
Apart from these misses, the pin sets of all
views agree with ``replay_engine.v``, the LEF is read without error, and every
port has its arcs. The read-back
covers the ``func`` mode only. The models are written in that mode, and the
``shift`` constraints time paths that they do not hold, so shift timing at the
top must come from the block itself. It compares the worst slack of each port
over both edges and both clocks, and the output tables at the 5 fF load only.
It does not compare hold at SS or setup at FF, the insertion delays of the
models' clock tree arcs, the pin sizes or the GDS, and the block's timing is
OpenSTA on the hand-off SDC, not the sign-off command.

The read-back of section 7.1 uses the model writer of commit e298ab5, which
takes the arcs under latency-free bounds at the reference pin (section 7).
With it, R14's final database gives every port at SS within +1.60 to
+4.72 ps of the block (``rst_n`` +1.73 ps, ``reg_rst_n`` +2.03 ps) and hold
at FF unchanged (run H1, the views written again outside R14's build), and
``make handoff`` passes in R16: +1.81 to +4.53 ps at SS on 415 ports and
-1.35 to +0.10 ps at FF on 381. In release 1.4's run R18 it passes with
every port at SS within +1.79 to +4.52 ps of the block (``rst_n`` and
``reg_rst_n`` +1.79 to +1.91 ps, ``reg_rdata`` +4.38 to +4.52 ps) and every
port at FF within -1.32 to +0.11 ps. In release 1.5's run R21 it passes
with every port at SS within +1.58 to +4.50 ps of the block and every port
at FF within -1.34 to +0.28 ps. The views handed off with release 1.5 are
R21's. Release 1.3's views, R14's own, keep the two misses above.

8. Open misses
==============

The block is handed off from the routed database of run R21 (release 1.5)
with the miss below, listed in the sign-off's pending list with its
figure. The release run F47 (``signoff run --release``) reports SIGNOFF
FAIL on the sustained-capture goal, since a release allows no pending item
(runs/r21_closing_run.rst, section 7). The clock trunk layers and the clock
slew, which release 1.5's earlier candidate R20 missed (2 pin-access landings
over the limits, 48.1 ps at one clock pin), are met in R21 (section 3.2),
and the clock leaf nets lie on M2 to M5, which no check judged before
release 1.5.

==================== ==================================== ==== ======================================
Miss                 Figure                               Run  Cause
==================== ==================================== ==== ======================================
sustained capture    129 writes per 1,000 cycles against  F44  one single-port SRAM per guest and
                     2,000; 920 without loss for 8,192         lane (specification, section 11)
                     cycles (``lossless``)
==================== ==================================== ==== ======================================
