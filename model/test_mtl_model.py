import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))
import mtl_model as m  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def random_packet(rng, hopid, length=None):
    length = rng.randrange(0, 257) if length is None else length
    payload = bytes(rng.randrange(256) for _ in range(length))
    return m.Packet(hopid=hopid, length=length, pdf=rng.randrange(16), payload=payload)


# header and hec

def test_hec_example_from_specification():
    assert m.hec(0x001010) == 0x27
    assert m.make_header(0, 8, 16) == 0x00101027


def test_hec_catches_every_single_bit_error():
    word = m.make_header(5, 0x123, 200)
    assert m.parse_header(word).legal
    for bit in range(32):
        assert not m.parse_header(word ^ (1 << bit)).hec_ok


def test_header_fields_round_trip():
    header = m.parse_header(m.make_header(0xA, 0x5A5, 256))
    assert (header.pdf, header.hopid, header.length, header.legal) == (0xA, 0x5A5, 256, True)


def test_illegal_length_with_good_hec_is_not_legal():
    header = m.parse_header(m.make_header(0, 8, 257))
    assert header.hec_ok
    assert not header.legal


def test_cost():
    assert [m.cost(n) for n in (0, 1, 128, 129, 256)] == [1, 1, 1, 2, 2]


def test_packet_rejects_bad_length():
    with pytest.raises(ValueError):
        m.Packet(hopid=8, length=257, payload=bytes(257))
    with pytest.raises(ValueError):
        m.Packet(hopid=8, length=4, payload=bytes(3))


def test_payload_byte_order():
    packet = m.Packet(hopid=8, length=5, payload=bytes([1, 2, 3, 4, 5]))
    assert packet.dwords()[1:] == [0x04030201, 0x00000005]


# grant packet

def test_grant_round_trip():
    words = m.make_grant(3, [1, 0xFF, 0x80, 7])
    header = m.parse_header(words[0])
    assert (header.hopid, header.length, header.pdf, header.legal) == (0x7FF, 8, 0, True)
    grant = m.parse_grant(words[1], words[2])
    assert grant == m.Grant(group=3, counts=(1, 0xFF, 0x80, 7), ok=True)
    assert words[2] & 0x00FFFF00 == 0


def test_grant_check_code_catches_every_single_bit_error():
    words = m.make_grant(2, [9, 8, 7, 6])
    for bit in range(64):
        value = words[1] | (words[2] << 32)
        value ^= 1 << bit
        assert not m.parse_grant(value & 0xFFFFFFFF, value >> 32).ok


# packer and unpacker

def test_pack_unpack_round_trip():
    rng = random.Random(1)
    packets = [random_packet(rng, 8 + i % 5) for i in range(200)]
    slots = m.pack(packets, max_data_starts=None)
    result = m.unpack(slots)
    assert result.packets == packets
    assert result.hec_errors == 0


def test_pack_has_no_gaps_without_start_limits():
    packets = [m.Packet(hopid=8, length=12, payload=bytes(12)) for _ in range(3)]
    packets.append(m.Packet(hopid=8, length=0))
    slots = m.pack(packets, max_data_starts=None)
    assert len(slots) == 4
    assert [s.head for s in slots] == [0x1, 0x1, 0x1, 0x1]
    assert slots[-1].fill == 0xE


def test_pack_start_limit_moves_packet_to_next_slot():
    packets = [m.Packet(hopid=8, length=0), m.Packet(hopid=9, length=0)]
    slots = m.pack(packets, max_data_starts=1)
    assert [s.head for s in slots] == [0x1, 0x1]
    assert [s.fill for s in slots] == [0xE, 0xE]


def test_pack_grant_beside_data():
    grant = m.make_grant(0, [4, 4, 4, 4])
    data = m.Packet(hopid=8, length=0)
    slots = m.pack([grant, data])
    assert len(slots) == 1
    assert slots[0].head == 0b1001
    result = m.unpack(slots)
    assert len(result.grants) == 1 and len(result.packets) == 1


def test_unpack_resynchronises_after_hec_error():
    rng = random.Random(2)
    packets = [random_packet(rng, 8, 40) for _ in range(6)]
    slots = m.pack(packets, max_data_starts=None)
    position = 11 * 2
    slot = slots[position // 4]
    assert slot.head >> (position % 4) & 1
    slot.data[position % 4] ^= 1 << 12
    result = m.unpack(slots)
    assert result.hec_errors == 1
    assert result.packets == packets[:2] + packets[3:]


def test_unpack_counts_bad_grant():
    words = m.make_grant(1, [1, 2, 3, 4])
    words[2] ^= 1 << 24
    result = m.unpack(m.pack([words]))
    assert result.grant_errors == 1 and result.grants == []


def test_unpack_rejects_framing_faults():
    good = m.pack([m.Packet(hopid=8, length=8, payload=bytes(range(8)))], max_data_starts=None)
    cases = []
    both = [m.Slot(list(s.data), s.fill, s.head) for s in good]
    both[0].fill |= 1
    cases.append(both)
    dirty_fill = [m.Slot(list(s.data), s.fill, s.head) for s in good]
    dirty_fill[0].data[3] = 1
    cases.append(dirty_fill)
    cut = [m.Slot(list(s.data), s.fill, s.head) for s in good]
    cut[0].fill |= 2
    cut[0].data[1] = 0
    cases.append(cut)
    stray = [m.Slot([5, 0, 0, 0], fill=0xE, head=0)]
    cases.append(stray)
    padded = m.pack([m.Packet(hopid=8, length=5, payload=bytes(5))], max_data_starts=None)
    padded[0].data[2] |= 0x100
    cases.append(padded)
    for slots in cases:
        with pytest.raises(m.FramingError):
            m.unpack(slots)


# credit rules

def test_receiver_grants_allocation_after_reset():
    receiver = m.Receiver(32)
    assert receiver.granted == [4] * 32
    assert sum(receiver.outstanding) == 128


def test_sender_needs_credit():
    sender = m.Sender(32)
    assert not sender.can_send(0, 1)
    with pytest.raises(ValueError):
        sender.send(0, 1)
    sender.take_grant(m.Grant(group=0, counts=(2, 0, 0, 0), ok=True))
    sender.send(0, 2)
    assert not sender.can_send(0, 1)


def test_sender_ignores_bad_grant_and_high_paths():
    sender = m.Sender(30)
    sender.take_grant(m.Grant(group=7, counts=(3, 3, 3, 3), ok=False))
    assert sender.granted[28] == 0
    sender.take_grant(m.Grant(group=7, counts=(3, 3, 3, 3), ok=True))
    assert sender.granted[28:30] == [3, 3]


def test_counts_wrap_modulo_256():
    receiver = m.Receiver(1, allocation=[128])
    sender = m.Sender(1)
    for _ in range(10):
        sender.take_grant(m.Grant(0, tuple(receiver.group_counts(0)), True))
        while sender.can_send(0, 2):
            sender.send(0, 2)
            receiver.free(0, 2)
    assert receiver.granted[0] == (128 + 10 * 128) % 256


def test_lower_allocation_withholds_freed_credit():
    receiver = m.Receiver(2, allocation=[64, 64])
    receiver.set_allocation(0, 16)
    assert receiver.outstanding[0] == 64
    receiver.free(0, 40)
    assert receiver.outstanding[0] == 24
    before = receiver.granted[0]
    receiver.free(0, 10)
    assert receiver.granted[0] == (before + 2) % 256
    assert receiver.outstanding[0] == 16


def test_moving_allocation_never_exceeds_pool():
    rng = random.Random(3)
    receiver = m.Receiver(4, allocation=[128, 0, 0, 0])
    for _ in range(2000):
        if rng.random() < 0.05:
            shares = [rng.randrange(0, 129) for _ in range(4)]
            scale = max(1, sum(shares))
            shares = [s * 128 // scale for s in shares]
            for path, share in enumerate(shares):
                receiver.set_allocation(path, share)
        path = rng.randrange(4)
        if receiver.outstanding[path]:
            receiver.free(path, 1)
        assert sum(receiver.outstanding) <= m.POOL_CREDITS
        for path in range(4):
            assert receiver.outstanding[path] <= max(receiver.allocation[path],
                                                     receiver.outstanding[path])


def test_receiver_rejects_overfree():
    receiver = m.Receiver(2, allocation=[1, 1])
    with pytest.raises(ValueError):
        receiver.free(0, 2)


# grant rules

def test_pending_group_sent_first_and_rotation_in_fill():
    scheduler = m.GrantScheduler(4)
    scheduler.update(0, 2, [1, 0, 0, 0])
    assert scheduler.choose(1, fill_free=False) == 2
    assert scheduler.choose(2, fill_free=False) is None
    assert [scheduler.choose(3 + i, fill_free=True) for i in range(4)] == [0, 1, 2, 3]


def test_refresh_beside_data_within_period():
    scheduler = m.GrantScheduler(8)
    scheduler.update(0, 5, [9, 0, 0, 0])
    sends = []
    for cycle in range(1, 5000):
        group = scheduler.choose(cycle, fill_free=False)
        if group == 5:
            sends.append(cycle)
    assert m.check_refresh(sends, [0], 5000) == []
    assert sends[-1] < 4096 + 256


def test_check_refresh_finds_a_lost_refresh():
    assert m.check_refresh([1, 257, 513], [0], 1000) != []
    assert m.check_refresh([1, 257, 513, 769], [0], 1000) == []


# generated cases stay in step with the model

def test_cases_are_current(tmp_path):
    generator = ROOT / "tests" / "cases" / "gen_cases.py"
    subprocess.run([sys.executable, str(generator), "--out", str(tmp_path)], check=True)
    for made in sorted(tmp_path.iterdir()):
        committed = ROOT / "tests" / "cases" / made.name
        assert committed.read_text() == made.read_text(), f"{made.name} is stale"
