..
   ============================================================================
   verification.rst : test plan of the replay engine testbench
   ============================================================================

======================================
Replay engine: verification test plan
======================================

1. Testbench
============

The top-level testbench ``tb/replay_engine_tb.sv`` (top module
``replay_engine_tb``) drives the block only at its ports and checks it against
the interface description. It was written from the interface description and
the specification, without reference to the RTL of the units. It reads no
input files, overrides no parameter and writes no file. The one exception to
the ports is the ``ecc`` run, which also inverts bits of stored words through
the SRAM model to stand for upsets in the array (section 5.5).

``clk`` runs at ``+period_ns`` (1.176 ns) and ``reg_clk`` at 5.0 ns with a
phase offset of 1.37 ns, so that the two clocks drift against each other.
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. The bench changes
its inputs at the falling edge of their clock, half a cycle away from the
edge that samples them, because Verilator runs a process woken at a rising
edge ahead of the clocked blocks of that edge. Every run starts
with both resets asserted, and no output is judged until both have been
released. A watchdog ends every run after 60 us of simulated time.

A run passes when its last line is ``BENCH PASS``. Any mismatch prints one
``BENCH FAIL`` line with the test, the reason and the time, and ends the run.

2. Models and checks
====================

2.1 Capture model
-----------------

The capture model samples the capture pins at every edge and applies the rules
of the interface description, section 3.1: slot check, replay tag, window
reclassification (``WINDOW`` = 1,024), the third edge after a core reset and
``CONTROL.capture_enable``. Each logged write is appended to the log of its
guest with the number of its edge, and writes of one edge are ordered by
ascending offset. The model also counts logged, replay-dropped and
slot-dropped writes for comparison with the counters.

The model cannot know when compaction runs. It therefore keeps every logged
write, and the scoreboard accepts any stream that a legal compaction could
give. Where the bench needs the log to be fully compacted (after a pass with
no traffic and ``CONTROL.auto_compact`` clear), it checks the exact survivors.

2.2 Stream decoder and scoreboard
---------------------------------

The stream monitor collects every beat accepted with ``rpl_valid`` and
``rpl_ready`` high and checks the handshake itself: no beat outside a restore,
a held beat unchanged while ``rpl_ready`` is low, no beat after ``rpl_last``
and ``ctx_ack`` only after the last beat. The decoder then parses the beats as
in section 5.4 of the interface description. The checks are listed below.

================================ ==========================================================
Check                            Rule
================================ ==========================================================
header                           type 2'b10, reserved bits 0, count 1 to 16, run within
                                 offset 4,095
filler                           exactly 32'h8000_0000, only in the first or last beat,
                                 only after the last complete run of that beat
first beat                       holds at least one run unless it is the only beat
``rpl_last``                     on the last beat only, and no run left open
empty log                        exactly one beat of four fillers
entries in the stream            the logged entries before edge r, in log order, less
                                 class 0 entries that a newer class 0 write to the same
                                 offset supersedes with no ordered write of its group
                                 between them
ordered writes                   all present, in log order, with class and data
register state                   equal to replaying the whole log before edge r
fully compacted (STRICT)         exactly the survivors of section 4, nothing more
ECC cut (PREFIX)                 a legal stream of the entries before the failing entry
clear cut                        after a clear under traffic, exactly the writes logged
                                 from one edge on, that edge lying between the
                                 ``COMMAND`` write and the ``STATUS`` read that shows the
                                 clear done
================================ ==========================================================

The removable entries are found as the compactor does, walking the log
newest-first with one seen bit per offset that an ordered entry clears for its
group. The order check is a subsequence match in which only removable entries
may be skipped.

2.3 Figures
-----------

The bench prints the figures below. The first-beat figure is checked against
the limit of 9 cycles. The header count is checked only against the failure
modes of design review findings R4 and R5: runs must average at least 8
entries for consecutive offsets, since the interface allows a run to be split
anywhere. The others are measured and compared with their goals
in the limits file, not failed by the bench.

===================================== ============ ======================================================
Figure                                Printed by   Definition
===================================== ============ ======================================================
``first_beat_cycles``                 restore_full edges from the request edge r to the edge at which the
                                      first_beat   first beat is accepted, ``rpl_ready`` high
``restore_cycles``                    restore_full r to the edge at which the last beat is accepted, full
                                                   compacted guest of 1,024 entries at consecutive offsets
``sustained_writes_per_1000_cycles``  sustained    writes offered before the first loss, times 1,000, over
                                                   8,192 cycles; 2,000 with no loss
``burst_writes_per_1000_cycles``      burst        the same over 64 cycles at 4 writes a cycle; 4,000
                                                   with no loss
``sustained_lossless_*``              lossless     ``sustained_lossless_writes_per_1000_cycles``, the rate
                                                   offered, printed only when no write was lost in
                                                   8,192 cycles (920)
===================================== ============ ======================================================

A loss is seen at ``reg_irq`` with only ``IRQ_ENABLE.overflow`` set. The
throughput figures count the writes offered until the cycle in which
``reg_irq`` rises, so a loss is dated up to the latency of the interrupt path
(about 20 cycles) late.

3. Runs
=======

The twelve runs of the sign-off bench are listed below with what each checks
and the section of the interface description (IF) or the design review finding
(R) that it covers. A thirteenth run, ``lossless``, stands as an extra bench
of the same top in the sign-off configuration, because the design file holds
twelve runs. The bench check does not run it, and the coverage and mutant
checks do. It offers the sustained sequence to guest 0 at 920 writes per
1,000 cycles (``+rate=N`` changes it) for 8,192 cycles and fails on
``reg_irq``, the overflow status, ``CNT_DROP_FULL``, a wrong
``CNT_CAPTURED`` or a restore that differs from the testbench's log. At
``+rate=921`` it fails after 7,510 writes, and at 2,000 after 1,060.

================== ============================================================= ===================
Run                Checks                                                        Covers
================== ============================================================= ===================
sustained          guest 0 offered 2 writes a cycle for 8,192 cycles: registers  IF 3, IF 4, R1
                   0 to 255 (class 0) rewritten in turn, one ordered write in
                   64 in groups 4 to 23 rotated over the lanes; figure; then
                   save, restore and full scoreboard, or the overflow outcome
                   and a clear if a write was lost; ``CNT_CAPTURED``
burst              guest 1 rings half full (128 entries a lane), then 4 writes   IF 3, IF 4
                   a cycle for 64 cycles with one ordered write in 64; figure;
                   restore and scoreboard; a second guest still restores
restore_full       guest 2 filled with 512 registers written twice, pass,        IF 4, IF 5.3,
                   ``CNT_DISCARDED`` and ``FILL``, 512 more registers, second    R3, R4
                   pass; restore of 1,024 entries checked exactly, header count,
                   both figures; a save and a second restore see the same log
first_beat         guest 3 whose first stamp holds one entry, no compaction;     IF 5.3, IF 5.4, R4
                   first-beat figure; restore of an empty guest; a restore with
                   ``rpl_ready`` low for 20 cycles and then random
compaction         ordered writes of classes 1 to 3 clearing groups in several   IF 4, R2, R3, R5,
                   lanes, ordered and class 0 writes sharing a stamp, offsets    IF 7
                   beyond ``WINDOW``, one quiet pass checked exactly with
                   ``CNT_DISCARDED``, ``FILL`` and ``IRQ_STATUS.pass_done``;
                   ``THRESHOLD`` 8 with four-write bursts so that passes start
                   with every lane FIFO holding writes; unaligned bursts at
                   offsets 2 to 5 (header and beat count); one write a cycle
                   (restore time bound), then compacted; ``auto_compact``
                   cleared during a pass; round robin between guests (1
                   before 3 after a pass of 0), and exactly one pass for each
                   guest that reaches ``THRESHOLD`` once
overflow           lane 0 of guest 1 filled with 256 ordered entries, then a     IF 3.2, IF 5.2,
                   write lost at the edge before a restore request (refused      IF 5.3, IF 6.3
                   with OVERFLOW and no beat): ``STATUS.overflow``,
                   ``CNT_DROP_FULL``, ``IRQ_STATUS.overflow``, ``reg_irq``, ring
                   kept; save and restore refused with OVERFLOW and no beat,
                   ``IRQ_STATUS.refused``; W1C; clear; empty restore; new writes
ecc                single error met by a restore (corrected, counted on every    IF 5.3, IF 6.4,
                   read); single errors in four lanes met by a pass (counted     IF 7
                   once, written back); double error met by a restore (cut
                   stream, ERROR, invalid, refused afterwards, compact ignored,
                   clear); double error met by a pass (pass stops, no
                   ``pass_done``, refused, clear); a restore waiting for a pass
                   that meets a double error (ERROR, no beat, no pass counted);
                   upsets in the SRAM array, every bit of a stored word in
                   every lane met by a restore, a pass and a second restore,
                   and five double upsets (section 5.5)
regport            reset value and access type of every register, address bits   IF 6, IF 8.1, R7
                   1:0 ignored, unlisted addresses, counters and their clear by
                   any write, capture disabled, W1C, ``reg_irq`` within 4
                   cycles; ``rst_n`` asserted for 4 cycles in each of 40
                   ``clk`` cycles of a read and of a write
resets             core reset in the middle of a restore (outputs low at once,   IF 8, R6, R7
                   ``reg_irq`` falls, logs and registers empty); writes at the
                   first three edges after a release and a restore at the third;
                   a restore requested at the third edge replays nothing and
                   the next one only the write of the third edge;
                   a register read held over a core reset; port reset in each
                   ``reg_clk`` cycle of a write while a restore runs; a read at
                   the third ``reg_clk`` edge after a port reset; each reset at
                   its minimum length, alone and both together, from random
                   traffic stopped at a random cycle
review             restore requested in the cycle of queued writes (register 0   IF 5.3, IF 6.3,
                   ends at 2, the write of edge r is left for the next           IF 7, R2, R4
                   restore); restore while another guest compacts (first beat
                   not later than when quiet, pass completes exactly); restore
                   of the guest under compaction (replays the compacted log);
                   capture for the guest under restore (not in this stream, in
                   the next); writes at edge r and while a restore waits for
                   a pass of its guest (not in that stream, in the next);
                   double error in a pass; a clear of a guest during its own
                   pass with one write a cycle, alone and in four rounds with
                   saves back to back (clear cut, each save within 24
                   cycles, the clear after the pass); three clears of a guest
                   whose lane 1 queue waits behind a pass of another guest
                   (clear cut); a clear issued while a restore of its guest
                   waits for a pass (empty stream, empty rings); a clear of
                   guest 0 held by a restore's last beat while a pass of
                   guest 1 ends, the beat taken one cycle later in each of 48
                   rounds (``FILL`` of the compacted guest, nothing left of
                   the cleared one)
random +seed=1     four guests, random slot traffic with replay tags, slot       IF 3 to IF 7
random +seed=2     mismatches, ordered classes and offsets beyond ``WINDOW``;
                   random restores with random ``rpl_ready``, saves, reads,
                   ``THRESHOLD``, ``auto_compact``, compact and clear commands,
                   interrupt writes; every guest restored and every counter
                   compared at the end
================== ============================================================= ===================

4. Choices made by the bench
============================

The bench takes the readings below. The interface description states the
first two and the sixth (sections 6.2 and 7) and the rule that the third
avoids (section 3.1). The others are choices of the bench that a user of the
block would expect.

* Unlisted bits of a register read as 0, and writes to them have no effect.
* ``CNT_CAPTURED`` counts every logged write, including a write later lost to
  a full ring.
* A slot write is never both replay-tagged and offset-mismatched in the
  bench, so the counter it should advance is never in doubt.
* Random traffic stops for a guest from the cycle of its restore request
  until ``ctx_ack``, and during a clear of that guest. Writes sampled at the
  request edge itself are still driven, and must stay out of the stream.
* The random runs keep every ring under 200 logged writes between clears, so
  a loss in those runs is a fault whatever the compaction rate.
* A restore that waits for a pass of its guest, while a clear of that guest
  is pending, sends the empty stream. The restore waits while a clear of its
  guest runs, and ``STATUS.clearing`` shows the clear as running from its
  ``COMMAND`` write, so the clear is taken first.
* A save ends within 24 cycles of its request edge while its guest compacts.
  It waits only for the guest's queued writes, and a lane FIFO holds eight.

5. Mutants and coverage
=======================

5.1 Results
-----------

The sign-off's mutant and coverage checks were run three times before the
closing run. M1 and C1
used the bench before the round-robin check was added, M2 and C2 the bench
and RTL with the fix of the double pass (section 5.4), and M3 and C3 the bench
with the tests of section 5.2. Every run passed its bars, as the table below
shows.

====== ========================== ============ ============ ===========
Run    Measure                    Result       Bar          Time
====== ========================== ============ ============ ===========
M1     mutants over all modules   26 of 30     26 of 30     261 s
M1     control mutants            17 of 20     14 of 20     (same run)
C1     RTL lines                  1,082/1,094  90%          160 s
C1     RTL branches               448/462      90%          (same run)
M2     mutants over all modules   26 of 30     26 of 30     230 s
M2     control mutants            18 of 20     14 of 20     (same run)
C2     RTL lines                  1,083/1,095  90%          167 s
C2     RTL branches               448/462      90%          (same run)
M3     mutants over all modules   26 of 30     26 of 30     203 s
M3     control mutants            19 of 20     14 of 20     (same run)
C3     RTL lines                  1,092/1,095  90%          142 s
C3     RTL branches               457/462      90%          (same run)
F5     mutants over all modules   26 of 30     26 of 30     -
F5     control mutants            19 of 20     14 of 20     (same run)
F5     RTL lines                  1,092/1,095  90%          (same run)
F5     RTL branches               457/462      90%          (same run)
F6     mutants over all modules   26 of 30     26 of 30     -
F6     control mutants            19 of 20     14 of 20     (same run)
F6     RTL lines                  1,092/1,095  90%          (same run)
F6     RTL branches               457/462      90%          (same run)
F7     mutants over all modules   26 of 30     26 of 30     -
F7     control mutants            19 of 20     14 of 20     (same run)
F7     RTL lines                  1,092/1,095  90%          (same run)
F7     RTL branches               457/462      90%          (same run)
F8     mutants over all modules   26 of 30     26 of 30     -
F8     control mutants            19 of 20     14 of 20     (same run)
F8     RTL lines                  1,092/1,095  90%          (same run)
F8     RTL branches               457/462      90%          (same run)
F9     mutants over all modules   26 of 30     26 of 30     -
F9     control mutants            19 of 20     14 of 20     (same run)
F9     RTL lines                  1,092/1,095  90%          (same run)
F9     RTL branches               457/462      90%          (same run)
M4     mutants over all modules   27 of 30     26 of 30     323 s
M4     control mutants            19 of 20     14 of 20     (same run)
C4     RTL lines                  1,092/1,095  90%          260 s
C4     RTL branches               457/462      90%          (same run)
F10    mutants over all modules   27 of 30     26 of 30     -
F10    control mutants            19 of 20     14 of 20     (same run)
F10    RTL lines                  1,092/1,095  90%          (same run)
F10    RTL branches               457/462      90%          (same run)
F11    mutants over all modules   27 of 30     26 of 30     -
F11    control mutants            19 of 20     14 of 20     (same run)
F11    RTL lines                  1,092/1,095  90%          (same run)
F11    RTL branches               457/462      90%          (same run)
M5     mutants over all modules   27 of 30     26 of 30     199 s
M5     control mutants            18 of 20     14 of 20     (same run)
C5     RTL lines                  1,093/1,096  90%          193 s
C5     RTL branches               457/462      90%          (same run)
M6     mutants over all modules   27 of 30     26 of 30     222 s
M6     control mutants            19 of 20     14 of 20     (same run)
C6     RTL lines                  1,093/1,096  90%          215 s
C6     RTL branches               457/462      90%          (same run)
M7     mutants over all modules   27 of 30     26 of 30     283 s
M7     control mutants            19 of 20     14 of 20     (same run)
C7     RTL lines                  1,141/1,144  90%          285 s
C7     RTL branches               477/483      90%          (same run)
====== ========================== ============ ============ ===========

F5 is the sign-off run of the closing run R8 (commit 9013ecb), whose bench
adds the ``lossless`` run; its mutant and coverage figures equal those of M3
and C3. F6 is the sign-off run of the release run R9 (release 1.0,
commit f846a74), and F7 the release run (``--release``) on R9's build, in
which the mutant check judges the design's own bench alone; both give the
same figures, with the same five survivors. F8 and F9 are the same two runs
for release 1.1 (run R10, commit 30f3bbc), with the same figures.

M4 and C4 were run on commit 12562dd, whose ``ecc`` run adds the SRAM upsets
of section 5.5, with the lossless extra bench as before. The RTL and the draw
are those of M3. The machine was shared with layout jobs during both runs, so
their times are not comparable with those of M3 and C3. C4 leaves exactly the
points of section 5.3 unreached. F10 is the sign-off run of the release run
R11 (release 1.2, commit 4097513) and F11 the release run on R11's build.
Both repeat the figures of M4 and C4 (90.0% of all mutants, 95.0% of the
control mutants, 99.7% of lines and 98.9% of branches), with the four
survivors of M4.

M5 and C5 were run on the gated RTL of release 1.4 (commit 94784d9, with
the bench unchanged), and M6 and C6 on the same RTL with the gating bench of
section 5.6 as a second extra bench (commit 1bea730). The draw of the
unchanged modules is that of M4. M5 left a new control survivor, mutant 98,
the access select of one guest's SRAM held at 1, which makes that SRAM read
in every cycle without any change at the ports. The gating bench catches it
in M6, where the design's own bench alone still gives 18 of 20 control
mutants, which is the figure that binds at a release. Two mutants were
replaced as proved equivalent in both runs, one of them a clock gate's test
pin held at 1.

M7 and C7 were run on the RTL of release 1.5 (commit 8213676), with the
clear and status benches of sections 5.7 and 5.8 as third and fourth extra
benches. M7 leaves the four survivors of M4 (mutant 30 is numbered 29 in
its draw), and C7 leaves three lines and six branches of context control
unreached.

The survivors of M4 are listed below with the reason each one stays.

======== ================================================ =================================================
Mutant   Change                                           Reason
======== ================================================ =================================================
12       bit 3 of the stamp counter of guest 3 stuck at   stamps skip 8 values in 16 but keep their order;
         1                                                1,024 entries span at most 2,039 stamps, under
                                                          the 2,048 of the comparison
16       reset no longer clears the seen bits of lane 1   every pass start flash-clears them first
30       bit 10 of the pass boundary stuck at 0           survivors are renumbered 1,024 lower; with at
                                                          most 1,024 entries the span stays under 2,048
91       lane reader head and next not reset              every walk begins with ``start``, which empties
                                                          them, and the packet builder takes nothing while
                                                          idle
======== ================================================ =================================================

These mutants change nothing that the ports can show, but their proofs did
not finish within the time limit. Mutant 94 of M1 was caught in M2 by the
round-robin check, and mutant 90 is caught in M3 by the test of section 5.2.
Mutant 14, a survivor in M3 and in F5 to F9, is caught in M4 by the
lane 1 sweep of the ``ecc`` run (section 5.5). It had been kept because
``ECC_INJECT`` gives only syndromes 3 and 6, but an upset in the array can
give any syndrome.

5.2 Tests for mutant 90 and the uncovered points
------------------------------------------------

Mutant 90 inverts the condition under which a clear loads its head register
of lane 0, while the lane is still marked as taken in the right cycle. The
head is then loaded in every cycle of the wait after lane 0 is taken, so lane
0 keeps the head of the cycle in which the last lane is taken. A clear under
one write a cycle, rotated over the lanes, does not show it: every lane is
taken in the first cycle of the wait, and the late head only moves the cut by
one edge, which is still a legal cut (in a trial on the mutated netlist of
M2, 107 entries were kept on the RTL and 106 with the mutant). The ``review`` run therefore also clears a guest
whose lane 1 queue waits behind writes of a guest under compaction, while its
lane 0 is written at once. With the mutant, lane 0 then loses writes newer
than some that lane 1 keeps, and the clear-cut check fails, as in M3:

.. code-block:: text

   BENCH FAIL review: clear behind a pass of another guest, guest 2: 107 entries
   survive, not the writes from any one edge in 7396 to 7472 (first offset 0x819
   class 1 data 0xfd020a57)

The points that C2 left unreached in ``context_control`` now have the tests
listed below. Each test checks the outcome that the interface description
gives, and C3 reaches every one of these points.

============ ============================================ ==================================== ========
Line         Point                                        Test                                 Run
============ ============================================ ==================================== ========
306, 699     a clear takes the boundary while a restore   clear issued while a restore of the  review
             of its guest waits                           guest waits for its pass
357, 372,    a save finds the guest boundary held by a    saves back to back during a clear    review
373          clear                                        under traffic
379          a save waits for queued writes               saves during a pass of their guest   review
400          a restore is refused after its lane heads    write lost at the edge before a      overflow
             are taken                                    restore request
666          a clear's tail update waits for the end of   a restore's last beat taken one      review
             another guest's pass                         cycle later in each of 48 rounds
============ ============================================ ==================================== ========

A restore waiting for a pass that meets a double error is now tested in the
``ecc`` run for its outcome, although C2 had already reached its branch.

The ``review``, ``overflow`` and ``ecc`` runs were also run on each of the
150 mutants of the M3 netlist. The clear-cut check fails on mutants 1, 74, 90
and 134, the compacted restore after the 48 rounds on mutant 56, and the
refusal behind the lost write on mutant 35. The empty stream of the restore
behind a pass and a clear, the ``ecc`` restore behind a pass and the ``FILL``
checks of the 48 rounds were not seen to fail on any of them.

5.3 Points left unreached
-------------------------

The points below stay unreached in C3, and no test can reach them. They are
offered for exclusion from the coverage count, with the reasons given here.

================================ =====================================================
Point                            Reason
================================ =====================================================
``context_control`` lines 440,   ``default`` arms of the three state machines, whose
579 and 671                      every code is named
``context_control`` line 576     a paused pass resumes once the restore leaves its run
                                 state, and a new restore needs the idle state, so no
                                 restore starts in the cycle of the resumption
``reset_sync`` line 26           ``test_mode`` is 0 in functional use
================================ =====================================================

5.4 Double pass
---------------

With the round-robin check added, the ``compaction`` run failed on the RTL of
that time (bench run B1, 15 of 16 items):

.. code-block:: text

   BENCH FAIL compaction: compaction: 3 passes where two guests reached THRESHOLD once

``compact_request`` is a register taken from the ring fill of the previous
cycle, so it was still high in the cycle after a pass ended and its tails were
set, and the idle pass sequencer started a second pass of the same guest. The
second pass removed nothing but counted in ``CNT_PASSES``, raised
``IRQ_STATUS.pass_done`` and took SRAM cycles. ``ring_control`` now drops the
request for that one cycle. With the tests of section 5.2 the bench passes 16
of 16 items (bench run B4, 122 s for the build and twelve runs, 1.3 s of
simulation), with the figures unchanged (first beat 8, restore 285, burst
4,000, sustained 129).

5.5 Upsets in the SRAM array
----------------------------

``ECC_INJECT`` corrupts data bit 0, or bits 0 and 1, of one write, so through
the ports the decoder of a lane meets only syndromes 3 and 6. The ``ecc`` run
therefore ends with upsets written into stored words, as an upset in an SRAM
would leave them. The SRAM model contains a package, ``fakeram_upset``,
through which the bench inverts chosen bits in every stored word whose class,
in-lane offset and data (specification, section 2.1) match an entry of the
bench's log. The run fails unless exactly one word is hit. Upsets are made at
a falling edge of ``clk`` while no capture, pass or restore of the guest runs.

The word is found by its content and not by a hierarchical path. The
gate-level and mutant checks simulate flat netlists in which such a path does
not exist, and the sign-off's design check fails a bench that reaches inside
the design.

The tests are listed below in the order of the run. Each starts with a clear
of its guest, with ``IRQ_STATUS`` and the ECC counters cleared.

=============== ======================================== ==============================================
Test            Upsets                                   Checks
=============== ======================================== ==============================================
lane sweep,     256 writes of class 0 to guest l at      restore checked exactly, ``CNT_ECC_CORRECTED``
one for each    offsets 255 down to 0, one a cycle,      64, then a pass with ``CNT_ECC_CORRECTED`` 128
lane l          then in lane l bit b of the stored word  and ``CNT_DISCARDED`` 0, then a second restore
                inverted in the entry at offset 4b + l,  checked exactly with ``CNT_ECC_CORRECTED``
                for b = 0 to 63                          still 128 (every word written back corrected),
                                                         ``CNT_ECC_FATAL`` 0, the guest's ``STATUS``
                                                         bits 0, ``IRQ_STATUS`` corrected and
                                                         pass_done alone, ``FILL`` 64
double upset    32 writes at offsets 0 to 31, then two   stream a prefix of the entries before the
met by a        bits inverted in the entry at offset     upset one, ERROR, ``STATUS.invalid`` alone,
restore         12 + l, bits 7 and 30 in lane 0 (two     ``IRQ_STATUS.uncorrectable`` alone,
                data bits), 35 and 60 in lane 1 (offset  ``CNT_ECC_FATAL`` 1, ``CNT_ECC_CORRECTED`` 0,
                and check bit 3), 57 and 62 in lane 2    save ERROR, the guest's ``STATUS`` bits 0
                (check bits 0 and 5, whose syndrome 33   after a clear
                is a data position), 55 and 63 in lane
                3 (class and overall parity)
double upset    as above, bits 47 and 56 in lane 1       pass stopped with ``CNT_PASSES`` unchanged,
met by a pass   (stamp and spare)                        ``STATUS.invalid`` alone, restore refused with
                                                         no beat, ``IRQ_STATUS.uncorrectable`` and
                                                         refused, counters, save and clear as above
=============== ======================================== ==============================================

The sweep writes at descending offsets, so that every entry has its own stamp
and the entry of the next stamp has a lower offset. A stamp bit that the
decoder leaves wrong then moves the entry in the stream, which carries no
stamp. A wrong bit 0 would otherwise go unseen, because it only makes the
entry share a stamp with a neighbour that it precedes anyway.

Mutant 14 forces syndrome bit 3 to 0 in the lane 1 compare of payload bit 47
(codeword position 54, stamp bit 5). An upset of stored bit 55 (position 62,
class bit 1) is then corrected, but stamp bit 5 is inverted as well and the
entry moves by 32 stamps. M4 catches it in the first restore of the lane 1
sweep:

.. code-block:: text

   BENCH FAIL ecc: ecc sweep of lane 1, restore, guest 1: entry 30 is offset 0x0dd
   class 0 data 0xefa7bcf6, expected offset 0x0e1 class 0 data 0xb4d63444

The new checks were also made to fail on purpose, once each, in a build of
the bench outside the sign-off. The faults planted and the lines printed are
given in the table below. Neither fault was kept.

=========================================== ==============================================
Fault                                       BENCH FAIL line (``ecc``, time left out)
=========================================== ==============================================
64 corrections expected as 65 after the     ecc sweep of lane 0, CNT_ECC_CORRECTED after
first restore of a sweep                    the restore: 0x0070 read 0x00000040, expected
                                            0x00000041 under mask 0xffffffff
one more single upset in lane 1 after the   ecc sweep of lane 1, words written back
pass, where the second restore expects no   corrected: 0x0070 read 0x00000081, expected
correction                                  0x00000080 under mask 0xffffffff
=========================================== ==============================================

Some upsets show only in the counts. The spare bit (56) is not passed on and
a pass writes it as 0, and a check bit reaches no output. Their corrections
are seen only in ``CNT_ECC_CORRECTED``, which is checked per lane and not per
word.

The upsets lengthen the ``ecc`` run from 4 us to 13 us of simulated time. In
the bench check of commit 12562dd (bench run B6, 16 of 16 items, 110 s for the
build and twelve runs, 1.38 s of simulation) the run takes 0.21 s.

The sign-off's gate-level check was not run, because it needs a synthesised
and a final netlist of this checkout. The ``ecc`` run was instead built
outside the sign-off on the flat final netlist that the full sign-off run of
the release 1.1 checkout had simulated in its gate-level check. It passed
from all ones and from the three random starts of that check, in 6.0 to 6.5 s
each, where that check's own ``ecc`` runs took 2.7 s. The eight ``ecc`` runs
of the gate-level check should therefore take about 28 s more.

5.6 SRAM clock gating
---------------------

Release 1.4 clocks each SRAM only in the cycles in which it is accessed
(specification, section 7.1). The main bench checks function only, and an
SRAM clocked or accessed without need changes nothing at the ports, so
tb/replay_engine_gating_tb.sv is a second extra bench of the same top. It
observes every SRAM model through a ``bind`` to ``fakeram_256x64``, never
through instance names, because the flat netlists of the mutant and
gate-level checks rename every instance. Each SRAM is identified by the
guest and lane tags that the bench writes into the data field. The checks
are listed below.

===== ============================================================ ==========================================
Check Requirement                                                  Traffic
===== ============================================================ ==========================================
1     no SRAM clock edge                                           300 cycles after reset, three idle stretches
                                                                   of 1,200 cycles, 300 cycles at the end
2     no SRAM clock edge with the chip enable low                  whole run, with a compaction pass of guest
                                                                   3 paused by a restore of guest 1 and
                                                                   capture writes of guest 0
3     accesses and edges equal to the writes and reads made, and   one write to every SRAM, 61 writes of guest
      no SRAM of another guest clocked                             1 and 7 of guest 2, a restore of each fill
4     correct data at the first access after 1,200 idle cycles     a restore, and a write then a restore
5     SRAM input pins change only at the edge before an access     whole run
===== ============================================================ ==========================================

The bench runs for 7 us of simulated time in about 0.1 s. On scratch copies
of log_bank it fails on the access select of guest 2 held at 1 (checks 1
and 3), the SRAM gate's enable held at 1 and the SRAM clocked by the ungated
``clk`` (checks 1 to 3 each), and the input gate's enable held at 1 (check
5 only). It passes on the synthesised netlist and from random initial
values. Icarus 13 has no ``bind``, so under Icarus the bench stops with no
SRAM monitored instead of passing unchecked.

5.7 Clears and lost writes
--------------------------

tb/replay_engine_clear_tb.sv is a third extra bench of the same top. It
checks that a clear cuts the log of a guest with a full ring at one edge in
all four lanes, and that the block comes to rest and every guest answers
again after writes have been lost to full rings. Both tests set
``CONTROL`` to 1, so that no pass starts unasked. The runs are listed below.

============== ============================================ ==============================================
Run            Traffic                                      Checks
============== ============================================ ==============================================
clear_cut,     eight rounds: 256 class 0 writes of guest 0  restore either OK with exactly the writes
seeds 1 and 2  fill its lane 1 ring, then each slot takes   logged from one edge on, that edge lying
               a write of guest 0 with probability one      between the ``COMMAND`` request and the
               half; the clear is written 20 to 60 cycles   acknowledge of the ``STATUS`` read that shows
               into this traffic, which stops 0 to 40       the clear done, or refused with OVERFLOW and
               cycles after its acknowledge (swept over     no beat; with OK, ``STATUS.overflow`` clear,
               the rounds)                                  ``CNT_DROP_FULL`` at most 8 below the lane 1
                                                            writes made to the full ring before that
                                                            edge and never above them,
                                                            ``IRQ_STATUS.overflow`` set exactly when
                                                            ``CNT_DROP_FULL`` is not 0, ``FILL`` equal to
                                                            the entries kept; with OVERFLOW, the overflow
                                                            bits set and a cut, placed by the ``FILL`` of
                                                            lanes 0, 2 and 3, at which lane 1 holds fewer
                                                            entries than were written to it
span_hang,     the four guests cleared; 700 to 1,000        restores of guest 3 exact or refused as its
seeds 2 and 5  cycles of writes in 80% of the slots, half   log requires; ``STATUS`` without compacting,
               of them for guest 0 and the rest for any     clearing, save or restore within 20,000
               guest, over 64 registers a lane; three       cycles, then ``CNT_PASSES`` unchanged for
               rounds of ``COMMAND.compact`` of guest 0,    2,000 cycles and at most 3; restore of guest
               a restore of guest 3 20 to 60 cycles later   0 refused with OVERFLOW and no beat; a clear
               with ``rpl_ready`` high in 30% of the        of guest 0 done within 100 ``STATUS`` reads,
               cycles, and 0 to 200 cycles more; the        its ``STATUS`` bits and ``FILL`` then 0; 24
               traffic then stops                           new writes of guest 0 restored exactly;
                                                            guests 1 to 3 exact or refused as their logs
                                                            require
============== ============================================ ==============================================

The writes of one edge share a stamp, so a clear keeps or drops them
together in every lane, and the clear-cut check of section 2.2 applies
across the lanes. Guests 1 to 3 are never compacted, so their outcome
follows from the log alone. A restore must be refused once one of its lanes
has taken more than 256 writes before the request edge, and must return the
exact log while no lane has taken more than 256 up to 32 edges after it.
Either outcome is accepted in between, because writes of those edges may
still reach a full ring before the restore starts.

A failed check is reported and the run goes on, so that one run shows every
check a design breaks. A restore left without ``ctx_ack`` ends the run,
because the handshake gives no way to withdraw the request. After the
traffic of ``span_hang``, the clear of guest 0 is still tried first. A
watchdog ends a run after 150 us. The four runs take about 2 s together.

5.8 Idle compaction, discard count and STATUS guest
---------------------------------------------------

tb/replay_engine_status_tb.sv is a fourth extra bench of the same top. It
drives the ports only and checks three outcomes that the main bench leaves
open: no compaction pass of a guest whose log has not changed, the
``CNT_DISCARDED`` count of a pass that a double error stops, and the active
guest in ``STATUS`` while no save or restore runs. A failed check prints a
``BENCH FAIL`` line and the run goes on, so that one run shows every check
that fails. Its three runs are listed below.

============ ================================================ ================================================
Run          Traffic                                          Checks
============ ================================================ ================================================
idle_guest   reset configuration, guest 1 written at offsets  ``FILL`` 256 in every lane, no overflow;
             0 to 1,023 in four-write bursts, 3,000 idle      ``CNT_PASSES`` constant over 2,000 more idle
             cycles, then four restores 200 to 383 cycles     cycles and over the restores, ``STATUS``
             apart; after a core reset, the pass starts of    compacting clear in every read of those 2,000
             the table below                                  cycles; first beat at edge r+8, last beat by
                                                              r+300, stream equal to the log
discarded    ``CONTROL`` 1, one write at offset 0x101, then   without an error, ``CNT_DISCARDED`` rises by
             60 bursts over offsets 0 to 39 (``FILL`` 60,     the fall of ``FILL``, 200 (``FILL`` 10, 11, 10
             61, 60, 60), then ``COMMAND.compact``, once      and 10); with the error, ``STATUS.invalid``
             without an error and once with a double error    alone, ``CNT_PASSES``, ``FILL`` and
             injected into the write at 0x101                 ``CNT_DISCARDED`` unchanged, ``CNT_ECC_FATAL``
                                                              one higher, ``IRQ_STATUS.uncorrectable``
                                                              without pass_done
active_guest ``ctx_req`` low with ``ctx_guest`` 0 to 3 after  ``STATUS`` 0 while no save or restore runs;
             reset, after restores of guests 1 to 3 and after during each restore, restore_active and bits
             a save of guest 2; each restore held at its      19:18 equal to its guest
             first beat with ``rpl_ready`` low
============ ================================================ ================================================

The pass starts of the ``idle_guest`` run are listed below. Each must give
exactly one pass, seen as ``CNT_PASSES`` one higher after the pass and still
so 1,000 cycles later.

=================================================== ==========================================
Log                                                 Start and checks
=================================================== ==========================================
guest 2, 128 entries a lane, 64 of them removable   ``auto_compact`` set, ``CNT_DISCARDED``
                                                    256, ``FILL`` 64
guest 3, 64 entries a lane, 32 of them removable,   ``THRESHOLD`` lowered to 48,
written with ``auto_compact`` set                   ``CNT_DISCARDED`` 128, ``FILL`` 32
guest 0, 128 live entries a lane                    ``auto_compact`` set, ``CNT_DISCARDED``
                                                    unchanged, ``FILL`` 128
=================================================== ==========================================

Each pass start begins with a log that no pass has read, because the
interface description gives no pass count for setting ``auto_compact`` or
lowering ``THRESHOLD`` over a log that a pass has already compacted. Fills
of the idle guest are read only after the idle stretch, since a lane FIFO
with fewer than four words waits for the port while a pass reads. With no
``+test`` the bench runs all three in turn, with a core reset between them.
The three runs take about 0.2 s together.
