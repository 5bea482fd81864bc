"""Reference model of Cartagena-RSM at segment level.

Every segment is handled whole, a replay returns as soon as it is requested
and before the next live segment, and the frame path sees each connection's
bytes without other connections between them. Where the block's order of
events depends on timing, such as a live segment that arrives while its
connection is replayed and which the block parks behind the replay, the
block may differ from the model."""

import argparse
import copy
import random
import struct
import sys
import zlib
from dataclasses import dataclass, field

from rsm_packets import FCIP_HEADER_BYTES, FCIP_PORT, PacketOptions, build_packet, new_stream

MODULUS = 1 << 32
DISTANT = 1 << 23
RECORDS = 4
HANDLES = 256
WALK_QUEUE = 4
HUNT_HOLD = 2204
RESIDUE = 0x2144DF1C

USER_CRC = 1
USER_HEADER = 2
USER_ABORT = 4
USER_REPLAYED = 8

# counter numbers of the register map
SEGMENT, DROPPED, ERROR = 0, 1, 2
IN_ORDER, DUPLICATE, OVERLAP, PARKED, LOSS, PROTOCOL, NEW_ENTRY, REQUEST = range(6, 14)
GOOD, CRC_ERROR, HEADER_FAILED, ABORTED, RELOCK = range(14, 19)


def diff(a, b):
    """a - b as a signed sequence distance."""
    d = (a - b) % MODULUS
    return d - MODULUS if d >= MODULUS // 2 else d


# ingress

@dataclass
class Segment:
    port: int
    index: int
    signature: int
    sequence: int
    payload: bytes
    present: int
    error: bool = False
    replay: bool = False
    handle: int = 0

    @property
    def connection(self):
        return (self.port << 8) | self.index

    @property
    def end(self):
        return (self.sequence + len(self.payload)) % MODULUS


def parse_packet(port, packet, mac_error, fcip_port=FCIP_PORT):
    """('segment', Segment), ('dropped', None) or ('error', None), by the
    packet checks of the ingress in their order."""
    e = 18 if packet[12:14] == b"\x81\x00" else 14
    if len(packet) <= 32 and len(packet) < e + 10:
        return "error", None
    ethertype = struct.unpack(">H", packet[e - 2:e])[0]
    version, ihl = packet[e] >> 4, packet[e] & 15
    total_length = struct.unpack(">H", packet[e + 2:e + 4])[0]
    flags_fragment = struct.unpack(">H", packet[e + 6:e + 8])[0]
    if (ethertype != 0x0800 or version != 4 or ihl < 5 or flags_fragment & 0x2000
            or flags_fragment & 0x1FFF or packet[e + 9] != 6):
        return "dropped", None
    t = e + 4 * ihl
    if len(packet) < t + 13:
        return "error", None
    source_port, destination_port, sequence = struct.unpack(">HHI", packet[t:t + 8])
    offset = packet[t + 12] >> 4
    length = total_length - 4 * ihl - 4 * offset
    if offset < 5 or fcip_port not in (source_port, destination_port) or not 1 <= length <= 16383:
        return "dropped", None
    p = t + 4 * offset
    present = max(0, min(length, len(packet) - p))
    h = zlib.crc32(packet[e + 12:e + 20] + packet[t:t + 4])
    payload = packet[p:p + present] + bytes(length - present)
    return "segment", Segment(port, h & 0xFF, h >> 8, sequence, payload, present,
                              error=mac_error or present < length)


# connection engine

@dataclass
class Record:
    hole_end: int
    run_end: int
    handles: list = field(default_factory=list)
    walked: bool = False
    reserved: int = -1


@dataclass
class Entry:
    signature: int
    expected: int
    records: list = field(default_factory=list)
    resync: bool = False
    fresh: bool = False


@dataclass
class Decision:
    action: str
    keep_from: int = 0
    keep_to: int = 0
    handle: int = -1
    fresh: bool = False
    resync: bool = False
    retired: bool = False
    taken: list = field(default_factory=list)


class Engine:
    """Classification, hole records, handles and replay requests."""

    def __init__(self, counters):
        self.entries = {}
        self.free = [set(range(HANDLES)) for _ in range(2)]
        self.requests = []
        self.counters = counters
        self.stale = set()

    def _take(self, port, count):
        if len(self.free[port]) < count:
            return None
        taken = sorted(self.free[port])[:count]
        for handle in taken:
            self.free[port].discard(handle)
        return taken

    def _walk(self, connection, record):
        for handle in record.handles:
            self.requests.append((connection >> 8 << 8) | handle)
            self.counters[REQUEST] += 1
        record.handles = []
        record.walked = True

    def _advance(self, entry, connection, new_expected):
        """Moves E and closes or retires records; returns whether a record retired."""
        entry.expected = new_expected
        retired = False
        while entry.records and diff(entry.expected, entry.records[0].hole_end) >= 0:
            record = entry.records[0]
            if not record.walked:
                self._walk(connection, record)
            if diff(entry.expected, record.run_end) >= 0:
                entry.records.pop(0)
                self.free[connection >> 8].add(record.reserved)
                retired = True
            else:
                break
        return retired

    def _loss(self, entry, connection):
        self.counters[LOSS] += 1
        if not entry.records:
            return False
        record = entry.records[0]
        if diff(record.hole_end, entry.expected) > 0:
            entry.resync = True
            self._advance(entry, connection, record.hole_end)
        return True

    def classify(self, segment):
        connection = segment.connection
        s, e = segment.sequence, segment.end
        entry = self.entries.get(connection)
        if segment.replay:
            if entry is None or segment.handle in self.stale:
                self.stale.discard(segment.handle)
                self.counters[DUPLICATE] += 1
                return Decision("drop")
        elif entry is None or entry.signature != segment.signature:
            if entry is not None:
                for record in entry.records:
                    for handle in record.handles:
                        self.requests.append((connection >> 8 << 8) | handle)
                        self.stale.add((connection >> 8 << 8) | handle)
                        self.counters[REQUEST] += 1
                    self.free[connection >> 8].add(record.reserved)
            entry = Entry(segment.signature, e)
            self.entries[connection] = entry
            self.counters[NEW_ENTRY] += 1
            self.counters[IN_ORDER] += 1
            return Decision("forward", s, e, fresh=True)

        expected = entry.expected
        if diff(e, expected) <= 0:
            self.counters[DUPLICATE] += 1
            return Decision("drop")
        if diff(s, expected) <= 0:
            self.counters[IN_ORDER if s == expected else OVERLAP] += 1
            return self._forward(entry, connection, expected, e)
        if segment.replay:
            self.counters[PROTOCOL] += 1
            self.counters[LOSS] += 1
            entry.resync = True
            return self._forward(entry, connection, s, e)
        return self._place(entry, segment)

    def _forward(self, entry, connection, keep_from, keep_to):
        decision = Decision("forward", keep_from, keep_to, fresh=entry.fresh, resync=entry.resync)
        entry.fresh = False
        entry.resync = False
        decision.retired = self._advance(entry, connection, keep_to)
        return decision

    def _place(self, entry, segment):
        connection = segment.connection
        port = connection >> 8
        s, e = segment.sequence, segment.end
        if diff(e, entry.expected) >= DISTANT:
            return self._distant(entry, segment)
        previous = entry.expected
        for index in range(len(entry.records) + 1):
            last = index == len(entry.records)
            hole_end = None if last else entry.records[index].hole_end
            run_end = None if last else entry.records[index].run_end
            if diff(s, previous) < 0:
                start = previous
            else:
                start = s
            if last or diff(start, hole_end) < 0:
                reached = index
                while reached + 1 < len(entry.records) and diff(e, entry.records[reached + 1].hole_end) >= 0:
                    reached += 1
                if reached > index:
                    hole_end = entry.records[reached].hole_end
                    run_end = entry.records[reached].run_end
                finish = e if last or diff(e, hole_end) <= 0 else hole_end
                following = entry.records[reached + 1] if reached + 1 < len(entry.records) else None
                beyond = (not last and diff(e, run_end) > 0
                          and (following is None or diff(e, following.hole_end) < 0))
                return self._kind(entry, segment, index, start, finish, e if beyond else None, reached)
            if diff(s, run_end) < 0 and diff(e, run_end) <= 0:
                self.counters[DUPLICATE] += 1
                return Decision("drop")
            previous = run_end
        raise AssertionError("no hole found")

    def _cover(self, entry, connection, index, reached):
        """Records index to reached - 1, whose runs an early segment covers
        whole, leave the list, and their runs are requested and dropped."""
        port = connection >> 8
        for record in entry.records[index:reached]:
            for handle in record.handles:
                self.requests.append((port << 8) | handle)
                self.stale.add((port << 8) | handle)
                self.counters[REQUEST] += 1
            self.free[port].add(record.reserved)
        del entry.records[index:reached]

    def _distant(self, entry, segment):
        connection = segment.connection
        self.counters[LOSS] += 1
        if entry.records:
            record = entry.records[0]
            if diff(record.hole_end, entry.expected) > 0:
                entry.resync = True
                self._advance(entry, connection, record.hole_end)
            return Decision("drop")
        entry.resync = True
        return self._forward(entry, connection, segment.sequence, segment.end)

    def _kind(self, entry, segment, index, start, finish, beyond=None, reached=None):
        """Parks [start, finish), or [start, beyond) when the segment covers the
        run after its hole and ends before the next hole ends; that run is then
        extended to beyond. A segment that reaches the holes of later records
        up to reached covers the runs in between, which leave the list
        (_cover), and links to the run of record reached. The runs of a
        segment in error are not requested, since its repair puts them back."""
        connection = segment.connection
        port = connection >> 8
        if reached is None:
            reached = index
        before = entry.records[index - 1] if index > 0 else None
        after = entry.records[reached] if reached < len(entry.records) else None
        appends = before is not None and before.run_end == start
        prepends = after is not None and after.hole_end == finish
        if appends and prepends:
            kind, needed = "join", 0
        elif appends:
            kind, needed = "append", 1
        elif prepends:
            kind, needed = "prepend", 1
        else:
            kind, needed = "new", 2
        if kind == "new" and len(entry.records) >= RECORDS or len(self.free[port]) < needed:
            return self._loss_of_placement(entry, segment)
        taken = self._take(port, needed)
        if reached > index and segment.error:
            del entry.records[index:reached]
        elif reached > index:
            self._cover(entry, connection, index, reached)
        if beyond is not None:
            after.run_end = beyond
        if kind == "join":
            handle = before.reserved
            before.handles.append(handle)
            before.handles += after.handles
            before.run_end = after.run_end
            before.reserved = after.reserved
            entry.records.remove(after)
        elif kind == "append":
            handle = before.reserved
            before.handles.append(handle)
            before.run_end = finish
            before.reserved = taken[0]
        elif kind == "prepend":
            handle = taken[0]
            after.handles.insert(0, handle)
            after.hole_end = start
        else:
            handle = taken[0]
            record = Record(start, finish, [handle])
            record.reserved = taken[1]
            entry.records.insert(index, record)
        record0 = entry.records[0]
        if record0.walked and record0.handles:
            self._walk(connection, record0)
        self.counters[PARKED] += 1
        return Decision("park", start, finish if beyond is None else beyond, handle=(port << 8) | handle,
                        taken=taken)

    def _loss_of_placement(self, entry, segment):
        connection = segment.connection
        self.counters[LOSS] += 1
        if not entry.records:
            entry.resync = True
            return self._forward(entry, connection, segment.sequence, segment.end)
        record = entry.records[0]
        if diff(record.hole_end, entry.expected) > 0:
            entry.resync = True
            self._advance(entry, connection, record.hole_end)
        return Decision("drop")

    def repair_park(self, segment, decision, saved):
        """A park in error leaves the records as they were before it, with
        the runs that it covered, and frees the handles that it took."""
        records, requests, count = saved
        self.entries[segment.connection].records = records
        del self.requests[requests:]
        self.counters[REQUEST] = count
        for handle in decision.taken:
            self.free[segment.port].add(handle)

    def repair_forward(self, segment, decision, state, frame_start, frame_end, path, before, saved):
        """Commit point of a forward that ended in error: the frame open at its
        last received byte is sent again whole when it began in the segment,
        continued from the segment's start when its SOF word did not come
        before the segment, and skipped otherwise. The segment's own closing
        of a hole is taken back, and the commit point closes holes again. A
        segment that retired a record keeps its effect, and the frame it cut
        is lost."""
        connection = segment.connection
        entry = self.entries[connection]
        if decision.retired:
            if frame_end is not None:
                path.skip_to(frame_end)
            return
        records, requests, count = saved
        entry.records = records
        del self.requests[requests:]
        self.counters[REQUEST] = count
        target = decision.keep_to
        if state != LOCKED:
            path.hunt()
        elif frame_start is None:
            pass
        elif diff(frame_start, decision.keep_from) >= 0:
            target = frame_start
            path.restart_locked(target)
        elif diff(frame_start + FCIP_HEADER_BYTES, decision.keep_from) >= 0:
            target = decision.keep_from
            path.restore(before)
        else:
            target = frame_end
            path.restart_locked(target)
        self._advance(entry, connection, target)


# frame path

HUNT, VERIFY, LOCKED = "hunt", "verify", "locked"


def word_ok(b, kind):
    if kind == "protocol":
        return b == bytes([1, 1, 0xFE, 0xFE])
    if b[2] != b[0] ^ 0xFF or b[3] != b[1] ^ 0xFF:
        return False
    if kind == "length":
        return 16 <= ((b[0] & 3) << 8 | b[1]) <= 544
    return True


def header_ok(h):
    return (word_ok(h[0:4], "protocol") and word_ok(h[4:8], "protocol")
            and word_ok(h[8:12], "complement") and word_ok(h[12:16], "length"))


class FramePath:
    """Framing of one connection, byte by byte over its delivered stream."""

    def __init__(self, counters):
        self.counters = counters
        self.state = HUNT
        self.phase = 0
        self.count = 0
        self.bytes = bytearray()
        self.position = None
        self.frame_start = None
        self.frame_end = None
        self.sent = 0
        self.replayed = False
        self.frames = []
        self.skip = None

    def restart_locked(self, position):
        self.state = LOCKED
        self.bytes = bytearray()
        self.position = position
        self.frame_start = None
        self.skip = None

    def restore(self, before):
        """The framing state of an earlier copy, keeping the frames sent since."""
        for name in ("state", "phase", "count", "bytes", "position", "frame_start", "frame_end", "sent",
                     "replayed", "skip"):
            setattr(self, name, copy.deepcopy(getattr(before, name)))

    def skip_to(self, position):
        """The rest of a cut frame is discarded up to its end."""
        self.skip = position
        self.frame_start = None
        self.bytes = bytearray()

    def hunt(self):
        self.state = HUNT
        self.count = 0
        self.bytes = bytearray()
        self.frame_start = None

    def load_fresh(self):
        self.state = HUNT
        self.phase = 0
        self.count = 0
        self.bytes = bytearray()
        self.position = None
        self.frame_start = None

    def cut(self):
        """A resync or an error: the open frame ends with abort."""
        if self.frame_start is not None and self.sent > 0:
            self.frames.append((b"", USER_ABORT | USER_CRC))
            self.counters[ABORTED] += 1
        self.frame_start = None
        self.sent = 0

    def resync(self):
        self.cut()
        self.state = HUNT
        self.count = 0
        self.bytes = bytearray()

    def push(self, sequence, data, replayed):
        if self.position is None or self.position != sequence:
            self.bytes = bytearray()
            if self.state == LOCKED and self.frame_start is None:
                self.frame_start = None
        self.position = (sequence + len(data)) % MODULUS
        for i, value in enumerate(data):
            self._byte((sequence + i) % MODULUS, value, replayed)

    def _byte(self, at, value, replayed):
        if self.skip is not None:
            if at != self.skip:
                return
            self.skip = None
        self.bytes.append(value)
        if self.state == HUNT:
            self.count += 1
            if self.count > HUNT_HOLD:
                self.phase = (self.phase + 1) % 4
                self.count = 0
            if len(self.bytes) >= 16 and (at - 15) % 4 == self.phase and header_ok(self.bytes[-16:]):
                words = struct.unpack(">H", bytes(self.bytes[-4:-2]))[0] & 0x3FF
                self.state = VERIFY
                self.frame_start = (at - 15) % MODULUS
                self.frame_end = (self.frame_start + 4 * words) % MODULUS
                self.bytes = bytearray(self.bytes[-16:])
            return
        if self.frame_start is None:
            self.frame_start = at
            self.bytes = bytearray([value])
            self.sent = 0
            self.replayed = False
            return
        if len(self.bytes) == 16:
            if not header_ok(self.bytes):
                self.counters[HEADER_FAILED] += 1
                self.state = HUNT
                self.count = 0
                self.frame_start = None
                return
            words = struct.unpack(">H", bytes(self.bytes[12:14]))[0] & 0x3FF
            self.frame_end = (self.frame_start + 4 * words) % MODULUS
        if len(self.bytes) > FCIP_HEADER_BYTES:
            self.sent += 1
            self.replayed |= replayed
        if self.frame_end is not None and at == (self.frame_end - 1) % MODULUS and len(self.bytes) >= 16:
            self._end()

    def _end(self):
        frame = bytes(self.bytes[FCIP_HEADER_BYTES:])
        user = 0
        if zlib.crc32(frame[4:-4]) != RESIDUE:
            user |= USER_CRC
        for word in (frame[0:4], frame[-4:]):
            if not (word[0] == word[1] and word[2] == word[3] and word[0] ^ word[2] == 0xFF):
                user |= USER_HEADER
        if self.state == VERIFY:
            if user & USER_CRC:
                self.state = HUNT
                self.count = 0
            else:
                self.state = LOCKED
                self.counters[RELOCK] += 1
        else:
            if self.replayed:
                user |= USER_REPLAYED
            self.frames.append((frame, user))
            if user & USER_CRC:
                self.counters[CRC_ERROR] += 1
            elif not user & USER_HEADER:
                self.counters[GOOD] += 1
        self.frame_start = None
        self.frame_end = None
        self.sent = 0
        self.bytes = bytearray()


# the block

class Block:
    def __init__(self, fcip_port=FCIP_PORT):
        self.fcip_port = fcip_port
        self.counters = [0] * 19
        self.engine = Engine(self.counters)
        self.paths = {}
        self.held = {}
        self.parks = []

    def path(self, connection):
        if connection not in self.paths:
            self.paths[connection] = FramePath(self.counters)
        return self.paths[connection]

    def receive(self, port, packet, mac_error=False):
        kind, segment = parse_packet(port, packet, mac_error, self.fcip_port)
        if kind == "dropped":
            self.counters[3 * port + DROPPED] += 1
            return
        if kind == "error":
            self.counters[3 * port + ERROR] += 1
            return
        self.counters[3 * port + SEGMENT] += 1
        if segment.error:
            self.counters[3 * port + ERROR] += 1
        self._segment(segment)
        self._replays()

    def _segment(self, segment):
        connection = segment.connection
        saved = None
        if segment.error and connection in self.engine.entries:
            saved = (copy.deepcopy(self.engine.entries[connection].records), len(self.engine.requests),
                     self.counters[REQUEST])
        decision = self.engine.classify(segment)
        if decision.action == "forward":
            path = self.path(connection)
            before = copy.deepcopy(path) if segment.error else None
            if decision.fresh:
                if decision.keep_from == segment.sequence and not path.state == LOCKED:
                    path.load_fresh()
            if decision.resync:
                path.resync()
            begin = diff(decision.keep_from, segment.sequence)
            finish = min(diff(decision.keep_to, segment.sequence), segment.present)
            path.push(decision.keep_from, segment.payload[begin:finish], segment.replay)
            if segment.error:
                state, frame_start, frame_end = path.state, path.frame_start, path.frame_end
                path.cut()
                self.engine.repair_forward(segment, decision, state, frame_start, frame_end, path, before, saved)
        elif decision.action == "park":
            begin = diff(decision.keep_from, segment.sequence)
            finish = diff(decision.keep_to, segment.sequence)
            self.parks.append((decision.handle, decision.keep_from, finish - begin, segment.error))
            if segment.error:
                self.engine.repair_park(segment, decision, saved)
            else:
                self.held[decision.handle] = Segment(segment.port, segment.index, 0, decision.keep_from,
                                                     segment.payload[begin:finish], finish - begin,
                                                     replay=True, handle=decision.handle)

    def _replays(self):
        while self.engine.requests:
            handle = self.engine.requests.pop(0)
            segment = self.held.pop(handle, None)
            if segment is None:
                continue
            self._segment(segment)
            self.engine.free[handle >> 8].add(handle & 0xFF)

    def egress(self, connection):
        return self.path(connection).frames


# cases of the protocol model check

def run_case(lines, seed=1):
    """Runs a case file in the format of tests/cases: each stream is two
    frames of prefix (the first is the hunt's candidate) and then the case's
    bytes, after which every byte is sent once more in order."""
    rng = random.Random(seed)
    block = Block()
    streams, bases, used = {}, {}, set()
    events = []
    for line in lines:
        text = line.split("//")[0].split()
        if len(text) == 7:
            events.append([int(x, 16) for x in text])
    for delay, kind, port, connection, offset, length, flags in events:
        if kind == 1 and connection not in streams:
            stream = new_stream(port, rng, used)
            stream.initial_sequence &= ~3
            while len(stream.data) < 4096:
                stream.add_frame(4 * rng.randrange(0, 31), rng=rng)
            streams[connection] = stream
            bases[connection] = stream.frames[2].start
            block.receive(port, build_packet(stream, 0, bases[connection]))
    for delay, kind, port, connection, offset, length, flags in events:
        if kind == 1:
            stream = streams[connection]
            block.receive(port, build_packet(stream, bases[connection] + offset, length), bool(flags & 1))
    for connection, stream in streams.items():
        for offset in range(bases[connection], len(stream.data), 256):
            block.receive(stream.port, build_packet(stream, offset, min(256, len(stream.data) - offset)))
    return block, streams


def delivered(block, stream):
    """Indices of the stream's frames that left as good frames, in order."""
    frames = {stream.egress_frame(i): i for i in range(len(stream.frames))}
    return [frames.get(frame, -1) for frame, user in block.egress(stream.connection) if not user & 7]


def self_test():
    rng = random.Random(7)
    used = set()

    # in order, one frame lost to the hunt of a new entry
    block = Block()
    stream = new_stream(0, rng, used)
    stream.initial_sequence &= ~3
    for _ in range(12):
        stream.add_frame(4 * rng.randrange(10, 300), rng=rng)
    for offset in range(0, len(stream.data), 1000):
        block.receive(0, build_packet(stream, offset, min(1000, len(stream.data) - offset)))
    assert delivered(block, stream) == list(range(1, 12)), delivered(block, stream)

    # reordered segments, duplicates and an error on an in-order segment
    block = Block()
    stream = new_stream(1, rng, used)
    stream.initial_sequence &= ~3
    for _ in range(20):
        stream.add_frame(4 * rng.randrange(10, 300), rng=rng)
    pieces = [(o, min(700, len(stream.data) - o)) for o in range(0, len(stream.data), 700)]
    order = [0, 2, 3, 1, 1, 5, 4] + list(range(6, len(pieces)))
    for number in order:
        block.receive(1, build_packet(stream, *pieces[number]))
    assert delivered(block, stream) == list(range(1, 20)), delivered(block, stream)
    assert block.counters[PARKED] == 3 and block.counters[DUPLICATE] >= 1

    # a fifth record is a loss: the oldest hole is skipped and the connection hunts
    block = Block()
    stream = new_stream(0, rng, used)
    stream.initial_sequence &= ~3
    for _ in range(40):
        stream.add_frame(4 * rng.randrange(10, 300), rng=rng)
    size = 256
    block.receive(0, build_packet(stream, 0, 3000))
    hole = 3000
    for i in (1, 3, 5, 7, 9):
        block.receive(0, build_packet(stream, hole + i * size, size))
    assert block.counters[LOSS] == 1
    for offset in range(hole + size, len(stream.data), size):
        block.receive(0, build_packet(stream, offset, min(size, len(stream.data) - offset)))
    got = delivered(block, stream)
    assert got == sorted(got) and len(set(got)) == len(got) and got[-1] == 39, got

    # a MAC error and a truncation on in-order segments: the frame open at the cut is sent again whole
    block = Block()
    stream = new_stream(0, rng, used)
    stream.initial_sequence &= ~3
    for _ in range(30):
        stream.add_frame(4 * rng.randrange(4, 60), rng=rng)
    pieces = [(o, min(1000, len(stream.data) - o)) for o in range(0, len(stream.data), 1000)]
    block.receive(0, build_packet(stream, *pieces[0]))
    block.receive(0, build_packet(stream, *pieces[1]), mac_error=True)
    block.receive(0, build_packet(stream, *pieces[1], PacketOptions(truncate_bytes=100)))
    for piece in pieces[1:]:
        block.receive(0, build_packet(stream, *piece))
    got = delivered(block, stream)
    assert got == list(range(1, 30)), got
    assert block.counters[HEADER_FAILED] == 0 and block.counters[ERROR] == 2

    # a segment covers a parked run and carries new bytes beyond it
    block = Block()
    stream = new_stream(1, rng, used)
    stream.initial_sequence &= ~3
    while len(stream.data) < 9000:
        stream.add_frame(4 * rng.randrange(10, 75), rng=rng)
    for offset, length in ((0, 1000), (1500, 500), (2500, 500), (2000, 1500), (1000, 500)):
        block.receive(1, build_packet(stream, offset, length))
    for offset in range(3500, len(stream.data), 500):
        block.receive(1, build_packet(stream, offset, min(500, len(stream.data) - offset)))
    assert delivered(block, stream) == list(range(1, len(stream.frames))), delivered(block, stream)
    assert block.counters[LOSS] == 0

    # a segment covers a run, the whole next hole and part of the run behind it, and a forward passes two
    # open runs
    for pieces in (((1500, 500), (2500, 500), (3500, 500), (1250, 1500), (1000, 250)),
                   ((1500, 500), (2500, 500), (1000, 2500))):
        block = Block()
        stream = new_stream(0, rng, used)
        stream.initial_sequence &= ~3
        while len(stream.data) < 9000:
            stream.add_frame(4 * rng.randrange(10, 75), rng=rng)
        for offset, length in ((0, 1000),) + pieces:
            block.receive(0, build_packet(stream, offset, length))
        for offset in range(3000, len(stream.data), 500):
            block.receive(0, build_packet(stream, offset, min(500, len(stream.data) - offset)))
        assert delivered(block, stream) == list(range(1, len(stream.frames))), delivered(block, stream)
        assert block.counters[LOSS] == 0 and not block.held

    # a park over two runs ends in error: the runs stay, and the holes filled later deliver every frame
    block = Block()
    stream = new_stream(0, rng, used)
    stream.initial_sequence &= ~3
    while len(stream.data) < 9000:
        stream.add_frame(4 * rng.randrange(10, 75), rng=rng)
    for offset, length in ((0, 1000), (1500, 500), (2500, 500)):
        block.receive(0, build_packet(stream, offset, length))
    block.receive(0, build_packet(stream, 1200, 1700), mac_error=True)
    assert block.counters[REQUEST] == 0
    for offset, length in ((1000, 500), (2000, 500)):
        block.receive(0, build_packet(stream, offset, length))
    for offset in range(3000, len(stream.data), 500):
        block.receive(0, build_packet(stream, offset, min(500, len(stream.data) - offset)))
    assert delivered(block, stream) == list(range(1, len(stream.frames))), delivered(block, stream)
    assert block.counters[LOSS] == 0 and not block.held

    # an error 2 bytes into a frame whose SOF word it carries: the retransmission continues the frame
    for cut in range(4, 14):
        block = Block()
        stream = new_stream(0, rng, used)
        stream.initial_sequence &= ~3
        for _ in range(12):
            stream.add_frame(4 * rng.randrange(10, 75), rng=rng)
        start = stream.frames[5].start
        block.receive(0, build_packet(stream, 0, start + 2))
        block.receive(0, build_packet(stream, start + 2, cut - 2), mac_error=True)
        block.receive(0, build_packet(stream, start + 2, cut - 2))
        block.receive(0, build_packet(stream, start + cut, len(stream.data) - start - cut))
        assert delivered(block, stream) == list(range(1, 12)), (cut, delivered(block, stream))
        assert block.counters[HEADER_FAILED] == 0

    # the segment that closes a hole ends in error: nothing is replayed until its retransmission
    block = Block()
    stream = new_stream(1, rng, used)
    stream.initial_sequence &= ~3
    while len(stream.data) < 12000:
        stream.add_frame(4 * rng.randrange(10, 300), rng=rng)
    block.receive(1, build_packet(stream, 0, 2000))
    for offset in range(6000, 8000, 400):
        block.receive(1, build_packet(stream, offset, 400))
    block.receive(1, build_packet(stream, 2000, 4000), mac_error=True)
    assert block.counters[REQUEST] == 0
    block.receive(1, build_packet(stream, 2000, 4000))
    assert block.counters[REQUEST] == 5
    block.receive(1, build_packet(stream, 8000, len(stream.data) - 8000))
    assert delivered(block, stream) == list(range(1, len(stream.frames))), delivered(block, stream)
    return "self test passed"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", nargs="*", help="case files in the format of tests/cases")
    arguments = parser.parse_args()
    if not arguments.case:
        print(self_test())
        return 0
    for name in arguments.case:
        with open(name) as handle:
            block, streams = run_case(handle.readlines())
        print(name)
        print("  counters " + " ".join(str(value) for value in block.counters))
        for connection, stream in streams.items():
            got = delivered(block, stream)
            print("  connection %d: %d frames of %d left, lost %s" % (
                connection, len(got), len(stream.frames),
                sorted(set(range(1, len(stream.frames))) - set(got))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
