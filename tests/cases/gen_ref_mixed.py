#!/usr/bin/env python3
"""Generate tests/cases/ref_mixed from the reference model (transmit side makes the lanes)."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import iqr_model as m  # noqa: E402

OUT = os.path.join(HERE, "ref_mixed")
SEED = 20240611

WIDTHS = [16, 12, 16, 12]
FRAMES = {16: 4, 12: 5}
START = [3, 10, 5, 20]
SKEW = [[0, 2, 5, 1], [7, 0, 3, 3], [0, 0, 0, 0], [4, 7, 0, 2]]
JUNK_WORDS = [0, 0, 5, 2]
TAIL = 64

# pauses as (link, lane or None for all four, lane word index, cycles)
PAUSES = [
    (0, 3, 100, 1),
    (0, 0, 600, 1),
    (1, None, 300, 3),
    (3, 2, 250, 2),
]


def carrier_of_slot(link, k):
    """Slot plan: carrier number or None. Runs test bursts, strides test spacing."""
    if link == 0:
        if k % 4 == 0:
            return 0
        if k % 8 == 2:
            return 1
    elif link == 1:
        if 300 <= k < 332:
            return 3
        if k % 6 == 1:
            return 2
    elif link == 2:
        if 160 <= k < 288:
            return 5
        if k % 8 == 5:
            return 4
    else:
        if k % 5 == 3:
            return 6
        if k % 10 == 6:
            return 7
    return None


def slot_map(link, rng):
    """128 rows of 64 bits. Bits 6:3 carry noise, and invalid slots name random carriers."""
    rows = [0] * 128
    for k in range(m.SLOTS):
        carrier = carrier_of_slot(link, k)
        noise = rng.randrange(16) << 3
        if carrier is None:
            byte = noise | rng.randrange(8)
        else:
            byte = 0x80 | noise | carrier
        rows[k // 8] |= byte << (8 * (k % 8))
    return rows


def link_frames(link, rng, sent):
    """Lane word lists of every frame of one link, and the samples sent per carrier."""
    width = WIDTHS[link]
    half = m.SLOT_BITS[width] // 2
    lanes = [[] for _ in range(m.LANES)]
    for _ in range(FRAMES[width]):
        slots = []
        for k in range(m.SLOTS):
            carrier = carrier_of_slot(link, k)
            i = rng.getrandbits(half)
            q = rng.getrandbits(half)
            value = m.pack_slot(i, q, width)
            if carrier is not None:
                sent[carrier].append(m.delivered_sample(value, width))
            slots.append(value)
        frame = m.frame_lane_words(m.frame_slot_bits(slots, width), width)
        for lane in range(m.LANES):
            lanes[lane].extend(frame[lane])
    return lanes


def junk_word(rng):
    while True:
        word = rng.getrandbits(16)
        if word != m.MARKER:
            return word


def lane_schedule(link, lane, words, rng):
    """Per-cycle (valid, word) of one lane, from its start, with junk and pauses."""
    out = []
    for _ in range(JUNK_WORDS[link]):
        out.append((True, junk_word(rng)))
    for index, word in enumerate(words):
        for p_link, p_lane, p_index, cycles in PAUSES:
            if p_link == link and p_lane in (None, lane) and p_index == index:
                out.extend((False, rng.getrandbits(16)) for _ in range(cycles))
        out.append((True, word))
    return out


def main():
    rng = random.Random(SEED)
    maps = [slot_map(link, rng) for link in range(m.LINKS)]
    sent = {c: [] for c in range(m.CARRIERS)}

    streams = {}
    for link in range(m.LINKS):
        lanes = link_frames(link, rng, sent)
        for lane in range(m.LANES):
            start = START[link] + SKEW[link][lane]
            schedule = [(False, rng.getrandbits(16)) for _ in range(start)]
            schedule += lane_schedule(link, lane, lanes[lane], rng)
            streams[4 * link + lane] = schedule

    cycles = max(len(s) for s in streams.values()) + TAIL
    lane_lines = []
    receiver = m.Receiver(maps, WIDTHS)
    for t in range(cycles):
        valid = 0
        data = 0
        for n in range(16):
            if t < len(streams[n]):
                v, word = streams[n][t]
            else:
                v, word = False, rng.getrandbits(16)
            valid |= int(v) << n
            data |= word << (16 * n)
        receiver.clock(valid, data)
        lane_lines.append(f"{valid:04x}{data:064x}")

    # the receive side must give back exactly what the transmit side sent
    words = receiver.carrier_words()
    sent_words = {c: [s[2 * n] | (s[2 * n + 1] << 32) for n in range(len(s) // 2)] for c, s in sent.items()}
    problems = m.compare_words(sent_words, words)
    for link, rx in enumerate(receiver.links):
        if any(rx.crc_errors) or rx.marker_errors or rx.deskew_errors or not rx.locked:
            problems.append(f"link {link}: errors {rx.crc_errors} {rx.marker_errors} {rx.deskew_errors}")
    if problems:
        sys.exit("receive side disagrees with transmit side:\n" + "\n".join(problems))

    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "lanes.hex"), "w") as f:
        f.write("\n".join(lane_lines) + "\n")
    with open(os.path.join(OUT, "maps.hex"), "w") as f:
        f.write("".join(f"{maps[link][row]:016x}\n" for link in range(m.LINKS) for row in range(64)))
    with open(os.path.join(OUT, "widths.hex"), "w") as f:
        f.write(f"{sum(1 << l for l in range(m.LINKS) if WIDTHS[l] == 12):x}\n")
    with open(os.path.join(OUT, "expect_count.hex"), "w") as f:
        f.write("".join(f"{len(words[c]):x}\n" for c in range(m.CARRIERS)))
    with open(os.path.join(OUT, "expect.hex"), "w") as f:
        f.write("".join(f"{w:016x}\n" for c in range(m.CARRIERS) for w in words[c]))
    with open(os.path.join(OUT, "README"), "w") as f:
        f.write("Generated by ../gen_ref_mixed.py from model/iqr_model.py. Do not edit.\n")

    counts = " ".join(str(len(words[c])) for c in range(m.CARRIERS))
    print(f"{cycles} cycles, words per carrier {counts}")


if __name__ == "__main__":
    main()
