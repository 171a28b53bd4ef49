..
   ============================================================================
   performance.rst : restore latency, restore time and capture throughput
   ============================================================================

=======================================
Replay engine: performance derivations
=======================================

1. Model
========

The figures below come from the cycle model in ``model/replay_model.py``. It
steps the engine one ``clk`` cycle at a time at the level of the unit ports of
the specification: the capture stage and lane FIFOs, the port priority of each
lane (specification section 3.2), the ring pointers and compaction request,
the lane readers with their read loop, the merge release rule, the compactor
with its survivor writes, and the packet builder with its look-ahead and skid
buffer. SRAM contents are modelled, so every restore stream of the model is
also checked against the log rules. Timing inside a cycle, ECC errors and the
register port are not modelled. A restore of another guest waits for a running
pass instead of pausing it.

Every figure in this document is printed by one command, which takes about ten
seconds, unless its section says otherwise::

    python3 model/replay_model.py perf

2. First-beat latency
=====================

The request edge r is edge 1. With no other activity the restore starts in
cycle 1, and the first read of every lane is granted in that cycle. The table
below follows the first entry.

====== ======================================================= ===========
Edge   Event                                                   Cycle count
====== ======================================================= ===========
1      ``ctx_req`` registered, restore started, reads granted  0
2      SRAM input registers                                    1
3      SRAM samples the address                                2
4      guest mux register                                      3
5      decode and correction register (``rsp_valid``)          4
6      entry in the lane head register                         5
7      merge output register                                   6
8      beat in the skid buffer, ``rpl_valid`` high             7
9      beat accepted                                           8
====== ======================================================= ===========

In cycle 6 only the oldest head is released, because the other lanes have no
next entry yet and their bound is their own head. The first header therefore
counts one entry, and the first beat is a header, one data dword and two
filler dwords. The model gives 8 cycles for every layout of section 3, against
the goal of 9.

Note that a write sampled at edge r is not part of the stream (interface
description, section 5.3), so the restore boundary is the stamp of the last
write logged before that edge.

3. Restore time of a full guest
===============================

3.1 Output bound
----------------

A full guest holds 1,024 live entries at offsets 0 to 1,023. With runs of 16
entries the stream is 1,024 data dwords and 64 headers, 272 beats, and the
last beat is accepted after 8 + 271 = 279 cycles. Two limits of the
specification keep the restore above this bound.

3.2 Lane reader places
----------------------

A reader place is taken when a read is granted in cycle t. The entry arrives
as ``next`` at edge t+5, becomes ``head`` at edge t+6 and leaves at edge t+7
at the earliest. The place is therefore held for 7 cycles, and the merge needs
``head`` and ``next`` of every lane to release four entries a cycle. Six
places give 6 reads in 7 cycles for each lane, and 7 places give one read a
cycle.

3.3 Header look-ahead
---------------------

A header counts the entries of its run that are in the look-ahead buffer when
the header is formed, at most 16. The merge may release only while the packet
builder can take four more entries at the next edge, that is, while the
look-ahead and the merge output register together hold 12 or fewer. The
packer drains the buffer by three or four entries a cycle, so a header sees 8
to 12 entries of its run and the stream carries about 118 headers instead of
64.

3.4 Results
-----------

The model gives the results below for four layouts of the full guest: bursts
of four at aligned offsets, single writes, bursts of four starting at offset 2,
and a first stamp that holds one entry.

============ ====== ========== ======= ===== =======
Layout       Places First beat Restore Beats Headers
============ ====== ========== ======= ===== =======
aligned      6      8          302     295   151
single       6      8          302     295   151
unaligned    6      8          302     295   151
first_single 6      8          302     295   151
aligned      7      8          293     286   118
single       7      8          293     286   118
unaligned    7      8          293     286   118
first_single 7      8          293     286   118
============ ====== ========== ======= ===== =======

With six reader places a full guest takes 302 cycles and misses the goal of
300. With the specification's seven places it takes 293 cycles. The order by
offset within a stamp keeps unaligned bursts in one run, so the layout does
not change the figure. A further run of the model with a 20-entry look-ahead
gave 85 headers and 285 cycles. That run changed a constant by hand, and the
command of section 1 does not repeat it.

4. Capture throughput
=====================

4.1 Workloads
-------------

Both figures use one guest. The writes rotate over 256 supersedable registers
(offsets 0 to 255, 64 in each lane), and every 64th write is an ordered write
(class 1) at an offset from 256 upwards. It takes the slot of the next
register in turn, so the ordered writes rotate over the lanes. The burst
starts from a half-full ring (the first 512 writes of the same pattern, 128
entries in each lane, stamps 1 to 128) and offers 4 writes a cycle for 64
cycles. The sustained
run starts from an empty log and offers 2 writes a cycle for 8,192 cycles. A
figure is the number of writes offered before the first lost write, times
1,000, divided by the cycles of the run. A write is lost when it finds its
lane FIFO or its ring full.

The table below lists the three schemes.

=========== ==============================================================
Scheme      Port of a lane
=========== ==============================================================
capture     capture write first once its lane FIFO holds four entries,
            then survivor write, read, capture write (specification 3.2)
compaction  survivor write, read, capture write, even with a full FIFO
merging     as capture, and a class 0 write that finds a queued class 0
            write to the same register of its guest marks the queued one
            dropped. An ordered write ends this for every queued write of
            its guest and register group in all lanes. A queued write at or
            before an active restore or pass boundary is never dropped.
=========== ==============================================================

4.2 Burst
---------

In a burst every lane takes one write a cycle. Under the capture scheme the
FIFO grows to four entries while a pass reads, and capture then keeps the port
every cycle, so the FIFO never fills. The ring goes from 128 to 192 entries,
nothing is lost, and the figure is 256 x 1,000 / 64 = 4,000. Under the
compaction scheme a pass that starts at the burst takes the port every cycle,
the FIFO fills after eight writes, and the 37th write of the burst is lost.

4.3 Sustained
-------------

At 2 writes a cycle each lane takes one write every 2 cycles, half of its port.
A pass over N entries with S survivors needs N reads and S survivor writes,
so with the other half of the port it lasts 2(N + S) cycles, while N + S new
entries arrive. It frees N - S entries. The freed space never covers the
arrivals while S is above 0, so one guest at 2 writes a cycle overflows under
every scheme, and only the time to the first loss changes. In this workload
each lane holds 64 live supersedable entries and a growing number of ordered
ones, and no lane has anything to reclaim until it holds more than 64
entries. The rings fill at cycle 512 (1,024 writes) before any pass has freed
space, which gives 1,024 x 1,000 / 8,192 = 125.

The merging FIFO removes nothing here. A register returns to its lane after 64
writes of that lane (128 cycles), and the eight-entry FIFO holds 16 cycles of
writes. It helps only where a register is rewritten within a FIFO's depth.

The highest rate that one guest can sustain without loss is derived in the
specification, section 11. For this workload it is about 930 writes per
1,000 cycles over the length of the run.

The bench run ``lossless`` offers the sustained sequence to guest 0 at 920
writes per 1,000 cycles for 8,192 cycles and fails on any lost write
(``reg_irq``, the overflow status, ``CNT_DROP_FULL`` or a restore of the
guest against the testbench's log). It passes and prints
``FIGURE sustained_lossless_writes_per_1000_cycles 920`` (run B5). At 921 the
RTL loses a write after 7,510 writes. The model's search
(``model/replay_model.py lossless``) gives 947 for the same sequence, about
3% above the RTL. The figure holds for a run of 8,192 cycles from an empty
log, because every ordered write survives compaction and the kept state
grows by one entry every 64 writes. The sign-off command runs ``lossless``
as an extra bench of the same top, so its figure is printed in the coverage
and mutant runs but is not one of the bench check's figures.

4.4 Results
-----------

The results of the command of section 1 are given below. The last column is a
further run that spreads the same 2 writes a cycle over the four guests, each
with its own 256 registers, every cycle from the next guest.

=========== ========= ===== ========= ============ ============
Scheme      THRESHOLD Burst Sustained First loss   Four guests
=========== ========= ===== ========= ============ ============
capture     32        4000  125       write 1024   697
capture     64        4000  125       write 1024   741
capture     96        4000  125       write 1024   717
capture     128       4000  125       write 1024   500
capture     160       4000  125       write 1024   500
capture     192       4000  125       write 1024   500
capture     224       4000  125       write 1024   500
capture     256       4000  125       write 1024   500
compaction  32        562   19        write 160    64
compaction  64        562   35        write 288    126
compaction  96        562   50        write 416    189
compaction  128       562   66        write 544    251
compaction  160       2562  82        write 672    314
compaction  192       4000  97        write 800    376
compaction  224       4000  113       write 928    439
compaction  256       4000  125       write 1024   500
merging     32        4000  125       write 1024   697
merging     64        4000  125       write 1024   741
merging     96        4000  125       write 1024   717
merging     128       4000  125       write 1024   500
merging     160       4000  125       write 1024   500
merging     192       4000  125       write 1024   500
merging     224       4000  125       write 1024   500
merging     256       4000  125       write 1024   500
=========== ========= ===== ========= ============ ============

The goals are 4,000 for the burst and 2,000 sustained.

4.5 Writes spread over four guests
----------------------------------

In the last column of section 4.4 each guest gets 2 writes every fourth
cycle, a = 0.125 writes a cycle in each of its lane SRAMs, and every lane
takes 0.5 writes a cycle spread over its four SRAMs. Capture then finds a
free port almost at once, and no lane FIFO holds more than four entries. The
merge is not the limit either, since a pass releases about one entry a lane
every two cycles. What saturates is the port of the one SRAM under
compaction, together with the rule that passes run one at a time.

A pass of one guest over N entries a lane with S survivors takes N reads and
S survivor writes on that guest's SRAM, which also takes the guest's own
captures. It lasts T = (N + S) / (1 - a) cycles, and its SRAM is busy in
96% to 98% of them. The other three guests meanwhile wait for their turn. With
the passes taking turns, a guest grows by 4aT between its passes and must
free as much, N - S = 4aT. Its fill peaks at the end of its own pass, before
the tail moves, at N + aT = S + 5aT. Eliminating T gives::

    peak = S (1 + 5a) / (1 - 5a)

With S = 65 (64 live registers and the ordered entries of a lane) and
a = 0.125 the peak is 282 entries, above the 256 of a ring, so no steady
state exists. The passes grow longer with every round until a ring fills.
The passes of the capture scheme at ``THRESHOLD`` 96 are listed below, from
a trace of the same model run, each count a lane's mean.

===== ====== ====== =============== ======= =================
Pass  Guest  Start  Entries a lane  Cycles  Survivors a lane
===== ====== ====== =============== ======= =================
1     0      762    95.5            191     65.3
2     1      955    119.5           218     65.8
3     2      1,174  146.5           249     66.3
4     3      1,425  178.0           286     66.8
5     0      1,712  183.8           295     67.3
6     1      2,008  197.3           309     67.8
7     2      2,318  209.3           324     68.5
8     3      2,643  218.8           -       -
===== ====== ====== =============== ======= =================

Guest 3 waited 932 cycles for its second pass and started it with 218.8
entries a lane. Its ring filled 298 cycles into that pass, before the pass
could free anything, and the first write was lost at write 5,879. That gives
5,879 x 1,000 / 8,192 = 717. The peak rule allows
5a <= (256 - S) / (256 + S), 1.90 writes a cycle over four guests at S = 65.
The ordered entries that accumulate lower it during the run. Spread over
four guests, 1.5 writes a cycle lost no write in 8,192 cycles, and 1.75
writes a cycle lost the first at cycle 7,996. The trace and these two runs
were made with the model for this section and are not part of the command
of section 1.

5. Choice of scheme and threshold
=================================

The capture scheme is kept. It meets the burst goal at every threshold, and no
scheme does better on the sustained figure, which is 125 against the goal of
2,000. The merging FIFO gives exactly the same figures at the cost of a
register compare per FIFO entry and a group flag across all four FIFOs. The
compaction scheme loses writes in a burst whenever a pass is running. The
sustained figure stays a listed miss with the cause of section 4.3: with one
single-port SRAM per guest and lane, a pass of the written guest competes with
its captures for every port cycle.

The reset value of ``THRESHOLD.fill`` is 96. The one-guest figures do not
depend on the threshold. With the writes spread over four guests, every value
from 40 to 120 gives 700 to 760, and every value from 128 gives 500, because
the four guests then reach the threshold together and wait for one another's
passes. 96 is the largest multiple of 32 below that step, and it satisfies the
start rule 2N + S within 256 for a lane with 64 live entries. A lower value
starts passes that free nothing for a lane whose live state is near the
threshold, and every such pass delays a restore of its guest. The four-guest
figure is limited by passes that run one at a time (section 4.5), not by the
threshold.
