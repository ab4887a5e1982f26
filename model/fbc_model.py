#!/usr/bin/env python3

import argparse
import os
import random
import shutil
import subprocess
import sys
import tempfile

TILE_SAMPLES = 384
TILE_BEATS = 32
BURST_BEATS = 16
COEF_WORDS = 77
PLANES = 11
PAYLOAD_BITS = 1920
MAX_REMOVALS = 112
SLOPE_NONE = 0xFFFF
TOP_NONE = 15
STREAMS_LEGAL = (12, 13, 14, 15, 16)
BEAT_MASK = (1 << 128) - 1

Y, CB, CR = 0, 1, 2
LL2, LH2, HL2, HH2, LH1, HL1, HH1 = range(7)
SUBBAND_NAMES = ("LL2", "LH2", "HL2", "HH2", "LH1", "HL1", "HH1")
COMPONENT_NAMES = ("Y", "Cb", "Cr")

# subband of coefficient 16n + j
SLOT_SUBBAND = (LL2, LH2, HL2, HH2) + (LH1,) * 4 + (HL1,) * 4 + (HH1,) * 4


# block geometry

def block_component(block):
    if block < 4:
        return CB
    if block < 8:
        return CR
    return Y


def block_samples(block):
    """Sample indices of a 4x4 block, in raster order within the block."""
    if block < 8:
        base = 256 if block < 4 else 320
        index = block % 4
        width = 8
        row0 = 4 * (index // 2)
        col0 = 4 * (index % 2)
    else:
        base = 0
        index = block - 8
        width = 16
        row0 = 4 * (index // 4)
        col0 = 4 * (index % 4)
    return [base + (row0 + r) * width + col0 + c for r in range(4) for c in range(4)]


BLOCK_SAMPLES = [block_samples(n) for n in range(24)]


# stream tables

# (component class, subbands) -> (Q, E0); component class is "Y" or "C"
STREAM_KINDS = {
    ("Y", (LL2,)): (2048, 10),
    ("Y", (LH2,)): (2048, 8),
    ("Y", (HL2,)): (2048, 8),
    ("Y", (HH2,)): (2048, 6),
    ("Y", (LH1,)): (2048, 4),
    ("Y", (HL1,)): (2048, 4),
    ("Y", (HH1,)): (2048, 2),
    ("C", (LL2,)): (2048, 11),
    ("C", (LH2, HL2, HH2)): (2730, 8),
    ("C", (LH1,)): (2048, 6),
    ("C", (HL1,)): (2048, 6),
    ("C", (HH1,)): (2048, 4),
    ("C", (LH1, HL1)): (2048, 5),
    ("C", (LH1, HL1, HH1)): (2730, 4),
}

# synthesis weight of each subband
SUBBAND_WEIGHT = {LL2: 16.0, LH2: 4.0, HL2: 4.0, HH2: 1.0, LH1: 1.0, HL1: 1.0, HH1: 0.25}


class StreamTable:
    """Streams for one STREAMS value: members, sizes, Q and E0."""

    def __init__(self, streams):
        if streams not in STREAMS_LEGAL:
            raise ValueError("STREAMS must be 12 to 16, got %r" % (streams,))
        self.streams = streams

        cb = [[LH2, HL2, HH2], [LH1], [HL1], [HH1]]
        cr = [[LH2, HL2, HH2], [LH1], [HL1], [HH1]]
        if streams <= 15:
            cr = [cr[0], [LH1, HL1], [HH1]]
        if streams <= 14:
            cb = [cb[0], [LH1, HL1], [HH1]]
        if streams <= 13:
            cr = [cr[0], [LH1, HL1, HH1]]
        if streams <= 12:
            cb = [cb[0], [LH1, HL1, HH1]]

        self.members = [((Y,), (sb,)) for sb in (LL2, LH2, HL2, HH2, LH1, HL1, HH1)]
        self.members.append(((CB, CR), (LL2,)))
        self.members += [((CB,), tuple(group)) for group in cb]
        self.members += [((CR,), tuple(group)) for group in cr]
        assert len(self.members) == streams

        lookup = {}
        for s, (components, subbands) in enumerate(self.members):
            for component in components:
                for sb in subbands:
                    lookup[(component, sb)] = s

        self.stream_of = []
        for i in range(TILE_SAMPLES):
            component = block_component(i // 16)
            self.stream_of.append(lookup[(component, SLOT_SUBBAND[i % 16])])

        self.size = [self.stream_of.count(s) for s in range(streams)]
        self.q = []
        self.e0 = []
        self.weight = []
        for components, subbands in self.members:
            kind = "Y" if components == (Y,) else "C"
            q, e0 = STREAM_KINDS[(kind, subbands)]
            self.q.append(q)
            self.e0.append(e0)
            self.weight.append(SUBBAND_WEIGHT[subbands[0]])

    def name(self, s):
        components, subbands = self.members[s]
        comp = "+".join(COMPONENT_NAMES[c] for c in components)
        return comp + " " + "+".join(SUBBAND_NAMES[sb] for sb in subbands)


_TABLES = {}


def stream_table(streams):
    if streams not in _TABLES:
        _TABLES[streams] = StreamTable(streams)
    return _TABLES[streams]


# transform

def lift(a, b, c, d):
    h0 = a - b
    l0 = b + (h0 >> 1)
    h1 = c - d
    l1 = d + (h1 >> 1)
    lh = l0 - l1
    ll = l1 + (lh >> 1)
    hh = h0 - h1
    hl = h1 + (hh >> 1)
    return ll, lh, hl, hh


def unlift(ll, lh, hl, hh):
    l1 = ll - (lh >> 1)
    l0 = lh + l1
    h1 = hl - (hh >> 1)
    h0 = hh + h1
    b = l0 - (h0 >> 1)
    a = h0 + b
    d = l1 - (h1 >> 1)
    c = h1 + d
    return a, b, c, d


QUAD_CORNERS = [(0, 0), (0, 2), (2, 0), (2, 2)]


def forward_block(x):
    """16 centred samples in raster order -> 16 coefficients in stored order."""
    ll1 = []
    lh1 = []
    hl1 = []
    hh1 = []
    for r0, c0 in QUAD_CORNERS:
        ll, lh, hl, hh = lift(x[4 * r0 + c0], x[4 * r0 + c0 + 1],
                              x[4 * r0 + 4 + c0], x[4 * r0 + 4 + c0 + 1])
        ll1.append(ll)
        lh1.append(lh)
        hl1.append(hl)
        hh1.append(hh)
    ll2, lh2, hl2, hh2 = lift(*ll1)
    return [ll2, lh2, hl2, hh2] + lh1 + hl1 + hh1


def inverse_block(coef):
    x = [0] * 16
    ll1 = unlift(coef[0], coef[1], coef[2], coef[3])
    for q, (r0, c0) in enumerate(QUAD_CORNERS):
        a, b, c, d = unlift(ll1[q], coef[4 + q], coef[8 + q], coef[12 + q])
        x[4 * r0 + c0] = a
        x[4 * r0 + c0 + 1] = b
        x[4 * r0 + 4 + c0] = c
        x[4 * r0 + 4 + c0 + 1] = d
    return x


def forward_tile(centred):
    coefficients = []
    for n in range(24):
        coefficients += forward_block([centred[i] for i in BLOCK_SAMPLES[n]])
    return coefficients


def inverse_tile(coefficients):
    centred = [0] * TILE_SAMPLES
    for n in range(24):
        x = inverse_block(coefficients[16 * n:16 * n + 16])
        for i, value in zip(BLOCK_SAMPLES[n], x):
            centred[i] = value
    return centred


# slopes

def slope_code(count, q, e0, plane, top):
    """16-bit slope code of a plane with count > 0, or 0 for count 0."""
    if count == 0:
        return 0
    product = count * q
    lead = product.bit_length() - 1
    mantissa = (product >> (lead - 10)) & 0x3FF
    exponent = lead - 11 + 2 * plane + e0 - (1 if top else 0)
    return exponent * 1024 + mantissa


# beats

def tile_to_beats(samples):
    beats = []
    for b in range(TILE_BEATS):
        word = 0
        for j in range(12):
            word |= samples[12 * b + j] << (10 * j)
        beats.append(word)
    return beats


def beats_to_tile(beats):
    samples = []
    for word in beats:
        for j in range(12):
            samples.append((word >> (10 * j)) & 0x3FF)
    return samples


# encoder

class Encoding:
    """Everything the lane computes for one tile."""

    def __init__(self, samples, streams):
        table = stream_table(streams)
        self.streams = streams
        self.table = table
        self.samples = list(samples)

        # intake and transform
        self.centred = [v - 512 for v in self.samples]
        self.tile_words = []
        for w in range(64):
            word = 0
            for j in range(6):
                word |= self.samples[6 * w + j] << (10 * j)
            self.tile_words.append(word)
        self.coefficients = forward_tile(self.centred)
        self.coef_words = []
        for w in range(COEF_WORDS):
            word = 0
            for j in range(5):
                i = 5 * w + j
                if i < TILE_SAMPLES:
                    word |= (self.coefficients[i] & 0xFFF) << (12 * j)
            self.coef_words.append(word)
        self.stream_of = list(table.stream_of)

        # counts and top planes
        self.counts = [[0] * PLANES for _ in range(streams)]
        for i, value in enumerate(self.coefficients):
            magnitude = abs(value)
            row = self.counts[self.stream_of[i]]
            for p in range(PLANES):
                if (magnitude >> p) & 1:
                    row[p] += 1
        self.top = []
        for s in range(streams):
            planes = [p for p in range(PLANES) if self.counts[s][p] > 0]
            self.top.append(max(planes) if planes else None)

        # slope codes, planes 0 to 11 (plane 11 fills the high half of word 5)
        self.codes = []
        for s in range(streams):
            row = []
            for p in range(2 * 6):
                if self.top[s] is None or p > self.top[s]:
                    row.append(SLOPE_NONE)
                else:
                    row.append(slope_code(self.counts[s][p], table.q[s], table.e0[s],
                                          p, p == self.top[s]))
            self.codes.append(row)
        self.slope_words = {}
        for s in range(streams):
            for r in range(6):
                self.slope_words[8 * s + r] = self.codes[s][2 * r] | (self.codes[s][2 * r + 1] << 16)
        self.start_slopes = [self.slope_words[8 * s] for s in range(streams)]

        # allocation
        self.kept = [0 if t is None else t + 1 for t in self.top]
        self.total_before = sum(table.size[s] * (self.kept[s] + 1)
                                for s in range(streams) if self.kept[s] > 0)
        self.removal_trace = []
        self.tie_steps = []
        kept = list(self.kept)
        total = self.total_before
        removals = 0
        while total > PAYLOAD_BITS and removals < MAX_REMOVALS:
            current = [SLOPE_NONE if kept[s] == 0 else
                       self.codes[s][self.top[s] - kept[s] + 1] for s in range(streams)]
            best = min(current)
            winner = current.index(best)
            tied = [s for s in range(streams) if current[s] == best]
            if len(tied) > 1:
                self.tie_steps.append((removals, best, tied))
            plane = self.top[winner] - kept[winner] + 1
            total -= table.size[winner] * (2 if kept[winner] == 1 else 1)
            kept[winner] -= 1
            removals += 1
            self.removal_trace.append((winner, plane, best, total))
        self.removals = removals
        self.kept_greedy = list(kept)
        uniform = 0
        while total > PAYLOAD_BITS:
            for s in range(streams):
                if kept[s] > 0:
                    total -= table.size[s] * (2 if kept[s] == 1 else 1)
                    kept[s] -= 1
            uniform += 1
        self.uniform_steps = uniform
        self.kept_final = kept
        self.total_after = total

        # burst
        header = 0
        for s in range(streams):
            top = TOP_NONE if self.top[s] is None else self.top[s]
            header |= ((top << 4) | kept[s]) << (8 * s)
        payload = 0
        m = 0
        for i, value in enumerate(self.coefficients):
            s = self.stream_of[i]
            if kept[s] == 0:
                continue
            magnitude = abs(value)
            for p in range(self.top[s], self.top[s] - kept[s], -1):
                payload |= ((magnitude >> p) & 1) << m
                m += 1
            payload |= (1 if value < 0 else 0) << m
            m += 1
        self.payload_bits = m
        assert m == total <= PAYLOAD_BITS
        self.burst = [header] + [(payload >> (128 * j)) & BEAT_MASK for j in range(BURST_BEATS - 1)]

    @property
    def top_planes_field(self):
        value = 0
        for s in range(self.streams):
            value |= (TOP_NONE if self.top[s] is None else self.top[s]) << (4 * s)
        return value

    @property
    def start_slopes_field(self):
        value = 0
        for s in range(self.streams):
            value |= self.start_slopes[s] << (32 * s)
        return value


# highest plane a subband can reach: LL within -512 to 511, LH and HL within
# -1023 to 1023, HH within -2046 to 2046
SUBBAND_TOP_LIMIT = {LL2: 9, LH2: 9, HL2: 9, HH2: 10, LH1: 9, HL1: 9, HH1: 10}


def payload_bound(streams, removals):
    """Largest payload that any tile can still have after the given number of
    greedy removals, whatever the order of removal."""
    table = stream_table(streams)
    planes = [max(SUBBAND_TOP_LIMIT[sb] for sb in subbands) + 1 for _, subbands in table.members]
    kept_limit = sum(planes) - removals
    if kept_limit < 0:
        return 0
    best = [0] + [-1] * kept_limit
    for s in range(streams):
        row = list(best)
        for used in range(kept_limit + 1):
            if best[used] < 0:
                continue
            for k in range(1, min(planes[s], kept_limit - used) + 1):
                row[used + k] = max(row[used + k], best[used] + table.size[s] * (k + 1))
        best = row
    return max(best)


def uniform_drop_reachable(streams):
    return payload_bound(streams, MAX_REMOVALS) > PAYLOAD_BITS


def check_samples(samples):
    if len(samples) != TILE_SAMPLES:
        raise ValueError("a tile has 384 samples, got %d" % len(samples))
    for v in samples:
        if not 0 <= v <= 1023:
            raise ValueError("sample %r out of range 0 to 1023" % (v,))


def trace_tile(samples, streams=16):
    check_samples(samples)
    return Encoding(samples, streams)


def encode_tile(samples, streams=16):
    return trace_tile(samples, streams).burst


# decoder

def parse_header(beat, streams):
    top = []
    kept = []
    for s in range(streams):
        byte = (beat >> (8 * s)) & 0xFF
        t = byte >> 4
        top.append(None if t == TOP_NONE else t)
        kept.append(byte & 0xF)
    return top, kept


def decode_coefficients(burst, streams=16):
    table = stream_table(streams)
    top, kept = parse_header(burst[0], streams)
    payload = 0
    for j in range(1, BURST_BEATS):
        payload |= burst[j] << (128 * (j - 1))
    coefficients = []
    m = 0
    for i in range(TILE_SAMPLES):
        s = table.stream_of[i]
        k = kept[s]
        if k == 0:
            coefficients.append(0)
            continue
        magnitude = 0
        for _ in range(k):
            magnitude = (magnitude << 1) | ((payload >> m) & 1)
            m += 1
        negative = (payload >> m) & 1
        m += 1
        removed = top[s] - k + 1
        if magnitude and removed > 0:
            magnitude = (magnitude << removed) + (1 << (removed - 1))
        coefficients.append(-magnitude if negative else magnitude)
    return coefficients


def decode_burst(burst, streams=16):
    """Burst -> reconstructed 384 samples, clipped to 0 to 1023."""
    centred = inverse_tile(decode_coefficients(burst, streams))
    return [min(1023, max(0, x + 512)) for x in centred]


def tile_error(samples, reconstructed):
    errors = [a - b for a, b in zip(samples, reconstructed)]
    mse = sum(e * e for e in errors) / len(errors)
    peak = max(abs(e) for e in errors)
    return mse, peak


# vector files

def read_hex_file(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_streams(path):
    """STREAMS named in a vector file's second line, or None."""
    with open(path) as handle:
        handle.readline()
        words = handle.readline().replace(",", " ").split()
    if "STREAMS" in words and words.index("STREAMS") + 1 < len(words):
        return int(words[words.index("STREAMS") + 1])
    return None


def read_tiles(path):
    beats = read_hex_file(path)
    if len(beats) % TILE_BEATS:
        raise ValueError("%s holds %d beats, not a whole number of tiles" % (path, len(beats)))
    return [beats_to_tile(beats[i:i + TILE_BEATS]) for i in range(0, len(beats), TILE_BEATS)]


# dump

def dump(encoding, out=sys.stdout):
    e = encoding
    table = e.table
    w = out.write
    w("STREAMS %d\n" % e.streams)

    w("\ninput beats\n")
    for b, word in enumerate(tile_to_beats(e.samples)):
        w("  %2d %032x\n" % (b, word))

    w("\ntile SRAM words (one half)\n")
    for row in range(0, 64, 4):
        w("  %2d " % row + " ".join("%015x" % e.tile_words[row + j] for j in range(4)) + "\n")

    w("\ncentred samples\n")
    for row in range(0, TILE_SAMPLES, 16):
        w("  %3d " % row + " ".join("%5d" % v for v in e.centred[row:row + 16]) + "\n")

    w("\ncoefficients in stored order (stream in brackets)\n")
    for n in range(24):
        comp = COMPONENT_NAMES[block_component(n)]
        cells = ["%5d[%2d]" % (e.coefficients[16 * n + j], e.stream_of[16 * n + j]) for j in range(16)]
        w("  block %2d %-2s %s\n" % (n, comp, " ".join(cells)))

    w("\ncoefficient bank words\n")
    for row in range(0, COEF_WORDS, 4):
        cells = ["%016x" % e.coef_words[i] for i in range(row, min(row + 4, COEF_WORDS))]
        w("  %2d " % row + " ".join(cells) + "\n")

    w("\nstreams: N Q E0 T k_start, counts C(s,p) for p = 0 to 10\n")
    for s in range(e.streams):
        top = "-" if e.top[s] is None else "%d" % e.top[s]
        w("  %2d %-16s N=%2d Q=%4d E0=%2d T=%2s k=%2d  C=%s\n" % (
            s, table.name(s), table.size[s], table.q[s], table.e0[s], top, e.kept[s],
            " ".join("%2d" % c for c in e.counts[s])))

    w("\nslope codes (s, p) for p = 0 to 11\n")
    for s in range(e.streams):
        w("  %2d " % s + " ".join("%04x" % c for c in e.codes[s]) + "\n")

    w("\nslope bank words (address: data)\n")
    for s in range(e.streams):
        w("  " + " ".join("%02x:%08x" % (8 * s + r, e.slope_words[8 * s + r]) for r in range(6)) + "\n")

    w("\nstart_slopes %0*x\n" % (8 * e.streams, e.start_slopes_field))
    w("top_planes   %0*x\n" % (e.streams, e.top_planes_field))
    w("rate_total   %d (0x%04x)\n" % (e.total_before, e.total_before))

    w("\nremovals (step: stream plane code total_after)\n")
    for step, (s, plane, code, total) in enumerate(e.removal_trace):
        w("  %3d: s=%2d p=%2d code=%04x total=%4d\n" % (step, s, plane, code, total))
    zero_ties = 0
    for step, code, tied in e.tie_steps:
        if code == 0:
            zero_ties += 1
        else:
            w("  tie at step %d, code %04x, streams %s\n" % (step, code, " ".join(str(s) for s in tied)))
    w("steps with a tie at code 0: %d\n" % zero_ties)
    w("removals %d, uniform drop steps %d\n" % (e.removals, e.uniform_steps))
    w("kept after greedy " + " ".join("%d" % k for k in e.kept_greedy) + "\n")
    w("kept final        " + " ".join("%d" % k for k in e.kept_final) + "\n")
    w("payload bits %d\n" % e.payload_bits)

    w("\nburst\n")
    for b, word in enumerate(e.burst):
        w("  %2d %032x\n" % (b, word))

    reconstructed = decode_burst(e.burst, e.streams)
    mse, peak = tile_error(e.samples, reconstructed)
    w("\ndecoded mse %.3f peak %d\n" % (mse, peak))


# self-checks

def random_tile(rng, kind):
    if kind == "noise":
        return [rng.randrange(1024) for _ in range(TILE_SAMPLES)]
    if kind == "extreme":
        return [rng.choice((0, 1023)) for _ in range(TILE_SAMPLES)]
    if kind == "small":
        base = rng.randrange(64, 960)
        return [base + rng.randrange(-3, 4) for _ in range(TILE_SAMPLES)]
    if kind == "flatish":
        base = rng.randrange(1024)
        return [min(1023, max(0, base + rng.choice((0, 0, 0, 1, -1)))) for _ in range(TILE_SAMPLES)]
    amplitude = rng.choice((2, 8, 32, 128, 512))
    base = rng.randrange(1024)
    return [min(1023, max(0, base + rng.randrange(-amplitude, amplitude + 1))) for _ in range(TILE_SAMPLES)]


def check_tiles(count=300, seed=1):
    """Random tiles, flat tiles, and the generator's worst-case and
    symmetric tiles, which reach the removal bound and slope ties."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import gen_vectors

    rng = random.Random(seed)
    kinds = ("noise", "extreme", "small", "flatish", "mixed")
    tiles = [[512] * TILE_SAMPLES, [0] * TILE_SAMPLES, [1023] * TILE_SAMPLES]
    for n in range(count):
        tiles.append(random_tile(rng, kinds[n % len(kinds)]))
    for n in range(max(12, count // 10)):
        tiles.append(gen_vectors.worst_case_tile(rng))
        tiles.append(gen_vectors.symmetric_tile(rng))
    return tiles


def check_round_trip(streams, tiles):
    """The transform is lossless, and so is a burst with nothing cut."""
    failures = []
    uncut = 0
    for n, samples in enumerate(tiles):
        centred = [v - 512 for v in samples]
        if inverse_tile(forward_tile(centred)) != centred:
            failures.append("tile %d: inverse transform differs from input" % n)
            continue
        e = trace_tile(samples, streams)
        if e.removals == 0 and e.uniform_steps == 0:
            uncut += 1
            if decode_burst(e.burst, streams) != samples:
                failures.append("tile %d: uncut burst does not decode to its input" % n)
    if uncut == 0:
        failures.append("no uncut tile among the check tiles")
    return failures, "%d tiles, %d uncut" % (len(tiles), uncut)


def check_bursts(streams, tiles):
    """Bursts are 16 beats of 128 bits with at most 1,920 payload bits, and
    equal a burst packed again from the coefficients and header as text."""
    failures = []
    table = stream_table(streams)
    for n, samples in enumerate(tiles):
        e = trace_tile(samples, streams)
        burst = e.burst
        if len(burst) != 16:
            failures.append("tile %d: burst of %d beats" % (n, len(burst)))
            continue
        if any(not 0 <= b < 2 ** 128 for b in burst):
            failures.append("tile %d: beat wider than 128 bits" % n)
        top, kept = parse_header(burst[0], streams)
        bits = []
        for i, value in enumerate(e.coefficients):
            s = table.stream_of[i]
            if kept[s] == 0:
                continue
            digits = format(abs(value), "011b")
            bits.append(digits[10 - top[s]:10 - top[s] + kept[s]])
            bits.append("1" if value < 0 else "0")
        text = "".join(bits)
        if len(text) > 1920:
            failures.append("tile %d: payload of %d bits" % (n, len(text)))
            continue
        text += "0" * (1920 - len(text))
        expect = [burst[0]]
        for beat in range(15):
            chunk = text[128 * beat:128 * beat + 128]
            expect.append(int(chunk[::-1], 2))
        if expect != burst:
            failures.append("tile %d: burst differs from the payload packed again" % n)
    return failures, "%d bursts" % len(tiles)


def check_transform(tiles):
    """Coefficients equal a transform of whole component planes, written
    again from the specification."""
    failures = []
    for n, samples in enumerate(tiles):
        planes = {
            "Y": [[samples[16 * r + c] - 512 for c in range(16)] for r in range(16)],
            "Cb": [[samples[256 + 8 * r + c] - 512 for c in range(8)] for r in range(8)],
            "Cr": [[samples[320 + 8 * r + c] - 512 for c in range(8)] for r in range(8)],
        }
        expect = []
        for name in ("Cb", "Cr", "Y"):
            x = planes[name]
            size = len(x)

            def level(get, r, c):
                a, b, c2, d = get(r, c), get(r, c + 1), get(r + 1, c), get(r + 1, c + 1)
                h0 = a - b
                l0 = b + (h0 >> 1)
                h1 = c2 - d
                l1 = d + (h1 >> 1)
                lh = l0 - l1
                hh = h0 - h1
                return {"LL": l1 + (lh >> 1), "LH": lh, "HL": h1 + (hh >> 1), "HH": hh}

            first = {(r, c): level(lambda i, j: x[i][j], 2 * r, 2 * c)
                     for r in range(size // 2) for c in range(size // 2)}
            for br in range(size // 4):
                for bc in range(size // 4):
                    second = level(lambda i, j: first[(i, j)]["LL"], 2 * br, 2 * bc)
                    quads = [first[(2 * br + dr, 2 * bc + dc)] for dr in (0, 1) for dc in (0, 1)]
                    expect += [second["LL"], second["LH"], second["HL"], second["HH"]]
                    for band in ("LH", "HL", "HH"):
                        expect += [quad[band] for quad in quads]
        coefficients = trace_tile(samples, 16).coefficients
        if coefficients != expect:
            first_bad = next(i for i in range(384) if coefficients[i] != expect[i])
            failures.append("tile %d: coefficient %d is %d, plane transform gives %d" % (
                n, first_bad, coefficients[first_bad], expect[first_bad]))
        if any(not -2048 <= v < 2048 for v in expect):
            failures.append("tile %d: coefficient beyond 12 bits" % n)
    return failures, "%d tiles" % len(tiles)


def check_header(streams, tiles):
    """Header bytes agree with the coefficients and kept counts."""
    failures = []
    table = stream_table(streams)
    for n, samples in enumerate(tiles):
        e = trace_tile(samples, streams)
        header = e.burst[0]
        if header >> (8 * streams):
            failures.append("tile %d: header bytes above STREAMS not zero" % n)
        top, kept = parse_header(header, streams)
        for s in range(streams):
            magnitudes = [abs(c) for i, c in enumerate(e.coefficients) if table.stream_of[i] == s]
            highest = max(magnitudes)
            expect_top = None if highest == 0 else highest.bit_length() - 1
            if top[s] != expect_top:
                failures.append("tile %d stream %d: header top %r, coefficients give %r" % (n, s, top[s], expect_top))
            limit = 0 if expect_top is None else expect_top + 1
            if kept[s] > limit or kept[s] != e.kept_final[s]:
                failures.append("tile %d stream %d: header kept %d" % (n, s, kept[s]))
    return failures, "%d headers" % len(tiles)


def independent_allocation(coefficients, stream_of, size, q, e0):
    """The allocation pseudo-code, written again from the specification."""
    streams = len(size)
    top = []
    counts = []
    for s in range(streams):
        members = [abs(c) for i, c in enumerate(coefficients) if stream_of[i] == s]
        t = -1
        row = []
        for p in range(11):
            row.append(sum(1 for m in members if m & (1 << p)))
            if row[-1]:
                t = p
        top.append(t)
        counts.append(row)

    def code(s, p):
        if top[s] < 0 or p > top[s]:
            return 0xFFFF
        if counts[s][p] == 0:
            return 0
        digits = bin(counts[s][p] * q[s])[2:]
        lead = len(digits) - 1
        mantissa = int((digits[1:] + "0" * 10)[:10], 2)
        exponent = lead - 11 + 2 * p + e0[s] - (1 if p == top[s] else 0)
        return (exponent << 10) + mantissa

    k = [t + 1 for t in top]
    total = sum(size[s] * (k[s] + 1) for s in range(streams) if k[s] > 0)
    removals = 0
    while total > 1920 and removals < 112:
        candidates = sorted((code(s, top[s] - k[s] + 1) if k[s] > 0 else 0xFFFF, s) for s in range(streams))
        s = candidates[0][1]
        total = total - size[s] * (2 if k[s] == 1 else 1)
        k[s] = k[s] - 1
        removals = removals + 1
    steps = 0
    while total > 1920:
        for s in range(streams):
            if k[s] > 0:
                total = total - size[s] * (2 if k[s] == 1 else 1)
                k[s] = k[s] - 1
        steps += 1
    return k, removals, steps, total


def check_allocation(streams, tiles):
    failures = []
    table = stream_table(streams)
    cut = 0
    bounded = 0
    for n, samples in enumerate(tiles):
        e = trace_tile(samples, streams)
        coefficients = []
        for block in range(24):
            centred = [samples[i] - 512 for i in BLOCK_SAMPLES[block]]
            coefficients += forward_block(centred)
        k, removals, steps, total = independent_allocation(coefficients, table.stream_of,
                                                           table.size, table.q, table.e0)
        if (k, removals, steps, total) != (e.kept_final, e.removals, e.uniform_steps, e.total_after):
            failures.append("tile %d: model k=%s r=%d u=%d, re-run k=%s r=%d u=%d" % (
                n, e.kept_final, e.removals, e.uniform_steps, k, removals, steps))
        if removals:
            cut += 1
        if steps:
            bounded += 1
    if cut == 0:
        failures.append("check tiles exercise no cut")
    if bounded == 0 and uniform_drop_reachable(streams):
        failures.append("check tiles exercise no uniform drop")
    if bounded and not uniform_drop_reachable(streams):
        failures.append("uniform drop met where the payload bound says it cannot run")
    return failures, "%d tiles, %d cut, %d with uniform drop" % (len(tiles), cut, bounded)


def check_slope_order(seed=2, samples=4000):
    """Code order follows slope order: a larger slope never has a smaller code."""
    failures = []
    rng = random.Random(seed)
    points = []
    kinds = sorted(set(STREAM_KINDS.values()))
    for _ in range(samples):
        q, e0 = rng.choice(kinds)
        count = rng.choice((0, 1, 2, 3, rng.randrange(1, 65)))
        plane = rng.randrange(PLANES)
        top = rng.random() < 0.3
        code = slope_code(count, q, e0, plane, top)
        if not 0 <= code < SLOPE_NONE:
            failures.append("code %x out of range for C=%d Q=%d E0=%d p=%d" % (code, count, q, e0, plane))
        # exact slope scaled by 2^12: C x Q x 2^(2p + E0 - top)
        slope = (count * q) << (2 * plane + e0 - (1 if top else 0) + 1)
        points.append((slope, code, (count, q, e0, plane, top)))
    points.sort()
    for (s1, c1, a1), (s2, c2, a2) in zip(points, points[1:]):
        if s1 < s2 and c1 > c2:
            failures.append("slope %s < %s but code %04x > %04x" % (a1, a2, c1, c2))
        if s1 == s2 and c1 != c2:
            failures.append("equal slopes %s %s with codes %04x %04x" % (a1, a2, c1, c2))
        if len(failures) > 5:
            break
    return failures, "%d (C, Q, E0, p) points" % samples


PKG_BENCH = """module pkg_dump;
  import fbc_pkg::*;
  initial begin
    for (int streams = 12; streams <= 16; streams++) begin
      for (int s = 0; s < streams; s++) begin
        $display("S %0d %0d %0d %0d %0d", streams, s, stream_size(streams, s), stream_q(streams, s), stream_e0(streams, s));
      end
      for (int i = 0; i < 384; i++) begin
        $display("O %0d %0d %0d", streams, i, stream_of(streams, i));
      end
    end
  end
endmodule
"""


def default_pkg_path():
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "fbc_pkg.sv")


def check_pkg_tables(pkg_path):
    """Stream tables agree with the package, run by Icarus Verilog."""
    failures = []
    if not os.path.isfile(pkg_path):
        return ["package %s not found" % pkg_path], ""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        return ["iverilog or vvp not on PATH, package tables not checked"], ""
    with tempfile.TemporaryDirectory(prefix="fbc_pkg_") as scratch:
        bench = os.path.join(scratch, "pkg_dump.sv")
        image = os.path.join(scratch, "pkg_dump.vvp")
        with open(bench, "w") as handle:
            handle.write(PKG_BENCH)
        build = subprocess.run(["iverilog", "-g2012", "-o", image, pkg_path, bench],
                               capture_output=True, text=True)
        if build.returncode:
            return ["iverilog failed: " + build.stderr.strip()[:400]], ""
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
        if run.returncode:
            return ["vvp failed: " + run.stderr.strip()[:400]], ""
    rows = 0
    for line in run.stdout.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("S", "O"):
            continue
        values = [int(f) for f in fields[1:]]
        table = stream_table(values[0])
        rows += 1
        if fields[0] == "S":
            streams, s, size, q, e0 = values
            mine = (table.size[s], table.q[s], table.e0[s])
            if mine != (size, q, e0):
                failures.append("STREAMS %d stream %d: package N,Q,E0 = %d,%d,%d, model %d,%d,%d" % (
                    (streams, s, size, q, e0) + mine))
        else:
            streams, i, s = values
            if table.stream_of[i] != s:
                failures.append("STREAMS %d coefficient %d: package stream %d, model %d" % (
                    streams, i, s, table.stream_of[i]))
    expected = sum(s + 384 for s in STREAMS_LEGAL)
    if rows != expected:
        failures.append("package dump gave %d rows, expected %d" % (rows, expected))
    return failures, "%d rows from %s" % (rows, os.path.normpath(pkg_path))


def default_cases_path():
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


def check_vectors(cases):
    """Committed bursts equal the model's bursts for the committed tiles."""
    failures = []
    names = sorted(f[:-6] for f in os.listdir(cases) if f.endswith(".tiles")) if os.path.isdir(cases) else []
    if not names:
        return ["no vector files in %s" % cases], ""
    tiles_checked = 0
    for name in names:
        path = os.path.join(cases, name + ".tiles")
        streams = read_streams(path)
        if streams is None:
            failures.append("%s: no STREAMS in its second line" % path)
            continue
        bursts_path = os.path.join(cases, name + ".bursts")
        if not os.path.isfile(bursts_path):
            failures.append("%s missing" % bursts_path)
            continue
        tiles = read_tiles(path)
        beats = read_hex_file(bursts_path)
        if len(beats) != BURST_BEATS * len(tiles):
            failures.append("%s: %d beats for %d tiles" % (bursts_path, len(beats), len(tiles)))
            continue
        for n, samples in enumerate(tiles):
            if encode_tile(samples, streams) != beats[BURST_BEATS * n:BURST_BEATS * n + BURST_BEATS]:
                failures.append("%s tile %d: burst differs from the model" % (name, n))
        tiles_checked += len(tiles)
    return failures, "%d tiles in %s" % (tiles_checked, ", ".join(names))


def run_checks(pkg_path, cases, count=300):
    tiles = check_tiles(count)
    results = []
    for streams in STREAMS_LEGAL:
        for name, function in (("round trip", check_round_trip), ("bursts", check_bursts),
                               ("header", check_header), ("allocation", check_allocation)):
            failures, note = function(streams, tiles)
            results.append(("%s, STREAMS %d" % (name, streams), failures, note))
    failures, note = check_transform(tiles)
    results.append(("transform", failures, note))
    failures, note = check_slope_order()
    results.append(("slope order", failures, note))
    failures, note = check_pkg_tables(pkg_path)
    results.append(("package tables", failures, note))
    failures, note = check_vectors(cases)
    results.append(("vector files", failures, note))

    failed = 0
    for name, failures, note in results:
        if failures:
            failed += 1
            print("FAIL %s" % name)
            for text in failures[:5]:
                print("     %s" % text)
            if len(failures) > 5:
                print("     and %d more" % (len(failures) - 5))
        else:
            print("pass %s (%s)" % (name, note))
    print("%d checks, %d failed" % (len(results), failed))
    return failed == 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Richford-FBC reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    dump_parser = commands.add_parser("dump", help="print the intermediate values of a tile")
    dump_parser.add_argument("file", help="tile vector file (.tiles)")
    dump_parser.add_argument("--tile", type=int, default=0)
    dump_parser.add_argument("--streams", type=int, choices=STREAMS_LEGAL,
                             help="default: as the file says, else 16")

    check_parser = commands.add_parser("check", help="run the model's self-checks")
    check_parser.add_argument("--pkg", default=default_pkg_path(), help="package with the stream tables")
    check_parser.add_argument("--cases", default=default_cases_path(), help="directory of vector files")
    check_parser.add_argument("--tiles", type=int, default=300, help="random tiles per check")

    args = parser.parse_args(argv)
    if args.command == "dump":
        tiles = read_tiles(args.file)
        if not 0 <= args.tile < len(tiles):
            parser.error("tile %d not in %s (%d tiles)" % (args.tile, args.file, len(tiles)))
        streams = args.streams or read_streams(args.file) or 16
        try:
            dump(trace_tile(tiles[args.tile], streams))
        except BrokenPipeError:
            sys.stderr.close()
        return 0
    return 0 if run_checks(args.pkg, args.cases, args.tiles) else 1


if __name__ == "__main__":
    sys.exit(main())
