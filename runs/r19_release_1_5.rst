..
   ============================================================================
   r19_release_1_5.rst : release 1.5, six RTL mends and leaf clock layers
   ============================================================================

=====================================================================
Runs B6, B7, T60 and R19: release 1.5
=====================================================================

1. Summary
==========

Release 1.4 (commit 600d30d, run R18) had six RTL defects and routed its
clock leaf nets on the signal layers, M2 to M7, where the automotive grade
allows M2 to M5. Three of the defects lose data without a report or hang the
block: a clear of a guest with a full ring lost writes logged after its cut,
a pass could hang for ever once writes had been lost to full rings, and a
core reset inside a register access could hang the register port. The three
others are an idle guest compacted without end, so that its restores missed
the first-beat limit, ``CNT_DISCARDED`` counting the entries of a pass that a
double error stopped, and ``STATUS`` showing the ``ctx_guest`` pin while no
save or restore runs.

Each defect has a test that fails on release 1.4's RTL (run B6) and passes
on the mended RTL (run B7). The RTL mends, the leaf layer rule and the
tests went into one layout, run R19, which is not a release: its final
netlist fails the sign-off's equivalence check on the register file, and it
misses the clock insertion delay and the leaf layers (sections 6 and 7).

2. Tests on release 1.4 and on the mended RTL
=============================================

Three new benches hold the tests. ``replay_engine_clear_tb`` and
``replay_engine_status_tb`` are extra benches of the top in the sign-off
configuration, run by the sign-off command's coverage and mutant checks and
so by CI. ``reg_port_reset_tb`` is a unit bench of the register port, which
needs the split state forced, run by ``make reg_port_bench`` in CI;
``make reg_port_bench_fault`` builds release 1.4's port from
tests/cases/reg_port_release_1_4.sed and must see the hang.

B6 ran the two top-level benches on a checkout of commit a40cbde (release
1.4's RTL, the last commit before the mends) with the new bench files
copied in, each run built by Verilator 5.046 as the sign-off command builds
a bench (``--binary --timing``, ``+period_ns=1.176``). B7 ran the same
script on commit 8213676, R19's commit. The unit bench's failing run is
``make reg_port_bench_fault`` on the same commit, which rebuilds release
1.4's port.

============================ ======= =========================================== ===========
Run                          Defect  B6, release 1.4                             B7
============================ ======= =========================================== ===========
``clear_cut`` seed 1         1       FAIL, 25 failures                           PASS
``clear_cut`` seed 2         1       FAIL, 23 failures                           PASS
``span_hang`` seed 2         2       FAIL, hangs (4 failures, run stopped)       PASS
``span_hang`` seed 5         2       FAIL, hangs (4 failures, run stopped)       PASS
``idle_guest``               3       FAIL, 11 checks                             PASS
``reg_port_reset_tb``        4       FAIL, 69 of 72 cases                        PASS, 72/72
``discarded``                5       FAIL, 1 check                               PASS
``active_guest``             6       FAIL, 15 checks                             PASS
============================ ======= =========================================== ===========

The first lines of each failing run::

  BENCH FAIL clear_cut: round 0 (lead 54, tail 0): restore returned OK without the lane 1
    write of edge 604 (offset 0x3c9 class 0 data 0xc100017d), though it keeps writes from edge 604 on
  BENCH FAIL clear_cut: round 0 (lead 30, tail 0): with STATUS 0x00000000, IRQ_STATUS 0x00000001
    and CNT_DROP_FULL 19 against 18 lane 1 writes before edge 581
  BENCH FAIL span_hang: after the traffic: no rest: STATUS 0x000c1115 20051 cycles after the
    traffic stopped, CNT_PASSES 1, then 1
  BENCH FAIL span_hang: restore of guest 0: no ctx_ack for the restore of guest 0 in 20000 cycles
  BENCH FAIL span_hang: clear of guest 0: clear of guest 0 never took effect, STATUS 0x0001111d
    after 100 reads
  BENCH FAIL idle_guest: idle guest: CNT_PASSES went from 6 to 10 with no write,
    STATUS.compacting in 53 of 53 reads
  BENCH FAIL idle_guest: idle guest restore 1: first beat accepted at r+483, expected r+8
  BENCH FAIL idle_guest: idle guest restore 1: last beat accepted at r+760, limit r+300
  BENCH FAIL case reset_in_access_split_taken: no reg_ack within 200 reg_clk cycles
    (req_taken 1, access_pending 0, ack_level 0) (1 races)
  BENCH FAIL case reset_in_access_split_pending: acknowledge level rose before any access was made
  BENCH FAIL discarded: stopped pass: CNT_DISCARDED rose by 192, expected 0
  BENCH FAIL active_guest: after reset, ctx_req low, ctx_guest 1: 0x0010 read 0x00040000,
    expected 0x00000000 under mask 0xffffffff

The sign-off command's source checks on the mended RTL with the new benches
(``--only lock,design,bench,coverage,mutants``, on the tree of commit
8213676) passed: bench 16 of 16 items, mutants 27 of 30 and 19 of 20 control
mutants with the four survivors of the verification plan's section 5.1,
coverage 99.7% of lines and 98.8% of branches.

3. Mends
========

The mends are those of commits e8e566e (defects 1 and 2), 5d35f40 (3, 5
and 6) and 51fa96f (4):

1. A clear took each lane's head at its cut but moved the tails two or more
   cycles later. A full ring meanwhile dropped writes logged after the cut,
   and the tail update then cleared the overflow bit over the drops. Each
   guest's rings are now held open from the cut to the tail update, so that
   a write reaching a full ring overwrites an entry from before the cut,
   which the clear drops anyway, and every capture is urgent while a clear
   waits for its lanes, which bounds the window to 13 cycles.
2. The stamp counter advances for every logged write, also for writes then
   lost to a full ring, so after losses a guest's entries could span 2,048
   stamps or more, which the modulo comparison cannot order, and the merge
   deadlocked. No pass now starts on a guest whose overflow bit is set, as
   no restore does; a pass already running reads only entries at or before
   its boundary. The specification's section 2.2 gives the bound of 1,056
   that holds while a guest has lost no write.
3. ``compact_request`` was the level "a ring holds ``THRESHOLD`` entries or
   more", so a pass that freed nothing was followed by another. A guest's
   request now also needs a write to have reached its rings since its last
   pass read them, or a write of ``CONTROL`` that sets ``auto_compact`` or of
   ``THRESHOLD`` that lowers it.
4. ``acc_valid`` fell asynchronously with the core reset into
   ``access_pending`` and ``req_taken``, which that reset does not reset. It
   now takes the core reset through a synchronizer on ``clk``, and an access
   offered while the register file was already in reset is seen as not made
   (``access_made``, reset with the register file) and taken again after the
   reset. The first access after a core reset is taken at the fifth ``clk``
   edge after ``rst_n`` rises, where it was the third.
5. The compactor counted discards as it judged entries. It now sums them
   over the pass and reports the sum once, in the cycle after the pass
   completes; a pass that a double error stops reports none.
6. ``active_guest`` was the registered ``ctx_guest`` pin in every cycle. It
   now shows that guest only while a save or restore runs, and 0 otherwise.

The unit benches of the register path and the compactor (tb/unit) follow
the two changed unit contracts: the control bench counts an access as made
only at an edge with the core out of reset, and the compaction bench takes
the pass's discards in the cycle after ``pass_done``. Both pass on the
mended RTL with Verilator 5.046. The log path unit bench was not run: it
does not build under Verilator 5.046 on release 1.4's RTL either (a fork in
the bench stops the C++ compile, ``__Vfork_2__sync`` undeclared), and
Icarus 13 does not read its unpacked structs.

4. Leaf clock layers
====================

The global router gives its clock range to non-leaf clock nets only, so the
leaf nets, those with a register or SRAM clock pin among their loads, took
the signal range, M2 to M7, in every route of release 1.4 (R18's clock
report: 34 segments, 308.0 um, off M2 to M5, printed for information). The
set-up applied the leaf rule as M4 to M5, against the kit's clock range,
and no stage read it. Commit 513f2cc applies the grade's M2 to M5 against
the signal range, which is what leaf nets get, moves every leaf guide above
M5 down to the leaf layer of its direction after each global route, lets the
signal mend route again any leaf net with wire above M5, and makes the clock
report's leaf layers a verdict.

Trial T60 ran commit a40cbde (release 1.4's RTL) on six threads from
synthesis to its clock tree, then the route stages with the flow files of
commit 513f2cc copied in:

* global route: 22 leaf guides on 19 nets moved down, overflow 0, WNS
  -4.1 ps and hold +9.6 ps after the repairs, 8 slew misses (R18's global
  route figures);
* trunk route and mend: 7 nets routed again, 0 segments off M6 and M7;
* signal route: 0 router violations; the mend's checker found 434 markers,
  none between the trunk and another net, and 5 leaf nets with wire on M6,
  short jogs of 0.1 to 2.0 um over an obstacle on M5 (3 to 5 shapes each)
  although their guides lay on M2 to M5;
* first mend round, the 5 nets routed again with every guide in place:
  4 of them again on M6.

A leaf net cannot be routed alone with the router held to M2 to M5, since
the router then stops on the other nets' routes above M5 (DRT-0415, "Net
cap_class[1] already has routes"), and set aside without guides they stop
it the same way. So the mend closes M6 over each leaf wire found there
before it routes the net again (commit 8204332). Closed 2 um around the
wire, the boxes of R19's five leaf nets lay over 133 wires and vias of other
nets, and the mend's route still held 121 router violations after 17
iterations, so it was stopped and only the wire's own spot is closed
(commit 09ea90d). The last two leaf nets of R19's signal route then went back
and forth between two M6 tracks from one round to the next, so the spots of
every round stay closed since commit c1b0e2f. The mend had four rounds from
commit ec31088; since neither the rounds of R19's signal mend nor those of
its ECO's mend did more than move the two jogs one M6 track, it has two
again.

5. Closing run R19
==================

R19 started as ``make signoff NUM_THREADS=8`` on a clean checkout of commit
8213676, which holds the RTL mends, the tests and the leaf layers of commit
513f2cc. The stages up to the signal route ran untouched. They gave:

* synthesis: 61,846 cells and 10,736 flops (release 1.4's netlist in T60:
  60,929 and 10,701);
* clock tree: eleven stages to every register where R18 had ten. The top
  nets of lane 1's guest 0 and guest 1 input gates reached 76.7 and 72.8 um,
  the gates moved to the middle of those nets and stayed branches of their
  own six stages deep, which gave region 3 1 a seventh stage, as in trial
  T45 of release 1.4 (runs/r18_third_closing_run.rst, section 2);
* trunk stage: 525 cells moved, then check passes with 1 and 0 pins without
  a stack; trunk route: 2,323 stacks, 10 away from the access point, 5 nets
  mended, 0 segments off M6 and M7;
* global route: overflow 0, 23 leaf guides on 13 nets moved down, WNS
  -1.9 ps and hold +11.2 ps after the repairs, 5 slew misses;
* signal route: 0 router violations; the checker found 422 markers, 4
  between the trunk and a signal net, and 5 leaf nets with wire on M6.

R19 was then stopped in its signal mend, which ran the older code, and the
mend was made again from the saved unmended database with the mend of
commit 09ea90d (spot closed, no earlier spots), in two rounds and then two
more once commit ec31088 raised the rounds to four. The checkout was moved
to each of these commits, and to commit c1b0e2f before the ECO; each changes
flow/signal_mend.tcl and flow/route.mk only, besides documents. The mend
took the 4 trunk-to-signal markers and 3 of the 5 leaf nets; the last two
stepped one M6 track a round. The ECO (setup +6.3 ps before and after, 12
slew misses to 0, hold +7.5 ps, 46 instances changed, one route attempt,
81,330 instances) was followed by the mend of commit c1b0e2f, whose closed
spots of every round moved the two jogs one track a round again, so it was
stopped in its third route and the database of its second round kept. A
clean ``make signoff`` of commit c1b0e2f therefore makes R19's stages up to
the signal route and a different mend, not R19's database. The final
database, GDS and the scripts and sign-off runs of ``make signoff`` then ran
from that database, side by side, each with the command that
``make signoff`` gives it.

6. Results of R19
=================

The project's scripts, run side by side on R19's final database (logs in
R19's build/signoff/logs), gave::

  PASS reset_sim
  PASS check_floorplan
  FAIL clock_report
  PASS scan_flush
  FAIL reset_sim_netlist

The clock report fails on two items::

  FAIL latency clk: 10719 sinks, 16 SRAMs, max 371.5 ps at g_lane[0].u_bank.sram_addr[19]$_DFF_P_/CLK,
       limit 350 ps, 613 over
       SRAMs from 303.0 to 367.3 ps, latest g_lane[0].u_bank.guest[2].u_sram.u_macro/clk
  PASS clock slew: 674 trunk and 980 leaf nets, max 36.6 ps at clkbuf_tree_267/A, limit 45 ps, 0 pins over
  PASS trunk layers: 674 of 674 trunk nets routed, 16314.3 um of wire, 0 segments off M6/M7,
       9044 pin access segments
  FAIL leaf layers: 980 of 980 leaf nets routed, 23589.6 um of wire, 3 segments (1.4 um) off M2/M3/M4/M5
       clknet_tree_921 on M6, 1.088 um, 17.425 um from a pin
       clknet_tree_1116 on M6, 0.224 um, 19.967 um from a pin
       clknet_tree_921 on M6, 0.128 um, 21.847 um from a pin

runs/r19_route_layout.png is R19's final placement by unit (``make route_picture``).
The floorplan check reads 52.30% starting utilization and 9,490 SLVT cells of
78,708 (12.06%), and the scan flush 8 chains of 10,732 flops. The four-state
reset simulation of the synthesized netlist fails in the runs with one reset
alone (``core_alone`` and ``port_alone`` with 4 cycles of reset: "no ctx_ack
for the restore of guest 1", then "ctx_ack stuck high"), while the same
simulation of the RTL passes its 40 runs.

F40 is the sign-off run of R19 (``signoff run signoff/replay_engine.toml``,
R19's build/signoff/full) and F41 its power check without the SRAM adder.
When this record was written F40 had reported::

  PASS  lock, size, structure, placement, design, crossings, coverage, grid, lvs,
        electrical, parasitics, corners, macros, bench (16 of 16)
  FAIL  equiv        5 of 6 items passed
        fail registers: 52 of 10752 registers' next states differ from the synthesised netlist:
        u_regs.auto_compact_q, u_regs.capture_en_q, u_regs.cmd_clear_valid, u_regs.cmd_compact_valid,
        u_regs.cmd_guest[0] and 47 more
  FAIL  slack        41 of 42 items passed
        fail output_setup/func/SS: -0.020623 ns (at least 0),
        g_lane[1].u_bank.sram_ce[2]$_SDFF_PN0_/QN to scan_out[2]

and F41::

  ERROR power        0 of 1 items passed
        error run: the workload test=sustained fails on the final netlist: BENCH FAIL sustained:
        sustained: loss reported without reg_irq (9926.370 ns)

The 52 registers are every register of the register file that a register
access writes or reads (``threshold_q``, ``irq_enable_q``, ``rdata_value_q``
and the like), so the final netlist's register access differs from the
synthesized one. The same equivalence check run on R19's own stage
databases (``--only equiv -D build=`` on folders holding R19's synthesized
netlist and one database each) passes on the placed database (6_place.odb) and
on the tree (7_1_tree.odb), and fails in the same way on the database of the
clock stage's second step (7_cts.odb, the scan reorder and the repair after
the tree), the trunk stage's, the unmended signal route and the unmended
ECO, so that step changes the register file's function. F40's gate simulation fails 10 of the 24 runs on
the final netlist (every run on the synthesized netlist passes), and
register reads return the ``ID`` register at other addresses ("0x0040 read
0x52450001"), so the register file sees another address than the port's
address registers hold. The first stage of the register port's new
core-reset synchronizer reads the core reset through the same gates in both
netlists (checked by tracing its D pin). The likely cause lies in the scan
reorder (flow/scan_reorder.tcl): on the tree, the ``reg_clk`` chain ends at
``u_port.addr_pin[6]``, whose QN net feeds a repair buffer
(``load_slew38541``) that drives both a functional load and the buffer chain
to ``scan_out[7]``. The reorder moves the tail's first pin on that path, the
repair buffer's input, to the new last flop, so after it the buffer and its
functional load hang on ``u_port.write_pin``. Since commit d513aa3 the tail
moves from the pin after any buffer that also drives other loads. Trial T62
made the clock stage's repair step again on R19's tree with that change
(``CTS_STEP=repair``, eight threads): the equivalence check on its database
passes (6 of 6 items), and the ``reg_clk`` chain's tail now leaves the repair
buffer on ``u_port.addr_pin[6]``. The later stages were not run on it. F40 also passes drc and routing; its power and ir checks stop on the
sustained workload failing on the final netlist, as F41 does. Its later
checks had not reported, and no release or record run was made.

A four-state probe of the synthesized netlist in the reset simulation's
first failing run (``core_alone``, access 0, seed 1), which dumps the
block's named nets at 780 ns, shows ``u_context.ctx_status[1]`` and the clock
gate enables of counters 4 and 5 of the register file unknown; it was not
taken further.

7. Misses and what was not done
===============================

* R19 is not a release: its final netlist fails the equivalence check, its
  synthesized netlist fails the four-state reset simulation with one reset
  alone, it misses the insertion delay (371.5 ps against 350 ps, one output
  budget -20.6 ps) and the leaf layers (3 segments, 1.4 um). The insertion
  delay, the leaf layers and the netlist's reset simulation stand in
  signoff/pending with their figures; the equivalence failure does not, since
  the scan reorder that caused it is mended (T62) and the next run judges it.
* R19 is not what a clean ``make signoff`` of commit c1b0e2f makes: its
  signal mend and its ECO's mend ran with earlier mend code and were
  stopped or continued by hand (section 5).
* The signal mend's spot closing does not clear a leaf jog: each round moved
  it one M6 track. A wider closure collides with other nets' wires (133 in
  R19 at 2 um). Routing the leaf nets alone, held to M2 to M5, before the
  signal route was not tried.
* Trial T60's route stages were stopped in the second round of its signal
  mend, and the mend test on T60's signal route with the 2 um closure was
  stopped in its first route; neither reached the ECO.
* The hand-off views of R19 were written by its ``make handoff`` only as far
  as it ran; they are not handed off.
