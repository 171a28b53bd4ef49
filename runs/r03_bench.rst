..
   ============================================================================
   r03_bench.rst : first bench run of the full RTL
   ============================================================================

=============================================
Runs B1 and B2: first benches of the full RTL
=============================================

The testbench was run by the sign-off command on the RTL,
``signoff run signoff/replay_engine.toml --only lock,design,bench``, with four
cores. The build and the twelve runs took 102 s. The figures of the run are
listed below.

============================================ ======== ===========
Figure                                       Limit    Measured
============================================ ======== ===========
``bench_first_beat_cycles``                  9        8
``bench_restore_cycles``                     300      285
``bench_burst_writes_per_1000_cycles``       4,000    4,000
``bench_sustained_writes_per_1000_cycles``   2,000    128
============================================ ======== ===========

The sustained figure matches the reference model's 125 for the scheme that
the RTL carries. It is the miss of review findings R1 and S2, and stands in
signoff/pending.

Thirteen of the sixteen items passed. The three runs below failed, with the
bench's own lines. Their causes have not been found yet, so each stands in
signoff/pending with its symptom.

- ``test=compaction``: "compaction guest 2 after its pass, guest 2: 512
  entries replayed, 256 survive compaction".
- ``test=resets``: "reg_irq still high 4 reg_clk cycles into a core reset".
  The interface figure is 4 cycles of ``reg_clk``; the path is the register
  file's level, a ``sync_cell`` and the output register, so the bench's count
  and the RTL may differ by the edge at which the reset is seen.
- ``test=random,seed=2``: "random restore, guest 1: 57 ordered writes
  replayed, 56 logged".

Coverage and mutants were not run, since the bench does not pass yet.

Run B2 repeated the bench after the loop fix of run P4 (see
r02_first_placement.rst), with a bench that had gained a check in its review
run and two corrections: the compaction run now clears the other guests
before it relies on an automatic pass of guest 2, and the resets run samples
``reg_irq`` just after the fourth ``reg_clk`` edge rather than on it. The
compaction and resets runs passed. Fourteen of sixteen items passed. Two runs still fail:

- ``test=review``: "restore waiting for a pass, writes from edge r on,
  guest 1: 1 ordered writes replayed, 0 logged".
- ``test=random,seed=2``: "random restore, guest 1: 57 ordered writes
  replayed, 56 logged".

Context control takes the boundary of a restore that waited for a pass or a
clear of its guest when the wait ends, while the interface description sets
it at the request edge. The extra ordered write of the random run fits that
fault. It is listed in signoff/pending and is the next RTL fix; the figures
of B2 equal those of B1 but for the sustained figure, 129 against 128.
