"""Reference model of the Moonstone-TL link format and credit rules."""

from dataclasses import dataclass, field

GRANT_HOPID = 0x7FF
GRANT_LENGTH = 8
POOL_CREDITS = 128
MAX_LENGTH = 256
REFRESH_WINDOW = 4096
REFRESH_PERIOD = 256
DWORDS_PER_SLOT = 4


class FramingError(Exception):
    pass


# crc-8, x^8 + x^2 + x + 1, msb first, no reflection or inversion

def crc8_bits(value, width, crc=0):
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def hec(fields):
    """HEC of header bits 31:8, given as a 24-bit value."""
    return crc8_bits(fields & 0xFFFFFF, 24)


def make_header(pdf, hopid, length):
    fields = ((pdf & 0xF) << 20) | ((hopid & 0x7FF) << 9) | (length & 0x1FF)
    return (fields << 8) | hec(fields)


@dataclass(frozen=True)
class Header:
    pdf: int
    hopid: int
    length: int
    hec_ok: bool

    @property
    def legal(self):
        return self.hec_ok and self.length <= MAX_LENGTH


def parse_header(word):
    fields = word >> 8
    return Header(pdf=(word >> 28) & 0xF,
                  hopid=(word >> 17) & 0x7FF,
                  length=(word >> 8) & 0x1FF,
                  hec_ok=hec(fields) == (word & 0xFF))


def payload_dwords(length):
    return (length + 3) // 4


def cost(length):
    return max(1, -(-length // 128))


# packets

@dataclass
class Packet:
    hopid: int
    length: int
    pdf: int = 0
    payload: bytes = b""

    def __post_init__(self):
        if not 0 <= self.length <= MAX_LENGTH:
            raise ValueError(f"length {self.length} out of range")
        if len(self.payload) != self.length:
            raise ValueError("payload does not match length")

    def dwords(self):
        padded = self.payload + bytes(-len(self.payload) % 4)
        body = [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]
        return [make_header(self.pdf, self.hopid, self.length)] + body

    @property
    def cost(self):
        return cost(self.length)


def payload_from_dwords(words, length):
    data = b"".join(w.to_bytes(4, "little") for w in words)
    return data[:length]


# grant packets

def grant_check(payload7):
    crc = 0
    for byte in payload7:
        crc = crc8_bits(byte, 8, crc)
    return crc


def make_grant(group, counts):
    """Three dwords of the grant packet for one group of four paths."""
    if len(counts) != 4:
        raise ValueError("a grant carries four counts")
    dword0 = 0
    for i, count in enumerate(counts):
        dword0 |= (count & 0xFF) << (8 * i)
    low = group & 0xFF
    payload7 = dword0.to_bytes(4, "little") + low.to_bytes(3, "little")
    dword1 = low | (grant_check(payload7) << 24)
    return [make_header(0, GRANT_HOPID, GRANT_LENGTH), dword0, dword1]


@dataclass(frozen=True)
class Grant:
    group: int
    counts: tuple
    ok: bool


def parse_grant(dword0, dword1):
    payload7 = dword0.to_bytes(4, "little") + (dword1 & 0xFFFFFF).to_bytes(3, "little")
    ok = grant_check(payload7) == (dword1 >> 24) & 0xFF
    counts = tuple((dword0 >> (8 * i)) & 0xFF for i in range(4))
    return Grant(group=dword1 & 0xFF, counts=counts, ok=ok)


# slot stream

@dataclass
class Slot:
    data: list
    fill: int = 0
    head: int = 0

    def dword(self, i):
        return self.data[i], bool(self.fill >> i & 1), bool(self.head >> i & 1)


def _fill_dword():
    return (0, True, False)


def pack(items, max_data_starts=None, max_grant_starts=1):
    """Reference packer: lay packets and grant packets into slots with no gaps.

    items are Packet objects or grant dword lists from make_grant. The block
    starts any number of data packets in a slot and one grant packet. A
    packet that would exceed a start limit of the current slot waits for the
    next one, and the rest of the slot is fill.
    """
    stream = []
    data_starts = grant_starts = 0
    for item in items:
        words = item if isinstance(item, list) else item.dwords()
        is_grant = isinstance(item, list)
        if len(stream) % DWORDS_PER_SLOT == 0:
            data_starts = grant_starts = 0
        over = (grant_starts >= max_grant_starts) if is_grant else (
            max_data_starts is not None and data_starts >= max_data_starts)
        if over:
            while len(stream) % DWORDS_PER_SLOT:
                stream.append(_fill_dword())
            data_starts = grant_starts = 0
        if is_grant:
            grant_starts += 1
        else:
            data_starts += 1
        stream.append((words[0], False, True))
        for word in words[1:]:
            stream.append((word, False, False))
            if len(stream) % DWORDS_PER_SLOT == 0:
                data_starts = grant_starts = 0
    while len(stream) % DWORDS_PER_SLOT:
        stream.append(_fill_dword())
    return slots_from_dwords(stream)


def slots_from_dwords(stream):
    slots = []
    for base in range(0, len(stream), DWORDS_PER_SLOT):
        group = stream[base:base + DWORDS_PER_SLOT]
        slot = Slot(data=[d for d, _, _ in group])
        for i, (_, is_fill, is_head) in enumerate(group):
            slot.fill |= int(is_fill) << i
            slot.head |= int(is_head) << i
        slots.append(slot)
    return slots


@dataclass
class UnpackResult:
    packets: list = field(default_factory=list)
    grants: list = field(default_factory=list)
    hec_errors: int = 0
    grant_errors: int = 0
    skipped_dwords: int = 0


def unpack(slots, strict=True):
    """Reference unpacker.

    With strict set, a framing fault that a conforming sender never makes
    raises FramingError. Otherwise the unpacker skips to the next header, as
    the block does after a HEC error.
    """
    result = UnpackResult()
    header = None
    words = []
    hunting = False
    for slot in slots:
        for i in range(DWORDS_PER_SLOT):
            data, is_fill, is_head = slot.dword(i)
            if is_fill and is_head:
                raise FramingError("dword with both marks")
            if is_fill and data != 0:
                raise FramingError("fill dword with nonzero data")
            if header is not None and (is_fill or is_head):
                if strict:
                    raise FramingError("packet cut short by fill or header")
                header = None
            if is_head:
                parsed = parse_header(data)
                hunting = False
                if not parsed.legal:
                    result.hec_errors += 1
                    hunting = True
                    continue
                if parsed.length == 0:
                    _deliver(result, parsed, [])
                else:
                    header, words = parsed, []
                continue
            if is_fill:
                continue
            if header is None:
                if hunting or not strict:
                    result.skipped_dwords += 1
                    continue
                raise FramingError("payload dword outside a packet")
            words.append(data)
            if len(words) == payload_dwords(header.length):
                _deliver(result, header, words)
                header = None
    if header is not None and strict:
        raise FramingError("stream ends inside a packet")
    return result


def _deliver(result, header, words):
    if header.hopid == GRANT_HOPID:
        if header.pdf != 0 or header.length != GRANT_LENGTH:
            raise FramingError("grant packet with wrong PDF or length")
        grant = parse_grant(words[0], words[1])
        if grant.ok:
            result.grants.append(grant)
        else:
            result.grant_errors += 1
        return
    if header.length % 4:
        pad = words[-1] >> (8 * (header.length % 4))
        if pad:
            raise FramingError("nonzero pad bytes")
    result.packets.append(Packet(hopid=header.hopid, length=header.length, pdf=header.pdf,
                                 payload=payload_from_dwords(words, header.length)))


# link credit

class Receiver:
    """Receive side of one direction: grants credit by the allocation rules."""

    def __init__(self, num_paths, allocation=None):
        self.num_paths = num_paths
        share = POOL_CREDITS // num_paths
        self.allocation = list(allocation) if allocation else [share] * num_paths
        self.granted = [0] * num_paths
        self.outstanding = [0] * num_paths
        self.regrant()

    def set_allocation(self, path, value):
        if not 0 <= value <= POOL_CREDITS:
            raise ValueError("allocation out of range")
        self.allocation[path] = value
        self.regrant()

    def receive(self, path, packet_cost):
        """A packet arrives; the sender may only spend what was granted."""
        if packet_cost > self.outstanding[path]:
            raise ValueError(f"path {path} received more than it was granted")

    def free(self, path, packet_cost):
        if packet_cost > self.outstanding[path]:
            raise ValueError(f"path {path} frees more than is outstanding")
        self.outstanding[path] -= packet_cost
        self.regrant()

    def regrant(self):
        for path in range(self.num_paths):
            room = POOL_CREDITS - sum(self.outstanding)
            want = self.allocation[path] - self.outstanding[path]
            amount = min(want, room)
            if amount > 0:
                self.outstanding[path] += amount
                self.granted[path] = (self.granted[path] + amount) % 256

    def group_counts(self, group):
        return [self.granted[4 * group + i] if 4 * group + i < self.num_paths else 0
                for i in range(4)]


class Sender:
    """Send side of one direction: spends credit that the receiver granted."""

    def __init__(self, num_paths):
        self.num_paths = num_paths
        self.granted = [0] * num_paths
        self.spent = [0] * num_paths

    def available(self, path):
        return (self.granted[path] - self.spent[path]) % 256

    def can_send(self, path, packet_cost):
        return self.available(path) >= packet_cost

    def send(self, path, packet_cost):
        if not self.can_send(path, packet_cost):
            raise ValueError(f"path {path} has no credit for cost {packet_cost}")
        self.spent[path] = (self.spent[path] + packet_cost) % 256

    def take_grant(self, grant):
        if not grant.ok:
            return
        for i, count in enumerate(grant.counts):
            path = 4 * grant.group + i
            if path < self.num_paths:
                self.granted[path] = count


class GrantScheduler:
    """Chooses the grant group to send in a slot, by the three grant rules."""

    def __init__(self, num_groups):
        self.num_groups = num_groups
        self.last_counts = [None] * num_groups
        self.changed_at = [None] * num_groups
        self.sent_at = [None] * num_groups
        self.rotation = 0
        self.pending_pointer = 0

    def update(self, cycle, group, counts):
        counts = tuple(counts)
        if counts != self.last_counts[group]:
            self.last_counts[group] = counts
            self.changed_at[group] = cycle

    def pending(self, group):
        changed = self.changed_at[group]
        sent = self.sent_at[group]
        return changed is not None and (sent is None or sent < changed)

    def refresh_due(self, cycle, group):
        changed = self.changed_at[group]
        if changed is None or cycle - changed >= REFRESH_WINDOW:
            return False
        sent = self.sent_at[group]
        return sent is not None and cycle - sent >= REFRESH_PERIOD

    def choose(self, cycle, fill_free):
        """Group to start in this slot, or None. fill_free: the slot has no data."""
        for step in range(self.num_groups):
            group = (self.pending_pointer + step) % self.num_groups
            if self.pending(group):
                self.pending_pointer = (group + 1) % self.num_groups
                return self._sent(cycle, group)
        for group in range(self.num_groups):
            if self.refresh_due(cycle, group):
                return self._sent(cycle, group)
        if fill_free:
            group = self.rotation
            self.rotation = (self.rotation + 1) % self.num_groups
            return self._sent(cycle, group)
        return None

    def _sent(self, cycle, group):
        self.sent_at[group] = cycle
        return group


def check_refresh(sends, changes, end_cycle, slack=0):
    """Check rule 2 for one group from the cycles of its sends and count changes.

    Returns the gaps longer than the refresh period, as (from_cycle, to_cycle).
    """
    faults = []
    for change in changes:
        window_end = min(change + REFRESH_WINDOW, end_cycle)
        marks = [change] + [s for s in sends if change <= s < window_end] + [window_end]
        for before, after in zip(marks, marks[1:]):
            if after - before > REFRESH_PERIOD + slack:
                faults.append((before, after))
    return faults
