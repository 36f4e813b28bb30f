import math
import random
import subprocess
import sys
from dataclasses import replace
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dmm_model import (  # noqa: E402
    CEIL, CHILD_POINTS, DOWN_POINTS, F26_MAX, FLOOR, UP_POINTS, X48_LIMIT, Fp32, all_leaves, cull, evaluate,
    exact_segment, expand, fp32_bits, fp32_fields, fp32_to_x48, ingest, leaf_map, m24, m24_value, make_request,
    project, record, record_fields, Row, x48_product,
)
from gen_cases import aimed_request, shell_twin  # noqa: E402

ULP = Fraction(1, 1 << 22)


# exact geometry

def triangle_vertices(level, u, v, orient):
    scale = Fraction(1, 1 << level)
    if orient == 0:
        corners = ((u, v), (u + 1, v), (u, v + 1))
    else:
        corners = ((u + 1, v), (u, v + 1), (u + 1, v + 1))
    return [(i * scale, j * scale) for i, j in corners]


def cross(o, a, b):
    return (a[0] - o[0]) * (b[1] - o[1]) - (a[1] - o[1]) * (b[0] - o[0])


def point_segment_distance2(p, a, b):
    ab = (b[0] - a[0], b[1] - a[1])
    ap = (p[0] - a[0], p[1] - a[1])
    length2 = ab[0] * ab[0] + ab[1] * ab[1]
    t = 0 if length2 == 0 else min(max((ap[0] * ab[0] + ap[1] * ab[1]) / length2, 0), 1)
    dx = ap[0] - t * ab[0]
    dy = ap[1] - t * ab[1]
    return dx * dx + dy * dy


def on_segment(p, a, b):
    return min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])


def segments_meet(a, b, c, d):
    d1 = cross(c, d, a)
    d2 = cross(c, d, b)
    d3 = cross(a, b, c)
    d4 = cross(a, b, d)
    if ((d1 > 0 and d2 < 0) or (d1 < 0 and d2 > 0)) and ((d3 > 0 and d4 < 0) or (d3 < 0 and d4 > 0)):
        return True
    return ((d1 == 0 and on_segment(a, c, d)) or (d2 == 0 and on_segment(b, c, d))
            or (d3 == 0 and on_segment(c, a, b)) or (d4 == 0 and on_segment(d, a, b)))


def inside_triangle(p, corners):
    signs = [cross(corners[i], corners[(i + 1) % 3], p) for i in range(3)]
    return all(s >= 0 for s in signs) or all(s <= 0 for s in signs)


def triangle_segment_distance2(corners, a, b):
    if inside_triangle(a, corners) or inside_triangle(b, corners):
        return 0
    edges = [(corners[i], corners[(i + 1) % 3]) for i in range(3)]
    if any(segments_meet(a, b, c, d) for c, d in edges):
        return 0
    candidates = [point_segment_distance2(p, c, d) for p in (a, b) for c, d in edges]
    candidates += [point_segment_distance2(corner, a, b) for corner in corners]
    return min(candidates)


class Oracle:
    """Exact test of which microtriangles a displaced hit of the request's own ray can reach."""

    def __init__(self, req):
        self.a, self.b, self.radius = exact_segment(req)
        self.a_float = tuple(float(x) for x in self.a)
        self.b_float = tuple(float(x) for x in self.b)
        self.radius_float = float(self.radius)
        self.margin = 1e-9 * (1 + max(abs(x) for x in self.a_float + self.b_float) + self.radius_float)

    def keeps(self, level, u, v, orient):
        corners = triangle_vertices(level, u, v, orient)
        corners_float = [(float(x), float(y)) for x, y in corners]
        distance = math.sqrt(triangle_segment_distance2(corners_float, self.a_float, self.b_float))
        if distance > self.radius_float + self.margin:
            return False
        return triangle_segment_distance2(corners, self.a, self.b) <= self.radius * self.radius


def violations(req, limit, row=None):
    """Microtriangles the oracle keeps that the model culls, checked on every culled child."""
    result = cull(req, limit, row)
    if result.conservative:
        return []
    oracle = Oracle(req)
    return [child for child in result.culled if oracle.keeps(*child)]


def heading(angle):
    return math.cos(angle), math.sin(angle)


# conversions and rounding

def test_fp32_flush_and_nonfinite():
    assert Fp32(0x00000001).significand == 0
    assert Fp32(0x807FFFFF).significand == 0
    assert Fp32(0x7F800000).finite is False
    assert Fp32(0xFFC00000).finite is False
    assert Fp32(fp32_bits(-1.5)).value == Fraction(-3, 2)
    assert Fp32(fp32_bits(2.0 ** -126)).value == Fraction(1, 2 ** 126)


def test_request_fields():
    req = make_request((1.0, 2.0, 3.0), (4.0, 5.0, 6.0), 8.0, 9.0, 10.0, r_h=7.0, triangle=0xDEADBEEF, tag=45)
    fields = fp32_fields(req)
    assert [float(fields[name].value) for name in ("o_u", "o_v", "o_h", "d_u", "d_v", "d_h", "r_h", "h_min",
                                                   "h_max", "slope")] == [float(x) for x in range(1, 11)]
    assert fields["triangle"] == 0xDEADBEEF and fields["tag"] == 45
    assert req >> 358 == 0 and req < 1 << 384


def test_x48_conversion():
    assert fp32_to_x48(Fp32(fp32_bits(0.1)), FLOOR)[0] == math.floor(float(Fp32(fp32_bits(0.1)).value) * 2 ** 22)
    assert fp32_to_x48(Fp32(fp32_bits(0.1)), CEIL)[0] == math.ceil(float(Fp32(fp32_bits(0.1)).value) * 2 ** 22)
    assert fp32_to_x48(Fp32(fp32_bits(-0.1)), FLOOR)[0] == -fp32_to_x48(Fp32(fp32_bits(0.1)), CEIL)[0]
    assert fp32_to_x48(Fp32(fp32_bits(2.0 ** 25 - 2)), FLOOR) == ((2 ** 25 - 2) << 22, True)
    assert fp32_to_x48(Fp32(fp32_bits(-2.0 ** 25)), FLOOR)[1] is False
    assert fp32_to_x48(Fp32(fp32_bits(1e-30)), CEIL) == (1, True)
    assert fp32_to_x48(Fp32(fp32_bits(1e-30)), FLOOR) == (0, True)


@pytest.mark.parametrize("x, scale, mode, expected", [
    (3 << 22, 22, FLOOR, (3 << 21, 1)),
    ((1 << 24) - 1, 0, FLOOR, ((1 << 23) - 1, 23)),
    ((1 << 24) - 1, 0, CEIL, (1 << 22, 24)),
    (-(1 << 24) + 1, 0, FLOOR, (-(1 << 23), 23)),
    (-(1 << 24) + 1, 0, CEIL, (-(1 << 23) + 1, 23)),
    (-(1 << 24) - 1, 0, CEIL, (-(1 << 23), 23)),
    (-(1 << 22), 0, FLOOR, (-(1 << 23), 21)),
    (-1, 0, FLOOR, (-(1 << 23), -1)),
    (1, 30, FLOOR, (1 << 22, -30)),
])
def test_m24_cases(x, scale, mode, expected):
    assert m24(x, scale, mode) == expected


def test_m24_random():
    rng = random.Random(11)
    for _ in range(3000):
        x = rng.choice((1, -1)) * rng.getrandbits(rng.randint(1, 60))
        scale = rng.randint(-40, 60)
        for mode in (FLOOR, CEIL):
            m, e = m24(x, scale, mode)
            exact = Fraction(x, 1) / Fraction(2) ** scale
            value = m24_value((m, e))
            if x == 0:
                assert (m, e) == (0, 0)
                continue
            assert (1 << 22) <= m < (1 << 23) or -(1 << 23) <= m < -(1 << 22)
            if mode == FLOOR:
                assert value <= exact
            else:
                assert value >= exact
            assert abs(value - exact) < abs(exact) * Fraction(1, 1 << 22)


def test_x48_product_saturates():
    big = m24(1 << 40, 0, FLOOR)
    assert x48_product(big, big, FLOOR) == (X48_LIMIT - 1, True)
    assert x48_product(big, m24(-(1 << 40), 0, FLOOR), FLOOR) == (-X48_LIMIT, True)
    half = m24(1, 1, FLOOR)
    assert x48_product(half, m24(1, 22, FLOOR), FLOOR) == (0, False)
    assert x48_product(half, m24(1, 22, FLOOR), CEIL) == (1, False)


def test_direction_scaling():
    rng = random.Random(12)
    for _ in range(500):
        d = (rng.uniform(-1, 1) * 10 ** rng.uniform(-8, 8), rng.uniform(-1, 1) * 10 ** rng.uniform(-8, 8))
        source = ingest(make_request((0.0, 0.0, 1.0), (*d, -1.0), 0.0, 0.1, 0.1))
        d_u = Fp32(fp32_bits(d[0])).value
        d_v = Fp32(fp32_bits(d[1])).value
        assert Fraction(1, 2) <= max(abs(d_u), abs(d_v)) * Fraction(2) ** source.k < 1
        assert source.du2 == math.floor(d_u * Fraction(2) ** (source.k + 22))
        assert source.dv2 == math.floor(d_v * Fraction(2) ** (source.k + 22))
        assert (1 << 21) - 1 <= max(abs(source.du2), abs(source.dv2)) <= 1 << 22
    point = ingest(make_request((0.0, 0.0, 1.0), (0.0, 0.0, -1.0), 0.0, 0.1, 0.1))
    assert point.point and (point.du2, point.dv2) == (0, -(1 << 22))


def test_row_packing():
    row = Row(a=-(1 << 22), b=(1 << 22) - 1, c=-(1 << 24), w=F26_MAX, g_lo=-5, g_hi=1 << 24, limit=5,
              conservative=True, triangle=0xCAFEF00D)
    word = row.pack()
    assert word < 1 << 192
    assert word >> 160 == 0xCAFEF00D and word >> 159 & 1 and word >> 156 & 7 == 5
    assert word & ((1 << 26) - 1) == (1 << 26) - (1 << 22)
    back = Row.unpack(word)
    assert (back.a, back.b, back.c, back.w, back.g_lo, back.g_hi) == (row.a, row.b, row.c, row.w, row.g_lo, row.g_hi)


def test_record_layout():
    word = record(63, 5, 1, 31, 17, 1)
    assert word == (63 << 26) | (5 << 23) | (1 << 22) | (31 << 17) | (17 << 12) | (1 << 10)
    assert record_fields(word) == (63, 5, 1, 31, 17, 1)


@pytest.mark.parametrize("orient", [0, 1])
def test_lane_points_are_child_vertices(orient):
    row = Row(a=1234567, b=-2345678, c=345678, w=1000, g_lo=-(1 << 24), g_hi=1 << 24)
    level, u, v = 2, 1, 1
    e27, g27 = evaluate(row, level, orient, u, v)
    survive, children, at_limit, coarse = expand(row, record(3, level, orient, u, v))
    for child, corners in zip(children, CHILD_POINTS):
        _, child_level, child_orient, cu, cv, _ = record_fields(child)
        vertices = triangle_vertices(child_level, cu, cv, child_orient)
        for point, (x, y) in zip(corners, vertices):
            exact_e = (row.a * x + row.b * y) * 32 + 32 * row.c
            exact_g = (row.b * x - row.a * y) * 32
            assert Fraction(e27[point]) == exact_e and Fraction(g27[point]) == exact_g
        parent_corners = triangle_vertices(level, u, v, orient)
        assert all(inside_triangle(vertex, parent_corners) for vertex in vertices)
    areas = 0
    for child in children:
        _, child_level, child_orient, cu, cv, _ = record_fields(child)
        areas += abs(cross(*triangle_vertices(child_level, cu, cv, child_orient)))
    assert areas == abs(cross(*triangle_vertices(level, u, v, orient)))
    assert len(UP_POINTS) == len(DOWN_POINTS) == 6 and not at_limit and not coarse


def test_full_footprint_returns_every_leaf():
    req = make_request((0.3, 0.3, 2.0), (0.0, 0.0, -1.0), 0.0, 1.0, 4.0)
    for limit in range(1, 6):
        result = cull(req, limit)
        assert result.leaves == all_leaves(limit)
        assert result.parents == sum(4 ** level for level in range(limit))
    assert bin(leaf_map(cull(req, 5), 5)).count("1") == 1024


def test_specification_example():
    req = make_request((-0.1, 0.1, 20.0), (0.02, 0.01, -1.0), 0.0, 0.1, 0.2, triangle=0x1234)
    row = project(req, 5)
    assert (row.u0, row.v0, row.u1, row.v1) == (1249901, 1254096, 1258290, 1258290)
    assert (row.a, row.b, row.c, row.w, row.g_lo, row.g_hi) == (-1342177, 2684354, -402653, 125879, 1075367, 1333836)
    assert (row.disp, row.widen, row.T, row.e) == (83887, 125831, 1, 48)
    assert row.pack() == 0x1234_5051_6930_1068_a700_7aed_ff9d_b230_a3d7_0beb_851f
    result = cull(req, 5)
    assert (result.parents, len(result.leaves)) == (25, 30)


# DR-1: far origins and grazing rays

DR1_DIRECTION = (0.02, 0.01, -1.0)


def dr1_ray(o_h, direction=DR1_DIRECTION, slope=0.2):
    """The review's ray, which reaches (0.3, 0.3) at height 0 from (-0.1, 0.1, 20)."""
    t = o_h / -direction[2]
    origin = (0.3 - t * direction[0], 0.3 - t * direction[1], o_h)
    return make_request(origin, direction, 0.0, 0.1, slope)


@pytest.mark.parametrize("req", [
    dr1_ray(20.0),
    dr1_ray(1e3),
    dr1_ray(1e3, slope=0.0),
    dr1_ray(1e6, direction=(2e-5, 1e-5, -1.0)),
    aimed_request((0.4, 0.3), (0.76, 0.65), 20.0, 0.0, 0.1, 0.2, lift=1.0),
    make_request((0.35 - 0.8 / 0.05 * 1.0, 0.3 - 0.6 / 0.05 * 1.0, 1.05), (0.8, 0.6, -0.05), 0.0, 0.1, 0.1),
], ids=["o_h_20", "o_h_1e3", "o_h_1e3_flat", "o_h_1e6_steep", "grazing_aimed", "grazing_d_h_0.05"])
def test_dr1_far_origin_matches_shell_start(req):
    far = cull(req, 5)
    near = cull(shell_twin(req), 5)
    assert not far.conservative and not near.conservative
    assert far.leaves == near.leaves
    assert 0 < len(far.leaves) < 200
    assert violations(req, 5) == []


def test_dr1_far_origin_widens_by_error_term_only():
    req = dr1_ray(1e6)
    far = cull(req, 5)
    near = cull(shell_twin(req), 5)
    assert not far.conservative
    assert far.leaves >= near.leaves
    assert len(far.leaves) < 400
    widened = replace(near.row, w=near.row.w + 2 * far.row.e, g_lo=near.row.g_lo - 2 * far.row.e,
                      g_hi=near.row.g_hi + 2 * far.row.e)
    assert far.leaves <= cull(shell_twin(req), 5, widened).leaves
    assert violations(req, 5) == []


# DR-4: hits at both segment ends

def segment_end_rays():
    rays = []
    for azimuth in (0.0, 0.9, 2.2, 3.5, 4.4, 5.6):
        for upward in (False, True):
            rays.append(aimed_request((0.35, 0.3), heading(azimuth), 2.0, 0.0, 0.1, 0.2, lift=1.0, upward=upward))
    return rays


@pytest.mark.parametrize("req", segment_end_rays())
def test_dr4_segment_ends(req):
    a, b, radius = exact_segment(req)
    assert all(0 < x < 1 for x in a + b) and radius > 0
    assert violations(req, 5) == []


def test_dr4_oracle_catches_unwidened_ends():
    """Without the widening of g_lo and g_hi some end hit is lost, so the check has teeth."""
    caught = 0
    for req in segment_end_rays():
        row = project(req, 5)
        bare = replace(row, g_lo=min(row.g0, row.g1) - row.e, g_hi=max(row.g0, row.g1) + row.e)
        caught += bool(violations(req, 5, bare))
    assert caught > 0


# DR-5: rays along the height axis

@pytest.mark.parametrize("d_h", [-1.0, 1.0])
def test_dr5_vertical(d_h):
    o_h = 1.0 if d_h < 0 else -1.0
    req = make_request((0.3, 0.4, o_h), (0.0, 0.0, d_h), 0.0, 0.1, 0.2)
    result = cull(req, 5)
    assert not result.conservative
    assert (result.row.a, result.row.b) == (1 << 22, 0)
    assert 0 < len(result.leaves) <= 32 and result.parents <= 30
    assert violations(req, 5) == []


@pytest.mark.parametrize("angle", [0.0, 0.7, 1.9, 3.3, 4.8])
def test_dr5_tiny_in_plane_direction(angle):
    direction = (2.0 ** -20 * math.cos(angle), 2.0 ** -20 * math.sin(angle), -1.0)
    req = make_request((0.3, 0.4, 1.0), direction, 0.0, 0.1, 0.2)
    point = cull(make_request((0.3, 0.4, 1.0), (0.0, 0.0, -1.0), 0.0, 0.1, 0.2), 5)
    result = cull(req, 5)
    assert not result.conservative
    assert len(result.leaves) <= 3 * len(point.leaves) + 8
    assert result.parents <= 2 * point.parents + 8
    assert violations(req, 5) == []


# DR-9: invalid values

@pytest.mark.parametrize("raw", [
    {"slope": fp32_bits(-0.2)},
    {"h_min": fp32_bits(0.1), "h_max": fp32_bits(0.0)},
    {"o_u": 0x7FC00000},
    {"r_h": 0x7F800000},
    {"d_h": 0xFF800000},
    {"o_v": fp32_bits(1e8)},
    {"r_h": fp32_bits(1e30)},
])
def test_dr9_conservative(raw):
    req = make_request((0.3, 0.3, 1.0), (0.1, 0.05, -1.0), 0.0, 0.1, 0.2, raw=raw, triangle=77)
    result = cull(req, 5)
    assert result.conservative and result.leaves == {(0, 0, 0, 0)} and result.parents == 1
    assert result.row.pack() == (1 << 159) | (5 << 156) | (77 << 160)
    survive, _, _, coarse = expand(result.row, record(0, 0, 0, 0, 0))
    assert coarse and survive == [False] * 4
    assert leaf_map(result, 5) == leaf_map(cull(make_request((0.3, 0.3, 1.0), (0.0, 0.0, -1.0), 0.0, 1.0, 4.0)), 5)


@pytest.mark.parametrize("raw", [{"slope": 0x80000000}, {"slope": 0x80000400}, {"d_u": 0x00000400}])
def test_dr9_flushed_fields_are_not_conservative(raw):
    req = make_request((0.3, 0.3, 1.0), (0.1, 0.05, -1.0), 0.0, 0.1, 0.2, raw=raw)
    assert not cull(req, 5).conservative
    assert violations(req, 5) == []


# second plan review

def diagonal_ray(offset):
    """Direction (1, -1) scaled to a = b = 0.969, displacement 0.1, line u + v = 0.6 + offset."""
    d = 0.969 / 8
    hit = (0.3 + offset / 2, 0.3 + offset / 2)
    origin = (hit[0] - 1.025 * d, hit[1] + 1.025 * d, 1.05)
    return make_request(origin, (d, -d, -1.0), 0.0, 0.05, 2.0)


@pytest.mark.parametrize("offset", [0.0, 0.003, 0.011, 0.017, 0.023, 0.029])
def test_review_diagonal_widening(offset):
    req = diagonal_ray(offset)
    row = project(req, 5)
    assert abs(abs(row.a) - abs(row.b)) <= 2 and abs(row.a) > (1 << 21)
    assert row.disp >= int(0.1 * 2 ** 22) - 1
    assert violations(req, 5) == []


def test_review_diagonal_needs_one_and_a_half():
    caught = 0
    for offset in (0.0, 0.003, 0.011, 0.017, 0.023, 0.029):
        req = diagonal_ray(offset)
        row = project(req, 5)
        narrow = row.disp + row.e
        bare = replace(row, w=narrow, g_lo=min(row.g0, row.g1) - narrow, g_hi=max(row.g0, row.g1) + narrow)
        caught += bool(violations(req, 5, bare))
    assert caught > 0


def far_review_ray(h_min, h_max, d_h):
    t = 65536.3 / 0.5
    o_h = 0.5 * (h_min + h_max) - t * d_h
    return make_request((-65536.0, 0.25, o_h), (0.5, 2.0 ** -24, d_h), h_min, h_max, 0.5)


@pytest.mark.parametrize("d_h", [-2.0 ** -10, -0.0011, 0.0013])
def test_review_far_origin(d_h):
    req = far_review_ray(-0.002, 0.002, d_h)
    result = cull(req, 5)
    assert not result.conservative and result.row.T > 65536
    assert violations(req, 5) == []


# random rays against the oracle

def random_ray(rng):
    kind = rng.random()
    thickness = 10 ** rng.uniform(-3, -0.5)
    below = rng.uniform(-0.5, 1.5) * thickness
    h_min, h_max = -below, thickness - below
    slope = rng.choice((0.0, 10 ** rng.uniform(-2, 0.3)))
    hit = (rng.uniform(-0.2, 1.2), rng.uniform(-0.2, 1.2))
    azimuth = rng.uniform(0, 2 * math.pi)
    if kind < 0.1:
        azimuth = rng.choice((0, 0.5, 1, 1.5, 2, 2.5, 3, 3.5)) * math.pi / 2
    ratio = 10 ** rng.uniform(-4, 1.5)
    lift = 10 ** rng.uniform(-2, 3 if kind < 0.9 else 5)
    return aimed_request(hit, heading(azimuth), ratio, h_min, h_max, slope, lift=lift, upward=rng.random() < 0.3,
                         hit_height=rng.uniform(h_min, h_max))


def test_random_rays_against_oracle():
    rng = random.Random(2024)
    failures = []
    conservative = 0
    for index in range(2500):
        req = random_ray(rng)
        limit = 3 + index % 3
        conservative += cull(req, limit).conservative
        found = violations(req, limit)
        if found:
            failures.append((index, f"{req:096x}", found[:3]))
    assert failures == []
    assert conservative < 25


def error_over_e(req):
    """Largest rounding error of E and G at the exact crossings, as a fraction of e."""
    row = project(req, 5)
    low, high = min(row.g0, row.g1), max(row.g0, row.g1)
    worst = Fraction(0)
    for u, v in exact_segment(req)[:2]:
        e_line = row.a * u + row.b * v + row.c_line
        g_line = row.b * u - row.a * v
        worst = max(worst, abs(e_line), low - g_line, g_line - high)
    return worst / row.e


def test_error_term_covers_rounding():
    rng = random.Random(77)
    worst = 0
    largest = 0
    for _ in range(1500):
        thickness = 10 ** rng.uniform(-3, 0)
        req = aimed_request((rng.uniform(0, 1), rng.uniform(0, 1)), heading(rng.uniform(0, 2 * math.pi)),
                            10 ** rng.uniform(-3, 2), -thickness / 2, thickness / 2, 0.1,
                            lift=10 ** rng.uniform(0, 6), upward=rng.random() < 0.5,
                            hit_height=rng.uniform(-thickness / 2, thickness / 2))
        row = project(req, 5)
        if not row.conservative:
            worst = max(worst, error_over_e(req))
            largest = max(largest, error_over_e(req) * row.e)
    assert worst < 1
    assert largest > 32 * 16


def test_generated_cases_are_current(tmp_path):
    generator = Path(__file__).resolve().parent / "gen_cases.py"
    subprocess.run([sys.executable, str(generator), "--out", str(tmp_path)], check=True, capture_output=True)
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for path in sorted(tmp_path.iterdir()):
        assert (committed / path.name).read_text() == path.read_text(), path.name
