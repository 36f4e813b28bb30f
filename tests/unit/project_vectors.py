#!/usr/bin/env python3
"""Requests and expected ray-table rows for the projection testbench (tests/unit/project_tb.sv)."""

import argparse
import os
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dmm_model  # noqa: E402
import gen_cases  # noqa: E402
from dmm_model import fp32_bits, make_request  # noqa: E402

NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
DENORMAL = 0x00000400
NEGATIVE_DENORMAL = 0x80000400
NEGATIVE_ZERO = 0x80000000
FLOAT_FIELDS = dmm_model.FIELDS


def random_float_bits(rng, low, high):
    """An FP32 pattern with a random sign, an exponent in [low, high] and a random fraction."""
    exponent = rng.randint(low, high) + 127
    fraction = rng.choice((0, 0x7FFFFF, rng.getrandbits(23), rng.getrandbits(23)))
    return rng.getrandbits(1) << 31 | exponent << 23 | fraction


def set_fields(req, raw):
    for index, name in enumerate(FLOAT_FIELDS):
        if name in raw:
            req &= ~(0xFFFFFFFF << (32 * index))
            req |= (raw[name] & 0xFFFFFFFF) << (32 * index)
    return req


# directed rays

def far_rays():
    rays = []
    for o_h in (20.0, 1e3, 1e6, 3e7):
        rays.append(make_request((-0.1 - 0.02 * o_h, 0.1 - 0.01 * o_h, o_h), (0.02, 0.01, -1.0), 0.0, 0.1, 0.2))
    rays.append(make_request((-65536.0, 0.25, 128.0), (0.5, 2.0 ** -24, -2.0 ** -10), -0.002, 0.002, 0.5))
    rays.append(make_request((3.3e7, -3.3e7, 1.0), (0.3, -0.7, -1.0), -0.1, 0.1, 0.2))
    rays.append(make_request((-3.3e7, 3.3e7, 1e7), (1.0, 1.0, -1.0), -0.1, 0.1, 0.2))
    return rays


def grazing_rays(rng):
    rays = []
    for d_h in (0.05, 1e-3, 1e-5, 2.0 ** -40):
        for _ in range(3):
            heading = gen_cases.random_heading(rng)
            rays.append(make_request((rng.uniform(-1, 2), rng.uniform(-1, 2), rng.uniform(0.0, 0.2)),
                                     (heading[0], heading[1], -d_h), -0.05, 0.05, rng.uniform(0.0, 0.5)))
    return rays


def vertical_rays(rng):
    rays = []
    for sign in (-1.0, 1.0):
        rays.append(make_request((0.3, 0.3, -sign), (0.0, 0.0, sign), -0.05, 0.05, 0.2))
    for length in (2.0 ** -20, 2.0 ** -60, 2.0 ** -126, 1e-44):
        heading = gen_cases.random_heading(rng)
        rays.append(make_request((0.2, 0.4, 1.0), (length * heading[0], length * heading[1], -1.0), 0.0, 0.1, 0.3))
    rays.append(make_request((0.2, 0.2, 1.0), (0.0, 0.0, -1.0), 0.0, 0.1, 0.2,
                             raw={"d_u": NEGATIVE_ZERO, "d_v": NEGATIVE_DENORMAL}))
    return rays


def slope_rays(rng):
    rays = []
    for u, v in ((1.0, 0.0), (-1.0, 0.0), (0.0, 1.0), (0.0, -1.0), (0.5, -0.5), (-0.75, 0.25), (-1.0, -1.0)):
        rays.append(make_request((0.3, 0.3, 1.0), (u, v, -1.0), -0.1, 0.1, 0.25))
        rays.append(make_request((0.3, 0.3, -1.0), (u, v, 1.0), -0.1, 0.1, 0.25))
    return rays


def invalid_rays():
    base = dict(origin=(0.3, 0.3, 1.0), direction=(0.1, 0.05, -1.0), h_min=0.0, h_max=0.1, slope=0.2)
    variants = [
        {"slope": fp32_bits(-0.2)},
        {"h_min": fp32_bits(0.1), "h_max": fp32_bits(0.0)},
        {"h_min": fp32_bits(0.1), "h_max": fp32_bits(0.1 + 2 ** -26)},
        {"h_min": fp32_bits(0.1 + 2 ** -26), "h_max": fp32_bits(0.1)},
        {"h_min": NEGATIVE_ZERO, "h_max": 0},
        {"h_min": DENORMAL, "h_max": NEGATIVE_DENORMAL},
        {"slope": NEGATIVE_ZERO},
        {"slope": NEGATIVE_DENORMAL},
        {"slope": 0},
        {"r_h": 0},
        {"r_h": NEGATIVE_DENORMAL},
        {"o_h": fp32_bits(2.0 ** 25)},
        {"o_h": fp32_bits(-(2.0 ** 25))},
        {"o_u": fp32_bits(2.0 ** 25 - 2.0)},
        {"o_u": fp32_bits(-(2.0 ** 25 - 2.0))},
        {"h_max": fp32_bits(2.0 ** 25 - 2.0), "o_h": fp32_bits(-(2.0 ** 25 - 2.0))},
        {"h_min": fp32_bits(-(2.0 ** 24)), "o_h": fp32_bits(2.0 ** 24), "h_max": fp32_bits(1.0)},
        {"o_v": fp32_bits(1e8)},
        {"r_h": fp32_bits(1e30)},
        {"r_h": fp32_bits(-1e30)},
        {"slope": fp32_bits(1e20), "h_max": fp32_bits(1e10)},
        {"slope": fp32_bits(2.0 ** 20), "h_max": fp32_bits(2.0 ** 5)},
        {"slope": fp32_bits(2.0 ** 20 - 1), "h_max": fp32_bits(2.0 ** 4 * (2 - 2 ** -23))},
    ]
    for name in FLOAT_FIELDS:
        for pattern in (NAN, POSITIVE_INFINITY, NEGATIVE_INFINITY, DENORMAL, NEGATIVE_DENORMAL, NEGATIVE_ZERO):
            variants.append({name: pattern})
    return [make_request(base["origin"], base["direction"], base["h_min"], base["h_max"], base["slope"], raw=raw)
            for raw in variants]


def saturating_rays(rng):
    """Products that leave X48, crossings near 2^25, a line point far away."""
    rays = []
    for _ in range(40):
        o_u = rng.choice((1.0, -1.0)) * rng.uniform(2.0 ** 24, 2.0 ** 25)
        o_v = rng.choice((1.0, -1.0)) * rng.uniform(0.0, 2.0 ** 25)
        r_h = rng.choice((1.0, -1.0)) * 2.0 ** rng.uniform(-3, 30)
        direction = (rng.uniform(-1, 1), rng.uniform(-1, 1), -1.0)
        rays.append(make_request((o_u, o_v, rng.uniform(-4, 4)), direction, -0.5, 0.5, rng.uniform(0, 8), r_h=r_h))
    edge = -(2.0 ** 25 - 2.0)
    long_direction = -(2.0 - 2.0 ** -23)
    rays.append(make_request((edge, 0.5, 1.0), (0.0, long_direction, -1.0), -0.1, 0.1, 0.2))
    rays.append(make_request((0.5, edge, 1.0), (long_direction, 0.0, -1.0), -0.1, 0.1, 0.2))
    rays.append(make_request((edge, edge, 1.0), (long_direction, 0.25, -1.0), -0.1, 0.1, 0.2))
    rays.append(make_request((edge, edge, 1.0), (0.0, 0.0, -1.0), -0.1, 0.1, 0.2))
    for o_u in (2.0 ** 25 - 2.0, 2.0 ** 25 - 4.0, -(2.0 ** 25 - 2.0)):
        for travel in (1.0, 2.0, 4.0, 1e6):
            rays.append(make_request((o_u, 0.0, travel), (1.0 if o_u > 0 else -1.0, 0.0, -1.0), -0.1, 0.1, 0.2))
    for _ in range(20):
        o_h = rng.choice((1.0, -1.0)) * 2.0 ** rng.uniform(10, 24.9)
        direction = (rng.uniform(-1, 1), rng.uniform(-1, 1), rng.choice((1.0, -1.0)) * 2.0 ** rng.uniform(-12, 0))
        rays.append(make_request((rng.uniform(-1, 1), rng.uniform(-1, 1), o_h), direction, -0.1, 0.1, 0.2))
    return rays


def power_rays(rng):
    """Powers of two and all-ones fractions, where M24 rounding carries."""
    rays = []
    specials = (1.0, -1.0, 0.5, -0.5, 2.0 - 2.0 ** -23, -(2.0 - 2.0 ** -23), 0.75, -0.75)
    for _ in range(60):
        values = [rng.choice(specials) * 2.0 ** rng.randint(-8, 4) for _ in range(10)]
        h_min = -abs(values[7])
        h_max = abs(values[8])
        rays.append(make_request(values[0:3], values[3:6], h_min, h_max, abs(values[9]), r_h=values[6]))
    return rays


def random_pattern_rays(rng, count):
    """Random exponents over wide ranges, many of them conservative."""
    rays = []
    ranges = {"o_u": (-30, 26), "o_v": (-30, 26), "o_h": (-30, 26), "d_u": (-130, 20), "d_v": (-130, 20),
              "d_h": (-10, 10), "r_h": (-40, 40), "h_min": (-30, 10), "h_max": (-30, 10), "slope": (-30, 10)}
    for _ in range(count):
        raw = {name: random_float_bits(rng, *ranges[name]) for name in FLOAT_FIELDS}
        raw["h_min"] |= 1 << 31
        raw["h_max"] &= 0x7FFFFFFF
        raw["slope"] &= 0x7FFFFFFF
        rays.append(set_fields(0, raw))
    return rays


def moderate_rays(rng, count):
    """Rays near the triangle with exponents that keep them in range."""
    rays = []
    for _ in range(count):
        origin = [rng.choice((1, -1)) * 2.0 ** rng.uniform(-24, 8) for _ in range(3)]
        direction = [rng.choice((1, -1)) * 2.0 ** rng.uniform(-30, 3) for _ in range(3)]
        r_h = None if rng.random() < 0.7 else rng.choice((1, -1)) * 2.0 ** rng.uniform(-20, 20)
        h_min = -2.0 ** rng.uniform(-30, 3)
        h_max = 2.0 ** rng.uniform(-30, 3)
        rays.append(make_request(origin, direction, h_min, h_max, 2.0 ** rng.uniform(-30, 3), r_h=r_h))
    return rays


def case_rays():
    rays = []
    for path in sorted((ROOT / "tests" / "cases").glob("*.req.hex")):
        for line in path.read_text().splitlines():
            if line and not line.startswith("//"):
                rays.append(int(line, 16))
    return rays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=3000)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    rays = case_rays()
    rays += far_rays() + grazing_rays(rng) + vertical_rays(rng) + slope_rays(rng) + invalid_rays()
    rays += saturating_rays(rng) + power_rays(rng)
    rays += random_pattern_rays(rng, arguments.random // 3)
    rays += moderate_rays(rng, arguments.random // 3)
    rays += gen_cases.workload_rays(arguments.seed + 100, arguments.random - 2 * (arguments.random // 3))

    arguments.out.mkdir(parents=True, exist_ok=True)
    requests = []
    rows = []
    conservative = 0
    seen = dict.fromkeys(("point footprint", "c clipped", "g_lo clipped", "g_hi clipped", "w saturated",
                          "p7 to p12 saturated", "not finite", "out of range", "negative slope", "h_min above h_max",
                          "height offset out of range", "saturated", "crossing out of range"), 0)
    for index, req in enumerate(rays):
        tag = rng.randrange(64) if rng.random() < 0.5 else index % 64
        triangle = rng.getrandbits(32)
        req = req & ((1 << 320) - 1) | triangle << 320 | tag << 352
        limit = rng.randint(1, 5)
        row = dmm_model.project(req, limit)
        conservative += row.conservative
        source = dmm_model.ingest(req)
        for reason in row.reasons:
            if reason.endswith("not finite"):
                seen["not finite"] += 1
            elif reason.startswith("saturated"):
                seen["saturated"] += 1
            elif reason in seen:
                seen[reason] += 1
            elif reason.endswith("out of range"):
                seen["out of range"] += 1
        if not row.conservative:
            seen["point footprint"] += source.point
            seen["c clipped"] += abs(row.c_line) > dmm_model.CLIP
            seen["g_lo clipped"] += row.g_lo in (-dmm_model.CLIP, dmm_model.CLIP)
            seen["g_hi clipped"] += row.g_hi in (-dmm_model.CLIP, dmm_model.CLIP)
            seen["w saturated"] += row.w == dmm_model.F26_MAX
            products = (row.p7, row.p8, row.p9, row.p10, row.p11, row.p12)
            seen["p7 to p12 saturated"] += any(p in (-dmm_model.X48_LIMIT, dmm_model.X48_LIMIT - 1) for p in products)
        requests.append(f"{limit:x} {req:096x}")
        rows.append(f"{tag:02x} {row.pack():064x}")
    (arguments.out / "requests.hex").write_text("\n".join(requests) + "\n")
    (arguments.out / "rows.hex").write_text("\n".join(rows) + "\n")
    print(f"project vectors: {len(rays)} rays, {conservative} conservative")
    print("  " + ", ".join(f"{name} {number}" for name, number in seen.items()))


if __name__ == "__main__":
    main()
