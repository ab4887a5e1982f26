#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fbc_model as model

SEED = 20261221
NATURAL_TILES = 24
WORKLOAD_TILES = 96

# corner kinds and the least number of tiles of each
REQUIRED = {
    "flat": 3,
    "checker": 2,
    "zero_streams": 2,
    "near_budget": 4,
    "bound_uniform": 4,
    "tie_lower": 2,
    "tie_single": 2,
    "tie_double_even": 1,
    "tie_double_odd": 1,
}

# with STREAMS 12 and 13 no tile can reach the removal bound, so the deepest
# cuts stand in for it
DEEP_CUT_REMOVALS = 80


def required_kinds(streams):
    kinds = dict(REQUIRED)
    if not model.uniform_drop_reachable(streams):
        del kinds["bound_uniform"]
        kinds["deep_cut"] = 4
    return kinds


def clip(value):
    return min(1023, max(0, value))


# tile assembly

def tile_from_planes(luma, cb, cr):
    samples = []
    for plane in (luma, cb, cr):
        for row in plane:
            samples += [clip(v) for v in row]
    return samples


def tile_from_centred_blocks(blocks):
    samples = [0] * model.TILE_SAMPLES
    for n, x in enumerate(blocks):
        for i, v in zip(model.BLOCK_SAMPLES[n], x):
            samples[i] = v + 512
    return samples


def plane(height, width, function):
    return [[function(r, c) for c in range(width)] for r in range(height)]


# integer shapes

def triangle(phase, period, amplitude):
    t = phase % period
    half = period // 2
    if t < half:
        return -amplitude + (2 * amplitude * t) // half
    return amplitude - (2 * amplitude * (t - half)) // (period - half)


def smooth_bump(r, c, r0, c0, radius, height):
    d2 = (r - r0) ** 2 + (c - c0) ** 2
    if d2 >= radius * radius:
        return 0
    return height * (radius * radius - d2) // (radius * radius)


# synthetic image, cut into 16 tiles

def synthetic_image(rng):
    size = 64
    grain = [[rng.randint(-6, 6) for _ in range(size)] for _ in range(size)]
    bark = [[rng.randint(-40, 40) for _ in range(size)] for _ in range(size)]

    def luma(r, c):
        value = 180 + 4 * r + 3 * c // 2
        value += smooth_bump(r, c, 18, 44, 14, 260)
        if (r - 44) ** 2 + (c - 20) ** 2 < 13 ** 2:
            value = 860 - 2 * r + grain[r][c]
        if 36 <= r < 60 and 40 <= c < 60:
            value = 420 + triangle(c + r // 3, 6, 150) + bark[r][c] // 2
        if 4 <= r < 14 and 4 <= c < 30 and (c // 3) % 2 == 0:
            value = 90
        return value + grain[r][c]

    def chroma_b(r, c):
        value = 470 + 2 * c - r
        if (2 * r - 44) ** 2 + (2 * c - 20) ** 2 < 13 ** 2:
            value = 300
        return value + grain[r][c] // 3

    def chroma_r(r, c):
        value = 560 - c + r // 2
        value += smooth_bump(2 * r, 2 * c, 18, 44, 14, 120)
        if 18 <= r < 30 and 20 <= c < 30:
            value = 640 + triangle(c, 4, 60)
        return value + grain[c][r] // 3

    y = plane(size, size, luma)
    cb = plane(size // 2, size // 2, chroma_b)
    cr = plane(size // 2, size // 2, chroma_r)
    tiles = []
    for ty in range(4):
        for tx in range(4):
            luma_tile = [row[16 * tx:16 * tx + 16] for row in y[16 * ty:16 * ty + 16]]
            cb_tile = [row[8 * tx:8 * tx + 8] for row in cb[8 * ty:8 * ty + 8]]
            cr_tile = [row[8 * tx:8 * tx + 8] for row in cr[8 * ty:8 * ty + 8]]
            tiles.append(("image_%d_%d" % (ty, tx), tile_from_planes(luma_tile, cb_tile, cr_tile)))
    return tiles


def natural_tile(rng, kind):
    base = rng.randint(200, 800)
    slope_r = rng.randint(-12, 12)
    slope_c = rng.randint(-12, 12)
    noise = [[rng.randint(-3, 3) for _ in range(16)] for _ in range(16)]
    cb0 = rng.randint(380, 640)
    cr0 = rng.randint(380, 640)

    def gradient(r, c):
        return base + slope_r * r + slope_c * c + noise[r][c]

    if kind == "gradient":
        y = gradient
    elif kind == "edge":
        step = rng.randint(3, 12)
        high = rng.randint(300, 600)
        y = lambda r, c: gradient(r, c) + (high if c >= step else 0) - high // 2
    elif kind == "diagonal":
        offset = rng.randint(-6, 6)
        y = lambda r, c: gradient(r, c) + (250 if r - c > offset else -250) + (90 if r - c == offset else 0)
    elif kind == "texture":
        grain = [[rng.randint(-45, 45) for _ in range(16)] for _ in range(16)]
        y = lambda r, c: base + grain[r][c] + triangle(3 * r + c, 7, 30)
    elif kind == "stripes":
        period = rng.choice((4, 5, 6, 8))
        y = lambda r, c: base + triangle(c + r // 2, period, 200) + noise[r][c]
    elif kind == "strokes":
        y = lambda r, c: (120 if (r % 6 in (1, 2) and c % 7 < 5) or (c % 7 == 2 and r < 13) else 820) + noise[r][c]
    elif kind == "ramp_noise":
        grain = [[rng.randint(-20, 20) for _ in range(16)] for _ in range(16)]
        y = lambda r, c: gradient(r, c) + grain[r][c]
    else:
        r0 = rng.randint(3, 12)
        c0 = rng.randint(3, 12)
        y = lambda r, c: base - 250 + smooth_bump(r, c, r0, c0, 9, 500) + noise[r][c]

    luma = plane(16, 16, y)
    cb = plane(8, 8, lambda r, c: cb0 + (slope_c * c - slope_r * r) // 2 + noise[r][c] // 2)
    cr = plane(8, 8, lambda r, c: cr0 + (slope_r * r) // 2 + triangle(r + c, 8, 20))
    return tile_from_planes(luma, cb, cr)


NATURAL_KINDS = ("gradient", "edge", "diagonal", "texture", "stripes", "strokes", "ramp_noise", "blob")


def noise_tile(rng, amplitude):
    base = rng.randint(amplitude, 1023 - amplitude) if amplitude < 512 else 512
    return [clip(base + rng.randint(-amplitude, amplitude)) for _ in range(model.TILE_SAMPLES)]


# worst case: sparse level-2 and chroma streams, dense luma level 1

def dense_quad(rng, amplitude):
    """Random 2x2 block whose LL coefficient is zero."""
    while True:
        quad = [rng.randint(-amplitude, amplitude) for _ in range(4)]
        low = model.lift(*quad)[0]
        quad = [v - low for v in quad]
        if all(-512 <= v <= 511 for v in quad):
            return quad


def quads_to_block(quads):
    x = [0] * 16
    for (a, b, c, d), (r0, c0) in zip(quads, model.QUAD_CORNERS):
        x[4 * r0 + c0] = a
        x[4 * r0 + c0 + 1] = b
        x[4 * r0 + 4 + c0] = c
        x[4 * r0 + 4 + c0 + 1] = d
    return x


def sign(rng):
    return rng.choice((1, -1))


def worst_case_tile(rng, spread=0):
    """Luma level 1 is dense noise and every other stream holds one large
    coefficient, so the greedy loop spends its removals on the empty low
    planes of the small streams and the tile still overflows after 112.
    A spread above 0 shrinks some of the large coefficients at random."""
    amplitude = rng.choice((400, 460, 511))
    blocks = [None] * 24
    for n in range(8, 24):
        blocks[n] = quads_to_block([dense_quad(rng, amplitude) for _ in range(4)])

    def large(limit):
        return (limit >> rng.randint(0, spread)) * sign(rng)

    sparse = rng.sample(range(8, 24), 4)
    for slot, n in enumerate(sparse):
        coefficients = [0] * 16
        coefficients[slot] = (-(512 >> rng.randint(0, spread)), large(512), large(512), large(1024))[slot]
        blocks[n] = model.inverse_block(coefficients)

    for first in (0, 4):
        order = list(range(first, first + 4))
        rng.shuffle(order)
        sets = {n: [0] * 16 for n in order}
        sets[order[0]][3] = large(1024)
        sets[order[1]][4 + rng.randrange(4)] = large(512)
        sets[order[2]][8 + rng.randrange(4)] = large(512)
        sets[order[3]][12 + rng.randrange(4)] = large(1024)
        sets[order[3]][0] = -(256 >> rng.randint(0, spread))
        for n in order:
            blocks[n] = model.inverse_block(sets[n])
    samples = tile_from_centred_blocks(blocks)
    assert all(0 <= v <= 1023 for v in samples)
    return samples


# highest plane given to a stream by tile_with_tops, kept low enough that
# the blocks stay within the sample range
TOP_CAP = {model.LL2: 8, model.LH2: 8, model.HL2: 8, model.HH2: 9,
           model.LH1: 8, model.HL1: 8, model.HH1: 9}


def random_tops(rng, streams, target):
    """Top planes (None for an all-zero stream) whose payload with every
    plane kept is exactly the target."""
    table = model.stream_table(streams)
    caps = [min(TOP_CAP[sb] for sb in subbands) for _, subbands in table.members]
    for _ in range(200000):
        tops = [rng.choice((None, rng.randint(0, cap), rng.randint(cap // 2, cap))) for cap in caps]
        total = sum(table.size[s] * (t + 2) for s, t in enumerate(tops) if t is not None)
        if total == target:
            return tops
    return None


def tile_with_tops(rng, streams, tops):
    """A tile whose streams have exactly the given top planes: one member of
    each stream holds the top bit, the others are random below it."""
    table = model.stream_table(streams)
    members = {s: [i for i in range(model.TILE_SAMPLES) if table.stream_of[i] == s] for s in range(streams)}
    leader = {s: rng.choice(members[s]) for s in range(streams)}
    blocks = []
    for n in range(24):
        for attempt in range(400):
            scale = max(0, 10 - attempt // 40)
            coefficients = []
            for i in range(16 * n, 16 * n + 16):
                s = table.stream_of[i]
                top = tops[s]
                if top is None:
                    coefficients.append(0)
                elif i == leader[s]:
                    coefficients.append(sign(rng) * ((1 << top) + rng.randrange(1 << top)))
                else:
                    coefficients.append(sign(rng) * (rng.randrange(1 << top) >> (10 - scale)))
            x = model.inverse_block(coefficients)
            if all(-512 <= v <= 511 for v in x):
                blocks.append(x)
                break
        else:
            return None
    return tile_from_centred_blocks(blocks)


# allocation with the tie going the other way

def tie_matters(encoding):
    """True when a tie between nonzero codes is met and giving it to the
    higher stream would change the kept-plane counts."""
    e = encoding
    if not any(code != 0 for _, code, _ in e.tie_steps):
        return False
    size = e.table.size
    kept = list(e.kept)
    total = e.total_before
    removals = 0
    while total > model.PAYLOAD_BITS and removals < model.MAX_REMOVALS:
        current = [model.SLOPE_NONE if kept[s] == 0 else e.codes[s][e.top[s] - kept[s] + 1]
                   for s in range(e.streams)]
        best = min(current)
        winner = max(s for s in range(e.streams) if current[s] == best)
        total -= size[winner] * (2 if kept[winner] == 1 else 1)
        kept[winner] -= 1
        removals += 1
    while total > model.PAYLOAD_BITS:
        for s in range(e.streams):
            if kept[s] > 0:
                total -= size[s] * (2 if kept[s] == 1 else 1)
                kept[s] -= 1
    return kept != e.kept_final


def symmetric_tile(rng):
    """Luma mirrored about the diagonal, so LH and HL streams count alike."""
    amplitude = rng.choice((60, 120, 250, 400))
    base = rng.randint(amplitude, 1023 - amplitude)
    values = {}
    for r in range(16):
        for c in range(r, 16):
            values[(r, c)] = values[(c, r)] = base + rng.randint(-amplitude, amplitude)
    luma = plane(16, 16, lambda r, c: values[(r, c)])
    chroma_values = {}
    chroma_amplitude = rng.choice((0, 20, 100))
    for r in range(8):
        for c in range(r, 8):
            chroma_values[(r, c)] = chroma_values[(c, r)] = 512 + rng.randint(-chroma_amplitude, chroma_amplitude)
    chroma = plane(8, 8, lambda r, c: chroma_values[(r, c)])
    return tile_from_planes(luma, chroma, chroma)


def tie_planes(encoding, counts, alone=False):
    """Planes that meet a tie deciding the kept-plane counts, in a stream
    with Q(s) = 2730 whose count of ones is in counts. With alone, the other
    code of the tie must not be such a plane too."""
    e = encoding
    if not tie_matters(e):
        return []
    planes = []
    kept = list(e.kept)
    for winner, plane, code, _ in e.removal_trace:
        if code != 0:
            for s in range(e.streams):
                if s != winner and kept[s] > 0 and e.codes[s][e.top[s] - kept[s] + 1] == code:
                    lowest = {t: e.top[t] - kept[t] + 1 for t in (s, winner)}
                    inside = {t: e.table.q[t] == 2730 and e.counts[t][lowest[t]] in counts for t in (s, winner)}
                    for t, other in ((s, winner), (winner, s)):
                        if inside[t] and not (alone and inside[other]):
                            planes.append(lowest[t])
        kept[winner] -= 1
    return planes


def single_tie(encoding):
    """A single one gives the product 2730 itself, so the code keeps bit 1
    of the product as its lowest bit."""
    return len(tie_planes(encoding, (1,))) > 0


def double_tie_kinds(encoding):
    """Two or three ones give a product below 2^13, so the code keeps bit 2
    of the product as its lowest bit. The two planes of a slope word take
    separate paths through the writer, so both parities are wanted."""
    planes = tie_planes(encoding, (2, 3), alone=True)
    return sorted({"tie_double_odd" if plane % 2 else "tie_double_even" for plane in planes})


def single_tie_tile(rng, streams, ones=1):
    """The two chroma level-2 streams tie: the higher one has the given
    number of ones in plane p + 1, its top, and the lower one twice as many
    in plane p below its top. Both codes have the mantissa of 4/3 and the
    same E, 2p + 9 for one one and 2p + 10 for two. The other streams are
    random, so that some tiles reach the tie just over budget."""
    table = model.stream_table(streams)
    members = {s: [i for i in range(model.TILE_SAMPLES) if table.stream_of[i] == s] for s in range(streams)}
    lower, higher = [s for s in range(streams) if table.q[s] == 2730 and table.e0[s] == 8]
    p = rng.randint(0, 6)
    coefficients = [0] * model.TILE_SAMPLES
    chosen = rng.sample(members[lower], 1 + 2 * ones)
    coefficients[chosen[0]] = sign(rng) * (1 << rng.randint(p + 1, 8))
    for i in chosen[1:]:
        coefficients[i] = sign(rng) * (1 << p)
    if ones == 1:
        coefficients[rng.choice(members[higher])] = sign(rng) * (1 << (p + 1))
    else:
        for i in rng.sample(members[higher], ones):
            coefficients[i] = sign(rng) * (1 << (p + 1))

    for s in range(streams):
        if s in (lower, higher) or rng.random() < 0.3:
            continue
        top = rng.randint(0, min(TOP_CAP[sb] for sb in table.members[s][1]))
        leader = rng.choice(members[s])
        for i in members[s]:
            if i == leader:
                coefficients[i] = sign(rng) * ((1 << top) + rng.randrange(1 << top))
            else:
                coefficients[i] = sign(rng) * (rng.randrange(1 << top) >> rng.randint(0, 10))

    blocks = []
    for n in range(24):
        x = model.inverse_block(coefficients[16 * n:16 * n + 16])
        if not all(-512 <= v <= 511 for v in x):
            return None
        blocks.append(x)
    return tile_from_centred_blocks(blocks)


# corner set

def is_worst_case(encoding):
    e = encoding
    if model.uniform_drop_reachable(e.streams):
        return e.removals == model.MAX_REMOVALS and e.uniform_steps > 0
    return e.removals >= DEEP_CUT_REMOVALS


def classify(encoding):
    e = encoding
    kinds = []
    if e.total_before == model.PAYLOAD_BITS:
        kinds.append("exact_budget")
    if e.total_before == model.PAYLOAD_BITS + 4:
        kinds.append("least_over")
    if e.removals == model.MAX_REMOVALS and e.uniform_steps == 0:
        kinds.append("bound_exact")
    if not model.uniform_drop_reachable(e.streams) and e.removals >= DEEP_CUT_REMOVALS:
        kinds.append("deep_cut")
    if any(t is None for t in e.top):
        kinds.append("zero_streams")
    if 1921 <= e.total_before <= 2048:
        kinds.append("near_budget")
    if e.removals == model.MAX_REMOVALS and e.uniform_steps > 0:
        kinds.append("bound_uniform")
    if tie_matters(e):
        kinds.append("tie_lower")
    if single_tie(e):
        kinds.append("tie_single")
    kinds += double_tie_kinds(e)
    return kinds


def corner_set(rng, streams):
    required = required_kinds(streams)
    chosen = []
    found = {kind: 0 for kind in list(required) + ["exact_budget", "least_over", "bound_exact"]}

    def take(name, samples, extra=()):
        e = model.trace_tile(samples, streams)
        kinds = list(extra) + classify(e)
        for kind in kinds:
            if kind in found:
                found[kind] += 1
        chosen.append((name, samples, kinds))
        return kinds

    # flat tiles
    for value in (512, 0, 1023):
        take("flat_%d" % value, [value] * model.TILE_SAMPLES, ("flat",))

    # saturated checkerboards, one pixel and two pixel
    for cell in (1, 2):
        for phase in (0, 1):
            luma = plane(16, 16, lambda r, c: 1023 if (r // cell + c // cell + phase) % 2 else 0)
            chroma = plane(8, 8, lambda r, c: 1023 if (r // cell + c // cell + phase) % 2 else 0)
            take("checker_%d_%d" % (cell, phase), tile_from_planes(luma, chroma, chroma), ("checker",))

    # luma textured with flat chroma, and the reverse
    flat_chroma = plane(8, 8, lambda r, c: 512)
    luma = plane(16, 16, lambda r, c: 300 + rng.randint(-200, 200))
    take("chroma_flat", tile_from_planes(luma, flat_chroma, flat_chroma))
    chroma = plane(8, 8, lambda r, c: 512 + triangle(r + 2 * c, 6, 300))
    take("luma_flat", tile_from_planes(plane(16, 16, lambda r, c: 640), chroma, chroma))

    # payload just over the budget: noise on a natural tile, amplitude by bisection
    target = required["near_budget"]
    attempts = 0
    while found["near_budget"] < target + 2 and attempts < 400:
        attempts += 1
        base = natural_tile(rng, rng.choice(NATURAL_KINDS))
        grain = [rng.randint(-1024, 1024) for _ in range(model.TILE_SAMPLES)]
        low, high = 0, 1024
        best = None
        while low <= high:
            scale = (low + high) // 2
            samples = [clip(v + g * scale // 1024) for v, g in zip(base, grain)]
            total = model.trace_tile(samples, streams).total_before
            if 1921 <= total <= 2048:
                best = samples
                break
            if total > 2048:
                high = scale - 1
            else:
                low = scale + 1
        if best is not None:
            take("near_budget_%d" % attempts, best)

    # payload exactly at the budget, and one step over it
    for target in (model.PAYLOAD_BITS, model.PAYLOAD_BITS + 4):
        for attempt in range(50):
            tops = random_tops(rng, streams, target)
            samples = None if tops is None else tile_with_tops(rng, streams, tops)
            if samples is not None and model.trace_tile(samples, streams).total_before == target:
                take("total_%d" % target, samples)
                break

    # worst case: 112 removals, then the uniform drop, and the deepest cuts
    worst_kind = "bound_uniform" if "bound_uniform" in required else "deep_cut"
    attempts = 0
    while (found[worst_kind] < required[worst_kind] + 2 or found["bound_exact"] < 1) and attempts < 300:
        attempts += 1
        samples = worst_case_tile(rng, spread=attempts % 3)
        kinds = classify(model.trace_tile(samples, streams))
        if worst_kind in kinds and found[worst_kind] < required[worst_kind] + 2:
            take("%s_%d" % (worst_kind, attempts), samples)
        elif "bound_exact" in kinds and found["bound_exact"] < 1:
            take("bound_exact_%d" % attempts, samples)

    # ties that go to the lower stream
    attempts = 0
    while found["tie_lower"] < required["tie_lower"] + 1 and attempts < 3000:
        attempts += 1
        samples = symmetric_tile(rng)
        e = model.trace_tile(samples, streams)
        if tie_matters(e):
            take("tie_lower_%d" % attempts, samples)

    # ties at a plane with a single one in a 4/3-weighted stream
    attempts = 0
    while found["tie_single"] < required["tie_single"] and attempts < 20000:
        attempts += 1
        samples = single_tie_tile(rng, streams)
        if samples is not None and single_tie(model.trace_tile(samples, streams)):
            take("tie_single_%d" % attempts, samples)

    # the same with two ones, whose code keeps bit 2 of the product
    attempts = 0
    wanted = ["tie_double_even", "tie_double_odd"]
    while any(found[kind] < required[kind] for kind in wanted) and attempts < 20000:
        attempts += 1
        samples = single_tie_tile(rng, streams, ones=2)
        if samples is None:
            continue
        kinds = double_tie_kinds(model.trace_tile(samples, streams))
        if any(found[kind] < required[kind] for kind in kinds):
            take("tie_double_%d" % attempts, samples)

    missing = [kind for kind, least in required.items() if found[kind] < least]
    if missing:
        raise SystemExit("gen_vectors: STREAMS %d, no tile found for %s (found %s)" % (
            streams, ", ".join(missing), found))
    return chosen, found


def natural_set(rng):
    tiles = [(name, samples, ["natural"]) for name, samples in synthetic_image(rng)]
    for n in range(NATURAL_TILES - len(tiles)):
        kind = NATURAL_KINDS[n % len(NATURAL_KINDS)]
        tiles.append((kind, natural_tile(rng, kind), ["natural"]))
    return tiles


def workload_set(rng, streams):
    """Worst-case tiles at one in four, placed so that each lane in the
    rotation receives them (tile 4g + g mod 4)."""
    tiles = []
    for index in range(WORKLOAD_TILES):
        group = index // 4
        if index % 4 == group % 4:
            for attempt in range(100):
                samples = worst_case_tile(rng, spread=attempt % 2)
                if is_worst_case(model.trace_tile(samples, streams)):
                    break
            else:
                raise SystemExit("gen_vectors: STREAMS %d, no worst-case tile for the workload" % streams)
            tiles.append(("worst_case", samples, ["worst_case"]))
        elif index % 3 == 0:
            amplitude = rng.choice((8, 64, 200, 511))
            tiles.append(("noise_%d" % amplitude, noise_tile(rng, amplitude), ["noise"]))
        else:
            kind = rng.choice(NATURAL_KINDS)
            tiles.append((kind, natural_tile(rng, kind), ["natural"]))
    for first, second in zip(tiles, tiles[1:]):
        assert first[1] != second[1]
    return tiles


# files

def banner(name, streams, count):
    return ("// generated by model/gen_vectors.py from the reference model, do not edit\n"
            "// set %s, STREAMS %d, %d tiles\n" % (name, streams, count))


def write_set(directory, name, streams, tiles):
    lines_tiles = [banner(name, streams, len(tiles))]
    lines_bursts = [banner(name, streams, len(tiles))]
    lines_notes = [banner(name, streams, len(tiles)),
                   "// tile name total_before removals uniform_steps payload_bits mse peak kinds\n"]
    for index, (label, samples, kinds) in enumerate(tiles):
        e = model.trace_tile(samples, streams)
        lines_tiles.append("// tile %d %s\n" % (index, label))
        lines_tiles += ["%032x\n" % beat for beat in model.tile_to_beats(samples)]
        lines_bursts.append("// tile %d\n" % index)
        lines_bursts += ["%032x\n" % beat for beat in e.burst]
        mse, peak = model.tile_error(samples, model.decode_burst(e.burst, streams))
        lines_notes.append("%d %s %d %d %d %d %.3f %d %s\n" % (
            index, label, e.total_before, e.removals, e.uniform_steps, e.payload_bits, mse, peak,
            "+".join(kinds) or "-"))
    for suffix, lines in (("tiles", lines_tiles), ("bursts", lines_bursts), ("txt", lines_notes)):
        with open(os.path.join(directory, "%s.%s" % (name, suffix)), "w") as handle:
            handle.writelines(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench vectors")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--streams", type=int, default=16, choices=model.STREAMS_LEGAL)
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    natural = natural_set(random.Random(SEED))
    corner, found = corner_set(random.Random(SEED + 1), args.streams)
    workload = workload_set(random.Random(SEED + 2), args.streams)
    for name, tiles in (("natural", natural), ("corner", corner), ("workload", workload)):
        write_set(args.out, name, args.streams, tiles)

    print("STREAMS %d: natural %d, corner %d, workload %d tiles" % (
        args.streams, len(natural), len(corner), len(workload)))
    print("corner kinds: " + ", ".join("%s %d" % item for item in sorted(found.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
