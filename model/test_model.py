#!/usr/bin/env python3
"""Self-test of the reference model (pytest, or run directly)."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import iqr_model as m  # noqa: E402

CASE = os.path.join(HERE, "..", "tests", "cases", "ref_mixed")


def crc16_bytes(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


def one_carrier_map(carrier=1, stride=3):
    rows = [0] * 128
    for k in range(0, m.SLOTS, stride):
        rows[k // 8] |= (0x80 | carrier) << (8 * (k % 8))
    return rows


def make_frames(width, count, rng, carrier_slots):
    half = m.SLOT_BITS[width] // 2
    lanes = [[] for _ in range(4)]
    sent = []
    for _ in range(count):
        slots = []
        for k in range(m.SLOTS):
            value = m.pack_slot(rng.getrandbits(half), rng.getrandbits(half), width)
            if k in carrier_slots:
                sent.append(m.delivered_sample(value, width))
            slots.append(value)
        frame = m.frame_lane_words(m.frame_slot_bits(slots, width), width)
        for n in range(4):
            lanes[n].extend(frame[n])
    return lanes, sent


def run_link(rx, lanes, skew=(0, 0, 0, 0), tail=20):
    length = max(len(lanes[n]) + skew[n] for n in range(4)) + tail
    for t in range(length):
        valid = []
        data = []
        for n in range(4):
            i = t - skew[n]
            ok = 0 <= i < len(lanes[n])
            valid.append(ok)
            data.append(lanes[n][i] if ok else 0)
        rx.clock(valid, data)


def pairs(samples):
    return [samples[2 * n] | (samples[2 * n + 1] << 32) for n in range(len(samples) // 2)]


# CRC and scrambler

def test_crc_examples():
    assert crc16_bytes(b"123456789") == 0x29B1
    assert m.crc16([0x1234, 0x5678]) == crc16_bytes(bytes([0x12, 0x34, 0x56, 0x78])) == 0x30EC
    # One 16-bit zero word is two zero bytes. 16'hE1F0 is the CRC of one zero byte.
    assert m.crc16([0x0000]) == 0x1D0F
    assert crc16_bytes(b"\x00") == 0xE1F0


def test_scrambler_taps_and_round_trip():
    impulse = m.scramble([1, 0, 0, 0, 0])
    bits = [(impulse[n // 16] >> (n % 16)) & 1 for n in range(80)]
    assert [n for n, b in enumerate(bits) if b][:4] == [0, 39, 58, 78]
    rng = random.Random(1)
    payload = [rng.getrandbits(16) for _ in range(50)]
    descrambler = m.Descrambler()
    assert [descrambler.word(w) for w in m.scramble(payload)] == payload


def test_unpack_12bit():
    assert m.delivered_sample(m.pack_slot(0xABC, 0x123, 12), 12) == 0x1230ABC0
    assert m.delivered_sample(m.pack_slot(0xBEEF, 0x1234, 16), 16) == 0x1234BEEF


# link receive path

def test_round_trip_both_widths():
    rng = random.Random(2)
    for width in (16, 12):
        slots = set(range(0, m.SLOTS, 3))
        lanes, sent = make_frames(width, 2, rng, slots)
        rx = m.LinkReceiver(one_carrier_map(), width)
        run_link(rx, lanes, skew=(3, 0, 7, 1))
        assert rx.words[1] == pairs(sent)
        assert rx.crc_errors == [0, 0, 0, 0] and rx.marker_errors == 0 and rx.deskew_errors == 0


def test_half_word_of_a_stopped_carrier_is_dropped():
    rng = random.Random(5)
    rows = [0] * 128
    for k in range(61):
        rows[k // 8] |= (0x80 | 1) << (8 * (k % 8))
    for k in range(64):
        rows[64 + k // 8] |= (0x80 | 2) << (8 * (k % 8))
    rx = m.LinkReceiver(rows, 16)
    sent = {}
    for name, page, slots in (("first", 0, range(61)), ("stopped", 1, range(64)), ("again", 0, range(61))):
        rx.page = page
        lanes, sent[name] = make_frames(16, 1, rng, set(slots))
        run_link(rx, lanes)
    assert rx.words[1] == pairs(sent["first"][:60]) + pairs(sent["again"][:60])
    assert rx.words[2] == pairs(sent["stopped"])
    assert rx.drops == 1 and rx.half == {1: sent["again"][60]}


def test_corrupted_crc_is_counted():
    rng = random.Random(3)
    lanes, sent = make_frames(16, 2, rng, set(range(0, m.SLOTS, 3)))
    lanes[2][257] ^= 0x0400
    rx = m.LinkReceiver(one_carrier_map(), 16)
    run_link(rx, lanes)
    assert rx.crc_errors == [0, 0, 1, 0]
    assert rx.words[1] == pairs(sent)


def test_corrupted_payload_is_seen():
    rng = random.Random(4)
    lanes, sent = make_frames(16, 1, rng, set(range(m.SLOTS)))
    lanes[1][10] ^= 0x0001
    rx = m.LinkReceiver(one_carrier_map(stride=1), 16)
    run_link(rx, lanes)
    assert rx.crc_errors == [0, 1, 0, 0]
    problems = m.compare_words({1: pairs(sent)}, {1: rx.words[1]})
    assert problems and problems[0].startswith("carrier 1 word")


def test_marker_error_relocks():
    rng = random.Random(5)
    lanes, sent = make_frames(12, 3, rng, set(range(0, m.SLOTS, 3)))
    frame = 194
    lanes[3][frame] ^= 0x0100
    rx = m.LinkReceiver(one_carrier_map(), 12)
    run_link(rx, lanes)
    assert rx.marker_errors == 1
    # the second frame is lost and the third one is found again
    per_frame = len(sent) // 3
    assert rx.words[1] == pairs(sent[:per_frame]) + pairs(sent[2 * per_frame:])


def test_deskew_limit():
    rng = random.Random(6)
    lanes, sent = make_frames(16, 2, rng, set(range(0, m.SLOTS, 3)))
    rx = m.LinkReceiver(one_carrier_map(), 16)
    run_link(rx, lanes, skew=(0, m.DESKEW_DEPTH - 1, 0, 0))
    assert rx.deskew_errors == 0 and rx.words[1] == pairs(sent)
    rx = m.LinkReceiver(one_carrier_map(), 16)
    run_link(rx, lanes, skew=(0, m.DESKEW_DEPTH, 0, 0))
    assert rx.deskew_errors >= 1 and rx.words[1] == []


# committed reference case

def read_case():
    with open(os.path.join(CASE, "maps.hex")) as f:
        lines = [int(x, 16) for x in f.read().split()]
    maps = [lines[64 * l:64 * l + 64] + [0] * 64 for l in range(4)]
    with open(os.path.join(CASE, "widths.hex")) as f:
        bits = int(f.read(), 16)
    widths = [12 if (bits >> l) & 1 else 16 for l in range(4)]
    with open(os.path.join(CASE, "expect_count.hex")) as f:
        counts = [int(x, 16) for x in f.read().split()]
    with open(os.path.join(CASE, "expect.hex")) as f:
        flat = [int(x, 16) for x in f.read().split()]
    expected = {}
    for c in range(8):
        expected[c] = flat[:counts[c]]
        flat = flat[counts[c]:]
    assert not flat
    return maps, widths, expected


def replay_case(maps, widths):
    rx = m.Receiver(maps, widths)
    with open(os.path.join(CASE, "lanes.hex")) as f:
        for line in f:
            line = line.strip()
            assert len(line) == 68
            rx.clock(int(line[:4], 16), int(line[4:], 16))
    return rx.carrier_words()


def test_reference_case_matches_model():
    maps, widths, expected = read_case()
    actual = replay_case(maps, widths)
    assert m.compare_words(expected, actual) == []
    wrong = {c: list(words) for c, words in expected.items()}
    wrong[5][17] ^= 1 << 40
    assert m.compare_words(wrong, actual) == ["carrier 5 word 17: " + f"{actual[5][17]:016x}, expected {wrong[5][17]:016x}"]


if __name__ == "__main__":
    tests = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, fn in tests:
        try:
            fn()
            print(f"PASS {name}")
        except Exception as error:  # report every failure, then the count
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
