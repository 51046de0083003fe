#!/usr/bin/env python3
import io
import itertools
import math
import random
import sys
import unittest
from contextlib import redirect_stdout
from decimal import ROUND_CEILING, Decimal, localcontext
from fractions import Fraction
from unittest import mock

import tess_model as model

SEED = 7340
CUBIC_BOUND = Fraction(161, 256)
CONIC_BOUND = Fraction(188, 256)
ROOT_EXCESS = 2 ** -13.5
RECIPROCAL_EXCESS = 2 ** -11.5
HALF = Fraction(1, 2)
CHORD_SAMPLES = 32
CHORD_COUNT_LIMIT = 150

measured = {}


def previous_f(value):
    if value.m == model.MANTISSA_MIN:
        return model.F(model.MANTISSA_MAX, value.e - 1)
    return model.F(value.m - 1, value.e)


def is_round_up(result, exact):
    """result is the smallest F at or above exact."""
    if exact == 0:
        return result.is_zero()
    if result.is_zero() or result.fraction() < exact:
        return False
    below = previous_f(result).fraction()
    return below < exact


def random_f(rng):
    if rng.random() < 0.05:
        return model.ZERO
    return model.F(rng.randint(model.MANTISSA_MIN, model.MANTISSA_MAX), rng.randint(-60, 40))


# count cases

LARGEST_SECOND_DIFFERENCE = 2 * (model.COORD_MAX - model.COORD_MIN)


def boundary_points(length, vertical):
    """Points whose second difference P0 - 2 P1 + P2 has the given even length."""
    low = model.COORD_MIN
    p0 = (low, 0) if not vertical else (0, low)
    p1 = (low + length // 2, 0) if not vertical else (0, low + length // 2)
    return [p0, p1, p0, p0]


def boundary_cubic(tag, side, tol_unit, n, vertical=False):
    """Cubic whose exact y is n, or just above n when side is 1."""
    length = 4 * tol_unit * n * n + 2 * side
    return model.pack_record(tag, boundary_points(length, vertical)), 3 * tol_unit


def boundary_conic(tag, side, tol, n):
    """Conic of weight 1 whose exact y is n, or just above n when side is 1."""
    length = 4 * tol * n * n + 2 * side
    return model.pack_record(tag, boundary_points(length, False)[:3], model.WEIGHT_ONE, True)


def corner_record(rng, conic, w=0):
    corners = (model.COORD_MIN, model.COORD_MAX)
    points = [(rng.choice(corners), rng.choice(corners)) for _ in range(4)]
    return model.pack_record(rng.getrandbits(16), points, w, conic)


def adversarial_count_cases(rng):
    cases = []
    tolerances = (0, 1, 2, 3, 0x40, 0x3FF, 0x8000, 0xFFFF)
    clamps = (0, 1, 2, 1000, 1023, 1024, 1025, 2047)
    weights = (0, 1, 2, 0x3FFF, 0x4000, 0x4001, 0x2D41, 0x8000, 0xFFF0, 0xFFFE, 0xFFFF)
    for tol in tolerances:
        for clamp in clamps:
            cases.append((corner_record(rng, False), tol, clamp))
            for w in weights:
                cases.append((corner_record(rng, True, w), tol, clamp))

    # collinear and coincident points
    for tol in (1, 0x40, 0xFFFF):
        for step in ((0, 0), (1, 0), (4096, -4096), (1 << 21, 1 << 21)):
            points = [(i * step[0], i * step[1]) for i in range(4)]
            cases.append((model.pack_record(1, points), tol, 1024))
            for w in (1, 0x4000, 0xFFFF):
                cases.append((model.pack_record(2, points, w, True), tol, 1024))
        uneven = [(0, 0), (3 << 20, 3 << 20), (1 << 20, 1 << 20), (7 << 20, 7 << 20)]
        cases.append((model.pack_record(3, uneven), tol, 1024))
        cases.append((model.pack_record(4, uneven, 0x8000, True), tol, 1024))

    # exact count on an integer, from below and just above, n up to 1024
    for n in (1, 2, 3, 7, 100, 511, 1000, 1022, 1023, 1024):
        for unit in (1, 2, 5, 8):
            if 4 * unit * n * n + 2 > LARGEST_SECOND_DIFFERENCE:
                continue
            for side in (0, 1):
                for vertical in (False, True):
                    record, tol = boundary_cubic(n, side, unit, n, vertical)
                    cases.append((record, tol, 1024))
                    cases.append((record, tol, 2047))
        for tol in (1, 2, 3, 7):
            if 4 * tol * n * n + 2 <= LARGEST_SECOND_DIFFERENCE:
                for side in (0, 1):
                    cases.append((boundary_conic(n, side, tol, n), tol, 1024))

    # weights near the ends of their range with full-span points
    for w in (1, 2, 3, 0xFFFD, 0xFFFE, 0xFFFF, 0x4000):
        for tol in (1, 0x40, 0x1000, 0xFFFF):
            cases.append((corner_record(rng, True, w), tol, 1024))

    # small weights with the radius just above the tolerance, and the vector command's set
    cases += small_weight_cases(rng, 4000)
    cases += model.hard_count_cases(rng)
    return cases


def small_weight_cases(rng, total):
    """Conics of weight 1 to 4 units about the origin with R close to tol (1 + n^2 / G), where
    G is nearly 2^13 and the count rests on R / tol - 1."""
    cases = []
    while len(cases) < total:
        if rng.random() < 0.5:
            tol = rng.choice((1, 2, 3, 5, 7, 100, 1000, 30000, 0xFFFF))
        else:
            tol = rng.randint(1, 0xFFFF)
        w = rng.choice((1, 1, 2, 3, 4))
        gain = (model.WEIGHT_ONE - w) / (2 * w)
        radius = tol * (1 + rng.randint(0, 60) ** 2 / gain)
        angle = rng.random() * math.pi / 2
        x = round(radius * math.cos(angle)) + rng.randint(-1, 1)
        y = round(radius * math.sin(angle))
        if max(abs(x), abs(y)) <= model.COORD_MAX:
            cases.append((model.pack_record(0, [(x, y), (0, 0), (-x, -y)], w, True), tol, 1024))
    return cases


def random_count_cases(rng, total):
    return [(model.random_record(rng), model.random_tolerance(rng), model.random_clamp(rng))
            for _ in range(total)]


def near_boundary_cases(rng, total):
    """Random curves scaled so that the exact count lands close to an integer."""
    cases = []
    while len(cases) < total:
        record = model.random_record(rng)
        tol = rng.randint(1, 0x400)
        n = model.exact_count(record, tol, 1024)
        if 2 <= n < 1024 and rng.random() < 0.5:
            cases.append((record, tol, 1024))
        else:
            cases.append((record, tol, rng.choice((0, 1024, 2047))))
    return cases


def count_misses(cases, count_function, exact_function):
    misses = []
    for record, tol, clamp in cases:
        n = count_function(record, tol, clamp)
        exact = exact_function(record, tol, clamp)
        limit = model.effective_clamp(clamp)
        if not exact <= n <= min(limit, exact + 1):
            misses.append((record, tol, clamp, n, exact))
    return misses


# lane cases

def full_span_records(rng):
    records = []
    weights = (1, 0x2D41, 0x4000, 0xC000, 0xFFF0, 0xFFFF, 0)
    for _ in range(6):
        records.append(corner_record(rng, False))
        for w in weights:
            records.append(corner_record(rng, True, w))
    for _ in range(20):
        records.append(model.random_record(rng))
    return records


def tie_records(rng):
    """Curves whose vertex n / 2 at n = 2 is half way between two integers on both axes, with
    both signs: (P0 + 3 P1 + 3 P2 + P3) / 8 for a cubic, (P0 + 2 P1 + P2) / 4 for a conic of weight 1."""
    records = []
    for _ in range(200):
        conic = rng.random() < 0.5
        points = [[rng.randint(-(1 << 22), 1 << 22) for _ in range(2)] for _ in range(4)]
        for axis in (0, 1):
            if conic:
                points[2][axis] -= (points[0][axis] + 2 * points[1][axis] + points[2][axis] - 2) % 4
            else:
                points[3][axis] -= (points[0][axis] + 3 * points[1][axis] + 3 * points[2][axis]
                                    + points[3][axis] - 4) % 8
        records.append(model.pack_record(rng.getrandbits(16), [tuple(p) for p in points], 0x4000, conic))
    return records


def lane_cases(rng):
    """(record, n, k) triples: random curves, full-span ones at large counts, and ties."""
    cases = []
    for _ in range(1500):
        record = model.random_record(rng)
        n = model.random_count(rng)
        ks = range(n + 1) if n <= 8 else [rng.randint(0, n) for _ in range(8)] + [1, n - 1]
        cases.extend((record, n, k) for k in ks)
    for record in full_span_records(rng):
        for n in (2, 3, 7, 1000, 1023, 1024):
            ks = range(n + 1) if n <= 8 else rng.sample(range(1, n), 150) + [1, n // 2, n - 1]
            cases.extend((record, n, k) for k in ks)
    cases.extend((record, 2, 1) for record in tie_records(rng))
    return cases


def endpoint_misses(records, entry_function, lane_function):
    misses = []
    for record, n in records:
        curve = model.Curve(record)
        queued = entry_function(record, n)
        first = curve.tag << 48 | model.pack_point(curve.xs[0], curve.ys[0])
        last = curve.tag << 48 | model.pack_point(*curve.end())
        if lane_function(queued, 0) != first or lane_function(queued, n) != last:
            misses.append((record, n))
    return misses


def largest_errors(cases, entry_function, lane_function):
    worst = {"cubic": (Fraction(0), None), "conic": (Fraction(0), None)}
    entries = {}
    for record, n, k in cases:
        key = (record, n)
        if key not in entries:
            entries[key] = entry_function(record, n)
        x, y = model.vertex_xy(lane_function(entries[key], k))
        exact_x, exact_y = model.exact_point(record, n, k)
        error = max(abs(x - exact_x), abs(y - exact_y))
        kind = "conic" if model.Curve(record).conic else "cubic"
        if error > worst[kind][0]:
            worst[kind] = (error, (record, n, k))
    return worst


def nearest_away(value):
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return -magnitude if value < 0 else magnitude


def divide_cases(rng):
    """(P0, N, D) with D up to 2^35 as in the lane: random quotients, and ties of both signs."""
    cases = []
    for _ in range(20000):
        d = rng.randint(1, (1 << 35) - 1)
        cases.append((rng.randint(model.COORD_MIN, model.COORD_MAX), rng.randint(-(1 << 24), 1 << 24) * d
                      + rng.randint(-d, d), d))
    for _ in range(5000):
        d = 2 * rng.randint(1, (1 << 34) - 1)
        p0 = rng.randint(model.COORD_MIN, model.COORD_MAX)
        q = rng.randint(model.COORD_MIN, model.COORD_MAX) - p0
        cases.append((p0, q * d + d // 2, d))
    for total in (0, 1, -1, 2, -2, model.COORD_MAX - 1, model.COORD_MIN):
        for p0 in (0, 5, -5, model.COORD_MIN, model.COORD_MAX):
            cases.append((p0, (total - p0) * 8 + 4, 8))
    return cases


def divide_misses(cases, point_function):
    """The lane's rounding of P0 + N / D, from X = 2 N + D and Y = 2 D, against rationals."""
    return [(p0, n, d) for p0, n, d in cases
            if point_function(p0, 2 * n + d, 2 * d) != nearest_away(p0 + Fraction(n, d))]


def sequence_misses(cases, sequence_function):
    """Vertices stepped by stride-LANES differences from every k0 against the entry evaluated directly."""
    misses = []
    for record, n, lanes in cases:
        queued = model.entry(record, n)
        for k0 in range(min(lanes, n + 1)):
            direct = [model.lane_point(queued, k) for k in range(k0, n + 1, lanes)]
            if sequence_function(queued, k0, lanes) != direct:
                misses.append((record, n, lanes, k0))
    return misses


def sequence_cases(rng):
    cases = []
    for record in full_span_records(rng) + [model.random_record(rng) for _ in range(200)]:
        for lanes in (1, 2, 3, 4):
            n = rng.choice((1, 2, 3, 4, 5, rng.randint(6, 64), 1023, 1024))
            cases.append((record, n, lanes))
    return cases


# independent references in rationals and decimals

def decode(record):
    data = record & ((1 << 256) - 1)

    def coordinate(index):
        value = data >> (24 * index) & 0xFFFFFF
        return value - (1 << 24) if value >> 23 else value

    xs = [coordinate(2 * i) for i in range(4)]
    ys = [coordinate(2 * i + 1) for i in range(4)]
    return xs, ys, data >> 192 & 0xFFFF, data >> 208 & 1, record >> 256


def decimal_y(record, tol):
    xs, ys, w, conic, _ = decode(record)
    if not conic:
        l2 = max((xs[i] - 2 * xs[i + 1] + xs[i + 2]) ** 2 + (ys[i] - 2 * ys[i + 1] + ys[i + 2]) ** 2
                 for i in (0, 1))
        return (Decimal(9 * l2) / Decimal(16 * tol * tol)).sqrt().sqrt()
    weight = Decimal(w) / 16384
    cx = (min(xs[:3]) + max(xs[:3])) // 2
    cy = (min(ys[:3]) + max(ys[:3])) // 2
    dpx = (xs[0] - cx) - 2 * weight * (xs[1] - cx) + (xs[2] - cx)
    dpy = (ys[0] - cy) - 2 * weight * (ys[1] - cy) + (ys[2] - cy)
    dp = (dpx * dpx + dpy * dpy).sqrt()
    radius = max(Decimal((x - cx) ** 2 + (y - cy) ** 2).sqrt() for x, y in zip(xs[:3], ys[:3]))
    extra = max(Decimal(0), radius / tol - 1) * abs(2 - 2 * weight)
    return ((dp / tol + extra) / (4 * min(weight, Decimal(1)))).sqrt()


def decimal_count(record, tol, clamp):
    """Exact count from 80-digit decimals, and whether y lies too close to an integer to decide."""
    limit = clamp if 1 <= clamp <= 1024 else 1024
    _, _, w, conic, _ = decode(record)
    if tol == 0 or (conic and w == 0):
        return limit, False
    with localcontext() as context:
        context.prec = 80
        y = decimal_y(record, tol)
        nearest = y.to_integral_value()
        undecided = y != nearest and abs(y - nearest) < Decimal("1e-40")
        n = int(y.to_integral_value(rounding=ROUND_CEILING))
    return min(limit, max(1, n)), undecided


def decimal_misses(cases, exact_function):
    misses = []
    undecided = 0
    for record, tol, clamp in cases:
        expected, close = decimal_count(record, tol, clamp)
        if close:
            undecided += 1
        elif exact_function(record, tol, clamp) != expected:
            misses.append((record, tol, clamp, expected))
    return misses, undecided


def reference_vertex(record, n, k):
    """The exact curve point at t = k / n from the record's own fields, rounded to the nearest unit
    with ties away from zero."""
    xs, ys, w, conic, tag = decode(record)
    t = Fraction(k, n)
    s = 1 - t
    if conic:
        weight = Fraction(w, 16384)
        weights = (s * s, 2 * weight * s * t, t * t)
        point = [sum(a * b for a, b in zip(weights, p[:3])) / sum(weights) for p in (xs, ys)]
    else:
        weights = (s ** 3, 3 * s * s * t, 3 * s * t * t, t ** 3)
        point = [sum(a * b for a, b in zip(weights, p)) for p in (xs, ys)]
    x, y = (nearest_away(value) for value in point)
    return tag << 48 | (y & 0xFFFFFF) << 24 | (x & 0xFFFFFF)


def rounding_misses(cases, lane_function):
    misses = []
    entries = {}
    for record, n, k in cases:
        if (record, n) not in entries:
            entries[record, n] = model.entry(record, n)
        if lane_function(entries[record, n], k) != reference_vertex(record, n, k):
            misses.append((record, n, k))
    return misses


# conic geometry


def conic_point(curve, t):
    weight = curve.w / model.WEIGHT_ONE
    b0, b1, b2 = (1 - t) ** 2, 2 * t * (1 - t) * weight, t * t
    total = b0 + b1 + b2
    return tuple((b0 * p[0] + b1 * p[1] + b2 * p[2]) / total for p in (curve.xs, curve.ys))


def segment_distance(point, start, end):
    dx, dy = end[0] - start[0], end[1] - start[1]
    length2 = dx * dx + dy * dy
    t = 0.0 if length2 == 0 else min(1.0, max(0.0, ((point[0] - start[0]) * dx + (point[1] - start[1]) * dy) / length2))
    return math.hypot(point[0] - start[0] - t * dx, point[1] - start[1] - t * dy)


def chord_deviation(record, n, samples=CHORD_SAMPLES):
    """Largest distance, at sampled parameters, of the conic from the chord of its segment."""
    curve = model.Curve(record)
    worst = 0.0
    for k in range(n):
        start, end = conic_point(curve, k / n), conic_point(curve, (k + 1) / n)
        for j in range(1, samples):
            point = conic_point(curve, (k + j / samples) / n)
            worst = max(worst, segment_distance(point, start, end))
    return worst


def shifted(record, dx, dy):
    curve = model.Curve(record)
    points = [(x + dx, y + dy) for x, y in zip(curve.xs[:3], curve.ys[:3])]
    return model.pack_record(curve.tag, points, curve.w, True)


def centre_cases():
    return [(model.pack_record(0, [(x + dx, y + dy) for x, y in points], w, True), 1, 1024)
            for points, w in model.CENTRE_CONICS for dx, dy in model.CENTRE_SHIFTS]


def small_conic_cases(rng, total):
    """Conics of a few hundred units or less at a random place, each with a copy at another."""
    cases = []
    while len(cases) < total:
        size = rng.choice((30, 300, 3000))
        w = rng.choice((1, 50, 1000, 8000, 12000, 12945, 16383, 16385, 25000, 65535, rng.randint(1, 65535)))
        first = (rng.randint(-size, size), rng.randint(-size, size))
        if rng.random() < 0.5:
            third = (first[0] + rng.randint(-size // 10, size // 10), first[1] + rng.randint(-size // 10, size // 10))
        else:
            third = (rng.randint(-size, size), rng.randint(-size, size))
        points = [first, (rng.randint(-size, size), rng.randint(-size, size)), third]
        tol = rng.choice((1, 2, 4))
        record = model.pack_record(0, points, w, True)
        far = model.COORD_MAX - 4 * size
        copy = shifted(record, rng.randint(-far, far), rng.randint(-far, far))
        if model.count(record, tol, 1024) <= CHORD_COUNT_LIMIT:
            cases.append((record, copy, tol))
    return cases


def tolerance_misses(cases, count_function):
    misses = []
    worst = 0.0
    for record, tol, clamp in cases:
        n = count_function(record, tol, clamp)
        deviation = chord_deviation(record, n)
        worst = max(worst, deviation / tol)
        if deviation > tol * (1 + 1e-9):
            misses.append((record, tol, n, deviation))
    return misses, worst


def translation_misses(pairs, count_function):
    misses = []
    for record, copy, tol in pairs:
        if count_function(record, tol, 1024) != count_function(copy, tol, 1024):
            misses.append((record, copy, tol))
    return misses


def count_origin_dp(record, tol, clamp):
    with mock.patch.object(model, "conic_dp", origin_dp):
        return model.count(record, tol, clamp)


def origin_dp(curve):
    xs, ys = curve.xs, curve.ys
    return ((xs[0] + xs[2]) * model.WEIGHT_ONE - 2 * curve.w * xs[1],
            (ys[0] + ys[2]) * model.WEIGHT_ONE - 2 * curve.w * ys[1])


# perturbed model functions, each must be caught

def count_double_tolerance(record, tol, clamp):
    return model.count(record, min(0xFFFF, 2 * tol), clamp)


def count_narrow_block(record, tol, clamp):
    curve = model.Curve(record)
    if tol == 0 or (curve.conic and curve.w == 0):
        return model.count(record, tol, clamp)
    y = model.count_chain(curve, model.itol(tol), span_bits=10)["y"]
    limit = model.effective_clamp(clamp)
    if y.fraction() > model.CLAMP_LIMIT:
        return limit
    return min(limit, max(1, model.ceilint(y)))


def count_plus_one(record, tol, clamp):
    return min(model.effective_clamp(clamp), model.count(record, tol, clamp) + 1)


def exact_count_plus_one(record, tol, clamp):
    return min(model.effective_clamp(clamp), model.exact_count(record, tol, clamp) + 1)


def point_half_up(p0, dividend, divisor):
    return p0 + dividend // divisor


def lane_half_up(entry_value, k):
    decoded = model.Entry(entry_value)
    d = model.polynomial(decoded.d, k)
    x, y = (point_half_up(decoded.p0[axis], model.polynomial(decoded.twice[axis], k) + d, 2 * d)
            for axis in (0, 1))
    return decoded.tag << 48 | model.pack_point(x, y)


def lane_without_cube(entry_value, k):
    decoded = model.Entry(entry_value)
    decoded.twice = tuple(coefficients[:3] + (0,) for coefficients in decoded.twice)
    x, y = model.lane_coordinates(decoded, k)
    return decoded.tag << 48 | model.pack_point(x, y)


def entry_short_linear(record, n):
    return model.entry(record, n) & ~(1 << 124)


def sequence_narrow(entry_value, k0, stride):
    return model.lane_sequence(entry_value, k0, stride, dividend_bits=50)



class ShortFloat(unittest.TestCase):
    def test_from_integer_and_fixed_point(self):
        rng = random.Random(SEED)
        for _ in range(5000):
            value = rng.getrandbits(rng.randint(0, 90))
            frac_bits = rng.randint(0, 30)
            self.assertTrue(is_round_up(model.f_of(value, frac_bits), Fraction(value, 1 << frac_bits)))

    def test_small_integers_are_exact(self):
        for value in range(0, 1 << 16):
            self.assertEqual(model.f_of(value).fraction(), value)

    def test_chain_rounding_is_up_and_tight(self):
        rng = random.Random(SEED + 1)
        for _ in range(5000):
            m = rng.getrandbits(rng.randint(1, 60))
            e = rng.randint(-60, 40)
            bits = rng.choice((model.CHAIN_BITS, model.WIDE_BITS, model.ROOT_BITS))
            exact = Fraction(m) * Fraction(2) ** e
            value = model.ceil_to(m, e, bits)
            if m == 0:
                self.assertTrue(value.is_zero())
                continue
            self.assertEqual(value.m.bit_length(), bits)
            self.assertGreaterEqual(value.fraction(), exact)
            self.assertLess(Fraction(value.m - 1) * Fraction(2) ** value.e, exact)
            self.assertEqual(model.round_value(exact, bits), value)

    def test_sub1(self):
        self.assertTrue(model.sub1(model.Value(1)).is_zero())
        self.assertTrue(model.sub1(model.Value(3, -2)).is_zero())
        self.assertEqual(model.sub1(model.Value(0x8001, -15)).fraction(), Fraction(1, 1 << 15))
        self.assertEqual(model.sub1(model.Value(5, 0)).fraction(), 4)
        rng = random.Random(SEED + 9)
        for _ in range(2000):
            a = model.Value(rng.getrandbits(33), rng.randint(-40, -4))
            exact = max(Fraction(0), a.fraction() - 1)
            self.assertEqual(model.sub1(a), model.round_value(exact))

    def test_root_is_an_upper_bound_for_every_input(self):
        worst = 0.0
        for m in range(1 << 15, 1 << 17):
            if m >> 16:
                if m & 1:
                    continue
                t = model.root(model.Value(m >> 1, 1)).m
            else:
                t = model.root(model.Value(m)).m
            self.assertGreaterEqual(t * t, m << 16, m)
            worst = max(worst, t / math.sqrt(m << 16) - 1)
        measured["root"] = worst
        self.assertLess(worst, ROOT_EXCESS)

    def test_root_of_scaled_inputs(self):
        rng = random.Random(SEED + 10)
        for _ in range(3000):
            a = model.Value(rng.getrandbits(rng.randint(1, 40)), rng.randint(-60, 30))
            r = model.root(a)
            self.assertGreaterEqual(r.fraction() ** 2, a.fraction())
            if not a.is_zero():
                ratio = math.sqrt(float(r.fraction() ** 2 / a.fraction()))
                self.assertLess(ratio, 1 + ROOT_EXCESS + 2 ** -15)

    def test_weight_reciprocal_for_every_weight(self):
        worst = 0.0
        for w in range(1, 1 << 16):
            value = model.weight_reciprocal(w).fraction()
            exact = Fraction(1, 4) / min(Fraction(w, model.WEIGHT_ONE), Fraction(1))
            self.assertGreaterEqual(value, exact, w)
            worst = max(worst, float(value / exact) - 1)
        measured["reciprocal"] = worst
        self.assertLess(worst, RECIPROCAL_EXCESS)

    def test_block_square_bound(self):
        rng = random.Random(SEED + 11)
        worst = 0.0
        for _ in range(5000):
            bits = rng.randint(1, 26)
            vectors = [(rng.randint(-(1 << bits), 1 << bits), rng.randint(-(1 << bits), 1 << bits))
                       for _ in range(rng.randint(1, 3))]
            exact = max(x * x + y * y for x, y in vectors)
            value = model.block_square(vectors, model.SPAN_BITS).fraction()
            self.assertGreaterEqual(value, exact)
            if exact:
                worst = max(worst, math.sqrt(value / exact) - 1)
        self.assertLess(worst, 2 ** 0.5 * 2.0 ** (1 - model.SPAN_BITS))

    def test_root_check_fails_on_a_low_root(self):
        one_low = [m for m in range(1 << 15, 1 << 16)
                   if (model.root(model.Value(m)).m - 1) ** 2 < m << 16]
        self.assertNotEqual(one_low, [])

    def test_exponent_range_is_enforced(self):
        with self.assertRaises(OverflowError):
            model.F(0x8000, 128)

    def test_itol_every_tolerance(self):
        for tol in range(1, 1 << 16):
            value = model.itol(tol)
            self.assertTrue(is_round_up(value, Fraction(1, tol)), tol)
            self.assertEqual(value.packed() & 0xFFFF, value.m)
            self.assertEqual(model.signed(value.packed() >> 16, 8), value.e)
        self.assertEqual(model.itol(1).packed(), 0xF18000)
        self.assertEqual(model.itol(0).packed(), 0)

    def test_round_up_check_fails_on_round_down(self):
        exact = Fraction(1, 3)
        truncated = model.F((1 << 17) // 3, -17)
        self.assertFalse(is_round_up(truncated, exact))


class SegmentCount(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(SEED + 2)
        cls.adversarial = adversarial_count_cases(rng)
        cls.random = random_count_cases(rng, 6000)
        cls.near = near_boundary_cases(rng, 3000)

    def test_adversarial_counts_within_one(self):
        self.assertEqual(count_misses(self.adversarial, model.count, model.exact_count), [])

    def test_random_counts_within_one(self):
        self.assertEqual(count_misses(self.random, model.count, model.exact_count), [])
        self.assertEqual(count_misses(self.near, model.count, model.exact_count), [])

    def test_count_statistics(self):
        above = 0
        free = 0
        for record, tol, clamp in self.random + self.near:
            exact = model.exact_count(record, tol, clamp)
            if tol == 0 or exact >= model.effective_clamp(clamp):
                continue
            free += 1
            if model.count(record, tol, clamp) == exact + 1:
                above += 1
        boundary_above = sum(1 for record, tol, clamp in self.adversarial
                             if model.count(record, tol, clamp) == model.exact_count(record, tol, clamp) + 1)
        measured["count"] = (above, free, boundary_above, len(self.adversarial))
        worst = 0.0
        for record, tol, clamp in self.random + self.near + self.adversarial:
            curve = model.Curve(record)
            if tol == 0 or (curve.conic and curve.w == 0):
                continue
            y = float(model.count_chain(curve, model.itol(tol))["y"].fraction())
            exact = float(decimal_y(record, tol))
            if 1 <= exact <= 1024:
                worst = max(worst, y - exact)
        measured["excess"] = worst
        self.assertLess(worst, 1)
        self.assertGreater(free, 1000)

    def test_boundary_curves_are_exact_on_the_integer(self):
        record, tol = boundary_cubic(0, 0, 5, 1000)
        self.assertEqual(model.exact_count(record, tol, 1024), 1000)
        record, tol = boundary_cubic(0, 1, 5, 1000)
        self.assertEqual(model.exact_count(record, tol, 1024), 1001)
        self.assertEqual(model.exact_count(boundary_conic(0, 0, 3, 100), 3, 1024), 100)
        self.assertEqual(model.exact_count(boundary_conic(0, 1, 3, 100), 3, 1024), 101)

    def test_exact_count_small_cases(self):
        # a second difference of 4 with tolerance 3 gives 16 x 9 n^4 >= 9 x 16 at n = 1
        record = model.pack_record(0, [(0, 0), (0, 0), (4, 0), (8, 0)])
        self.assertEqual(model.exact_count(record, 3, 1024), 1)
        record = model.pack_record(0, [(0, 0), (0, 0), (5, 0), (10, 0)])
        self.assertEqual(model.exact_count(record, 3, 1024), 2)
        self.assertEqual(model.exact_count(record, 0, 0), 1024)
        self.assertEqual(model.exact_count(record, 0, 7), 7)

    def test_zero_tolerance_and_weight_give_clamp(self):
        rng = random.Random(SEED + 3)
        for clamp, limit in ((0, 1024), (1, 1), (2, 2), (1024, 1024), (1025, 1024), (2047, 1024)):
            self.assertEqual(model.count(model.random_record(rng), 0, clamp), limit)
            self.assertEqual(model.count(corner_record(rng, True, 0), 0x40, clamp), limit)

    def test_ignored_fields(self):
        rng = random.Random(SEED + 4)
        for _ in range(300):
            record = model.random_record(rng)
            curve = model.Curve(record)
            tol = model.random_tolerance(rng)
            junk = rng.getrandbits(47) << 209
            if curve.conic:
                junk |= rng.getrandbits(48) << 144
            else:
                junk |= rng.getrandbits(16) << 192
            other = record ^ junk
            self.assertEqual(model.count(record, tol, 1024), model.count(other, tol, 1024))
            n = model.count(record, tol, 1024)
            self.assertEqual(model.vertices(record, tol, 1024), model.vertices(other, tol, 1024))
            self.assertEqual(model.entry(record, n), model.entry(other, n))

    def test_count_check_fails_on_low_count(self):
        self.assertNotEqual(count_misses(self.adversarial, count_double_tolerance, model.exact_count), [])

    def test_count_check_fails_on_a_narrow_block(self):
        narrow = [case for case in self.adversarial if case[1] and model.Curve(case[0]).conic]
        self.assertNotEqual(count_misses(narrow, count_narrow_block, model.exact_count), [])

    def test_count_check_fails_on_high_count(self):
        self.assertNotEqual(count_misses(self.adversarial, count_plus_one, model.exact_count), [])

    def test_exact_count_against_decimals(self):
        misses, undecided = decimal_misses(self.adversarial + self.random + self.near, model.exact_count)
        measured["undecided"] = undecided
        self.assertEqual(misses, [])
        self.assertLess(undecided, 100)

    def test_decimal_check_fails_on_wrong_exact_count(self):
        misses, _ = decimal_misses(self.adversarial, exact_count_plus_one)
        self.assertNotEqual(misses, [])


class ConicTolerance(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(SEED + 9)
        cls.pairs = small_conic_cases(rng, 400)
        cls.cases = centre_cases()
        for record, copy, tol in cls.pairs:
            cls.cases += [(record, tol, 1024), (copy, tol, 1024)]

    def test_polyline_meets_the_tolerance(self):
        misses, worst = tolerance_misses(self.cases, model.count)
        measured["chord"] = (worst, len(self.cases))
        self.assertEqual(misses, [])

    def test_count_does_not_move_with_the_curve(self):
        self.assertEqual(translation_misses(self.pairs, model.count), [])
        self.assertEqual(translation_misses(self.pairs, model.exact_count), [])
        counts = {model.count(record, tol, clamp) for record, tol, clamp in centre_cases()[:6]}
        self.assertEqual(counts, {6})

    def test_dp_widths_at_the_corners(self):
        # every axis of P0, P1 and P2 at either end of its range, at the largest weight
        values = (model.COORD_MIN, model.COORD_MIN + 1, model.COORD_MAX - 1, model.COORD_MAX)
        largest = 0
        for xs in itertools.product(values, repeat=3):
            points = [(x, 0) for x in xs]
            curve = model.Curve(model.pack_record(0, points, 0xFFFF, True))
            middle = -model.conic_offsets(curve)[1][0]
            self.assertTrue(-(1 << 23) <= middle < 1 << 23)
            largest = max(largest, abs(model.conic_dp(curve)[0]))
        self.assertLess(largest, 1 << 41)
        self.assertGreater(largest, 1 << 40)

    def test_tolerance_check_fails_with_dp_about_the_origin(self):
        misses, _ = tolerance_misses(centre_cases(), count_origin_dp)
        self.assertNotEqual(misses, [])

    def test_translation_check_fails_with_dp_about_the_origin(self):
        self.assertNotEqual(translation_misses(self.pairs, count_origin_dp), [])


class QueueEntry(unittest.TestCase):
    def test_fields_decode_exactly(self):
        rng = random.Random(SEED + 5)
        records = [model.random_record(rng) for _ in range(2000)]
        records += [corner_record(rng, conic, w) for conic in (False, True)
                    for w in (0, 1, 0xFFFF) for _ in range(30)]
        for record in records:
            n = rng.choice((1, 2, 1023, 1024, rng.randint(1, 1024)))
            value = model.entry(record, n)
            xs, ys, w, conic, tag = decode(record)
            self.assertEqual(value & 0xFFFFFF, xs[0] & 0xFFFFFF)
            self.assertEqual(value >> 24 & 0xFFFFFF, ys[0] & 0xFFFFFF)
            self.assertEqual((value >> 48 & 0xFFFF, value >> 112 & 0x7FF, value >> 123 & 1), (tag, n, conic))
            decoded = model.Entry(value)
            self.assertEqual(decoded.d[0], n * n * 8192 if conic else n ** 3)
            for axis, p in enumerate((xs, ys)):
                if conic:
                    slope = 2 * w * (p[1] - p[0])
                    self.assertLess(value, 1 << 314)
                    self.assertEqual(decoded.twice[axis], (0, slope * n, 16384 * (p[2] - p[0]) - slope, 0))
                    self.assertEqual(decoded.d[1:], ((w - 16384) * n, 16384 - w))
                else:
                    self.assertLess(value, 1 << 313)
                    a = -p[0] + 3 * p[1] - 3 * p[2] + p[3]
                    b = p[0] - 2 * p[1] + p[2]
                    self.assertEqual(decoded.twice[axis], (0, 6 * (p[1] - p[0]) * n * n, 6 * b * n, 2 * a))
                    self.assertEqual(decoded.d[1:], (0, 0))

    def test_layout_of_one_entry(self):
        points = [(1, 2), (3, 5), (-7, 11), (13, -17)]
        value = model.entry(model.pack_record(0xBEEF, points), 3)
        self.assertEqual(value & 0xFFFFFF, 1)
        self.assertEqual(value >> 24 & 0xFFFFFF, 2)
        self.assertEqual(value >> 48 & 0xFFFF, 0xBEEF)
        self.assertEqual(value >> 112 & 0x7FF, 3)
        self.assertEqual(value >> 123 & 1, 0)
        self.assertEqual(value >> 64 & ((1 << 27) - 1), -1 + 9 + 21 + 13)
        self.assertEqual(value >> 124 & ((1 << 45) - 1), 2 * 9)
        self.assertEqual(value >> 169 & ((1 << 45) - 1), 3 * 9)
        self.assertEqual(value >> 214 & ((1 << 36) - 1), (1 - 6 - 7) * 3 & ((1 << 36) - 1))
        self.assertEqual(value >> 286 & ((1 << 27) - 1), -2 + 15 - 33 - 17 & ((1 << 27) - 1))
        conic = model.entry(model.pack_record(0xBEEF, points[:3], 0x8000, True), 3)
        self.assertEqual(conic >> 123 & 1, 1)
        self.assertEqual(conic >> 64 & ((1 << 27) - 1), 0x4000 * 3)
        self.assertEqual(conic >> 91 & ((1 << 17) - 1), -0x4000 & ((1 << 17) - 1))
        self.assertEqual(conic >> 124 & ((1 << 52) - 1), 2 * 0x8000 * 2 * 3)
        self.assertEqual(conic >> 228 & ((1 << 43) - 1), (0x4000 * -8 - 2 * 0x8000 * 2) & ((1 << 43) - 1))


class LaneEvaluation(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(SEED + 6)
        cls.cases = lane_cases(rng)
        cls.endpoint_records = [(model.random_record(rng), model.random_count(rng)) for _ in range(3000)]
        cls.endpoint_records += [(record, n) for record in full_span_records(rng) for n in (1, 2, 1023, 1024)]
        cls.sequences = sequence_cases(rng)

    def test_endpoints_are_exact(self):
        self.assertEqual(endpoint_misses(self.endpoint_records, model.entry, model.lane_point), [])

    def test_endpoint_check_fails_without_cubic_term(self):
        self.assertNotEqual(endpoint_misses(self.endpoint_records, model.entry, lane_without_cube), [])

    def test_error_against_exact_curve(self):
        worst = largest_errors(self.cases, model.entry, model.lane_point)
        measured["error"] = worst
        measured["points"] = len(self.cases)
        self.assertLessEqual(HALF, CUBIC_BOUND)
        self.assertLessEqual(HALF, CONIC_BOUND)
        self.assertLessEqual(worst["cubic"][0], HALF)
        self.assertLessEqual(worst["conic"][0], HALF)
        self.assertGreater(len(self.cases), 44687)

    def test_error_check_fails_on_short_linear_term(self):
        worst = largest_errors(self.cases, entry_short_linear, model.lane_point)
        self.assertGreater(max(worst["cubic"][0], worst["conic"][0]), HALF)

    def test_points_are_correctly_rounded(self):
        self.assertEqual(rounding_misses(self.cases, model.lane_point), [])

    def test_rounding_check_fails_on_ties_up(self):
        self.assertNotEqual(rounding_misses(self.cases, lane_half_up), [])

    def test_ties_are_in_the_cases(self):
        halves = [c for record, n, k in self.cases for c in model.exact_point(record, n, k) if c.denominator == 2]
        self.assertGreater(len(halves), 100)
        self.assertEqual({c < 0 for c in halves}, {False, True})

    def test_stride_differences_match_direct_evaluation(self):
        self.assertEqual(sequence_misses(self.sequences, model.lane_sequence), [])

    def test_stride_check_fails_on_narrow_registers(self):
        self.assertNotEqual(sequence_misses(self.sequences, sequence_narrow), [])

    def test_vertices_of_a_curve(self):
        rng = random.Random(SEED + 7)
        for _ in range(200):
            record = model.random_record(rng)
            tol = model.random_tolerance(rng)
            clamp = model.random_clamp(rng)
            listed = model.vertices(record, tol, clamp)
            n = model.count(record, tol, clamp)
            self.assertEqual(len(listed), n + 1)
            self.assertTrue(all(vertex >> 48 == record >> 256 for vertex in listed))
            self.assertEqual(listed, [model.lane_point(model.entry(record, n), k) for k in range(n + 1)])


class ConicDivide(unittest.TestCase):
    def test_divide_rounds_to_nearest_away(self):
        cases = divide_cases(random.Random(SEED + 8))
        self.assertEqual(divide_misses(cases, model.rounded_point), [])

    def test_divide_check_fails_on_ties_up(self):
        cases = divide_cases(random.Random(SEED + 8))
        self.assertNotEqual(divide_misses(cases, point_half_up), [])


class VectorInterface(unittest.TestCase):
    def run_command(self, *arguments):
        output = io.StringIO()
        with redirect_stdout(output):
            status = model.main(list(arguments))
        self.assertEqual(status, 0)
        return output.getvalue().splitlines()

    def test_count_vectors(self):
        lines = self.run_command("count-vectors", "300", "5")
        self.assertEqual(len(lines), 300)
        for line in lines:
            fields = line.split(" ")
            self.assertEqual([len(f) for f in fields], [68, 4, 3, 6, 3])
            record, tol, clamp, inverse, n = (int(f, 16) for f in fields)
            self.assertEqual(inverse, model.itol(tol).packed())
            self.assertEqual(n, model.count(record, tol, clamp))

    def test_entry_vectors(self):
        lines = self.run_command("entry-vectors", "300", "6")
        for line in lines:
            fields = line.split(" ")
            self.assertEqual([len(f) for f in fields], [68, 3, 80])
            record, n, value = (int(f, 16) for f in fields)
            self.assertEqual(value, model.entry(record, n))

    def test_lane_vectors(self):
        for lanes in ("1", "3"):
            lines = self.run_command("lane-vectors", "300", "7", lanes)
            self.assertGreaterEqual(len(lines), 300)
            previous = None
            for line in lines:
                fields = line.split(" ")
                self.assertEqual([len(f) for f in fields], [80, 3, 16])
                value, k, vertex = (int(f, 16) for f in fields)
                self.assertEqual(vertex, model.lane_point(value, k))
                if k >= int(lanes):
                    self.assertEqual(previous, (value, k - int(lanes)))
                previous = (value, k)

    def test_vectors_repeat_for_a_seed(self):
        self.assertEqual(self.run_command("lane-vectors", "50", "9"), self.run_command("lane-vectors", "50", "9"))

    def test_itol_vectors(self):
        lines = self.run_command("itol-vectors")
        self.assertEqual(len(lines), 65535)
        self.assertEqual(lines[0], "0001 f18000")
        self.assertTrue(all(len(line) == 11 for line in lines))

    def test_bad_command(self):
        with redirect_stdout(io.StringIO()), io.StringIO() as errors:
            saved = sys.stderr
            sys.stderr = errors
            try:
                self.assertEqual(model.main(["count-vectors"]), 2)
            finally:
                sys.stderr = saved


def units(value):
    return f"{float(value):.4f}"


def report():
    print()
    print("Error bound")
    if "error" in measured:
        for kind, bound in (("cubic", CUBIC_BOUND), ("conic", CONIC_BOUND)):
            error, case = measured["error"][kind]
            where = f"n = {case[1]}, k = {case[2]}" if case else "none"
            print(f"  {kind}: largest error {units(error)} unit, bound {units(bound)} unit ({where})")
        print(f"  points checked: {measured['points']}")
    else:
        print("  not measured")
    print("Count statistics")
    if "count" in measured:
        above, free, boundary_above, boundary = measured["count"]
        print(f"  random curves below the clamp: {above} of {free} at exact + 1")
        print(f"  adversarial curves: {boundary_above} of {boundary} at exact + 1")
    if "excess" in measured:
        print(f"  largest y above the exact y, for exact y in 1 to 1,024: {measured['excess']:.4f}")
    for name in ("root", "reciprocal"):
        if name in measured:
            print(f"  largest relative excess of the {name} table: {measured[name]:.3e}")
    if "chord" in measured:
        worst, total = measured["chord"]
        print(f"  conics against their polyline: {total}, largest distance {worst:.4f} of the tolerance")
    if "undecided" in measured:
        print(f"  curves left to the exact check, y within 1e-40 of an integer: {measured['undecided']}")
    else:
        print("  not measured")


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=2).run(suite)
    report()
    failed = len(result.failures) + len(result.errors) + len(result.skipped) + len(result.unexpectedSuccesses)
    passed = result.testsRun - failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
