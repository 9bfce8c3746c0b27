"""Reference model of the IQR data path: lane streams in, per-carrier words out."""

from collections import deque

MARKER = 0xA5F0
LINKS = 4
LANES = 4
CARRIERS = 8
SLOTS = 512
DESKEW_DEPTH = 8
PAYLOAD_WORDS = {16: 256, 12: 192}
SLOT_BITS = {16: 32, 12: 24}


# lane coding

def crc16(words, crc=0xFFFF):
    """CRC-16/CCITT-FALSE over 16-bit words, most significant bit first."""
    for word in words:
        for bit in range(15, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((word >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def scramble(payload):
    """Scramble one lane's payload words of a frame (1 + x^39 + x^58)."""
    sent = []
    history = []
    for word in payload:
        out = 0
        for bit in range(16):
            n = len(history)
            s = (word >> bit) & 1
            if n >= 39:
                s ^= history[n - 39]
            if n >= 58:
                s ^= history[n - 58]
            history.append(s)
            out |= s << bit
        sent.append(out)
    return sent


class Descrambler:
    """Self-synchronous descrambler of one lane, cleared at every marker."""

    def __init__(self):
        self.history = []

    def clear(self):
        self.history = []

    def word(self, received):
        out = 0
        for bit in range(16):
            n = len(self.history)
            s = (received >> bit) & 1
            d = s
            if n >= 39:
                d ^= self.history[n - 39]
            if n >= 58:
                d ^= self.history[n - 58]
            self.history.append(s)
            out |= d << bit
        return out


# slots and samples

def slot_entry(rows, page, slot):
    """Return (valid, carrier) of a slot from a 128-row slot map."""
    byte = (rows[64 * page + slot // 8] >> (8 * (slot % 8))) & 0xFF
    return bool(byte >> 7), byte & 0x7


def pack_slot(i, q, width):
    half = SLOT_BITS[width] // 2
    mask = (1 << half) - 1
    return (i & mask) | ((q & mask) << half)


def delivered_sample(slot, width):
    """The 32-bit sample that leaves the block for one slot's bits."""
    if width == 16:
        return slot & 0xFFFFFFFF
    i = slot & 0xFFF
    q = (slot >> 12) & 0xFFF
    return (q << 20) | (i << 4)


# transmitter

def frame_lane_words(slot_bits, width):
    """Lane words of one frame from its slot bit string (marker to CRC)."""
    payload_words = PAYLOAD_WORDS[width]
    lanes = [[] for _ in range(LANES)]
    for position in range(payload_words):
        link_word = (slot_bits >> (64 * position)) & ((1 << 64) - 1)
        for lane in range(LANES):
            lanes[lane].append((link_word >> (16 * lane)) & 0xFFFF)
    frames = []
    for lane in range(LANES):
        sent = scramble(lanes[lane])
        frames.append([MARKER] + sent + [crc16(sent)])
    return frames


def frame_slot_bits(slots, width):
    """Join 512 slot values (already packed to the slot width) into a frame."""
    bits = 0
    size = SLOT_BITS[width]
    for k, value in enumerate(slots):
        bits |= (value & ((1 << size) - 1)) << (k * size)
    return bits


# receiver

class LinkReceiver:
    """One link: hunt, deskew, lock, descramble, CRC check, slot map, unpack, pairing."""

    def __init__(self, rows, width=16, page=0, deskew_depth=DESKEW_DEPTH):
        self.rows = rows
        self.width = width
        self.page = page
        self.deskew_depth = deskew_depth
        self.words = {c: [] for c in range(CARRIERS)}
        self.reset()

    def reset(self):
        """rst_n: the data path and the error counters clear, delivered words stay."""
        self.crc_errors = [0] * LANES
        self.marker_errors = 0
        self.deskew_errors = 0
        self.drops = 0
        self.fifos = [deque() for _ in range(LANES)]
        self.found = [False] * LANES
        self.locked = False
        self.position = 0
        self.half = {}
        self.descramblers = [Descrambler() for _ in range(LANES)]

    def _lose_lock(self):
        self.fifos = [deque() for _ in range(LANES)]
        self.found = [False] * LANES
        self.locked = False
        self.position = 0
        self.half = {}

    def clock(self, valid, data):
        """One clk cycle: valid is 4 booleans, data 4 lane words."""
        read = all(self.found) and all(self.fifos)
        if read:
            self._link_word([fifo.popleft() for fifo in self.fifos])

        overflow = False
        for lane in range(LANES):
            if not valid[lane]:
                continue
            if not self.found[lane]:
                if data[lane] != MARKER:
                    continue
                self.found[lane] = True
            if len(self.fifos[lane]) >= self.deskew_depth:
                overflow = True
            else:
                self.fifos[lane].append(data[lane])
        if overflow:
            self.deskew_errors += 1
            self._lose_lock()

    def _link_word(self, lane_words):
        if self.position == 0:
            if any(word != MARKER for word in lane_words):
                self.marker_errors += 1
                self._lose_lock()
                return
            self.locked = True
            self.frame_width = self.width
            self.frame_page = self.page
            self.payload_words = PAYLOAD_WORDS[self.frame_width]
            self.slot_size = SLOT_BITS[self.frame_width]
            self.frame_bits = 0
            self.next_slot = 0
            self.frame_carriers = set()
            self.crcs = [0xFFFF] * LANES
            for descrambler in self.descramblers:
                descrambler.clear()
            self.position = 1
            return

        if self.position <= self.payload_words:
            link_word = 0
            for lane, word in enumerate(lane_words):
                self.crcs[lane] = crc16([word], self.crcs[lane])
                link_word |= self.descramblers[lane].word(word) << (16 * lane)
            self.frame_bits |= link_word << (64 * (self.position - 1))
            self._slots(64 * self.position)
            self.position += 1
            return

        for lane, word in enumerate(lane_words):
            if word != self.crcs[lane]:
                self.crc_errors[lane] += 1

        # a half word whose carrier had no slot in this frame has lost its partner
        for carrier in [c for c in self.half if c not in self.frame_carriers]:
            del self.half[carrier]
            self.drops += 1
        self.position = 0

    def _slots(self, bits_read):
        size = self.slot_size
        while self.next_slot < SLOTS and (self.next_slot + 1) * size <= bits_read:
            k = self.next_slot
            valid, carrier = slot_entry(self.rows, self.frame_page, k)
            if valid:
                self.frame_carriers.add(carrier)
                slot = (self.frame_bits >> (k * size)) & ((1 << size) - 1)
                sample = delivered_sample(slot, self.frame_width)
                if carrier in self.half:
                    self.words[carrier].append(self.half.pop(carrier) | (sample << 32))
                else:
                    self.half[carrier] = sample
            self.next_slot += 1


class Receiver:
    """The block's receive side: four links, each on its own four lanes."""

    def __init__(self, maps, widths, pages=(0, 0, 0, 0), deskew_depth=DESKEW_DEPTH):
        self.links = [LinkReceiver(maps[l], widths[l], pages[l], deskew_depth) for l in range(LINKS)]

    def clock(self, lane_valid, lane_data):
        """lane_valid: 16-bit int, lane_data: 256-bit int, as at the top's ports."""
        for l, link in enumerate(self.links):
            valid = [bool((lane_valid >> (4 * l + n)) & 1) for n in range(LANES)]
            data = [(lane_data >> (16 * (4 * l + n))) & 0xFFFF for n in range(LANES)]
            link.clock(valid, data)

    def carrier_words(self):
        """Words of each carrier. A carrier seen on two links has no defined order."""
        result = {}
        for c in range(CARRIERS):
            sources = [link for link in self.links if link.words[c]]
            if len(sources) > 1:
                raise ValueError(f"carrier {c} has words on more than one link")
            result[c] = list(sources[0].words[c]) if sources else []
        return result


def compare_words(expected, actual):
    """Return a list of mismatch descriptions between two per-carrier word dicts."""
    problems = []
    for c in range(CARRIERS):
        want = expected.get(c, [])
        got = actual.get(c, [])
        if len(want) != len(got):
            problems.append(f"carrier {c}: {len(got)} words, expected {len(want)}")
        for n, (w, g) in enumerate(zip(want, got)):
            if w != g:
                problems.append(f"carrier {c} word {n}: {g:016x}, expected {w:016x}")
                break
    return problems
