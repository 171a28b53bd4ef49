..
   ============================================================================
   interface.rst : ports, registers and outcomes seen from outside
   ============================================================================

====================================
Replay engine: interface description
====================================

1. Overview
===========

The replay engine logs the register writes that the GPU decoder performs for
each of four guests and replays a guest's log into the decoder input when that
guest is restored. This document gives everything that is seen at the ports and
in the registers, so that the block can be verified from it alone. Times are in
cycles of ``clk`` unless another clock is named. An edge is a rising edge of
``clk``. A signal is "sampled at edge k" when its value just before edge k is
taken.

2. Ports
========

The ports of the block are listed in the table below. Bit fields of the capture
bus carry slot ``i`` in field ``i`` (for example ``cap_data[32*i+31:32*i]`` and
``cap_offset[12*i+11:12*i]``).

=============== ===== ====== ========== =====================================================
Port            Dir   Width  Clock      Function
=============== ===== ====== ========== =====================================================
clk             in    1                 core clock, 850 MHz
rst_n           in    1                 core reset, active low, asynchronous assert
cap_valid       in    4      clk        slot i carries a decoder register write
cap_data        in    128    clk        write data, 32 bits a slot
cap_offset      in    48     clk        register offset, 12 bits a slot
cap_class       in    8      clk        ordering class, 2 bits a slot
cap_guest       in    8      clk        guest ID, 2 bits a slot
cap_replay      in    4      clk        write was produced by replay; not logged
rpl_valid       out   1      clk        replay beat valid
rpl_data        out   128    clk        replay beat, dword 0 in bits 31:0
rpl_last        out   1      clk        last beat of a restore stream
rpl_ready       in    1      clk        decoder accepts the beat
ctx_req         in    1      clk        save or restore request (four-phase)
ctx_op          in    1      clk        0 save, 1 restore
ctx_guest       in    2      clk        guest of the request
ctx_ack         out   1      clk        request done (four-phase)
ctx_status      out   2      clk        outcome, valid while ``ctx_ack`` is high
reg_clk         in    1                 register port clock, 200 MHz, asynchronous
reg_rst_n       in    1                 register port reset, active low
reg_req         in    1      reg_clk    register request (four-phase)
reg_write       in    1      reg_clk    1 write, 0 read
reg_addr        in    16     reg_clk    byte address
reg_wdata       in    32     reg_clk    write data
reg_ack         out   1      reg_clk    request done (four-phase)
reg_rdata       out   32     reg_clk    read data, valid while ``reg_ack`` is high
reg_irq         out   1      reg_clk    interrupt, level, active high
test_mode       in    1                 test mode; 0 in functional use
scan_en         in    1                 scan shift enable; 0 in functional use
scan_in         in    8                 scan chain inputs
scan_out        out   8                 scan chain outputs
=============== ===== ====== ========== =====================================================

3. Capture
==========

3.1 Normal capture
------------------

Every edge samples the four capture slots. A slot write is logged when all of
the following hold at that edge: ``cap_valid[i]`` is 1, ``cap_replay[i]`` is 0,
``cap_offset[12*i+1:12*i]`` equals ``i``, the core is out of reset, and
``CONTROL.capture_enable`` is 1. The interface never stalls.

A logged write is stored as a log entry of its guest in the ring of lane
``offset mod 4``. Its class is kept, except that a class 0 write at an offset
of ``WINDOW`` or more is stored as class 1. ``WINDOW`` is 1,024 in this build.

Each guest has a 12-bit stamp counter, reset to 0. At every edge at which at
least one write of a guest is logged, the counter advances by one and all of
that guest's writes of that edge get the new value as their stamp.

A slot write with ``cap_replay[i]`` set is ignored and counted in
``CNT_DROP_REPLAY``. A slot write whose offset does not match its slot is
ignored and counted in ``CNT_DROP_SLOT``. A write that is both replay-tagged
and offset-mismatched is counted in ``CNT_DROP_REPLAY`` only. Both counts
ignore ``capture_enable``.

3.2 Full ring
-------------

A lane ring holds 256 entries. A write that finds its ring full is lost: the
new write is dropped, the entries already in the ring are kept, the guest's
``STATUS.overflow`` bit is set, ``CNT_DROP_FULL`` advances and ``IRQ_STATUS.overflow``
is set. The overflow bit stays set until the guest's log is cleared. While it
is set, a restore of that guest is refused (section 5.3), and no compaction
pass of that guest starts, by ``THRESHOLD.fill`` or by ``COMMAND.compact``. A
pass that is already running completes.

4. Log order and compaction
===========================

The log of a guest defines the register state to be restored. Entries are in
log order, by stamp and then by ascending offset within a stamp. Replaying the
log in that order into a register file gives the guest's register state.

Compaction removes entries that cannot change that state. A class 0 entry is
removed when a newer class 0 entry to the same offset exists and no ordered
entry (class 1 to 3) of the same register group (``offset[11:6]``) lies between
them. Ordered entries are never removed, and their order with respect to every
other entry of their group is kept. A compaction pass never changes the result
of a later restore, except that it may shorten it.

With ``CONTROL.auto_compact`` set, a pass of a guest starts when one of its
four rings holds ``THRESHOLD.fill`` entries or more and the guest's log has
changed since its last completed pass, that is, a ring of the guest has taken
a write that the pass did not read. A pass over an unchanged log would remove
nothing, so an idle guest is not compacted again. A write lost to a full ring
is no change. A write to CONTROL that sets ``auto_compact``, and a write to
THRESHOLD that lowers it, count as a change for every guest, so that a guest
already at the threshold gets one pass.

A pass also starts when ``COMMAND.compact`` names the guest. Requests made
before the guest's pass starts are served by that pass, and a request made
during the pass gives one more pass after it. Passes of one guest at a time
run, in round-robin order between guests.

5. Save and restore
===================

5.1 Handshake
-------------

``ctx_req``, ``ctx_op`` and ``ctx_guest`` follow a four-phase handshake. The
requester raises ``ctx_req`` with ``ctx_op`` and ``ctx_guest`` stable, and holds
them until ``ctx_ack`` rises. The engine raises ``ctx_ack`` with ``ctx_status``
valid, and holds both until it samples ``ctx_req`` low. It then lowers
``ctx_ack``. A new request may be raised once ``ctx_ack`` is low. The request
edge r is the first edge at which ``ctx_req`` is sampled high.

The status codes are listed below.

===== ========== =======================================================================
Code  Name       Meaning
===== ========== =======================================================================
0     OK         done
1     OVERFLOW   the guest's log has lost a write; a restore was refused and sent nothing
2     ERROR      an uncorrectable ECC error was found in the guest's log
3     -          not used
===== ========== =======================================================================

5.2 Save
--------

A save (``ctx_op`` = 0) completes when every write of the guest logged before
edge r is in the guest's rings. It does not wait for compaction. Its
status is OVERFLOW if the guest's overflow bit is set, else ERROR if its invalid
bit is set, else OK.

5.3 Restore
-----------

A restore (``ctx_op`` = 1) replays the guest's log. It first waits while a
compaction pass or a clear of the same guest is running. It is refused at once
with OVERFLOW or ERROR, with no beat sent, if the guest's overflow or invalid
bit is set when it would start. A refusal sets ``IRQ_STATUS.refused``.

Otherwise the stream holds every entry of the guest logged before edge r,
after any compaction and any clear that goes first (section 7), in log order.
A write sampled at edge r itself, or later, is kept in the log but is not part
of this stream, because the request is ordered ahead of a write of the same
edge. The log is unchanged by a restore.
``ctx_ack`` rises after the beat with ``rpl_last`` has been accepted, with
status OK.

If an entry read for the restore has an uncorrectable ECC error, the stream
ends early: entries already sent stay sent, the last beat carries ``rpl_last``,
the guest's invalid bit and ``IRQ_STATUS.uncorrectable`` are set, and
``ctx_ack`` rises with ERROR. Single-bit errors are corrected and counted in
``CNT_ECC_CORRECTED``.

Restoring a guest with an empty log sends one beat of four filler dwords, with
``rpl_last``.

With no other activity, the first beat is valid after edge r+7 and is accepted
at edge r+8 (edge r+6 for the empty stream) when ``rpl_ready`` is high (a
first-beat latency of 8 cycles; the limit is 9). A full guest of 1,024 entries
at consecutive offsets takes about 285 cycles to the last beat.

5.4 Replay stream
-----------------

The stream is a sequence of dwords, four to a beat, dword 0 in bits 31:0. It is
made of runs. Each run is a header dword followed by its data dwords, one for
each entry of the run, in log order. A run holds entries that follow one
another in log order, have one class and consecutive offsets. Offsets 4,095
and 0 are not consecutive. A run holds at most 16 entries, and a run may be
split into several runs at any point. A run may straddle beats.

The header dword's fields are listed below.

======== ========== ===============================================
Bits     Field      Value
======== ========== ===============================================
31:30    type       2'b10
29:28    class      class of every entry of the run
27:21    -          0
20:16    count      entries in the run, 1 to 16
15:12    -          0
11:0     offset     offset of the first entry
======== ========== ===============================================

A filler dword is 32'h8000_0000, a header with a count of 0, and carries no
entry. Only the first beat and the last beat of a stream may hold filler
dwords. Fillers in the first beat follow its runs; fillers in the last beat
follow its last data dword.

``rpl_valid`` and ``rpl_data`` follow valid and ready: a beat is transferred at
an edge at which both ``rpl_valid`` and ``rpl_ready`` are sampled high. While
``rpl_valid`` is high and ``rpl_ready`` low, the beat is held.

6. Register port
================

6.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. The engine raises ``reg_ack``, with
``reg_rdata`` valid for a read, and holds both until it samples ``reg_req``
low. It then lowers ``reg_ack``. A new request may be raised once ``reg_ack``
is low. Each access crosses to ``clk`` and back, and takes about 6 cycles of
``reg_clk`` (at most 8 without resets).

Addresses are byte addresses, and ``reg_addr[1:0]`` is ignored. A read of an
unlisted address returns 0, and a write to it is ignored; both are acknowledged.

6.2 Registers
-------------

The registers are listed below. RW is read and write, RO read only, W1C write
one to clear, WO write only (reads 0). Counters wrap at 2^32 and are cleared by
a write of any value.

======= ================= ==== =========== ============================================================
Address Name              Type Reset       Fields
======= ================= ==== =========== ============================================================
0x0000  ID                RO   0x5245_0001 identifies the block
0x0004  CONTROL           RW   0x0000_0003 bit 0 capture_enable, bit 1 auto_compact
0x0008  THRESHOLD         RW   0x0000_0060 bits 8:0 fill, the ring fill that starts a pass (1 to 256)
0x000C  COMMAND           WO   -           bit 0 clear, bit 1 compact, bits 5:4 guest
0x0010  STATUS            RO   0           for guest g: bit 4g overflow, 4g+1 invalid, 4g+2 compacting,
                                           4g+3 clearing; bit 16 restore_active, bit 17 save_active,
                                           bits 19:18 guest of the save or restore in progress, else 0
0x0014  IRQ_STATUS        W1C  0           bit 0 overflow, 1 uncorrectable, 2 corrected, 3 pass_done, 4
                                           refused
0x0018  IRQ_ENABLE        RW   0           the bits of IRQ_STATUS
0x001C  ECC_INJECT        RW   0           bits 3:0 lane mask (pending), bit 8 double
0x0020  FILL              RO   0           one word for guest g and lane l at 0x0020 + 16g + 4l, bits
                                           8:0 entries in the ring
0x0060  CNT_CAPTURED      RW   0           writes logged, those then lost to a full ring included
0x0064  CNT_DROP_FULL     RW   0           writes lost to a full ring
0x0068  CNT_DROP_REPLAY   RW   0           replay-tagged writes ignored
0x006C  CNT_DROP_SLOT     RW   0           writes whose offset does not match the slot
0x0070  CNT_ECC_CORRECTED RW   0           single-bit errors corrected on a read
0x0074  CNT_ECC_FATAL     RW   0           uncorrectable errors found
0x0078  CNT_PASSES        RW   0           compaction passes completed
0x007C  CNT_DISCARDED     RW   0           entries removed by compaction
======= ================= ==== =========== ============================================================

Bits that no field names read 0, and writes to them are ignored.

CNT_PASSES and CNT_DISCARDED advance when a pass completes, by one and by the
number of entries that the pass removed. A pass stopped by a double ECC error
(section 7) adds to neither.

``STATUS.restore_active`` and ``STATUS.save_active`` are set from edge r+1
until ``ctx_ack`` rises, waits for a pass or a clear included. A restore that
is refused at once, with ``ctx_ack`` rising at edge r+1, does not set
``restore_active``.

``reg_irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. It
follows a change of either register within 4 cycles of ``reg_clk``.

6.3 Commands
------------

A write to COMMAND with bit 0 set clears the log of the named guest. The clear
waits while a restore or a compaction pass of that guest runs, but goes ahead
of a restore that waits for a pass (section 7). It then takes effect at one
edge, its cut. It drops every entry of the guest logged before the cut,
including those still queued, and clears the guest's overflow and invalid
bits. Writes logged after the cut are kept. Each ring of the guest counts them
as if it had been empty at the cut, and such a write is lost, setting the
overflow bit, only when 256 of them already fill the ring.
``STATUS.clearing`` is set from the write until at most 13 cycles after the
cut. In those cycles FILL of a ring of the guest can read up to 268. A clear of
a guest with a clear already pending is ignored.

A write with bit 1 set requests a compaction pass of the named guest. It is
ignored while the guest's invalid bit is set. With both bits set, only the
clear is done. Requests of a guest made before its pass starts are served by
that pass, and any made during the pass give one more pass after it. A pass of
a guest with an empty log runs and is counted.

6.4 Error injection
-------------------

ECC_INJECT arms an error in the next log write of each lane in its mask. The
write stores its check bits for the correct data with data bit 0 inverted, or
bits 0 and 1 with bit 8 set. The mask bit of a lane clears when its write is
made. A write lost to a full ring leaves its lane armed. A single error is
corrected on every read of that entry, and the next compaction pass writes the
entry back corrected. A double error is found by the next restore or pass that
reads the entry.

7. Outcomes where requests meet
===============================

The cases below have a defined outcome.

============================================== ============================================================
Case                                           Outcome
============================================== ============================================================
save and restore of one guest                  one request at a time by the handshake; a save after a
                                               restore sees the same log
restore while the same guest compacts          the restore waits for the pass to end, then replays the
                                               compacted log
restore while another guest compacts           the pass pauses and resumes after the restore; the first
                                               beat is not delayed
restore while the guest's writes are queued     the queued writes logged before edge r are in the stream
save while the same guest compacts             completes without waiting for the pass
capture write for a guest under restore        logged, with a stamp after the restore's; not in the stream
capture write to a full ring                   dropped, overflow set (section 3.2)
capture write to a full ring during a clear    kept if logged after the cut (section 6.3)
compaction of a guest with overflow set        no pass starts until a clear; a running pass
                                               completes (section 3.2)
THRESHOLD write during a pass                  takes effect for the next pass
CONTROL.auto_compact cleared during a pass     the running pass completes
clear during a pass or a restore of the guest  the clear waits until it ends (section 6.3)
clear of a guest whose restore waits on a pass the clear takes effect first, and the restore sends the
                                               empty stream
clear of another guest                         independent of the running pass or restore
single ECC error met by a restore              corrected in the stream, counted
double ECC error met by a restore              stream ends early with ERROR (section 5.3)
single ECC error met by a pass                 corrected and written back, counted
double ECC error met by a pass                 the pass stops; the guest's invalid bit and
                                               IRQ_STATUS.uncorrectable are set; the ring
                                               is left as it is until a clear
register access during a core reset            not acknowledged until the core leaves reset (section 8)
register access during a port reset            abandoned; a write already taken keeps its effect (section 8.2)
============================================== ============================================================

8. Resets
=========

8.1 Core reset
--------------

``rst_n`` low resets the core domain. It must stay low for at least 4 cycles of
``clk``, with ``clk`` running. It asserts at once, and is released through a
two-stage synchronizer: inputs sampled at the first two edges after ``rst_n``
rises are ignored, and the third edge is the first at which a capture write or
``ctx_req`` can be taken. The register port sees the core reset through a
second synchronizer on ``clk``, so the fifth edge is the first at which a
register access can be taken.

From the moment ``rst_n`` falls, ``rpl_valid`` and ``ctx_ack`` are low. A core
reset empties every log (all rings, lane queues, stamp counters, overflow and
invalid bits), ends any restore, save, pass or clear without an outcome, and
resets every register of section 6.2. The SRAM contents are not cleared, and
are never read again.

``rst_n`` may fall at any time relative to ``clk`` and ``reg_clk``. A register
request that the core had taken before the reset completes with its data (a
read) or its effect (a write, which the reset then undoes if it reset that
register). Every other request waits, unacknowledged, until the core leaves
reset, and is then taken and acknowledged once. This includes an access that
the port presented in the first two cycles of the reset, which the register
file ignores. ``reg_irq`` falls within 4 cycles of ``reg_clk``.

8.2 Register port reset
-----------------------

``reg_rst_n`` low resets the register port on both sides of the crossing. It
must stay low for at least 4 cycles of ``reg_clk`` with ``reg_clk`` and ``clk``
running. ``reg_ack`` is low from the moment ``reg_rst_n`` falls. A request in
flight is abandoned: a write that the core had taken keeps its effect, and a
read returns nothing. After ``reg_rst_n`` rises, inputs sampled at the first
two edges of ``reg_clk`` are ignored, and the requester must present
``reg_req`` low for at least one cycle of ``reg_clk`` before the next request.
The core domain is not affected.
