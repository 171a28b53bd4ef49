#!/usr/bin/env python3
# ============================================================================
# replay_model.py : reference and performance model of the replay engine
# ============================================================================

import argparse
import sys
from collections import deque, namedtuple

# ----------------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------------

GUESTS      = 4
LANES       = 4
RING_DEPTH  = 256
FIFO_DEPTH  = 8
STAMP_MOD   = 4096
STAMP_HALF  = 2048
GROUP_SHIFT = 6
WINDOW      = 1536
LOOK_AHEAD  = 16
RUN_MAX     = 16
READ_BUFFER = 7
READ_DELAY  = 4
SURVIVOR_Q  = 2
FILLER      = 0x80000000

SCHEMES = ("capture", "compaction", "merging")
THRESHOLD_RESET = 96

Entry = namedtuple("Entry", "stamp offset cls data")


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Stamp order
# ----------------------------------------------------------------------------

def stamp_before(a, b):
    return (a - b) % STAMP_MOD >= STAMP_HALF


def stamp_at_or_before(a, b):
    return a == b or stamp_before(a, b)


def linear_stamp(stamp, reference):
    # Maps a stamp to a plain integer relative to the guest's newest stamp.
    # A stamp that appears newer than the reference breaks the span rule.
    age = (reference - stamp) % STAMP_MOD
    if age >= STAMP_HALF:
        raise ModelError("stamp span rule broken: stamp %d against %d" % (stamp, reference))
    return -age


def group_of(offset):
    return offset >> GROUP_SHIFT


# ----------------------------------------------------------------------------
# Log rules, untimed
# ----------------------------------------------------------------------------

def apply_log(entries):
    registers = {}
    ordered = []
    for entry in entries:
        registers[entry.offset] = entry.data
        if entry.cls != 0:
            ordered.append((entry.offset, entry.data, entry.cls))
    return registers, ordered


def compact_entries(entries):
    """Newest-first seen test over entries in log order; returns the survivors in log order."""
    seen = set()
    kept = []
    for entry in reversed(entries):
        if entry.cls != 0:
            group = group_of(entry.offset)
            seen = {offset for offset in seen if group_of(offset) != group}
            kept.append(entry)
        elif entry.offset not in seen:
            seen.add(entry.offset)
            kept.append(entry)
    kept.reverse()
    return kept


def renumber(survivors, boundary):
    """Dense stamps counting down from the boundary; entries that shared a stamp still share one."""
    result = []
    new_stamp = boundary
    previous = None
    for entry in reversed(survivors):
        if previous is not None and entry.stamp != previous:
            new_stamp = (new_stamp - 1) % STAMP_MOD
        previous = entry.stamp
        result.append(entry._replace(stamp=new_stamp))
    result.reverse()
    return result


class LogReference:
    """The guest logs as the interface defines them: no queues, no timing."""

    def __init__(self, window=WINDOW):
        self.window = window
        self.stamp = [0] * GUESTS
        self.log = [[] for _ in range(GUESTS)]
        self.history = [[] for _ in range(GUESTS)]
        self.fill = [[0] * LANES for _ in range(GUESTS)]
        self.overflow = [False] * GUESTS

    def capture(self, slots):
        """slots: list of (slot, guest, offset, data, cls, replay); one edge."""
        taken = {}
        for slot, guest, offset, data, cls, replay in slots:
            if replay or offset % LANES != slot:
                continue
            if cls == 0 and offset >= self.window:
                cls = 1
            taken.setdefault(guest, []).append((offset, data, cls))
        for guest, writes in taken.items():
            self.stamp[guest] = (self.stamp[guest] + 1) % STAMP_MOD
            for offset, data, cls in sorted(writes):
                entry = Entry(self.stamp[guest], offset, cls, data)
                self.history[guest].append(entry)
                lane = offset % LANES
                if self.fill[guest][lane] >= RING_DEPTH:
                    self.overflow[guest] = True
                    continue
                self.fill[guest][lane] += 1
                self.log[guest].append(entry)

    def clear(self, guest):
        self.log[guest] = []
        self.history[guest] = []
        self.fill[guest] = [0] * LANES
        self.overflow[guest] = False

    def expected(self, guest):
        return apply_log(self.history[guest])


# ----------------------------------------------------------------------------
# Replay stream format
# ----------------------------------------------------------------------------

def header_dword(cls, count, offset):
    return (0b10 << 30) | (cls << 28) | (count << 16) | offset


def beat_value(dwords):
    value = 0
    for index, dword in enumerate(dwords):
        value |= dword << (32 * index)
    return value


def beat_dwords(value):
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(4)]


def parse_stream(beats):
    """beats: list of (value, last). Returns the replayed entries as (offset, data, cls)."""
    if not beats:
        raise ModelError("stream has no beat")
    for index, (_, last) in enumerate(beats):
        if last != (index == len(beats) - 1):
            raise ModelError("rpl_last on beat %d of %d" % (index, len(beats)))
    dwords = []
    for value, _ in beats:
        dwords.extend(beat_dwords(value))

    entries = []
    position = 0
    total = len(dwords)
    while position < total:
        dword = dwords[position]
        beat = position // 4
        if dword == FILLER:
            if beat != 0 and beat != len(beats) - 1:
                raise ModelError("filler in beat %d, not the first or last" % beat)
            rest = dwords[position:(beat + 1) * 4]
            if any(d != FILLER for d in rest):
                raise ModelError("filler followed by a run in beat %d" % beat)
            position = (beat + 1) * 4
            continue
        if dword >> 30 != 0b10 or (dword >> 21) & 0x7F or (dword >> 12) & 0xF:
            raise ModelError("bad header 0x%08x at dword %d" % (dword, position))
        cls = (dword >> 28) & 3
        count = (dword >> 16) & 0x1F
        offset = dword & 0xFFF
        if not 1 <= count <= RUN_MAX:
            raise ModelError("run count %d at dword %d" % (count, position))
        if position + count >= total:
            raise ModelError("run at dword %d runs past the stream" % position)
        for k in range(count):
            if offset + k > 0xFFF:
                raise ModelError("run at dword %d passes offset 0xFFF" % position)
            entries.append((offset + k, dwords[position + 1 + k], cls))
        position += 1 + count

    if len(beats) > 1 and all(d == FILLER for d in beat_dwords(beats[-1][0])):
        raise ModelError("last beat holds no data dword")
    return entries


def check_stream(beats, history):
    """Checks a restore stream against the guest's full write history up to the restore."""
    replayed = parse_stream(beats)

    # match newest-first, so a dropped entry is always the older write
    position = len(history) - 1
    matched = []
    for offset, data, cls in reversed(replayed):
        while position >= 0 and (history[position].offset, history[position].data, history[position].cls) != (offset, data, cls):
            position -= 1
        if position < 0:
            raise ModelError("replayed write 0x%03x = 0x%08x is not in the log in this order" % (offset, data))
        matched.append(position)
        position -= 1
    kept = set(matched)

    # every dropped entry must be superseded within its group
    for index, entry in enumerate(history):
        if index in kept:
            continue
        if entry.cls != 0:
            raise ModelError("ordered write 0x%03x = 0x%08x missing" % (entry.offset, entry.data))
        superseded = False
        for later in history[index + 1:]:
            if later.cls != 0 and group_of(later.offset) == group_of(entry.offset):
                break
            if later.cls == 0 and later.offset == entry.offset:
                superseded = True
                break
        if not superseded:
            raise ModelError("write 0x%03x = 0x%08x dropped without a newer write" % (entry.offset, entry.data))

    registers, ordered = apply_log(Entry(0, o, c, d) for o, d, c in replayed)
    expected_registers, expected_ordered = apply_log(history)
    if registers != expected_registers or ordered != expected_ordered:
        raise ModelError("restored state differs from the log")
    return registers, ordered


# ----------------------------------------------------------------------------
# Cycle model: units
# ----------------------------------------------------------------------------

Word = namedtuple("Word", "guest entry")


class Ring:
    def __init__(self):
        self.slots = [None] * RING_DEPTH
        self.head = 0
        self.tail = 0

    def fill(self):
        return self.head - self.tail


class Reader:
    def __init__(self, places=READ_BUFFER):
        self.places = places
        self.active = False
        self.buffer = []
        self.inflight = []

    def start(self, guest, first, count, downward):
        self.active = True
        self.guest = guest
        self.position = first
        self.remaining = count
        self.step = -1 if downward else 1
        self.buffer = []
        self.inflight = []

    def wants_read(self):
        return self.active and self.remaining > 0 and len(self.buffer) + len(self.inflight) < self.places

    def head(self):
        return self.buffer[0] if self.buffer else None

    def next(self):
        return self.buffer[1] if len(self.buffer) > 1 else None

    def pending(self):
        return self.active and (self.remaining > 0 or bool(self.inflight) or len(self.buffer) > 2)

    def empty(self):
        return not self.buffer and not self.pending()


class PacketBuilder:
    def __init__(self):
        self.active = False
        self.skid = deque()

    def start(self):
        self.active = True
        self.look = []
        self.partial = []
        self.run_left = 0
        self.first_run = True
        self.first_beat = True
        self.finish = False
        self.ended = False
        self.beats = []

    def can_take(self, incoming):
        return len(self.look) + incoming <= LOOK_AHEAD - 4

    def step(self, incoming):
        """One cycle: takes the merge output and may place one beat in the skid buffer."""
        available = self.look + incoming
        if len(self.skid) < 2 and not self.ended:
            beat = self.pack(available, incoming)
            if beat is not None:
                self.skid.append(beat)
                self.beats.append(beat)
        self.look = available

    def pack(self, available, incoming):
        dwords = self.partial
        while len(dwords) < 4:
            if self.run_left:
                if not available:
                    break
                dwords.append(available.pop(0).data)
                self.run_left -= 1
                if self.first_beat and not self.run_left:
                    dwords.extend([FILLER] * (4 - len(dwords)))
                continue
            if not available:
                break
            limit = len(incoming) if self.first_run else len(available)
            first = available[0]
            self.run_left = run_length(available[:min(limit, RUN_MAX)])
            dwords.append(header_dword(first.cls, self.run_left, first.offset))
            self.first_run = False

        more = bool(available) or self.run_left > 0
        if len(dwords) == 4:
            last = self.finish and not more
        elif self.finish and not more:
            if not dwords and not self.beats:
                dwords = [FILLER] * 4
            dwords = dwords + [FILLER] * (4 - len(dwords))
            last = True
        else:
            self.partial = dwords
            return None
        self.partial = []
        self.first_beat = False
        self.ended = last
        return (beat_value(dwords), last)


def run_length(entries):
    count = 1
    while count < len(entries):
        previous, entry = entries[count - 1], entries[count]
        if entry.cls != previous.cls or entry.offset != previous.offset + 1:
            break
        count += 1
    return count


# ----------------------------------------------------------------------------
# Cycle model: engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self, scheme="capture", threshold=THRESHOLD_RESET, auto_compact=True, window=WINDOW,
                 read_buffer=READ_BUFFER, edge_write_in_restore=False):
        if scheme not in SCHEMES:
            raise ModelError("unknown scheme %s" % scheme)
        self.scheme = scheme
        self.threshold = threshold
        self.auto_compact = auto_compact
        self.window = window
        self.edge_write_in_restore = edge_write_in_restore
        self.cycle = 0

        self.stamp_now = [0] * GUESTS
        self.fifo = [deque() for _ in range(LANES)]
        self.rings = [[Ring() for _ in range(LANES)] for _ in range(GUESTS)]
        self.overflow = [False] * GUESTS
        self.compact_request = [False] * GUESTS
        # a write reached the guest's rings since its last pass took its region
        self.log_changed = [False] * GUESTS
        self.round_robin = 0

        self.readers = [Reader(read_buffer) for _ in range(LANES)]
        self.output = []
        self.output_last = False
        self.output_last_next = False
        self.merge_dir = 0
        self.merge_target = None
        self.builder = PacketBuilder()

        self.state = "idle"
        self.boundary = [None] * GUESTS
        self.capture_priority = [False] * GUESTS
        self.pending_requests = deque()
        self.restores = []
        self.pass_count = 0
        self.discarded = 0

        self.offered = 0
        self.lost = []
        self.write_index = {}
        self.restore_waiting = []

    # ------------------------------------------------------------------ lanes

    def ring_of(self, guest, lane):
        return self.rings[guest][lane]

    def held(self, lane, guest, boundary, pushes=()):
        for word in [item[0] for item in self.fifo[lane]] + [w for l, w in pushes if l == lane]:
            if word.guest == guest and stamp_at_or_before(word.entry.stamp, boundary):
                return True
        return False

    def record_loss(self, word, reason):
        self.lost.append((self.cycle, word, reason))
        self.overflow[word.guest] = True

    # --------------------------------------------------------------- capture

    def capture_stage(self, slots):
        """Classifies and stamps the writes sampled at this edge; returns the pushes."""
        taken = {}
        for slot, guest, offset, data, cls, replay in slots:
            self.offered += 1
            if replay or offset % LANES != slot:
                continue
            if cls == 0 and offset >= self.window:
                cls = 1
            taken.setdefault(guest, []).append((offset, data, cls, self.offered - 1))
        pushes = []
        self.stamp_next = list(self.stamp_now)
        for guest, writes in taken.items():
            stamp = (self.stamp_now[guest] + 1) % STAMP_MOD
            self.stamp_next[guest] = stamp
            for offset, data, cls, index in sorted(writes):
                word = Word(guest, Entry(stamp, offset, cls, data))
                self.write_index[word] = index
                pushes.append((offset % LANES, word))
        return pushes

    def push(self, lane, word):
        queue = self.fifo[lane]
        if self.scheme == "merging":
            self.merge_into_queue(lane, word)
        if len(queue) >= FIFO_DEPTH:
            self.record_loss(word, "fifo")
            return
        queue.append([word, True, True])

    def merge_into_queue(self, lane, word):
        guest, entry = word.guest, word.entry
        if entry.cls != 0:
            # an ordered write ends merging for its group in every lane
            for queue in self.fifo:
                for item in queue:
                    if item[0].guest == guest and group_of(item[0].entry.offset) == group_of(entry.offset):
                        item[1] = False
            return
        boundary = self.boundary[guest]
        for item in self.fifo[lane]:
            queued = item[0]
            if queued.guest != guest or not item[1] or not item[2]:
                continue
            if queued.entry.cls != 0 or queued.entry.offset != entry.offset:
                continue
            if boundary is not None and stamp_at_or_before(queued.entry.stamp, boundary):
                continue
            item[2] = False

    # ---------------------------------------------------------------- control

    def request(self, kind, guest):
        self.pending_requests.append((kind, guest, self.cycle))

    def control_stage(self, pushes):
        # new requests; a restore takes its boundary at the request edge
        while self.pending_requests:
            kind, guest, _ = self.pending_requests.popleft()
            if kind == "restore":
                # the updated stamp covers a write sampled at the request edge itself
                boundary = self.stamp_next[guest] if self.edge_write_in_restore else self.stamp_now[guest]
                record = {"guest": guest, "request": self.cycle, "boundary": boundary,
                          "stops": [None] * LANES, "beats": None, "refused": False}
                self.restores.append(record)
                self.restore_waiting.append(record)
            elif kind == "compact":
                self.compact_request[guest] = True
            elif kind == "clear":
                self.clear_now(guest)

        # lane stops of waiting restores, also while a pass runs
        for record in self.restore_waiting:
            guest = record["guest"]
            self.capture_priority[guest] = True
            for lane in range(LANES):
                if record["stops"][lane] is None and not self.held(lane, guest, record["boundary"], pushes):
                    record["stops"][lane] = self.ring_of(guest, lane).head

        if self.state == "idle":
            self.start_next()
        elif self.state == "pass_wait":
            self.pass_wait_step()

    def start_next(self):
        waiting = self.restore_waiting
        if waiting:
            record = waiting[0]
            if all(stop is not None for stop in record["stops"]):
                waiting.pop(0)
                self.start_restore(record)
            return
        if not any(self.compact_request):
            return
        for k in range(GUESTS):
            guest = (self.round_robin + k) % GUESTS
            if self.compact_request[guest] and not self.overflow[guest]:
                self.round_robin = (guest + 1) % GUESTS
                self.compact_request[guest] = False
                self.pass_guest = guest
                self.pass_boundary = self.stamp_now[guest]
                self.boundary[guest] = self.pass_boundary
                self.region_top = [None] * LANES
                self.state = "pass_wait"
                self.pass_wait_step()
                return

    def start_restore(self, record):
        guest = record["guest"]
        self.capture_priority[guest] = False
        if self.overflow[guest]:
            record["refused"] = True
            record["beats"] = []
            return
        self.state = "restore"
        self.active_restore = record
        self.boundary[guest] = record["boundary"]
        for lane in range(LANES):
            ring = self.ring_of(guest, lane)
            self.readers[lane].start(guest, ring.tail, record["stops"][lane] - ring.tail, False)
        self.merge_dir = 0
        self.merge_target = "builder"
        self.merge_reference = record["boundary"]
        self.builder.start()

    def pass_wait_step(self):
        guest = self.pass_guest
        for lane in range(LANES):
            if self.region_top[lane] is None and not self.held(lane, guest, self.pass_boundary):
                self.region_top[lane] = self.ring_of(guest, lane).head - 1
        if all(top is not None for top in self.region_top):
            self.start_pass()

    def start_pass(self):
        guest = self.pass_guest
        self.state = "pass"
        self.log_changed[guest] = False
        self.seen = set()
        self.new_stamp = None
        self.previous_old = None
        self.write_pointer = list(self.region_top)
        self.survivors = [deque() for _ in range(LANES)]
        for lane in range(LANES):
            ring = self.ring_of(guest, lane)
            self.readers[lane].start(guest, self.region_top[lane], self.region_top[lane] + 1 - ring.tail, True)
        self.merge_dir = 1
        self.merge_target = "compactor"
        self.merge_reference = self.pass_boundary

    def clear_now(self, guest):
        # untimed clear: drops every entry and queued word of the guest
        for lane in range(LANES):
            ring = self.ring_of(guest, lane)
            ring.tail = ring.head
            self.fifo[lane] = deque(item for item in self.fifo[lane] if item[0].guest != guest)
        self.overflow[guest] = False

    # ---------------------------------------------------------------- ports

    def port_stage(self):
        grants = []
        for lane in range(LANES):
            used = set()
            queue = self.fifo[lane]
            capture = queue[0] if queue else None
            capture_first = False
            if capture is not None:
                guest = capture[0].guest
                if not capture[2]:
                    grants.append(("merged", lane, None))
                    capture = None
                elif self.ring_of(guest, lane).fill() >= RING_DEPTH:
                    grants.append(("drop", lane, None))
                    capture = None
                elif self.capture_priority[guest] or (self.scheme != "compaction" and len(queue) >= 4):
                    capture_first = True

            if capture_first:
                grants.append(("capture", lane, None))
                used.add(capture[0].guest)

            if self.state == "pass" and self.survivors[lane]:
                guest = self.pass_guest
                if guest not in used:
                    grants.append(("survivor", lane, None))
                    used.add(guest)

            reader = self.readers[lane]
            if reader.wants_read() and reader.guest not in used:
                grants.append(("read", lane, None))
                used.add(reader.guest)

            if capture is not None and not capture_first and capture[0].guest not in used:
                grants.append(("capture", lane, None))
        return grants

    def apply_grants(self, grants):
        head_steps = []
        for kind, lane, _ in grants:
            if kind in ("merged", "drop"):
                item = self.fifo[lane].popleft()
                if kind == "drop":
                    self.record_loss(item[0], "ring")
            elif kind == "capture":
                word = self.fifo[lane].popleft()[0]
                ring = self.ring_of(word.guest, lane)
                ring.slots[ring.head % RING_DEPTH] = word.entry
                head_steps.append(ring)
                self.log_changed[word.guest] = True
            elif kind == "survivor":
                ring = self.ring_of(self.pass_guest, lane)
                pointer = self.write_pointer[lane]
                reader = self.readers[lane]
                if reader.active and reader.remaining and pointer <= reader.position:
                    raise ModelError("survivor write at %d before the read position %d" % (pointer, reader.position))
                ring.slots[pointer % RING_DEPTH] = self.survivors[lane].popleft()
                self.write_pointer[lane] -= 1
            elif kind == "read":
                reader = self.readers[lane]
                ring = self.ring_of(reader.guest, lane)
                entry = ring.slots[reader.position % RING_DEPTH]
                reader.inflight.append((self.cycle + READ_DELAY, lane, entry))
                reader.position += reader.step
                reader.remaining -= 1
        return head_steps

    # ---------------------------------------------------------------- merge

    def merge_key(self, lane_entry):
        entry = lane_entry
        key = linear_stamp(entry.stamp, self.merge_reference) * 4096 + entry.offset
        return key if self.merge_dir == 0 else -key

    def merge_stage(self, ready):
        self.output_last_next = False
        if not ready or self.merge_target is None:
            return []
        after, before = float("inf"), float("-inf")
        bounds = []
        for reader in self.readers:
            head, following = reader.head(), reader.next()
            if following is not None:
                bounds.append(self.merge_key(following))
            elif head is not None and reader.pending():
                bounds.append(self.merge_key(head))
            elif head is not None:
                bounds.append(after)
            elif reader.pending():
                bounds.append(before)
            else:
                bounds.append(after)
        limit = min(bounds)
        released = []
        for lane, reader in enumerate(self.readers):
            head = reader.head()
            if head is not None and self.merge_key(head) <= limit:
                released.append((self.merge_key(head), lane, head))
        released.sort()
        lanes = {lane for _, lane, _ in released}
        self.output_last_next = bool(released) and all(
            reader.next() is None and not reader.pending() and (reader.head() is None or lane in lanes)
            for lane, reader in enumerate(self.readers))
        return [(lane, entry) for _, lane, entry in released]

    def merge_done(self):
        return not self.output and all(reader.empty() for reader in self.readers)

    # ------------------------------------------------------------ compactor

    def compactor_stage(self):
        guest = self.pass_guest
        for lane, entry in self.output:
            if entry.cls != 0:
                group = group_of(entry.offset)
                self.seen = {offset for offset in self.seen if group_of(offset) != group}
                keep = True
            elif entry.offset in self.seen:
                keep = False
            else:
                self.seen.add(entry.offset)
                keep = True
            if not keep:
                self.discarded += 1
                continue
            if self.new_stamp is None:
                self.new_stamp = self.pass_boundary
            elif entry.stamp != self.previous_old:
                self.new_stamp = (self.new_stamp - 1) % STAMP_MOD
            self.previous_old = entry.stamp
            self.survivors[lane].append(entry._replace(stamp=self.new_stamp))

    def compactor_ready(self):
        incoming = [0] * LANES
        for lane, _ in self.output:
            incoming[lane] += 1
        return all(len(self.survivors[l]) + incoming[l] + 1 <= SURVIVOR_Q for l in range(LANES))

    def finish_pass(self):
        guest = self.pass_guest
        for lane in range(LANES):
            self.ring_of(guest, lane).tail = self.write_pointer[lane] + 1
            self.readers[lane].active = False
        self.boundary[guest] = None
        self.merge_target = None
        self.state = "idle"
        self.pass_count += 1

    # ---------------------------------------------------------------- cycle

    def step(self, slots=()):
        pushes = self.capture_stage(slots)
        self.control_stage(pushes)

        grants = self.port_stage()
        head_steps = self.apply_grants(grants)

        # merge and its consumer
        if self.merge_target == "builder":
            ready = self.builder.can_take(len(self.output))
        elif self.merge_target == "compactor":
            ready = self.compactor_ready()
        else:
            ready = False
        released = self.merge_stage(ready)

        # replay output, decoder always ready
        accepted = self.builder.skid.popleft() if self.builder.skid else None
        if self.merge_target == "compactor":
            self.compactor_stage()
        elif self.merge_target == "builder":
            if self.output_last or (self.merge_done() and not released):
                self.builder.finish = True
            self.builder.step([entry for _, entry in self.output])

        # edge: readers and merge output
        for lane, _ in released:
            self.readers[lane].buffer.pop(0)
        for reader in self.readers:
            arrived = [item for item in reader.inflight if item[0] == self.cycle]
            reader.inflight = [item for item in reader.inflight if item[0] != self.cycle]
            reader.buffer.extend(entry for _, _, entry in arrived)
        self.output = released
        self.output_last = self.output_last_next

        # edge: rings, FIFOs, stamps, compaction requests
        for ring in head_steps:
            ring.head += 1
        for lane, word in pushes:
            self.push(lane, word)
        self.stamp_now = list(self.stamp_next)
        for guest in range(GUESTS):
            fills = [self.ring_of(guest, lane).fill() for lane in range(LANES)]
            if self.auto_compact and self.log_changed[guest] and max(fills) >= self.threshold:
                self.compact_request[guest] = True

        # edge: end of a pass or a restore
        if self.state == "pass" and self.merge_done() and not any(self.survivors):
            self.finish_pass()
        if self.state == "restore" and accepted is not None:
            record = self.active_restore
            record.setdefault("first_edge", self.cycle + 1)
            if accepted[1]:
                record["beats"] = list(self.builder.beats)
                record["last_edge"] = self.cycle + 1
                self.builder.active = False
                self.merge_target = None
                self.boundary[record["guest"]] = None
                for reader in self.readers:
                    reader.active = False
                self.state = "idle"

        self.cycle += 1

    def run(self, cycles, source=None):
        for _ in range(cycles):
            slots = source(self.cycle) if source else ()
            self.step(slots)

    def idle(self):
        return (self.state == "idle" and not self.restore_waiting
                and not any(self.fifo) and not any(self.compact_request))


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

class Pattern:
    """256 supersedable registers in turn; every 64th write is ordered, outside them, rotating lanes."""

    def __init__(self, guest=0, registers=256, ordered_every=64):
        self.guest = guest
        self.registers = registers
        self.ordered_every = ordered_every
        self.pointer = 0
        self.count = 0
        self.ordered = 0

    def next_write(self):
        self.count += 1
        data = self.count
        if self.ordered_every and self.count % self.ordered_every == 0:
            lane = self.pointer % LANES
            offset = 256 + LANES * (self.ordered % 64) + lane
            self.ordered += 1
            return (lane, self.guest, offset, data, 1, False)
        offset = self.pointer % self.registers
        self.pointer += 1
        return (offset % LANES, self.guest, offset, data, 0, False)

    def cycle(self, rate):
        slots = [self.next_write() for _ in range(rate)]
        lanes = [slot[0] for slot in slots]
        if len(set(lanes)) != len(lanes):
            raise ModelError("pattern put two writes in one lane")
        return slots


def preload(engine, guest, entries_by_lane, stamp_now):
    for lane, entries in enumerate(entries_by_lane):
        ring = engine.ring_of(guest, lane)
        for entry in entries:
            ring.slots[ring.head % RING_DEPTH] = entry
            ring.head += 1
    engine.log_changed[guest] = True
    engine.stamp_now[guest] = stamp_now


def full_guest(layout):
    """1,024 live entries at offsets 0 to 1,023."""
    lanes = [[] for _ in range(LANES)]
    if layout == "aligned":
        for offset in range(1024):
            lanes[offset % LANES].append(Entry(offset // 4 + 1, offset, 0, offset))
        return lanes, 256
    if layout == "single":
        for offset in range(1024):
            lanes[offset % LANES].append(Entry(offset + 1, offset, 0, offset))
        return lanes, 1024
    if layout == "unaligned":
        # bursts of four starting at offset 2, so each stamp spans two aligned quads
        stamp = 1
        lanes[0].append(Entry(stamp, 0, 0, 0))
        lanes[1].append(Entry(stamp, 1, 0, 1))
        for start in range(2, 1022, 4):
            stamp += 1
            for offset in range(start, start + 4):
                lanes[offset % LANES].append(Entry(stamp, offset, 0, offset))
        stamp += 1
        for offset in (1022, 1023):
            lanes[offset % LANES].append(Entry(stamp, offset, 0, offset))
        return lanes, stamp
    if layout == "first_single":
        # first stamp holds one entry, the rest aligned bursts
        lanes[0].append(Entry(1, 0, 0, 0))
        stamp = 1
        for start in range(1, 1021, 4):
            stamp += 1
            for offset in range(start, start + 4):
                lanes[offset % LANES].append(Entry(stamp, offset, 0, offset))
        stamp += 1
        for offset in (1021, 1022, 1023):
            lanes[offset % LANES].append(Entry(stamp, offset, 0, offset))
        return lanes, stamp
    raise ModelError("unknown layout %s" % layout)


def measure_restore(layout, read_buffer=READ_BUFFER):
    engine = Engine(auto_compact=False, read_buffer=read_buffer)
    lanes, stamp = full_guest(layout)
    preload(engine, 0, lanes, stamp)
    engine.cycle = 1
    engine.request("restore", 0)
    for _ in range(2000):
        engine.step()
        if engine.restores[0]["beats"] is not None:
            break
    record = engine.restores[0]
    history = sorted((e for lane in lanes for e in lane), key=lambda e: (e.stamp, e.offset))
    check_stream(record["beats"], history)
    headers = sum(1 for value, _ in record["beats"] for d in beat_dwords(value) if d >> 30 == 2 and d != FILLER)
    return {"first": record["first_edge"] - 1, "restore": record["last_edge"] - 1,
            "beats": len(record["beats"]), "headers": headers}


def measure_burst(scheme, threshold):
    engine = Engine(scheme=scheme, threshold=threshold)
    pattern = Pattern()
    lanes = [[] for _ in range(LANES)]
    for stamp in range(1, 129):
        for lane, guest, offset, data, cls, _ in pattern.cycle(4):
            lanes[lane].append(Entry(stamp, offset, cls, data))
    preload(engine, 0, lanes, 128)
    engine.offered = 0
    burst = 64
    engine.run(burst, lambda cycle: pattern.cycle(4))
    engine.run(600)
    return figure(engine, 4 * burst, burst)


def measure_sustained(scheme, threshold, cycles=8192):
    engine = Engine(scheme=scheme, threshold=threshold)
    pattern = Pattern()
    engine.run(cycles, lambda cycle: pattern.cycle(2))
    engine.run(40)
    return figure(engine, 2 * cycles, cycles)


def measure_spread(scheme, threshold, cycles=8192):
    """2 writes a cycle, each cycle from the next of the four guests, each with its own pattern."""
    engine = Engine(scheme=scheme, threshold=threshold)
    patterns = [Pattern(guest=guest) for guest in range(GUESTS)]
    engine.run(cycles, lambda cycle: patterns[cycle % GUESTS].cycle(2))
    engine.run(40)
    return figure(engine, 2 * cycles, cycles)


def figure(engine, offered, cycles):
    if engine.lost:
        first = min(engine.write_index[word] for _, word, _ in engine.lost)
        return {"figure": first * 1000 // cycles, "first_loss_write": first,
                "lost": len(engine.lost), "passes": engine.pass_count}
    return {"figure": offered * 1000 // cycles, "first_loss_write": None,
            "lost": 0, "passes": engine.pass_count}


class BenchPattern:
    """The testbench's sustained writes: 256 registers in turn, and every 64th write ordered (classes 1
    to 3, groups 4 to 23) two lanes away from the register before it."""

    def __init__(self, guest=0):
        self.guest = guest
        self.register = 0
        self.count = 0
        self.ordered = 0
        self.lane = 0

    def next_write(self):
        self.count += 1
        if self.count % 64 == 0:
            self.lane = (self.lane + 2) % LANES
            offset = 64 * (4 + self.ordered % 20) + LANES * ((self.ordered // 20) % 16) + self.lane
            cls = 1 + self.ordered % 3
            self.ordered += 1
            return (self.lane, self.guest, offset, self.count, cls, False)
        offset = self.register
        self.register = (self.register + 1) % 256
        self.lane = offset % LANES
        return (self.lane, self.guest, offset, self.count, 0, False)


def writes_in_cycle(rate, cycle):
    # Ceiling steps, so that a run of any length offers at least rate / 1,000
    # writes a cycle and its figure comes out as the rate itself.
    return -(-(cycle + 1) * rate // 1000) + (-cycle * rate // 1000)


def measure_lossless(rate, threshold, cycles=8192):
    engine = Engine(threshold=threshold)
    pattern = BenchPattern()

    def source(cycle):
        slots = [pattern.next_write() for _ in range(writes_in_cycle(rate, cycle))]
        if len({slot[0] for slot in slots}) != len(slots):
            raise ModelError("rate %d put two writes in one lane at cycle %d" % (rate, cycle))
        return slots

    engine.run(cycles, source)
    engine.run(40)
    return figure(engine, pattern.count, cycles)


# ----------------------------------------------------------------------------
# Trace files
# ----------------------------------------------------------------------------

def parse_number(text):
    return int(text, 0)


def read_trace(path):
    events = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                edge = parse_number(words[0])
                kind = words[1]
                if kind == "cap":
                    slot, guest, offset, data, cls = (parse_number(w) for w in words[2:7])
                    replay = len(words) > 7 and words[7] == "replay"
                    if len(words) > 8 or (len(words) == 8 and not replay):
                        raise ValueError
                    item = ("cap", (slot, guest, offset, data, cls, replay))
                elif kind in ("restore", "compact", "clear") and len(words) == 3:
                    item = (kind, parse_number(words[2]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ModelError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
            events.setdefault(edge, []).append(item)
    return events


def read_beats(path):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if len(words) == 2:
                    value, last = int(words[1], 16), False
                elif len(words) == 3 and words[2] == "last":
                    value, last = int(words[1], 16), True
                else:
                    raise ValueError
            except ValueError:
                raise ModelError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
            beats.append((value, last))
    streams, current = [], []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            streams.append(current)
            current = []
    if current:
        raise ModelError("%s: beats after the last rpl_last" % path)
    return streams


def run_trace(events, scheme="capture", threshold=THRESHOLD_RESET, edge_write_in_restore=False):
    """Runs a trace through the cycle model and the untimed reference."""
    engine = Engine(scheme=scheme, threshold=threshold, edge_write_in_restore=edge_write_in_restore)
    reference = LogReference()
    results = []
    last_edge = max(events) if events else 0
    edge = 0
    while edge <= last_edge or not engine.idle() or engine.state != "idle":
        items = events.get(edge, [])
        engine.cycle = edge
        slots = [payload for kind, payload in items if kind == "cap"]
        for kind, payload in items:
            if kind == "clear":
                reference.clear(payload)
                engine.request("clear", payload)
        # a restore covers the writes logged before its request edge
        for kind, payload in items:
            if kind == "restore":
                expected = reference.expected(payload)
                results.append({"guest": payload, "edge": edge, "history": list(reference.history[payload]),
                                "expected": expected, "overflow": reference.overflow[payload]})
                engine.request("restore", payload)
            elif kind == "compact":
                engine.request("compact", payload)
        reference.capture(slots)
        engine.step(slots)
        edge += 1
        if edge > last_edge + 20000:
            raise ModelError("trace did not finish")
    for result, record in zip(results, engine.restores):
        result["beats"] = record["beats"]
        result["refused"] = record["refused"]
    return engine, results


def format_state(registers, ordered):
    lines = ["state %d registers" % len(registers)]
    for offset in sorted(registers):
        lines.append("  reg 0x%03x = 0x%08x" % (offset, registers[offset]))
    lines.append("ordered %d writes" % len(ordered))
    for offset, data, cls in ordered:
        lines.append("  ord 0x%03x = 0x%08x class %d" % (offset, data, cls))
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test(wrong=False):
    failures = []
    checked = []

    def expect(name, got, want):
        checked.append(name)
        if got != want:
            failures.append("%s: got %r, expected %r" % (name, got, want))

    # capture: slot check, replay tag, window remap, shared stamps
    log = LogReference()
    log.capture([(0, 0, 0x000, 1, 0, False), (1, 0, 0x006, 2, 0, False),
                 (2, 0, 0x002, 3, 0, True), (3, 0, 0x603, 4, 0, False)])
    log.capture([])
    log.capture([(1, 0, 0x001, 5, 2, False)])
    expect("slot and replay drops", [(e.offset, e.data) for e in log.log[0]], [(0x000, 1), (0x603, 4), (0x001, 5)])
    expect("window remap", log.log[0][1].cls, 1)
    expect("stamps", [e.stamp for e in log.log[0]], [1, 1, 2])

    # order within a stamp by offset: a burst at offsets 2 to 5
    log = LogReference()
    log.capture([(2, 0, 2, 10, 0, False), (3, 0, 3, 11, 0, False), (0, 0, 4, 12, 0, False), (1, 0, 5, 13, 0, False)])
    expect("burst order", [e.offset for e in log.log[0]], [2, 3, 4, 5])

    # compaction: rewrite, ordered write in the group, ordered write elsewhere
    a = Entry(1, 0x000, 0, 1)
    b = Entry(2, 0x001, 1, 2)
    c = Entry(3, 0x000, 0, 3)
    d = Entry(4, 0x040, 2, 4)
    e = Entry(5, 0x000, 0, 5)
    kept = compact_entries([a, b, c, d, e])
    expect("seen test and group clear", [x.data for x in kept], [1, 2, 4, 5])
    expect("renumbering", [x.stamp for x in renumber(kept, 9)], [6, 7, 8, 9])
    f = Entry(6, 0x004, 0, 6)
    g = Entry(6, 0x005, 0, 7)
    expect("shared stamp renumbered once", [x.stamp for x in renumber([a, f, g], 20)], [19, 20, 20])
    expect("stamp wrap", stamp_before(4094, 3), True)

    # ring full: the new write is lost
    log = LogReference()
    for k in range(RING_DEPTH + 1):
        log.capture([(0, 1, 0, k, 0, False)])
    expect("drop on full", (len(log.log[1]), log.log[1][-1].data, log.overflow[1]), (RING_DEPTH, RING_DEPTH - 1, True))

    # streams: empty, single entry, a run over two beats
    engine, results = run_trace({1: [("restore", 0)]})
    expect("empty stream", results[0]["beats"], [(beat_value([FILLER] * 4), True)])
    engine, results = run_trace({1: [("cap", (3, 0, 0x007, 0xAB, 0, False))], 5: [("restore", 0)]})
    expect("single entry stream", results[0]["beats"], [(beat_value([header_dword(0, 1, 7), 0xAB, FILLER, FILLER]), True)])
    trace = {1: [("cap", (k, 2, k, 100 + k, 0, False)) for k in range(4)],
             2: [("cap", (k, 2, 4 + k, 104 + k, 0, False)) for k in range(4)],
             8: [("restore", 2)]}
    engine, results = run_trace(trace)
    dwords = [d for value, _ in results[0]["beats"] for d in beat_dwords(value)]
    expect("two stamps, first run limited to the first merge output",
           dwords, [header_dword(0, 1, 0), 100, FILLER, FILLER,
                    header_dword(0, 4, 1), 101, 102, 103,
                    104, header_dword(0, 3, 5), 105, 106,
                    107, FILLER, FILLER, FILLER])

    # restore at once while a rewrite is queued: the queued value wins
    trace = {1: [("cap", (0, 0, 0, 1, 0, False))],
             9: [("cap", (0, 0, 0, 2, 0, False))],
             10: [("restore", 0)]}
    engine, results = run_trace(trace)
    registers, _ = check_stream(results[0]["beats"], results[0]["history"])
    expect("queued rewrite restored", registers.get(0), 2)

    # a write sampled at the request edge comes after the request
    trace = {1: [("cap", (0, 0, 0, 1, 0, False))],
             10: [("cap", (0, 0, 0, 2, 0, False)), ("restore", 0)],
             11: [("cap", (0, 0, 0, 3, 0, False))]}
    engine, results = run_trace(trace)
    registers, _ = check_stream(results[0]["beats"], results[0]["history"])
    expect("write at the request edge", registers.get(0), 1)
    checked.append("write at the request edge left out")

    # compaction on the cycle model matches the untimed rule
    trace = {}
    pattern = Pattern(registers=16, ordered_every=6)
    for edge in range(1, 60):
        trace[edge] = [("cap", slot) for slot in pattern.cycle(2)]
    trace[30] = trace[30] + [("compact", 0)]
    trace[70] = [("restore", 0)]
    engine, results = run_trace(trace)
    expect("one pass ran", engine.pass_count, 1)
    registers, ordered = check_stream(results[0]["beats"], results[0]["history"])
    expect("state after a pass", (registers, ordered), results[0]["expected"])

    # stream checker rejects a stale value and a misplaced filler
    history = [Entry(1, 0, 0, 1), Entry(2, 0, 0, 2)]
    stale = [(beat_value([header_dword(0, 1, 0), 1, FILLER, FILLER]), True)]
    try:
        check_stream(stale, history)
        failures.append("stale value accepted")
    except ModelError:
        pass
    checked.append("stale value")
    misplaced = [(beat_value([header_dword(0, 1, 0), 1, FILLER, FILLER]), False),
                 (beat_value([FILLER, header_dword(0, 1, 0), 2, FILLER]), True)]
    try:
        parse_stream(misplaced)
        failures.append("filler before a run in the last beat accepted")
    except ModelError:
        pass
    checked.append("misplaced filler")

    # restore pipeline figures
    restore = measure_restore("aligned")
    expect("first beat", restore["first"], 9 if wrong else 8)
    expect("full guest beats", restore["beats"], 286)

    for line in failures:
        print("FAIL " + line)
    print("%d passed, %d failed" % (len(checked) - len(failures), len(failures)))
    return not failures


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def command_perf(args):
    print("Restore pipeline (decoder always ready, no other activity)")
    print("  %-14s %6s %6s %8s %6s %8s" % ("layout", "places", "first", "restore", "beats", "headers"))
    for places in (6, READ_BUFFER):
        for layout in ("aligned", "single", "unaligned", "first_single"):
            result = measure_restore(layout, places)
            print("  %-14s %6d %6d %8d %6d %8d" % (layout, places, result["first"], result["restore"],
                                                   result["beats"], result["headers"]))
    print("  goals: first beat 9, restore 300")
    print()

    thresholds = [int(t) for t in args.thresholds.split(",")]
    print("Capture throughput (writes per 1,000 cycles; goals burst 4000, sustained 2000)")
    print("  %-11s %9s %7s %10s %7s %7s %7s" % ("scheme", "threshold", "burst", "sustained", "passes",
                                               "first", "spread"))
    best = {}
    for scheme in SCHEMES:
        for threshold in thresholds:
            burst = measure_burst(scheme, threshold)
            sustained = measure_sustained(scheme, threshold)
            spread = measure_spread(scheme, threshold)
            first = sustained["first_loss_write"]
            print("  %-11s %9d %7d %10d %7d %7s %7d" % (scheme, threshold, burst["figure"], sustained["figure"],
                                                        sustained["passes"], "-" if first is None else first,
                                                        spread["figure"]))
            score = (burst["figure"], sustained["figure"])
            best[scheme] = max(best.get(scheme, score), score)
    chosen = max(SCHEMES, key=lambda scheme: (best[scheme], -SCHEMES.index(scheme)))
    print("  best scheme %s: burst %d, sustained %d; THRESHOLD reset %d"
          % (chosen, best[chosen][0], best[chosen][1], THRESHOLD_RESET))
    return 0


def command_lossless(args):
    if not 1 <= args.step <= 2000 or args.cycles < 1:
        raise ModelError("step must lie in 1 to 2000 and cycles be positive")
    print("One guest, the testbench's sustained writes, %d cycles from an empty log, THRESHOLD %d"
          % (args.cycles, args.threshold))
    print("  %6s %8s %10s %6s %7s" % ("rate", "offered", "first loss", "lost", "passes"))

    def run(rate):
        result = measure_lossless(rate, args.threshold, args.cycles)
        first = result["first_loss_write"]
        print("  %6d %8d %10s %6d %7d" % (rate, -(-args.cycles * rate // 1000), "-" if first is None else first,
                                          result["lost"], result["passes"]))
        return result["lost"] == 0

    # coarse steps up to the first loss, then every rate of the last step
    coarse = list(range(args.step, 2001, args.step))
    first_lossy = None
    for rate in coarse:
        if not run(rate):
            first_lossy = rate
            break
    if first_lossy is None:
        print("  no loss up to 2000 writes per 1,000 cycles")
        return 0
    highest = 0
    for rate in range(max(1, first_lossy - args.step + 1), first_lossy):
        if not run(rate):
            break
        highest = rate

    # rest of the coarse rates, for the table
    for rate in coarse[coarse.index(first_lossy) + 1:]:
        run(rate)
    print("  highest lossless rate %d writes per 1,000 cycles" % highest)
    return 0


def command_selftest(args):
    return 0 if self_test(wrong=args.wrong) else 1


def command_expect(args):
    events = read_trace(args.trace)
    engine, results = run_trace(events, scheme=args.scheme, threshold=args.threshold)
    for index, result in enumerate(results):
        print("restore %d guest %d edge %d" % (index, result["guest"], result["edge"]))
        if result["refused"]:
            print("refused OVERFLOW")
            continue
        check_stream(result["beats"], result["history"])
        print(format_state(*result["expected"]))
        if args.beats:
            for value, last in result["beats"]:
                print("  beat %032x%s" % (value, " last" if last else ""))
    return 0


def command_check(args):
    events = read_trace(args.trace)
    streams = read_beats(args.beats)
    engine, results = run_trace(events, scheme=args.scheme, threshold=args.threshold)
    served = [result for result in results if not result["refused"]]
    if len(streams) != len(served):
        raise ModelError("%d streams in %s, %d restores expected" % (len(streams), args.beats, len(served)))
    for index, (stream, result) in enumerate(zip(streams, served)):
        check_stream(stream, result["history"])
        print("restore %d guest %d: %d beats match the log" % (index, result["guest"], len(stream)))
    print("%d passed, 0 failed" % len(served))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Replay engine reference and performance model.")
    commands = parser.add_subparsers(dest="command", required=True)

    perf = commands.add_parser("perf", help="print the restore and capture throughput figures")
    perf.add_argument("--thresholds", default="32,64,96,128,160,192,224,256",
                      help="THRESHOLD.fill values to sweep (comma separated)")
    perf.set_defaults(handler=command_perf)

    lossless = commands.add_parser("lossless", help="highest rate of one guest that loses no write")
    lossless.add_argument("--cycles", type=int, default=8192)
    lossless.add_argument("--threshold", type=int, default=THRESHOLD_RESET)
    lossless.add_argument("--step", type=int, default=50, help="coarse step of the rate search")
    lossless.set_defaults(handler=command_lossless)

    test = commands.add_parser("selftest", help="check the model against hand-worked cases")
    test.add_argument("--wrong", action="store_true", help="use one wrong expectation; the test must fail")
    test.set_defaults(handler=command_selftest)

    expect = commands.add_parser("expect", help="expected restored state and ordered writes of a trace")
    expect.add_argument("trace")
    expect.add_argument("--beats", action="store_true", help="also print the model's own beats")
    expect.add_argument("--scheme", default="capture", choices=SCHEMES)
    expect.add_argument("--threshold", type=int, default=THRESHOLD_RESET)
    expect.set_defaults(handler=command_expect)

    check = commands.add_parser("check", help="check replay streams against a trace")
    check.add_argument("trace")
    check.add_argument("beats", help="accepted beats, one a line: edge, 128-bit hex, optional 'last'")
    check.add_argument("--scheme", default="capture", choices=SCHEMES)
    check.add_argument("--threshold", type=int, default=THRESHOLD_RESET)
    check.set_defaults(handler=command_check)

    args = parser.parse_args()
    try:
        return args.handler(args)
    except ModelError as error:
        print("ERROR " + str(error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
