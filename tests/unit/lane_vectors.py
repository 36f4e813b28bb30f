#!/usr/bin/env python3
"""Stimulus and expected results for the lane testbench (tests/unit/lane_tb.sv)."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import dmm_model  # noqa: E402

TAGS = 64
PREAMBLE = TAGS + 2


def pack_row(a, b, c, w, low, high, limit, conservative, triangle):
    mask = (1 << 26) - 1
    row = a & mask
    row |= (b & mask) << 26
    row |= (c & mask) << 52
    row |= (w & mask) << 78
    row |= (low & mask) << 104
    row |= (high & mask) << 130
    row |= (limit & 7) << 156
    row |= (conservative & 1) << 159
    row |= (triangle & 0xFFFFFFFF) << 160
    return row


def make_record(tag, level, down, u, v):
    return (tag << 26) | (level << 23) | (down << 22) | (u << 17) | (v << 12)


def clip26(value):
    return max(-(1 << 25), min((1 << 25) - 1, value))


# rows

def line_row(rng):
    # a line through or near the triangle, normalized as the projection leaves it
    while True:
        du = rng.uniform(-1, 1)
        dv = rng.uniform(-1, 1)
        if max(abs(du), abs(dv)) > 1e-3:
            break
    scale = 0.5 / max(abs(du), abs(dv)) * rng.uniform(1.0, 1.999)
    du2 = clip26(int(du * scale * (1 << 22)))
    dv2 = clip26(int(dv * scale * (1 << 22)))
    a = -dv2
    b = du2
    pu = rng.uniform(-0.3, 1.3)
    pv = rng.uniform(-0.3, 1.3)
    c = clip26(-int(a * pu + b * pv))
    w = rng.randrange(0, 1 << rng.randrange(4, 23))
    g = int(b * pu - a * pv)
    low = clip26(g - rng.randrange(0, 1 << rng.randrange(8, 24)))
    high = clip26(g + rng.randrange(0, 1 << rng.randrange(8, 24)))
    return pack_row(a, b, c, w, low, high, rng.randrange(1, 6), rng.random() < 0.08, rng.getrandbits(32))


def raw_row(rng):
    return rng.getrandbits(192)


def grid_row(rng):
    # a bound exactly on (or one unit beside) a point of the grid, the other bounds out of reach
    step = rng.choice([1, 2, 3, 5])
    a, b = rng.choice([(1, 0), (0, 1), (1, 1), (1, -1), (2, 1)])
    a *= 32 * step * rng.choice([-1, 1])
    b *= 32 * step * rng.choice([-1, 1])
    c = rng.randrange(-64, 64)
    spacing = 1 << rng.randrange(5)
    i = rng.randrange(0, 33, spacing)
    j = rng.randrange(0, 33 - i, spacing) if rng.random() < 0.8 else rng.randrange(0, 33, spacing)
    e = (a * i + b * j) // 32 + c
    g = (b * i - a * j) // 32
    nudge = rng.choice([-1, 0, 0, 1])
    w = 1 << 24
    low = -(1 << 25)
    high = (1 << 25) - 1
    target = rng.randrange(4)
    if target == 0:
        w = e + nudge
    elif target == 1:
        w = -e + nudge
    elif target == 2:
        low = g + nudge
    else:
        high = g + nudge
    row = pack_row(a, b, c, w, low, high, rng.randrange(1, 6), 0, rng.getrandbits(32))
    return row, (i, j)


def extreme_row(rng):
    def pick():
        return rng.choice([-(1 << 25), (1 << 25) - 1, 0, -1, 1, rng.randrange(-(1 << 25), 1 << 25)])
    return pack_row(pick(), pick(), pick(), pick(), pick(), pick(), rng.randrange(8), rng.random() < 0.1, 0)


def projected_row(rng):
    # a ray aimed at a point in or near the triangle, projected by the model
    target_u = rng.uniform(-0.3, 1.3)
    target_v = rng.uniform(-0.3, 1.3)
    h_min = -rng.uniform(0, 0.2)
    h_max = rng.uniform(0, 0.2)
    height = rng.uniform(h_min, h_max)
    ratio = rng.choice([0.0, rng.uniform(0, 0.5), rng.uniform(0, 2), rng.uniform(3, 20)])
    angle = rng.uniform(0, 6.283185307179586)
    direction = (ratio * math.cos(angle), ratio * math.sin(angle), rng.choice([-1.0, 1.0]))
    distance = rng.choice([0.0, rng.uniform(0, 1), rng.uniform(1, 100)])
    origin = tuple(p - distance * d for p, d in zip((target_u, target_v, height), direction))
    slope = rng.uniform(0, 0.8)
    if rng.random() < 0.05:
        slope = -slope
    request = dmm_model.make_request(origin, direction, h_min, h_max, slope, triangle=rng.getrandbits(32))
    return dmm_model.project(request, rng.randrange(1, 6)).pack()


def any_row(rng):
    # a row and, for rows with a bound on the grid, the grid point it passes through
    choice = rng.random()
    if choice < 0.3:
        return projected_row(rng), None
    if choice < 0.4:
        return line_row(rng), None
    if choice < 0.7:
        return grid_row(rng)
    if choice < 0.85:
        return raw_row(rng), None
    return extreme_row(rng), None


def expand(row, record):
    survive, children, at_limit, coarse = dmm_model.expand(dmm_model.Row.unpack(row), record)
    bits = sum(1 << child for child in range(4) if survive[child])
    return bits, children, coarse, at_limit


# stimulus

def random_parent(rng, tag, focus):
    # half of the parents of a row with a grid bound have a point on it
    for _ in range(8):
        level = rng.randrange(5)
        down = rng.randrange(2)
        if focus is None or rng.random() < 0.5:
            return make_record(tag, level, down, rng.randrange(1 << level), rng.randrange(1 << level))
        s = 1 << (5 - level)
        h = s >> 1
        offsets = [(s, 0), (0, s), (s, s), (h, h), (s, h), (h, s)] if down else [(0, 0), (s, 0), (0, s), (h, 0), (0, h), (h, h)]
        di, dj = rng.choice(offsets)
        u = (focus[0] - di) // s
        v = (focus[1] - dj) // s
        if (focus[0] - di) % s == 0 and (focus[1] - dj) % s == 0 and 0 <= u < (1 << level) and 0 <= v < (1 << level):
            return make_record(tag, level, down, u, v)
    return make_record(tag, 0, 0, 0, 0)


def generate(args):
    rng = random.Random(args.seed)
    bypass = args.bypass
    table = {}
    cycles = []
    expected = []

    # table preamble
    focus = {}
    for tag in range(TAGS):
        row, focus[tag] = any_row(rng)
        table[tag] = row
        cycles.append(dict(write=1, write_tag=tag, write_row=row))
    cycles.append({})
    cycles.append({})

    cached_valid = 0
    cached_tag = 0
    previous_root = 0
    previous_fetch = 0
    write_next = None
    coverage = dict(parents=0, roots=0, hits=0, fetches=0, back_to_back_fetches=0, invalidations=0,
                    same_cycle_writes=0, coarse=0, at_limit=0, exact_ties=0)

    for n in range(args.cycles):
        cycle = {}
        write = write_next
        write_next = None

        if write is not None:
            cycle.update(write=1, write_tag=write[0], write_row=write[1])
        own_write = bypass and previous_root
        write_live = write is not None and not own_write

        # lane 1 sees the writes of lane 0's roots, and the feeder gives it only hits in those cycles
        root = 0
        valid = rng.random() < args.load
        if bypass:
            root = valid and rng.random() < args.roots
        elif rng.random() < args.writes:
            write_next = (rng.choice([cached_tag, rng.randrange(TAGS)]),) + any_row(rng)

        if root:
            tag = rng.randrange(TAGS)
            row, point = any_row(rng)
            record = make_record(tag, 0, 0, 0, 0)
            cycle.update(root=1, root_row=row)
            write_next = (tag, row, point)
        elif valid:
            pick = rng.random()
            if write_next is not None or pick < args.hits:
                tag = cached_tag
            elif write is not None and pick < args.hits + 0.3:
                tag = write[0]
            else:
                tag = rng.randrange(TAGS)
            record = random_parent(rng, tag, focus[tag])

        if write is not None:
            table[write[0]] = write[1]
            focus[write[0]] = write[2]

        fetch = 0
        if valid:
            hit = cached_valid and cached_tag == tag and not (write_live and write[0] == tag)
            fetch = not root and not hit
            if write_next is not None and fetch:
                # the port is taken by the write in the next cycle
                valid = 0
                fetch = 0

        if valid:
            coverage["parents"] += 1
            coverage["roots"] += int(bool(root))
            coverage["hits"] += int(not root and not fetch)
            coverage["fetches"] += int(bool(fetch))
            coverage["back_to_back_fetches"] += int(bool(fetch and previous_fetch))
            coverage["same_cycle_writes"] += int(write_live and write[0] == tag and cached_valid and cached_tag == tag)
        if write_live and cached_valid and write[0] == cached_tag:
            coverage["invalidations"] += 1

        cycle.update(expect_read=previous_fetch, expect_cached_valid=cached_valid, expect_cached_tag=cached_tag)

        if valid:
            in_set = rng.randrange(2)
            cycle.update(valid=1, record=record, set=in_set)
            row = cycle["root_row"] if root else table[tag]
            survive, children, coarse, at_limit = expand(row, record)
            coverage["coarse"] += int(coarse)
            coverage["at_limit"] += int(at_limit)
            coverage["exact_ties"] += int(exact_tie(row, record))
            expected.append(dict(set=in_set, parent=record, root=int(bool(root)), coarse=int(coarse),
                                 survive=survive, children=children, at_limit=int(at_limit)))
            cached_valid = 1
            cached_tag = tag
        elif write_live and write[0] == cached_tag:
            cached_valid = 0

        previous_root = int(bool(valid and root))
        previous_fetch = int(bool(fetch))
        cycles.append(cycle)

    for _ in range(10):
        cycles.append(dict(expect_read=previous_fetch, expect_cached_valid=cached_valid, expect_cached_tag=cached_tag))
        previous_fetch = 0

    return cycles, expected, coverage


def exact_tie(row, record):
    # a point exactly on one of the four bounds, where > and >= differ
    fields = dmm_model.Row.unpack(row)
    tag, level, down, u, v, kind = dmm_model.record_fields(record)
    e27, g27 = dmm_model.evaluate(fields, level, down, u, v)
    bounds = (32 * fields.w, -32 * fields.w)
    return any(e in bounds for e in e27) or any(g in (32 * fields.g_lo, 32 * fields.g_hi) for g in g27)


def write_files(args, cycles, expected):
    with open(os.path.join(args.out, "stimulus.hex"), "w") as out:
        for index, cycle in enumerate(cycles):
            checked = 1 if index >= PREAMBLE and "expect_read" in cycle else 0
            out.write("%x %08x %x %x %064x %x %02x %064x %x %x %x %02x\n" % (
                cycle.get("valid", 0), cycle.get("record", 0), cycle.get("set", 0), cycle.get("root", 0),
                cycle.get("root_row", 0), cycle.get("write", 0), cycle.get("write_tag", 0),
                cycle.get("write_row", 0), checked, cycle.get("expect_read", 0),
                cycle.get("expect_cached_valid", 0), cycle.get("expect_cached_tag", 0)))
    with open(os.path.join(args.out, "expected.hex"), "w") as out:
        for result in expected:
            children = 0
            for index, child in enumerate(result["children"]):
                children |= child << (32 * index)
            out.write("%x %08x %x %x %x %032x %x\n" % (
                result["set"], result["parent"], result["root"], result["coarse"], result["survive"],
                children, result["at_limit"]))
    with open(os.path.join(args.out, "counts.txt"), "w") as out:
        out.write("%d %d\n" % (len(cycles), len(expected)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bypass", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--load", type=float, default=0.85)
    parser.add_argument("--hits", type=float, default=0.4)
    parser.add_argument("--roots", type=float, default=0.15)
    parser.add_argument("--writes", type=float, default=0.12)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cycles, expected, coverage = generate(args)
    write_files(args, cycles, expected)
    coverage["survivors"] = sum(bin(result["survive"]).count("1") for result in expected)
    print("lane vectors: %d cycles, %s" % (len(cycles), ", ".join("%s %d" % item for item in coverage.items())))


if __name__ == "__main__":
    main()
