..
   ============================================================================
   model_checking.rst : Rumur models of the log rules and compaction
   ============================================================================

===================================
Replay engine: model checking
===================================

1. Models
=========

Two Rumur models check the log rules and the compaction pipeline before their
RTL is written. They are run by ``make model`` outside CI. Rumur generates C,
which is compiled with ``-O2 -mcx16`` and run on two threads. Idle fields
(empty FIFO places, empty channels, pass state outside a pass) are undefined
so that states that differ only there are one state. A model that reaches a
state with no enabled rule reports a deadlock (``--deadlock-detection
stuck``), and every model ends its normal runs in a state with one rule that
changes nothing.

=============================== =============================================================
Model                           Content
=============================== =============================================================
``model/log_rules.m``           capture, lane FIFOs, rings, one compaction pass at a time and
                                the restore of one guest, as units that exchange messages
``model/compaction_pipeline.m`` one pass, cycle by cycle: lane readers with the read loop,
                                merge release, seen test, renumbering, survivor writes,
                                port priority, pause and resume
=============================== =============================================================

2. Log rules model
==================

2.1 Size
--------

The model has one guest, two lanes and two register groups with one register
of each group in each lane, four registers in all. A group clear by an ordered
write in one lane therefore reaches the other lane. The sizes are listed
below.

=================== ======= ======================================================
Item                Value   Reason
=================== ======= ======================================================
lanes               2       smallest number with a group clear across lanes
register groups     2       an ordered write of one group must not clear the other
lane FIFO           2       a write can be queued behind another
ring                3       a full ring is reachable with four writes
stamps              mod 16  start at 14, so the stamps wrap during the run
writes              4       data is the write's number, so every value is distinct
passes              2       the second pass reads renumbered entries
restores            1       requested at any point, also during a pass
=================== ======= ======================================================

2.2 Units and messages
----------------------

A capture edge puts one write into each chosen lane FIFO. All writes of an
edge share a stamp and are numbered in offset order. A FIFO word moves to its
ring in one step, which is the same edge in the RTL (the FIFO pop and the head
advance both happen at the edge after the grant). Each ring serves one request
channel that carries read requests, survivor writes and tail updates, and
answers reads on one response channel. A request or response that the ring or
reader does not expect in its state is an error: a read while no read stream
runs, a read outside the ring, a survivor write outside a pass, outside its
region or over an entry not yet taken, a tail update outside the end of a
pass, and a read response that no reader waits for. The compactor and the
restore take the newest or oldest of the lane heads only when every lane has a
head or has nothing more, which is the merge rule at this level.

Capture is never dropped at a FIFO, because the port priority keeps every FIFO
from filling. A capture write to a full ring is dropped and sets the overflow
bit, and a later restore is then refused without a check.

2.3 Checks
----------

The model keeps the register state and the ordered writes of the log as the
interface description defines them, updated at each capture edge. A restore
records both at its request. The checks are listed below.

======================================= ==================================================
Check                                   Fails when
======================================= ==================================================
restored state                          a register replayed differs from the log at the
                                        request
ordered writes                          an ordered write is replayed out of order, is
                                        missing, or was logged after the request
stamp span                              a ring holds a stamp 8 or more behind the counter
ring order                              a lane ring is not in stamp order outside a pass
deadlock                                no rule is enabled and the run has not ended
======================================= ==================================================

The covers below must each be hit, or the run fails: a pass granted while a
write at or before B is still queued, a restore waiting for a queued write, a
restore requested during a pass, an ordered write clearing the seen bit of the
other lane, and a stamp wrap inside the log.

3. Compaction pipeline model
============================

3.1 Size and timing
-------------------

The pass covers a region of at most 2 entries in each of 2 lanes, 4 entries in
all, with every mix of group, class and shared stamps. One cycle is one rule.
The timing is that of the specification. A read granted in cycle t is in the
reader's buffer at edge t+5, and the reader has seven places, of which the
first two are ``head`` and ``next``. The merge follows the bound and release
rule of the specification (section 4.5) into its output register, and the
compactor takes the output register in the cycle in which it is valid. Each
lane makes one port access a cycle, in the order capture (when its FIFO holds
four), survivor write, read. In every cycle
either lane's port can be taken by capture, which models any capture load.
One pause of the pass can occur in any cycle. It flushes the readers and the
merge output at the next edge, survivor writes go on, and a later cycle
resumes the readers from the compactor's resume point.

The compactor holds a survivor queue of two entries in each lane and is ready
for the merge while every lane's queue, plus the entries of that lane in the
output register, plus one, fits in two. The specification states no depth,
and this choice is recorded in section 5.

3.2 Checks
----------

The rule's result is computed from the region when the pass starts, entry by
entry, newest-first. The checks are listed below.

======================================= ==================================================
Check                                   Fails when
======================================= ==================================================
survivors                               the region after the pass differs from the
                                        rule's survivors, their order or their new stamps
merge order                             the compactor takes an entry that is not older
                                        than the one before it
survivor write                          a survivor is written over an entry that has not
                                        been read and taken by the compactor
deadlock                                no rule is enabled before the pass ends
======================================= ==================================================

The covers are two entries taken in one cycle, an ordered entry with an older
class 0 entry of its group in one cycle and the reverse, and a pause with
entries still to be taken.

4. Results
==========

The results of ``make model`` on this machine are given below. ``make
model-faults`` builds each model again with one seeded fault and requires
every fault to be caught.

======================= ========== ========= ======== ======
Model                   States     Time (s)  Memory   Result
======================= ========== ========= ======== ======
log_rules               19,642,794 176       1.35 GB  pass
compaction_pipeline     5,159,567  137       0.40 GB  pass
======================= ========== ========= ======== ======

The seeded faults and what caught them are listed below.

=================== ===== ========================================================== ============================
Model               Fault Change                                                     Caught by
=================== ===== ========================================================== ============================
log_rules           1     restore boundary taken when the restore is accepted        ordered write logged after
                                                                                     the request
log_rules           2     restore stops of all lanes taken when the last lane clears ordered write logged after
                                                                                     the request
log_rules           3     pass starts without waiting for queued writes at or        ring order
                          before B
log_rules           4     a pass may start while a restore of the guest waits        restored state
compaction_pipeline 1     seen set in a cycle survives an older entry's group clear  survivor count
compaction_pipeline 2     group clear removes a bit set by an older entry            survivor stamps
compaction_pipeline 3     merge bound ignores pending entries of a lane              merge order
compaction_pipeline 4     resume point counts released entries, not taken ones       survivor count
=================== ===== ========================================================== ============================

A run of the pipeline model with up to 3 entries in a lane (still 4 in the
region) took 220 s for 8,852,887 states without an error. It is not part of
``make model``, because it comes too close to the five-minute limit. A check that the pass can always end (a Rumur liveness
property) did not finish within five minutes and was removed, so only
deadlock is checked.

5. Findings and decisions
=========================

5.1 Restore boundary
--------------------

The specification sets the restore's boundary when the request is accepted.
When the restore waits for a pass of the same guest, writes logged during the
wait enter the stream (fault 1 of the log model). The interface description
requires the stream to hold exactly the writes logged before edge r. The
rule written into the model is:

* The boundary of a restore or save is the guest's stamp of the request edge,
  taken in the cycle after it, also when the request then waits for a pass.
* Each lane's stop is that lane's head in the first cycle in which the lane
  holds no queued write of the guest at or before the boundary. Stops are
  taken lane by lane, also while the restore waits for a pass (fault 2).
  Entries above a stop keep their positions during a pass, so the stop stays
  valid and the restore reads from the new tail up to it.
* No pass of a guest starts while a restore of that guest waits (fault 4).

The cycle model of the performance document adds one case that the untimed
model cannot show. A write sampled at edge r is stamped in cycle r, and
``stamp_now`` holds its stamp only from edge r+1. A write sampled at edge r
is not part of the stream (interface description, section 5.3), so the
boundary is ``stamp_now`` of cycle r, the stamp of the last write logged
before that edge. The model's ``edge_write_in_restore`` option takes
capture_front's updated stamp instead, which puts that write in the stream;
it is off by default, and the self-test of the reference model checks both.

5.2 Seen array in one cycle
---------------------------

The specification says that a group clear applies to older entries of the same
cycle and to later cycles, but not what happens to a bit that a newer entry
of the same cycle has set. The rule is that the array after a cycle is the
array after taking that cycle's entries one by one in merge order. A bit set
by an entry newer than a clear of its group ends clear, and a bit set by an
entry older than the clear ends set. Letting every set win drops a write that
an ordered write separates from its successor (fault 1). Letting every clear
win keeps a superseded write (fault 2).

5.3 Resume point
----------------

``next_ptr`` must count the entries that the compactor has taken, and the
compactor takes the output register in the cycle of a flush. Entries that the
merge releases in that cycle are lost at the flush, and must be read again
after the resume (fault 4).

5.4 Other choices
-----------------

The lane reader has seven places, because a place is held for seven cycles
(see the performance document, section 3.2). With six the model's merge still
works, but a full guest takes 302 cycles. The compactor's survivor queue holds
two entries a lane, with the ready rule of section 3.1. No check failed on the
rules as proposed here.

6. What the models leave out
============================

The models leave out the items below. Each is covered by the testbench or by
the reference model instead.

* More than one guest. FIFOs shared between guests, a pass of one guest paused
  by a restore of another (the pipeline model has the pause itself, not the
  other guest's restore), and round-robin pass scheduling are not modelled.
* Four lanes and runs of the merge that release three or four entries in one
  cycle.
* The window rule, ECC errors, the clear command, saves, resets and the
  register port.
* Packet building and the replay stream. The reference model checks streams.
* Exact cycle timing in the log model, where every unit step can interleave
  with any other. Cases that depend on the request edge itself are checked in
  the reference model.
* Liveness. Only deadlock is checked, so a run in which capture takes a
  lane's port in every cycle is not reported.
* Rings deeper than 3 entries in the log model and regions deeper than 2
  entries a lane in the pipeline model.
