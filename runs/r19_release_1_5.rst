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
tests went into one layout, run R19.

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
