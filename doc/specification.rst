..
   ============================================================================
   specification.rst : design specification of the replay engine
   ============================================================================

=======================================
Replay engine: design specification
=======================================

1. Design
=========

The replay engine taps the register-write stream of the GPU decoder, logs the
writes of each of four hypervisor guests, keeps each log short by compaction,
and replays a guest's log into the decoder input when that guest is restored.
It is one flat block, ``replay_engine``, on ASAP7 with a core clock of 850 MHz
(1.176 ns) at SS, 0.63 V and 100 C on the automotive set-up of section 9.

What is seen at the ports and registers is defined in the interface
description. This document gives the rules behind it, the units, their
pipelines and handshakes, the clocking, the power grid, the floorplan and
the sizes and bounds that follow from them.

The log is held in 16 single-port SRAMs ``fakeram_256x64``, one for each guest
and lane. A lane is ``offset mod 4``. Each SRAM is a ring of 256 entries, so a
guest holds 1,024 entries.

2. Log rules
============

2.1 Entry
---------

Each entry is one 64-bit SRAM word. The field layout is given in the table
below.

======== =========== ===============================================
Bits     Field       Content
======== =========== ===============================================
31:0     data        write data
41:32    ofs         in-lane offset, ``offset[11:2]``
53:42    stamp       12-bit stamp
55:54    cls         class
56       spare       0
63:57    check       SEC-DED check bits
======== =========== ===============================================

The code is a (64,57) Hamming code extended with an overall parity bit. Payload
bit j (0 to 56) is placed at the j-th codeword position 1 to 63 that is not a
power of two. Check bit k (0 to 5) is the even parity of all codeword positions
that have bit k set, and check bit 6 is the even parity of the other 63 bits.
The decoder computes the syndrome and the overall parity. A zero syndrome with
even parity is clean. A non-zero syndrome with odd parity is a single error at
the syndrome's position and is corrected. A zero syndrome with odd parity is an
error in the overall parity bit and is corrected. A non-zero syndrome with even
parity is a double error and is uncorrectable.

2.2 Order and stamps
--------------------

The rules below govern stamps, order and compaction.

===================== =========================================================================
Rule                  Value
===================== =========================================================================
class 0               supersedable: only the newest write to the register survives compaction
classes 1 to 3        ordered: always kept, and clears the seen bits of its register group
register group        64 consecutive offsets (``offset[11:6]``), 16 in-lane offsets in each lane
window                ``WINDOW`` registers from offset 0, 1,024 to 3,072 in steps of 256
outside the window    a class 0 write is stored as class 1
stamp                 one 12-bit counter per guest, advanced once in each cycle in which that
                      guest has at least one logged write; writes of one cycle share it
order                 by stamp, then by ascending offset within a stamp
stamp comparison      modulo 4,096: a is before b when ``(a - b) mod 4096`` is 2,048 or more;
                      valid while the stamps in a guest's rings span less than 2,048
boundary              a pass covers exactly the entries stamped at or before a boundary stamp
                      ``B``, the guest's stamp counter when the pass is granted, and starts only
                      once every lane has written all entries up to ``B``
renumbering           survivors get dense stamps counting down from ``B``, one new stamp for each
                      old stamp that has a survivor
===================== =========================================================================

Entries of one guest in one lane have distinct stamps, since a lane takes one
write a cycle. The key (stamp, offset) is therefore unique within a guest, and
the merge order is total.

The stamp comparison holds in every merge because a merge starts only on a
guest whose log has lost no write since its last clear. A pass is granted, and a
restore starts, only while the guest's overflow bit is clear. The bit is set by
every write lost after the cut of the guest's last clear, and the clear itself
loses none of those (section 4.8).

While no such write is lost, and outside a pass of the guest, every stamp from
the guest's oldest entry up to ``stamp_now`` is carried by at least one entry in
its rings or lane FIFOs. Each stamp is given to at least one logged write, and
a logged write stays until a clear or a pass removes it. A clear removes only
the entries at or before its cut. A pass gives its survivors consecutive stamps
ending at ``B`` and leaves every later entry as it is. A guest holds at most
1,024 entries in its rings and 32 in the lane FIFOs, so its stamps span at most
1,056.

A pass reads only the entries at or before its boundary ``B``, which is fixed
when the pass is granted. Writes lost while it runs carry later stamps, so the
pass still ends. Queued writes at or before ``B`` that are lost while the pass
waits for its lanes leave gaps in its stamps but do not widen their span. After
a loss the overflow bit keeps every further pass and restore of the guest off
until a clear, which reads no entry.

3. Units and data flow
======================

3.1 Units
---------

The units are listed below with their files. Each is one module in ``rtl/``.

================= =======================================================================
Unit              Function
================= =======================================================================
capture_front     registers the four slots at the pins, checks the slot, drops replayed
                  writes, classifies the window, assigns stamps, pushes to the lane FIFOs
lane_fifo (4)     eight 58-bit entries (guest and entry) per lane; reports, per guest,
                  whether an entry at or before that guest's boundary is still queued
log_bank (4)      per lane: four ``sram_256x64`` with their input registers, port
                  arbitration, SEC-DED encoder, 4:1 guest read mux, SEC-DED decoder
ring_control      head and tail pointers of the 16 rings, fill, full, compaction request
lane_reader (4)   walks one guest's ring upwards or downwards; seven-entry prefetch buffer
                  whose first two places are the merge's lane head and next entry
stamp_merge       releases every lane head that precedes every lane's remaining entries,
                  up to four a cycle, in order, oldest-first or newest-first
compactor         seen test, ordered clears, keep or drop, renumbering, survivor writes
seen_array (4)    ``WINDOW/4`` seen bits of one lane, test-and-set, group clear, flash clear
packet_builder    runs, headers, dword packer, 16-entry look-ahead, output skid buffer
context_control   save, restore, clear and compaction sequencing, read-path ownership
reg_file          registers of the interface description, core clock
reg_port          register port on ``reg_clk``, the crossing both ways, ``reg_irq``
sram_256x64       wrapper of ``fakeram_256x64``
clock_gate        wrapper of the ICG cell, open while ``scan_en`` is high or in reset
sync_cell         two-stage synchronizer
reset_sync        asynchronous assert, synchronous release, bypassed in test mode
================= =======================================================================

3.2 Port use of a lane
----------------------

Each SRAM takes one access a cycle. A lane can therefore make a capture write,
a survivor write and a read in one cycle, each to another guest's SRAM. Where
two of them want one SRAM, the order is:

1. capture write, when the lane FIFO holds four or more entries, or when
   context_control gives that guest capture priority (a save or restore
   waiting for its queued writes, and every guest while a clear waits for its
   lanes);
2. survivor write;
3. read;
4. capture write otherwise.

At most one read stream uses a lane at a time: a restore, or the pass of one
guest. A restore has the read path; a pass of another guest pauses for it.

4. Unit handshakes
==================

All units run on ``clk`` except ``reg_port``. ``rst_n`` in a unit is the
synchronized core reset, used as a synchronous reset. A cycle t is the time
between edge t and edge t+1; a signal "in cycle t" is its value then.

4.1 capture_front and lane_fifo
-------------------------------

``capture_front`` registers the pins at edge e (the pin register is reset, so
nothing is taken while ``rst_n`` is low). In cycle e it checks, classifies and
stamps, and drives ``push_valid`` and ``push_word`` for each lane, together
with the updated stamp. ``stamp_now[g]`` is a register holding the last stamp
given to guest g; it takes the new value at edge e+1, the same edge at which
the FIFO stores the word. So in any cycle, every word of guest g with a stamp at
or before ``stamp_now[g]`` is in a FIFO or in an SRAM, and every later word is
newer. ``evt_*`` are one-cycle pulses per slot in cycle e.

``lane_fifo`` stores a pushed word at the next edge. ``head_valid`` and
``head_word`` show the oldest word; ``pop`` in a cycle removes it at the next
edge. ``level`` is the number of stored words. ``held[g]`` is 1 while
``boundary_active[g]`` is 1 and a stored word of guest g has a stamp at or
before ``boundary_stamp[g]``. ``restore_held`` is 1 while a stored word of
guest ``restore_guest`` has a stamp at or before ``restore_stamp``. Both are
computed from stored words only. A push to a full FIFO is dropped; the port
priority above keeps a FIFO from filling.

4.2 log_bank
------------

Requests are presented in a cycle t and granted combinationally in the same
cycle (``fifo_pop``, ``sw_ready``, ``rd_ready``). A granted access is written
into the input registers of its SRAM at edge t+1, and the SRAM samples it at
edge t+2.

A capture write takes the FIFO head. If the guest's ring is full
(``ring_full``) and not held open by a clear (``ring_open``), the head is
popped and dropped with ``cap_drop`` and ``cap_guest``; this takes no SRAM
cycle. Otherwise the entry is encoded and written at ``head_ptr[g][7:0]``, with
``cap_write`` and ``cap_guest`` pulsed in cycle t. A survivor write writes
``sw_entry`` at ``sw_addr`` of guest ``sw_guest``, encoded again.

A read granted in cycle t gives ``rsp_valid`` in cycle t+4, with the corrected
entry, the request's ``rd_tag``, and ``rsp_single`` or ``rsp_double``. The
stages are: SRAM input registers at edge t+1, SRAM at edge t+2, guest mux
register at edge t+3, decode and correction register at edge t+4.

An injection request (``inject_req``) corrupts the next capture write of the
lane as section 6.4 of the interface description says, and pulses
``inject_done`` in the cycle of that write.

4.3 ring_control
----------------

Pointers are 9 bits; the SRAM address is the low 8 bits. A ring holds the
entries from ``tail_ptr`` up to ``head_ptr - 1``, and ``fill = head_ptr -
tail_ptr`` (0 to 256). ``cap_write`` advances the head at the next edge.
``tail_set_valid`` loads every lane's tail of ``tail_set_guest`` from
``tail_set_ptr`` at the next edge.

``compact_request[g]`` is a register, 1 while some lane of guest g has a fill
of ``threshold`` or more and the guest's change flag is set. The flag is set
by a write to any ring of g and by ``rearm``, a one-cycle pulse of the register
file after a write that sets ``auto_compact`` or lowers ``THRESHOLD``. At the
tail update of a pass of g (``compacting[g]`` set) the flag is loaded instead
with whether a lane's head has moved beyond ``region_top + 1``, that is,
whether a write landed above the region that the pass read. A pass that frees
nothing therefore leaves no request behind, and a guest gets no further pass
until its log changes. The request is 0 in the cycle after a tail update of
g, since it was loaded from the fill before the update.

4.4 lane_reader
---------------

``start`` in cycle s loads a walk of ``count`` entries of guest ``guest``,
from ``first_ptr`` upwards (``dir`` = 0) or downwards (``dir`` = 1). The reader
may issue its first read in cycle s, combinationally from the start inputs; a
restore depends on that. A count of 0 gives a lane with no entries. ``flush``
ends the walk at the next edge: the buffer empties, and responses to reads
issued before the flush are dropped by their tag.

The reader issues a read only when its buffer has room for every read in
flight, so a response is never lost. The buffer holds seven entries: the five
reads of the loop in flight plus the head and next places, so that a lane
holds both while it reads one entry a cycle. With six, a guest written one
entry a stamp restores in 303 cycles instead of 286. Its first two places are
``head`` and ``next``, both registers. ``pop`` in a cycle removes the head at
the next edge; a response arriving in that cycle may fill the vacated place at
the same edge.

``pending`` is 1 while entries of the walk are still to reach ``head`` or
``next`` (not yet read, in flight, or deeper in the buffer). ``head_error`` is
1 while the head holds an entry with an uncorrectable error; such an entry is
never popped.

4.5 stamp_merge
---------------

In each cycle the merge finds, for each lane m, a bound: the key of ``next``
if valid; the stamp of ``head`` if ``head`` is valid and ``next`` is not but
``pending`` is set, which is safe because the later entries of one lane all
have later stamps; after everything if the lane has nothing more; before
everything if ``head`` is empty but ``pending`` is set, or ``head_error`` is
set. A head is released when its key is at or before every lane's bound, in
the merge's direction (``dir`` 0: oldest-first; 1: newest-first). A stamp
bound admits every key of an earlier stamp. Released heads are popped at the next edge and written into the output register, sorted
in the merge's direction, with ``out_valid``, ``out_count`` (1 to 4) and their
lanes.

The merge releases only in a cycle in which ``out_ready`` is 1; the consumer
sets ``out_ready`` when it can take four more entries at the next edge. The
output register holds for one cycle; the consumer takes it whenever
``out_valid`` is 1. ``out_last`` marks the output that empties every lane, so
that the packet builder can close the stream in the same beat. ``done`` is 1
when no lane has a head or anything pending and the output register is empty. ``flush`` empties the output
register.

4.6 compactor and seen_array
----------------------------

``start`` in a cycle begins a pass of guest ``guest`` with boundary
``boundary``: the seen arrays are flash-cleared, the renumbering restarts at
``B``, and each lane's write pointer starts at ``region_top[l]``, the newest
entry of the pass in that lane (``head - 1`` at the time of the start; equal to
``tail - 1`` for an empty lane). ``resume`` in a cycle continues a paused pass
with its seen bits, write pointers and renumbering as they were.

Entries arrive newest-first from the merge, at most one per lane in a cycle.
For each, in merge order:

1. an ordered entry is kept and clears its group in all four seen arrays; the
   clear applies to every older entry of the same cycle and later cycles;
2. a class 0 entry is kept if its seen bit is clear, and the bit is set; it is
   dropped if the bit is set.

A kept entry gets the new stamp: the first kept entry gets ``B``, and the new
stamp steps down by one each time a kept entry's old stamp differs from the
previous kept entry's old stamp. It is written at its lane's write pointer,
which then steps down by one. ``next_ptr[l]`` is the ring position of the next
entry of lane l that the compactor has not yet taken (so a paused pass resumes
from it). ``pass_done`` pulses when ``input_done`` is set and every survivor
is written. ``new_tail[l]`` is then the lowest survivor position, one above the
write pointer. ``idle`` is 1 when no entry or survivor write is in flight.
``abort`` ends the pass without ``pass_done``.

A write pointer is always at or above the read position of its lane, so a
survivor overwrites only entries that have already been read.

The compactor sums the dropped entries of a pass. ``evt_discarded`` is a
register that holds the sum (0 to 1,024) in the cycle after ``pass_done`` and
is 0 otherwise, so that an aborted pass reports no discard. The register file
adds it to ``CNT_DISCARDED`` in one step.

4.7 packet_builder
------------------

``start`` begins a stream. Entries come from the merge, oldest-first. The
builder keeps up to 16 entries in a look-ahead buffer. A run starts at the
oldest buffered entry, and its header counts the entries of that run that are
in the buffer when the header is formed (at most 16). The first header counts
only the entries of the first merge output. The dword packer writes headers and
data dwords into beats. The first beat leaves as soon as it has its first
run's dwords, padded with filler dwords after them; later beats leave only
full. ``finish`` means that no more entries will come: the remaining dwords
leave, the last beat is padded with filler dwords and carries ``rpl_last``.
``last_done`` pulses in the cycle after that beat is accepted. A stream with no
entries is one beat of four filler dwords with ``rpl_last``.

``rpl_valid``, ``rpl_data`` and ``rpl_last`` come straight from the registers
of a two-entry skid buffer. ``rpl_valid`` is gated by ``rst_n``, so that it is
low from the moment the synchronized reset asserts.

4.8 context_control
-------------------

``context_control`` registers ``ctx_req``, ``ctx_op`` and ``ctx_guest`` at the
pins. A request is accepted in the cycle after the request edge when the
engine is idle for it.

For a restore of guest g, the restore boundary ``R`` is ``stamp_now[g]`` in
the cycle after the request edge, the stamp of the last write logged before
that edge. It is a register of its own, apart from the guest boundary that
passes, clears and saves use. If no lane FIFO holds a word of g at or before
``R`` (which is the case with no other activity), the restore starts in the
same cycle: the four readers start upwards from each ring's tail with a count
of its fill, the merge is set oldest-first towards the packet builder, and the
packet builder starts. Otherwise, from the next cycle on, each lane's head is
taken at the first cycle at which that lane's ``restore_held`` is clear, and
the readers later stop there. The heads are taken in this way also while the
restore waits for a pass or a clear of g, because writes logged after the
request edge keep reaching the rings during the wait. Once it no longer
waits, g gets capture priority until every lane's head is taken, and the
readers start from the tails with counts of head minus tail. When the merge
is done it gives ``pb_finish``, and on ``pb_last_done`` it raises
``ctx_ack``. On a lane error it flushes the readers and the merge, gives
``pb_finish``, sets the guest's invalid bit and ends with ERROR.

A pass of g that a restore waits for was granted before the request, so its
boundary ``B`` is at or before ``R``. Its region tops are below the restore's
lane heads, and its survivor writes and renumbering stay below them too. The
entries between ``B`` and ``R`` keep their stamps and ring positions, and
entries logged later stay above the lane heads. A clear of g that takes its
own boundary in the request cycle or later drops every entry up to ``R``, so
the restore then starts with counts of 0 and sends the empty stream.

For a pass of guest g, it takes ``B = stamp_now[g]`` and waits until no lane
FIFO holds a word of g at or before ``B``. It takes each lane's region top as
``head - 1`` at the first cycle at which that lane's ``fifo_held`` is clear,
since other lanes may take longer. It then starts the compactor and the four
readers downwards from the region tops with counts of the region sizes, and
the merge newest-first towards the compactor. On ``pass_done`` it sets the
tails from ``new_tail``. No pass is granted to a guest whose overflow or
invalid bit is set (section 2.2).

A restore of another guest pauses a pass: the readers and the merge are
flushed and the restore starts at once; after the restore, the readers restart
from ``next_ptr`` and the compactor gets ``resume``.

A clear of guest g takes the boundary of g in cycle c as its cut ``C`` (the
writes sampled at edge c and later are kept), waits like a pass, and then sets
each lane's tail to the head taken for that lane and clears the guest's flags.
From edge c+1 to the edge of the tail update it holds ``ring_open[g]``, so that
no ring of g counts as full. A write of g that meets a full ring in that time
overwrites the ring's oldest entry, which lies before the cut and is dropped by
the tail update. A write logged after the cut lands at or above the lane's
taken head and is kept. No write of g is dropped at a full ring while
``ring_open[g]`` is set, so the overflow clear of the tail update never hides a
write lost after ``C``.

While the clear waits for its lanes, every capture write is urgent (section
3.2), so each lane FIFO drains one word a cycle and the words up to ``C``
leave within 8 cycles. The tail update is then at edge c+12 at the latest, or
c+13 when a pass ends in the same cycle. A ring of g therefore takes at most 12
writes while it is held open, its fill stays at or below 268, and no write
after the cut can overwrite another.

The registered ``ctx_guest`` follows the pin in every cycle. ``active_guest``
shows it only while a save or restore runs (``restore_active`` or
``save_active``) and is 0 otherwise. It drives ``STATUS`` bits 19:18 and the
lane FIFOs' ``restore_guest``, whose compare is used only while a restore
takes its lane heads.

4.9 reg_file and reg_port
-------------------------

``reg_port`` registers ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` at the pins on ``reg_clk``. The held request level crosses to
``clk`` through a ``sync_cell``. On its rising edge, and only while the core
reset, seen through another ``sync_cell`` on ``clk``, is released, the core
side pulses ``acc_valid`` for one cycle with the held address, write flag and
data (qualified by the synchronized request). The register file performs the
access in that cycle unless the core is in reset, and gives ``acc_rdata`` in
the next cycle, where the core side holds it. A flip-flop reset with the
register file (``access_made``) records whether the access was performed, and
only the acknowledge level reads it, one cycle later. The level rises for a
performed access, and otherwise the request is taken again once the core leaves
reset. The acknowledge level crosses back to ``reg_clk`` through a
``sync_cell`` and drives ``reg_ack`` through a register; ``reg_rdata`` is
driven from the core-side hold register, which is stable while ``reg_ack`` is
high. The acknowledge falls the same way after ``reg_req`` falls. The core-side
half, ``access_made`` aside, is reset by ``reg_rst_n`` through a ``sync_cell``
on ``clk``, never by ``rst_n``. ``reg_ack`` is gated by the synchronized port
reset. ``reg_irq`` is the level of the register file, synchronized to
``reg_clk`` and registered.

5. Restore pipeline
===================

The first beat must leave within 9 cycles of the request. The stages below use
8. A request counts from the first edge r at which ``ctx_req`` is sampled high;
edge numbers count from r = 1.

====== ===================================================== ====================
Edge   Stage                                                 Place
====== ===================================================== ====================
1      ``ctx_req`` registered                                west edge
2      reader start, SRAM address and enable registered      each lane group
3      SRAM samples the address                              SRAM
4      4:1 guest mux registered                              lane group
5      SEC-DED decode and correction registered              lane group
6      entry in the lane head register                       centre
7      merge output register                                 centre
8      dword packer output in the skid buffer, ``rpl_valid`` west edge
9      first beat accepted with ``rpl_ready`` high           decoder
====== ===================================================== ====================

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous to each other.

========== ======== =================== =============== ================= ================
Clock      Port     Functional period   Shift period    Setup uncertainty Hold uncertainty
========== ======== =================== =============== ================= ================
clk        clk      1.176 ns (850 MHz)  10 ns           35 ps             8 ps
reg_clk    reg_clk  5.0 ns (200 MHz)    10 ns           150 ps            8 ps
========== ======== =================== =============== ================= ================

Only ``reg_port`` has flip-flops on ``reg_clk``. Every signal that crosses
between the clocks goes through a ``sync_cell`` or is data held stable and
qualified by one: the request level and the held address, flag and write data
towards ``clk``, and the acknowledge level, the held read data and the
interrupt level towards ``reg_clk``. Each crossing is bounded in the
constraints by a maximum delay of one ``clk`` period, so that held data
settles before its qualifier can arrive.

6.2 Resets
----------

Each reset asserts asynchronously and is released through its own
``reset_sync`` on its own clock. All other flip-flops use the synchronized
reset as a synchronous input, since no ASAP7 scan flip-flop has an asynchronous
reset. Synthesis applies that input through a gate of its own at the D pin
(an AND2, or a NAND2 of the inverted next state for a reset value of 1), so
that the reset reaches the flip-flop in a four-state simulation of the
netlist too; folded into the next-state logic, it left two state bits of
``context_control`` unknown through the reset in run R19's netlist. A
flip-flop that can sample the asynchronous assertion of a reset must
be reset by it, hold data that is loaded again before it is read, or be the
first stage of a ``sync_cell``. The core-side half of the register-port
crossing is therefore reset by ``reg_rst_n`` through a ``sync_cell`` on ``clk``
and reads the core reset through another. The minimum lengths are 4 cycles of
``clk`` for ``rst_n`` and 4 cycles of ``reg_clk`` for ``reg_rst_n``. They cover
the two synchronizer stages and one edge of every synchronously reset
flip-flop, whose clock gates are held open in reset. For ``reg_rst_n``, 4
cycles of ``reg_clk`` are 17 cycles of ``clk``, which covers the ``sync_cell``
on ``clk`` as well.

6.3 Modes and test
------------------

The two modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 100 MHz. Every flip-flop is a scan
flip-flop except the four asynchronous flip-flops of the two ``reset_sync``
cells. There are eight chains: seven on ``clk`` and one on ``reg_clk``, since
chains never mix the clocks. No chain ends on the first stage of a
synchronizer. In test mode each ``reset_sync`` passes its reset pin through,
so that the reset pins control the synchronous resets directly. Every clock
gate is an ICG cell behind ``clock_gate``, with its test enable on
``scan_en``.

6.4 Scan chains
---------------

The chains are stitched after global placement, in an order taken from the
placed flops. Each chain runs out from the test pins at the west end of the
south edge through one wedge of the die and back through the next, so that
its head and tail lie beside its own pins. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The chains of run P6 are listed below.

======= ========== ================ ================= ========
Chain   Clock      Head             Tail              Length
======= ========== ================ ================= ========
0       clk        ``scan_in[0]``   ``scan_out[0]``   1,524
1       clk        ``scan_in[1]``   ``scan_out[1]``   1,524
2       clk        ``scan_in[2]``   ``scan_out[2]``   1,524
3       clk        ``scan_in[3]``   ``scan_out[3]``   1,523
4       clk        ``scan_in[4]``   ``scan_out[4]``   1,524
5       clk        ``scan_in[5]``   ``scan_out[5]``   1,524
6       clk        ``scan_in[6]``   ``scan_out[6]``   1,523
7       reg_clk    ``scan_in[7]``   ``scan_out[7]``   31
======= ========== ================ ================= ========

The lengths follow the netlist. The ``clk`` flops are shared evenly among
their seven chains, so those lengths differ by at most one. Each flop's clock
is traced through buffers, inverters and clock gates to its port, and a chain
holds flops of that one clock only. A flop whose clock is not traced to a
port, or arrives inverted, stops the stitch.

The ASAP7 scan flop ``SDFH`` has only an inverting output (QN), so each stage
inverts. A chain of odd length therefore delivers its input inverted at its
output, and a chain of even length delivers it true. In run P6 chains 3, 6
and 7 invert.

The first stage of each ``sync_cell`` is stitched directly into its own second
stage, so its output reaches no other flop. The four flops of the two
``reset_sync`` cells are not in any chain, because they have an asynchronous
reset and no ASAP7 scan flop has one. In test mode they are bypassed, as
section 6.3 says.

Once the clock tree is built, each chain is reordered along it. A chain keeps
exactly its own flops, so its length and parity do not change. Its flops are
taken leaf net by leaf net in bands of 30 ps of falling clock arrival. Within
a band the walk follows the tree depth first, and within a leaf it goes to
the nearest flop each time. A shift hop therefore seldom runs into a flop
clocked later than its source, and shift paths need few hold buffers. A
synchronizer pair stays together. The reorder stops on a lost, duplicated or
clock-mixed flop and on an open scan input.

The effect in run C4 is listed below. Heads and tails before the reorder are
those of the stitched chains of run P7.

===================================== ============== ==============
Figure                                Before         After
===================================== ============== ==============
hops into a flop clocked 5 ps later   1,254          110
scan inputs under 15 ps hold slack    6,208          611
scan wire between flops (mm)          21.1           39.6
head to ``scan_in``, ``clk`` (um)     8.0 to 12.1    2.5 to 11.6
tail to ``scan_out``, ``clk`` (um)    2.6 to 7.8     19.2 to 182.4
===================================== ============== ==============

The heads stay beside their pins, and each tail ends where its last band
lies. Chain 7 on ``reg_clk`` starts 130 um and ends 163 um from its pins.

6.5 Clock tree
--------------

The ``clk`` tree is built by the flow's own script. Every register and every
SRAM is ten buffer stages from the ``clk`` port, where a clock gate counts as
one stage. The parts of the tree are listed below from the port down.

================ =============================== =============================================
Part             Cells                           Placement
================ =============================== =============================================
port buffer      BUFx24                          at the ``clk`` pin, mid-west edge, on M6
trunk repeaters  BUFx24, at most 90 um apart     from the pin to the trunk centre
trunk            BUFx24: centre, east buffer,    along the core middle; the east buffer
                 west pad, three taps            serves two taps, so that no trunk net spans
                                                 the core
columns          one per SRAM pin channel (4)    each tap takes a run of two columns; channel
                 and two over the west strip     columns are cut in two at the core middle,
                                                 west columns too, 12 regions in all
branches         BUFx12f to 20 fF, BUFx16f to    at most 8 loads, 26 fF and 100 um half
                 30 fF, BUFx24 above; BUFx16f    perimeter, padded with BUFx4 to equal depth
                 at least on nets over 60 um
leaf clusters    same cells                      at most 20 registers, 20 fF and 30 um half
                                                 perimeter, clustered by location
gate buffers     BUFx8, BUFx10, BUFx12 by load   one atop the registers of each clock gate;
                 (at most 1.25 fF input)         the gate is moved to their centre, or to
                                                 the nearest point 3 um clear of the gates
                                                 placed before it in the same region
SRAM leaves      BUFx16f, one for each SRAM,     2.6 um from the SRAM clock pin, in the rows
                 behind the SRAM's clock gate    between the pin and the core edge; gate
                 and a gate buffer               buffer and gate beside it over the SRAM
================ =============================== =============================================

A gate buffer whose top net reaches more than 60 um moves with its gate to
the point nearest to the farthest of the net's loads, since a gate buffer
may present no more than 1.25 fF to the gate and so is never the BUFx16f
that the tree puts on a net over 60 um. Where the net still reaches farther
from there, the gate buffer drives a BUFx16f at that point, one stage more.
Driven from one end, the top nets of lane 1 guest 1's and lane 0 guest 3's
input gates read 51.7 and 47.0 ps of clock slew at their far loads in run
R17; in trial T40 the first is driven from its middle and the second
through a BUFx16f, and the tree keeps ten stages. In run R18, with the
gates apart and the far roots moved as described below, the second net's
loads lie within 49 um of its BUFx12 gate buffer, under the 60 um reach,
so it has no BUFx16f, and it reads 40.7 ps at a load 45 um away, the
worst clock pin of the block.

Each SRAM is clocked through a clock gate of its own (section 7.1), which
drives the SRAM leaf through a gate buffer and so counts the same three
stages as a gate with its registers. The SRAM's gate, the gate of its 73
input registers with their branch, and its chip-enable register share one
subtree, so the SRAM and the registers that drive its address, data and
enables share their clock path down to that subtree. An input gate whose
branch is more than one stage deeper than the SRAM's own stays a branch of
its region instead, since in the subtree it would add a stage to the whole
tree. Which gates those are follows the placement: lane 0's guests 2 and 3,
whose input registers are placed over about 106 by 54 um, in run R16, and
lane 1's guest 1 in trial T36. Such a branch that is at least as deep as
the deepest region root can be, one stage above the deepest other input of
any region, joins its trunk tap beside the region roots instead, padded to
their depth where it is shallower: in run R19 the registers of lane 1's
guest 0 and guest 1 input gates lay far apart, their branches were six
stages deep, and in their region they gave the tree an eleventh stage. Where
the input gate's branch is one stage
deeper than the SRAM's own and the input gate stands within half a branch
span (50 um) of the SRAM's gate, the SRAM's gate joins the subtree at the
input gate's depth instead of behind a pad buffer. Padded, the SRAM was
clocked a stage after its write data registers (run R16 at FF: 20 to 36 ps
after them), and its pins needed that much hold delay on top of the SRAM's
own 50 ps. Farther apart, the two would share one long net at the top of
the subtree (trial T32, within a full branch span: 361.9 ps of insertion
delay at lane 0's guest 2 input registers at global route), so such an
SRAM keeps its pad. In trial T36 the SRAMs of lane 0's and lane 2's guest 0
join so, and the tree's hold repair adds 3,475 buffers, against 3,631 with
every SRAM padded (trial T37). The gated SRAM subtrees are the deepest
inputs of their regions, so the roots of two regions of the column between
lane 0's guests 0 and 1 stand at the core edges and get no pad. A root of
the deepest depth more than 25 um from the trunk line therefore moves
halfway to it, where a pad would stand. From half a branch span (50 um),
three roots 47 to 48 um off the trunk line stayed where they were in trial
T42, and the west tap net, 95 um from its north to its south load, read
43.6 ps at global route (run R17's worst clock net read 46.3 ps at global
route and 51.7 ps once routed).

A clock gate moves with its gate buffer to the centre of its registers.
Gates whose registers share a region therefore met within a few um: in
trial T40 the twenty gates of the packet places stood within 6 by 3 um,
with 15 trunk pins of other nets within 1 um of one pin, and five gates of
one lane's deep reader within 2 um. There a pin found no via stack clear of
the other nets' shapes, and the trunk route left segments off M6 and M7
(T40) and a short between two trunk nets (run R17). A gate therefore takes
the point nearest to its centre, on a 3 um grid around it, that lies at
least 3 um in x or in y from every gate placed before it, clear of the
blocked areas and in the same region as the centre. Gates moved across a
region's edge changed the regions' depths and gave the tree an eleventh
stage (trial T42). In run R18, whose tree equals trial T44's byte for
byte, 127 of 206 gates moved, one of them (lane 0 guest 2's input gate) by
24 um, where other gates and the SRAM halos left no nearer point in its
region. Tree buffers stand apart in the same way on a 1 um grid: each takes
the point nearest to its place that lies at least 1 um in x or in y from
every tree buffer placed before it, clear of the blocked areas and in the
same region. Leaf buffers of registers that lie intermixed otherwise share
one centre: in run R20 the leaf buffers of three entry gates of lane queue
2 stood at one x in three adjacent rows, and the router landed the trunk
net of one of them on M5 over the pin-access limits, where the trunk stage
had planned a clear stack for each pin. A gate buffer stays at its gate,
whose output is weak. On R20's placement (trial T66) 315 of 1,250 tree
buffers move and the tree keeps ten stages; on a 2 um grid 560 moved, and
22 clock nets read over the slew target at the clock stage, against 14 on
the 1 um grid and 15 in R20. The clock gates keep
their ICGx1 size, because the scan flush models only that cell. ``reg_clk``
has a tree of its own, four stages from its M7 pin.

The clock stage's slew repair gives a clock net over its target (the
45 ps limit less an 8 ps margin, 37 ps) the next larger driver. A net whose driver is
already BUFx24 and whose loads lie on both sides of an SRAM row instead
gets a second BUFx24 beside the first, on the same input net, which drives
the loads across the row; the stage count stays. The tree's groups are
bounded by load and span alone, and in run R20 such a net, a BUFx24 south
of the north SRAM row driving two BUFx12f beside it and two 47 um north
across the row, read 57.0 ps at its far loads on the clock stage's
estimates and 48.1 ps once routed, the one clock pin over the limit. In
trial T66 the far loads read 39.9 ps with the second driver beside the
first; placed at the far loads' centre, the second driver lengthened its
input net, a gate buffer's, across the row, and read 61.9 ps at its own
input. The clock stage's own timer keeps the moved loads' slews from before
the split for the rest of that session (trial T66), so its later repair
passes, its timing repair and its reports read those nets so; every later
stage reads the database anew.

Clock nets that drive no register or SRAM clock pin (the trunk and the
branches) are routed on M6 and M7, each of their pins through one via stack
from M1 to M6. Leaf nets, those with a register or SRAM clock pin among
their loads, are routed on M2 to M5. The global router gives them the signal
range, so after each global route their guides above M5 move down to the
leaf layer of the same direction (M6 to M4, M7 to M5), and the signal mend
after the signal route and after the ECO routes again any leaf net that the
detailed router still takes above M5 (in trial T60 the router took 5 leaf
nets over an obstacle on M5 on short M6 jogs, although their guides lay on
M2 to M5). For that route every free M6 track piece over the net's guides
and 3 um around them is closed: each piece keeps the spacing and end-of-line
reach from the wires, vias, power straps, held trunk and pins on M6, so that
no closure lies over or beside another net's wire. That is no guarantee:
the router may move another net during the route and give its track to the
leaf net (trial T64 on R19's ECO database, where both nets stayed on M6).
In run R20 the mend took the three leaf nets of the signal route in its
first round, and the ECO left none. Closing the spot of each
such wire only moved R19's last two jogs one M6 track a round, and the
router refuses a layer range of its own for some nets (DRT-0415 on the nets
already routed above M5). Up to routing the
clock wires are estimated as M5. The global router does not hold every trunk
net to M6 and M7 (in run R7, 685 guides of 76 trunk nets lay on M2 to M5
away from any pin), so its guides below M6 away from a pin are moved up. Since
release 1.3 (run R14) the trunk is routed before every other net:

* after the tree, a trunk stage puts each trunk cell on a site where every
  pin has a clear via stack from the router's access point to M6, and check
  passes, each in a session of its own, plan the stacks and move a cell with
  a pin left without one to a site where each of its pins has a stack clear
  of the corridors of its net's other pins (run R17, before that rule: one
  buffer 0.8 um from its driver moved back beside it in all three passes,
  and its nets left 4 segments off M6 and M7); a
  check pass also moves a cell with a pin whose only stack starts away
  from the router's access point, since the router still enters the pin
  there (run R20: clkbuf_tree_647/Y, whose M3 landing came out 0.087 um
  long, over the 0.079 um limit; trial T65: with the rule no such stack
  was left at the trunk route); a stack's M6 pad keeps
  0.5 um along its M6 track from other trunk shapes, since each net's M6
  wire leaves its pad along that track (trial T42, before that rule: one
  net's M6 wire ran through the pad of another net's stack 0.19 um away, a
  short that the route's iterations left);
* the trunk route closes M2 to M5 but for a corridor over each planned
  stack and routes the trunk nets alone;
* a trunk mend routes again, alone, each trunk net with a stack landing
  over the pin-access limits below (in R14 three M5 landings, two of them
  beside another trunk net's M6 wire on the planned M6 track) and each pair
  of trunk nets in a short that the router's checker reports, with the rest
  of the trunk held and known to the plan; where the held shapes leave a
  pin of such a net without a clear stack, the held nets with a shape
  within reach of that pin are routed again with it (trial T40: two pins
  in a cluster of five clock gates that three rounds could not mend), and
  the held nets get back the guides that holding them removed (trial T41:
  two nets left without a wire);
* the signal route and the ECO's routes hold the routed trunk as
  obstructions grown by the kit's end-of-line and corner rules, and a
  signal mend after each routes again any signal net that the router's
  checker finds beside the trunk, with the trunk held and the marker's spot
  closed;
* the ECO's repairs keep the trunk's buffers and nets dont-touch, and its
  threshold swaps every trunk cell.

A trunk segment below M6 counts as pin access only where the kit's via
stack needs it. On each layer it may be at most one pitch of the layer above
plus half the metal pad of the default via at each end, and never shorter
than the layer's minimum-area length. Its distance from the pin may be at
most the sum of those limits on the layers below. The limits, taken from the
technology LEF, are listed below, and the clock report is seen to fail on a
segment one manufacturing grid longer (``make clock_report_pin_access_fault``).

====== ==================== ======================
Layer  Longest segment (um) Distance from pin (um)
====== ==================== ======================
M1     0.022 (via pad)      0
M2     0.064                0
M3     0.079                0.064
M4     0.091                0.143
M5     0.114                0.234
====== ==================== ======================

The clock report judges the leaf nets the same way: a leaf segment off M2 to
M5 fails it unless it is pin access under the limits above (an M1 pin pad),
and it is seen to fail on the longest leaf segment moved to M6
(``make clock_report_leaf_fault``).

The clock gates stay ICGx1, whose output slew at SS grows by about 14 ps per
fF of load. In run R7 the 36 gates under a gate buffer of 2.34 fF input read
40.7 to 46.5 ps once routed, so gate buffers now present at most 1.25 fF.

The clock slew limit of 45 ps is a limit of the automotive grade at the slow
corner, and the project's clock report holds it: it reads the routed database
and its extracted parasitics with the SS libraries at 0.63 V and 100 C. The
sign-off's clock check reads the same database at the typical corner, where
every stage switches about twice as fast (25.1 ps in run F4 against 48.7 ps
in the clock report of R7), so its figure is for information. Neither applies
the late clock derate of 1.08 to transitions, so the tree aims at
45 / 1.08 = 41.7 ps at SS.

The depth follows from the sink count and the limits above. In run R7 the
``clk`` tree drives 10,684 sinks: 4,025 ungated registers, 6,643 registers
behind 182 clock gates, and 16 SRAMs. The stages are derived in the table
below.

======== ======================== ==================================================
Stages   Part                     Derivation
======== ======================== ==================================================
1        leaf cluster or gate     at most 20 sinks a leaf, so at least 534 leaves
         buffer                   for 10,668 registers (1,031 leaf nets in R7, as
                                  the 30 um span and the gate groups split them)
1        clock gate or pad        a gate counts as one stage, and ungated leaves are
                                  padded to the same depth
4        branches                 483 inputs in the largest of the 12 regions need
                                  three levels at 8 loads, and the 26 fF and 100 um
                                  limits add one. Smaller regions are padded
4        trunk                    port to tap output, the same for every region
======== ======================== ==================================================

The insertion delay limit is 350 ps, that of the neighbouring blocks, and the
plan's figure was 300 ps. In run C4 the four trunk stages take 141 to 152 ps
(37 ps a stage), since the port and trunk nets are long. That leaves about
200 ps, or 33 ps a stage, for the six stages below a tap. Loaded branch and
leaf stages take 22 to 40 ps at SS with the late clock derate of 1.08, so
4 x 37 + 6 x 33 = 346 ps covers the latest register. The routed tree of run
R7 averages 32.7 ps a stage and keeps 22.7 ps of the limit. The 300 ps of the
plan is not reached, because the trunk alone takes about half of it.

The figures of run C4 (placement parasitics) and of runs R7 and R8 (the
project's clock report on the final database and its extracted parasitics)
are listed below, all at SS. R8 has the gate buffers and long-net drivers
described above.

=============================== ================== ==================== ==================== ========
Figure                          Run C4             Run R7               Run R8               Limit
=============================== ================== ==================== ==================== ========
``clk`` insertion delay         292.5 to 345.1 ps  269.2 to 327.3 ps    268.8 to 321.7 ps    350 ps
``clk`` skew                    52.6 ps            58.1 ps              53.0 ps              -
SRAM clock pins                 316.7 to 333.6 ps  288.5 to 315.7 ps    288.0 to 316.9 ps    350 ps
worst clock slew                44.2 ps            48.7 ps, 7 pins over 42.8 ps              45 ps
SRAM clock pin slew             20.6 to 21.2 ps    not read             not read             45 ps
``reg_clk`` insertion delay     101.0 to 119.1 ps  92.7 to 112.2 ps     91.5 to 111.9 ps     350 ps
``reg_clk`` skew                18.1 ps            19.5 ps              20.4 ps              -
=============================== ================== ==================== ==================== ========

The release runs R9, R10 and R11 repeat R8's figures, with 3,453 trunk
segments off M6 and M7. Six attempts at them are recorded in the run
records of releases 1.0, 1.1 and 1.2 and of the sixth attempt; the seventh
(runs/r14_seventh_trunk_attempt.rst) closed them with the flow above. Its
release run R14, on the final database with its extracted parasitics at SS:

=============================== ==================== ========
Figure                          Run R14              Limit
=============================== ==================== ========
``clk`` insertion delay         269.3 to 322.6 ps    350 ps
``clk`` skew                    53.2 ps              -
SRAM clock pins                 289.5 to 319.8 ps    350 ps
worst clock slew                39.2 ps              45 ps
``reg_clk`` insertion delay     92.1 to 111.7 ps     350 ps
``reg_clk`` skew                19.6 ps              -
trunk segments off M6 and M7    0 (607 trunk nets,   0
                                17,303.5 um)
trunk pin-access segments       8,746                -
=============================== ==================== ========

Release 1.4 clocks each SRAM through a gate of its own (section 7.1) and
builds the tree with the gate placement, far-root and trunk rules above.
Its release run R18, on the final database with its extracted parasitics
at SS (runs/r18_third_closing_run.rst, section 4):

=============================== ==================== ========
Figure                          Run R18              Limit
=============================== ==================== ========
``clk`` insertion delay         274.0 to 329.1 ps    350 ps
``clk`` skew                    55.1 ps              -
SRAM clock pins                 274.0 to 315.3 ps    350 ps
worst clock slew                40.7 ps              45 ps
``reg_clk`` insertion delay     100.2 to 111.3 ps    350 ps
``reg_clk`` skew                11.1 ps              -
trunk segments off M6 and M7    0 (642 trunk nets,   0
                                16,107.5 um)
trunk pin-access segments       8,894                -
=============================== ==================== ========

The latest ``clk`` sink is an input register of lane 2's SRAMs, behind its
input gate, and the worst clock slew is at a load of lane 0 guest 3's
input gate's top net, 45 um from its BUFx12 gate buffer.

Release 1.5 builds the tree with the buffers apart and the split across an
SRAM row above, and holds the leaf nets to M2 to M5. Its release run R21,
on the final database with its extracted parasitics at SS
(runs/r21_closing_run.rst, section 5):

=============================== ==================== ========
Figure                          Run R21              Limit
=============================== ==================== ========
``clk`` insertion delay         263.2 to 330.3 ps    350 ps
``clk`` skew                    67.1 ps              -
SRAM clock pins                 265.0 to 328.2 ps    350 ps
worst clock slew                37.9 ps              45 ps
``reg_clk`` insertion delay     90.6 to 100.2 ps     350 ps
``reg_clk`` skew                9.7 ps               -
trunk segments off M6 and M7    0 (614 trunk nets,   0
                                14,302.3 um)
trunk pin-access segments       8,142                -
leaf segments off M2 to M5      0 (871 leaf nets,    0
                                21,995.5 um)
=============================== ==================== ========

The latest ``clk`` sink is an input register of lane 0's SRAMs, and the
worst clock slew is at a tree buffer's input on the top net of a packet
place's gate buffer.

7. Power
========

7.1 SRAM power and clock gating
-------------------------------

The kit's Liberty model of ``fakeram_256x64`` charges its clock pin at every
edge, whether the SRAM is accessed or not. Each SRAM therefore takes its
clock through a clock gate of its own, whose enable is the registered chip
enable, so that it sees a clock edge only in the cycles in which it is
accessed. Its 73 input registers load through a second gate only in the
cycle before an access, and the lane's read word and response entry load
only after a read. The Liberty power of one SRAM at one access a cycle is
made up as listed below. The model is characterised at 0.7 V and 25 C only,
and is used unscaled at every corner. The address and data inputs are taken
at 0.5 transitions a cycle, the write enable likewise, and the chip enable
is held high.

=================== ================================== ================
Part                Liberty value                      At 850 MHz
=================== ================================== ================
clock pin           1.345 pJ at each edge, both edges  2.287 mW
write enable        0.013 pJ a transition              0.006 mW
address and data    0.013 pJ a transition, bus level   0
leakage             128.9 uW                           0.129 mW
total                                                  2.422 mW
=================== ================================== ================

The power analysis gives no internal power to the address and data pins,
because their tables are declared on the bus and not on its bits. Counted
per bit, 72 inputs at 0.5 transitions a cycle would add 0.40 mW.

In release 1.3 every SRAM was clocked in every cycle, and the 16 SRAMs took
38.75 mW of the block's 61.56 mW in the sustained workload (run F13). In
that workload one guest captures and compacts, so only that guest's SRAM in
each lane is accessed. In the bench's sustained run on the RTL (8,882 cycles
of ``clk``), the four SRAMs of guest 0 are accessed in 7,407, 7,342, 7,305
and 7,390 cycles, 82.2% to 83.4%, and the other twelve in none. The
expected power of the gated design is derived below from these counts and
from the parts of run F13's instance power that the change touches.

=================================== ============ ============ ========================================
Part                                Release 1.3  Expected     Derivation
=================================== ============ ============ ========================================
SRAM clock pins                     36.63 mW     7.58 mW      2.287 mW x (3.315 accessed SRAM-cycles
                                                              a cycle)
SRAM leakage and pins               2.12 mW      2.12 mW      unchanged
SRAM input registers (1,152)        1.66 mW      0.40 mW      loaded in 20.7% of their cycles, with
                                                              the gates' own power
read word and response entry (480)  0.72 mW      0.35 mW      loaded in 41% of cycles
clock tree                          7.04 mW      6.5 mW       the 58 leaf buffers of the input
                                                              registers stop with their gates
rest of the block                   13.39 mW     13.39 mW     unchanged
total                               61.56 mW     about 30 mW  target at most 40 mW
=================================== ============ ============ ========================================

Release 1.4's run R18 measured 26.71 mW (sign-off run F32, the power check
without the adder below; runs/r18_third_closing_run.rst, section 5), about
3 mW under the estimate. Its groups, summed by ``scripts/power_groups.py``
from the instance power, are set against the estimate below. The groups
are not cut exactly as the estimate's parts: the read word and response
entry fall under other sequential cells, and the clock gates of the input
registers under the input registers.

=================================== ============ ============ ============
Group                               Expected     R18          R21
=================================== ============ ============ ============
SRAM clock pins                     7.58 mW      7.72 mW      0.63 mW
SRAM other pins                     -            0.06 mW      0.00 mW
SRAM input registers and gates      0.40 mW      0.49 mW      0.20 mW
other sequential cells              -            4.59 mW      3.21 mW
clock tree                          6.5 mW       4.80 mW      3.69 mW
combinational cells                 -            6.75 mW      3.12 mW
leakage, every cell and SRAM        -            2.30 mW      2.32 mW
total                               about 30 mW  26.71 mW     13.18 mW
=================================== ============ ============ ============

In R18 the clock tree (4.80 mW against 6.5 mW) and the combinational cells
(6.75 mW against 8.94 mW in release 1.3, which the estimate kept) account
for most of the difference. Release 1.5's run R21 measured 13.18 mW (sign-off
run F45; runs/r21_closing_run.rst, section 6), grouped in the last column
the same way. Its SRAM clock pins draw 0.63 mW against R18's 7.72 mW, so
its SRAMs are clocked about a twelfth as often in the workload, and the
combinational cells half as much. The cause was not traced. Two RTL mends
of release 1.5 start fewer compaction passes: none on a guest whose
overflow bit is set, and none on a log unchanged since its last pass
(section 4.3), and the workload's guest loses writes once its rings fill.

For the static drop analysis every SRAM must count at least 2.0 mW, as if
it were accessed in every cycle at 850 MHz. An idle, gated SRAM books only
its leakage of 0.129 mW, so the power analysis adds ``power.macro_mw`` of
2.0 - 0.129 = 1.871 mW to every SRAM instance
(``signoff/sram_power_drop.toml``). An idle SRAM then counts 2.0 mW and an
accessed one its own power plus 1.871 mW, so the drop analysis counts about
29.9 mW more than the block draws. The sign-off's power figure includes the
adder. The block's own draw comes from the same power check without it
(``signoff run signoff/replay_engine.toml --only power -D sram_power=draw``
with an output folder of its own), and both figures are listed in the run
records and the integration notes.

7.2 Power grid and drop budget
------------------------------

The drop analysis runs at 0.7 V, so the limit of 2% per rail is 14 mV. The
block draws 61.5 mW in the sustained workload (run F4), about 88 mA on each
rail, which enters at 15 VDD and 16 VSS feed points on M9 (integration notes,
section 5). The grid is listed below by layer.

======= =========== ======== =========== ==============================================
Layer   Width (um)  Pitch    Direction   Reason for the pitch
======= =========== ======== =========== ==============================================
M1, M2  0.018       row      horizontal  followpins of every row
M5      0.12 pair   2.7 um   vertical    ten rows, so that no followpin carries its
                                         current more than 1.35 um to a strap. The SRAM
                                         x grid keeps the same pitch (section 8.3)
M6      0.288 pair  5.4 um   horizontal  two M5 pitches, with one pair in each strip of
                                         rows between an SRAM row and the core edge
M7      0.544 pair  21.6 um  vertical    sparse, to leave tracks for the clock trunk
M8      1.6 pair    5.4 um   horizontal  set by the drop in the upper mesh, as derived
                                         below
M9      1.6 pair    10.8 um  vertical    one strap of each rail every 10.8 um, with
                                         feed points about 50 um apart on them
======= =========== ======== =========== ==============================================

The upper mesh spreads the current from the feed points over the block and
takes most of the drop. In trial G1, on the routed database of run F2, the
grid with M8 at the M9 pitch of 10.8 um dropped 17.0 mV on VDD, of which
about 14 mV lay in M8, V8 and M9 and 3 mV in the layers below. Halving the M8
pitch took VDD to 8.9 mV, so the share of the mesh fell to about 6 mV. The
drops of the sign-off runs are listed below.

================================== ================ ================ =====
Grid                               VDD              VSS              Run
================================== ================ ================ =====
M8 10.8 um, edge rows without M6   38.2 mV (5.46%)  22.9 mV (3.28%)  F1
M8 10.8 um                         17.0 mV (2.43%)  13.0 mV (1.85%)  F2
M8 5.4 um                          8.9 mV (1.27%)   9.4 mV (1.34%)   F4
M8 5.4 um, release 1.4 with the    9.1 mV (1.31%)   8.8 mV (1.26%)   F31
SRAM adder (56.64 mW)
================================== ================ ================ =====

With M8 at 5.4 um, 5.1 mV of the 14 mV budget is left on VDD and 4.6 mV on
VSS. A 2.0 um M8 strap at a 6.0 um pitch gave 0.97% on VDD in G1. The 1.6 um
strap was kept because it had already passed DRC in run F2.

8. Floorplan
============

8.1 Outline
-----------

The core area is the synthesized cell area and the area of the 16 SRAMs at a
starting utilization of 52%. The die has an aspect ratio of 1.5 and a core
margin of 2.16 um on every side, and the core is rounded to whole rows and
sites. The outline was fixed with the frozen RTL (runs P8 and R7), as the
table below derives it.

================= ===================== ==============================================
Item              Value                 Derivation
================= ===================== ==============================================
cell area         8,229.8 um2           synthesized netlist of the frozen RTL
SRAM area         11,235.8 um2          16 x 16.72 x 42.0 um
core area at 52%  37,433.8 um2          (8,229.8 + 11,235.8) / 0.52
die height        161.58 um             (1.5 H - 4.32)(H - 4.32) = 37,433.8
core height       157.140 um            582 rows of 0.27 um
core width        237.870 um            4,405 sites of 0.054 um, for 1.5 x die height
core area         37,378.9 um2          52.08% utilization
die               242.190 x 161.460 um  39,104 um2 with the 2.16 um margin
================= ===================== ==============================================

The core runs from (2.160, 2.160) to (240.030, 159.300) um.

8.2 SRAM rows
-------------

The SRAMs stand in two rows, each ten placement rows (2.7 um) in from the
north or south core edge. The north row holds lanes 0 and 1 from west to
east, and the south row lanes 2 and 3.
In each lane group the guests run from 0 to 3 from west to east. In the north
row guests 0 and 2 are turned MY and guests 1 and 3 stand R0, and the south
row is the mirror image about x (R180 and MX). Guests 0 and 1, and guests 2
and 3, face each other across a pin channel of about 10 um, which is closed
to placement. The other neighbours stand back to back. Every SRAM has a
2.0 um halo. The strip west of the SRAMs, where the west-edge pins enter, is
at least 30 um wide (55.62 um in runs P6 and P7). The y of each row puts every
M4 pin of the SRAM on an M4 track, which gives y = 4.872 um for the south row
and 114.864 um for the north row in run P7.

The ten rows leave two rows clear of the halo along each edge. Each SRAM's
leaf clock buffer stands there, beside the clock pin at the outer end of its
pin channel. With nine rows, the single row left above the north SRAMs gets
no M6 power strap and the power grid fails.

Those two rows are the only sites beside the outer SRAM pins, since the pin
channels are closed over the full SRAM height. Placement therefore puts a
soft blockage over the south edge strip, from the west end of the westmost
SRAM halo to the east end of the eastmost one, so that the global placer
leaves its rows to the cells that only they can take: the SRAM leaves and
gates of the clock tree, and the hold buffers and repeaters at the SRAM pins.
The legalizer, the tree and the repairs ignore soft blockages, and the
blockage stays in the databases. Without it (run R16) the placer filled
26.7 of the 59.4 um2 of sites under lanes 2 and 3 east of x = 130 um with
input registers and their logic, the ECO's repeaters then moved up to
36.4 um along the full rows, and 15 write data pins read over the data slew
limit. With it the same rows held 1.1 um2 after placement in trial T36. The
north strip stays open: with both strips blocked (trials T33 and T35), the
tree's region 1 0 took a seventh stage and the tree an eleventh, with
379.9 ps of insertion delay at global route, against ten stages with the
south strip alone (trial T36). Which placement change added the stage was
not traced.

``clk`` enters at the middle of the west edge on M6 and ``reg_clk`` on the
north edge on M7, the layers of the clock trunk. The floorplan check holds
both layers.

8.3 SRAM x grid
---------------

Every SRAM x lies on a 2.7 um grid, the pitch of the core M5 power straps, at
a fixed phase of 1.62 um from the core's west edge. The SRAMs are placed from
the east core edge westwards, each snapped down onto this grid. Every SRAM
thus keeps one offset to the core M5 straps whatever the outline. This is
needed because at some offsets pdngen drops the SRAM grid's VSS strap beside a
core M5 strap and leaves the macro's VSS rails open. Back-to-back neighbours
stand 2.18 um apart instead of abutting, and their halos cover the gap.

8.4 Row and channel budget
--------------------------

Each SRAM row holds two lane groups, and each group holds two face-to-face
pairs around a pin channel. The width of a row in the frozen outline is made
up as listed below.

=================== =========== ====================================================
Part                Width (um)  Derivation
=================== =========== ====================================================
west strip          55.62       what the two SRAM rows leave, at least 30
lane group          89.62       four SRAMs of 16.72, two channels of 10.28, one
                                back-to-back gap of 2.18
gap between groups  2.18        back to back, covered by the halos
lane group          89.62       as above
east margin         0.83        left by snapping to the 2.7 um x grid
core width          237.87
=================== =========== ====================================================

The core height is made up of the two SRAM rows, their edge strips and the
core band, as listed below.

=================== ============ ===================================================
Part                Height (um)  Derivation
=================== ============ ===================================================
south edge strip    2.712        ten rows, snapped to put the M4 pins on tracks
south SRAM row      42.000       SRAM height
core band           67.704       logic between the rows, 63.7 um clear of the halos
north SRAM row      42.000       SRAM height
north edge strip    2.724        ten rows, snapped likewise
core height         157.140
=================== ============ ===================================================

A channel carries the pin escapes of two SRAMs, 278 signals in all (64 read
data, 64 write data, 8 address bits, write and chip enable of each), from
their M4 pins to the channel mouth at the core band. They run along the
channel on the vertical layers. The tracks of a 10.28 um channel are listed
below, with the routing derates of the flow.

====== =========== ======= =============== =======
Layer  Pitch (um)  Tracks  Routing derate  Usable
====== =========== ======= =============== =======
M3     0.036       285     0.40            171
M5     0.048       214     0.15            182
M7     0.064       160     0.15            136
total              659                     489
====== =========== ======= =============== =======

The 278 escapes use about 57% of the usable tracks, before the M5 power
straps, so the channel could not be halved. The clock pin of each SRAM lies
at the outer end of its channel, beside the edge strip that holds its leaf
buffer.

9. Automotive set-up
====================

9.1 Rules
---------

The automotive grade is derived from the installed kit at build time, and the
technology set-up report lists each rule against the kit's stock value. The
grade only tightens. Its rules are listed below.

========================== ==========================================================
Rule                       Value
========================== ==========================================================
data cells, late at SS     1.11 (5% OCV and 6% aging)
clock cells, late at SS    1.08 (5% OCV and 3% aging)
capture clock, late at FF  1.08, for hold
cells, early               0.95, with no aging credit on data
nets                       1.05 late, 0.95 early
fakeram_256x64             1.16 late (10% for a typical-only view and 6% aging), 0.90
                           early, in place of the cell derates
max transition at SS       90 ps on data nets, 45 ps on clock nets
max fanout                 20
layers                     signals M1 to M7, clock trunks M6 and M7, clock leaves M2
                           to M5, M8 and M9 power only
threshold voltage          SLVT at most 35% of cells
========================== ==========================================================

9.2 Slew margins
----------------

Each repair aims below the limit, because the wire that it times is an
estimate. The clock tree stage aims at 37 ps, 8 ps low, since the routed tree
of run R2 read up to 47.2 ps with an aim 3 ps low, and below 41.7 ps, the
limit over the late clock derate. Data nets are repaired with a margin of 10%
(81 ps) at placement and of 20% (72 ps) after global routing, and again after
the timing and hold repair. The 20% follow from the extraction of run R7: on
the pins that the estimate read at 70 ps or more, the extracted slew was 0.97
times the estimate at the median, 1.14 at the 99th percentile and 1.36 at
most. The few pins above the 99th percentile are mended by the ECO on the
extracted route. The aims and results are listed below.

=========== ====== =========== ================= ======================================
Nets        Limit  Repair aim  Stage             Result
=========== ====== =========== ================= ======================================
clock       45 ps  37 ps       clock tree        42.8 ps worst routed at SS (R8)
SRAM clock  45 ps  37 ps       clock tree        20.6 to 21.2 ps (C4)
data        90 ps  81 ps       placement         -
data        90 ps  72 ps       global route      4 pins over at the estimate, 7 after
                                                 extraction, worst 97.2 ps (R8)
data        90 ps  81 ps       ECO               none over at SS, TT or FF, worst
                                                 85.5 ps at SS (F5)
=========== ====== =========== ================= ======================================

An SRAM clock pin loads 25 fF. One BUFx16f leaf 2.6 um from each pin keeps
its slew near 21 ps, where one buffer for two pins would give 62 to 65 ps.

10. Size
========

10.1 Planned and measured size
------------------------------

The plan expected about 44,000 synthesized cells at ``WINDOW`` = 2,048 and
about 48,000 placed cells once ``WINDOW`` was set from the first synthesis.
The frozen RTL with ``WINDOW`` at the bottom of its range (1,024) is larger,
as listed below. The locked ceiling of 96,000 cells stays.

============================ ============== ========== ==========
Figure                       Plan           Measured   Run
============================ ============== ========== ==========
synthesized standard cells   44,000         61,021     S4
flip-flops                   -              10,701     S4
placed cells, without taps   about 48,000   69,533     R4 to R7
final database               -              77,239     R7
ceiling                      96,000         96,000     locked
============================ ============== ========== ==========

Placement adds 8,512 cells to the netlist, the buffers of the slew,
capacitance and fanout repair and of the setup repair. The fanout limit of 20
alone takes at least 535 buffers on ``scan_en``, which drives 10,697 scan
flops. The clock trees (1,454 buffers in R7), the hold buffers and the repair
after global routing add 7,706 more.

The function is neither padded nor cut. No logic was added to reach a size,
and none was removed to meet one. ``WINDOW`` is already at its smallest
setting, so the planned size could only be reached with smaller units.

10.2 Share of each unit
-----------------------

The synthesis is flat, so the share of each unit was measured by a
synthesis of the frozen RTL with its hierarchy kept (run S5: the flow's
synthesis script, ``WINDOW`` = 1,024, with ``read_slang --keep-hierarchy``
and without ``-flatten``). Without optimization across unit boundaries it
gives 65,668 cells, 7.6% more than the flat 61,021. The plan's estimate of
``seen_array`` is scaled to ``WINDOW`` = 1,024 by the plan's own 1,150 cells
per 256 registers. The S1 column gives the four units that the record of the
first synthesis (``WINDOW`` = 1,536) counted. Clock gates, synchronizers and
SRAM wrappers are counted in the unit that holds them. The shares are listed
below.

=================== ======= ======= ======= ====== =======
Unit                Plan    S1      S5      Share  Flops
=================== ======= ======= ======= ====== =======
lane_fifo (4)       4,800   -       11,813  18.0%  1,928
packet_builder      5,000   9,100   10,620  16.2%  1,300
log_bank (4)        10,000  -       9,508   14.5%  1,712
lane_reader (4)     4,500   -       6,737   10.3%  1,764
compactor           2,500   5,750   5,743   8.7%   1,293
seen_array (4)      4,600   -       5,116   7.8%   1,024
context_control     800     2,900   4,661   7.1%   323
stamp_merge         2,000   -       3,603   5.5%   237
ring_control        1,500   2,900   3,552   5.4%   452
reg_file            2,000   -       2,615   4.0%   350
capture_front       1,500   -       1,176   1.8%   248
reg_port            600     -       494     0.8%   95
top and reset_sync  100     -       30      0.0%   4
total               39,900  62,615  65,668  100%   10,730
=================== ======= ======= ======= ====== =======

Three units stay within their estimates: ``log_bank``, ``capture_front`` and
``reg_port``. For the others the RTL shows the causes listed below. Every
flip-flop also costs an inverter, because the ASAP7 flip-flops that have a
scan twin have only an inverting output (about 5,900 inverters in S1).

================ ====================================================================
Unit             Why it exceeds the estimate
================ ====================================================================
lane_fifo        each of the eight entries is a 58-bit register row, read through an
                 8:1 mux. Every entry also tests its stamp modulo 4,096 against its
                 guest's boundary (through a 4:1 select) and against the restore
                 boundary, 16 twelve-bit compares a lane, which the boundary rules of
                 R2 and S1 need
packet_builder   a look-ahead of 20 places of 46 bits (16 that a header counts and
                 four for merge output already on its way), read through four one-hot
                 ports, run detection over 16 places from each of four starts, and
                 three 128-bit beat paths into a two-entry skid buffer
lane_reader      seven places instead of six (the read loop of the performance
                 document, section 3.2), each a 57-bit entry with its error flag, and
                 head and next held in registers with refill muxes
compactor        a four-slot survivor queue in each lane (912 flops), three pipeline
                 stages with pairwise group and stamp compares between the four
                 released entries, and the renumbering subtractors
seen_array       256 bits a lane in 16 gated groups, a 256:1 test mux and the set
                 decode. It is 11% over the plan's 1,150 cells per 256 registers
context_control  the plan counted sequencing only. The boundary and stop rules of R2
                 and S1 and the handling of clears, errors and overflow (S3, S4)
                 added a 12-bit boundary for each guest, one for a restore and one
                 for a pass, five 9-bit registers in each lane (restore and clear
                 heads, region tops, launch pointers and counts), and the selects and
                 subtractors that feed the readers from the 16 ring pointers
stamp_merge      24-bit keys (stamp modulo 4,096, offset, lane), each head compared
                 with every lane's bound, a rank sort of up to four released entries,
                 and a four-entry output register
ring_control     16 rings each with a 9-bit head, tail and registered fill, their
                 incrementers, threshold and full compares, and a tail-load
                 subtractor in each lane
reg_file         eight 32-bit event counters (256 flops) with split increments
================ ====================================================================

11. Sustained capture bound
===========================

11.1 Derivation
---------------

The architecture gives each guest one single-port SRAM in each lane, and
every entry that a pass keeps is read again by the next pass. This bounds the
rate that one guest can sustain, whatever the port priority.

Let one guest be offered w writes a cycle, spread evenly over the lanes, so
that its SRAM in each lane takes c = w / 4 capture writes a cycle. The port
makes one access a cycle. A pass over N entries of that lane, of which S
survive, must read N entries and write S survivors back, and the captures go
on meanwhile. A capture that the port defers must wait in the lane FIFO,
which holds eight entries, so over a pass of T cycles the port must also make
nearly all of the cT capture writes::

    T >= (N + S) / (1 - c)

The pass frees N - S entries only at its end. Until then the ring holds the
N entries of the pass and the cT entries that arrive during it. The ring
stays bounded only if every pass frees at least what arrives during it, and
it must hold its peak::

    N - S >= c T                (steady state)
    N + c T <= 256              (ring depth)

With passes back to back and T at its least, the first condition gives the
capture rate for a survivor fraction f = S / N::

    c <= (N - S) / (2 N) = (1 - f) / 2          w <= 2 (1 - f)

At the steady state c T = N - S, so the depth condition becomes
2 N - S <= 256. A larger N lowers f, so the best pass starts at
N = (256 + S) / 2, and::

    w_max = 2 (256 - S) / (256 + S)  writes a cycle

The bound is listed below for a few numbers of live entries in each lane.

=================== ========== =========== ========================
Survivors S a lane  Largest N  Per lane c  Writes per 1,000 cycles
=================== ========== =========== ========================
0                   128        0.500       2,000
16                  136        0.441       1,765
32                  144        0.389       1,556
64                  160        0.300       1,200
96                  176        0.227       909
128                 192        0.167       667
=================== ========== =========== ========================

Only a log with no live entry at all (S = 0) reaches 2 writes a cycle. Any
live state keeps one guest below the goal of 2,000. Port priority cannot
change this, because it only moves accesses between cycles. A merging lane
FIFO removes a rewrite only while the older write is still queued, which the
sustained workload never gives (performance document, section 4.3).

11.2 Bench workload
-------------------

The sustained workload rewrites 256 class 0 registers in turn, 64 in each
lane, so S starts at 64 and the bound at 1,200. One write in 64 is ordered
and always survives, so S grows by w / 256 in each lane and cycle. Over the
8,192 cycles of the run S reaches 64 + 32 w, and the rate that still meets
the bound at the end of the run solves w = 2 (192 - 32 w) / (320 + 32 w),
which gives w = 0.93. The reference model agrees at the reset ``THRESHOLD``
of 96. Offered 0.875 writes a cycle it lost no write in 8,192 cycles, and
offered 1 write a cycle it lost its first at write 6,332. These two runs of
the model were made for this section and are not part of its performance
command.

The bench and model figures of the sustained run do not measure this rate.
They offer 2 writes a cycle, above the bound, and count the writes before the
first loss. With the reset ``THRESHOLD`` the rings fill at cycle 512,
before the first pass has freed any space, which gives 1,024 x 1,000 / 8,192
= 125. The bench dates a loss by ``reg_irq``, up to about 20 cycles late, and
reads 129. The figures are compared below.

=============================== ======================== ================================
Figure                          Writes per 1,000 cycles  Source
=============================== ======================== ================================
goal                            2,000                    the specification's limit
bound at S = 64                 1,200                    section 11.1
bound over 8,192 cycles         about 930                this section
first loss at 2 writes a cycle  125                      reference model, capture scheme
first loss at 2 writes a cycle  129                      bench run B4, ``sustained``
lossless for 8,192 cycles       947                      reference model, ``lossless``
lossless for 8,192 cycles       920                      bench run B5, ``lossless``
=============================== ======================== ================================

The bench also measures the highest rate that one guest sustains without
loss (``FIGURE sustained_lossless_writes_per_1000_cycles``). Its run
``lossless`` offers the sustained sequence at 920 writes per 1,000 cycles
for 8,192 cycles and passes only when no write is lost. At 921 the RTL loses
a write after 7,510 writes, so 920 is the block's capability for one guest.
The model's search (``model/replay_model.py lossless``) carries 947 on the
same sequence, about 2% above the bound of this section, which lets S grow
evenly where the model's passes see it grow in steps of one ordered entry.

The sustained figure stays a listed miss. It can be met only with more than
one SRAM port for each guest and lane, which the architecture does not have.
