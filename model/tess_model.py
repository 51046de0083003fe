#!/usr/bin/env python3
import math
import random
import sys
from fractions import Fraction

MANTISSA_BITS = 16
MANTISSA_MIN = 1 << (MANTISSA_BITS - 1)
MANTISSA_MAX = (1 << MANTISSA_BITS) - 1
EXPONENT_MIN = -128
EXPONENT_MAX = 127

CHAIN_BITS = 12
ROOT_BITS = 16
WIDE_BITS = 14
ROOT_FRACTION = 8
ROOT_SLOPE_FRACTION = 12
RECIPROCAL_FRACTION = 29
RECIPROCAL_SLOPE_FRACTION = 8
SPAN_BITS = 14
DP_BITS = 12

COORD_BITS = 24
COORD_MIN = -(1 << (COORD_BITS - 1))
COORD_MAX = (1 << (COORD_BITS - 1)) - 1
WEIGHT_ONE = 1 << 14
CLAMP_LIMIT = 1024


class F:
    """Short float m x 2^e with 2^15 <= m < 2^16, or zero (m = 0, e = 0)."""

    __slots__ = ("m", "e")

    def __init__(self, m, e):
        if m == 0:
            e = 0
        elif not (MANTISSA_MIN <= m <= MANTISSA_MAX):
            raise ValueError(f"mantissa {m:#x} out of range")
        elif not (EXPONENT_MIN <= e <= EXPONENT_MAX):
            raise OverflowError(f"exponent {e} out of range")
        self.m = m
        self.e = e

    def __eq__(self, other):
        return isinstance(other, F) and (self.m, self.e) == (other.m, other.e)

    def __hash__(self):
        return hash((self.m, self.e))

    def __repr__(self):
        return f"F({self.m:#06x}, {self.e})"

    def fraction(self):
        return Fraction(self.m) * Fraction(2) ** self.e

    def is_zero(self):
        return self.m == 0

    def scaled(self, shift):
        if self.m == 0:
            return self
        return F(self.m, self.e + shift)

    def packed(self):
        return ((self.e & 0xFF) << 16) | self.m

    def __le__(self, other):
        return compare(self, other) <= 0

    def __gt__(self, other):
        return compare(self, other) > 0

    def __ge__(self, other):
        return compare(self, other) >= 0


ZERO = F(0, 0)


def ceil_div(num, den):
    return -((-num) // den)


def ceil_isqrt(value):
    root = math.isqrt(value)
    return root if root * root == value else root + 1


def shifted_ratio(num, den, exp):
    """num / den x 2^exp as an integer pair (numerator, denominator)."""
    if exp >= 0:
        return num << exp, den
    return num, den << -exp


def round_up(num, den=1, exp=0):
    """Smallest F at or above num / den x 2^exp, for num >= 0, den > 0."""
    if num < 0 or den <= 0:
        raise ValueError("round_up takes a non-negative value")
    if num == 0:
        return ZERO
    top, bottom = shifted_ratio(num, den, exp)
    e = top.bit_length() - bottom.bit_length() - MANTISSA_BITS
    while True:
        scaled_top, scaled_bottom = shifted_ratio(top, bottom, -e)
        m = ceil_div(scaled_top, scaled_bottom)
        if m > MANTISSA_MAX:
            e += 1
        elif m < MANTISSA_MIN:
            e -= 1
        else:
            return F(m, e)


def f_of(value, frac_bits=0):
    """F of a non-negative integer or fixed-point value with frac_bits fraction bits."""
    return round_up(value, 1, -frac_bits)


def compare(a, b):
    diff = a.fraction() - b.fraction()
    return (diff > 0) - (diff < 0)


def aligned(a, b):
    """Both mantissas on the smaller exponent, and that exponent."""
    base = min(a.e, b.e)
    return a.m << (a.e - base), b.m << (b.e - base), base


class Value:
    """Non-negative m x 2^e with an integer m of any width, or zero (m = 0, e = 0)."""

    __slots__ = ("m", "e")

    def __init__(self, m, e=0):
        if m < 0:
            raise ValueError("a chain value is never negative")
        self.m = m
        self.e = e if m else 0

    def __eq__(self, other):
        return isinstance(other, Value) and (self.m, self.e) == (other.m, other.e)

    def __repr__(self):
        return f"Value({self.m:#x}, {self.e})"

    def fraction(self):
        return Fraction(self.m) * Fraction(2) ** self.e

    def is_zero(self):
        return self.m == 0


NOUGHT = Value(0)


def ceil_to(m, e, bits=CHAIN_BITS):
    """Smallest value with a bits-wide mantissa at or above m x 2^e."""
    if m == 0:
        return NOUGHT
    spare = m.bit_length() - bits
    if spare <= 0:
        return Value(m << -spare, e + spare)
    m = ceil_div(m, 1 << spare)
    e += spare
    if m >> bits:
        m >>= 1
        e += 1
    return Value(m, e)


def round_value(exact, bits=CHAIN_BITS):
    """Smallest value with a bits-wide mantissa at or above a non-negative Fraction."""
    if exact == 0:
        return NOUGHT
    e = exact.numerator.bit_length() - exact.denominator.bit_length() - bits - 2
    return ceil_to(math.ceil(exact / Fraction(2) ** e), e, bits)


def mul(a, b, bits=CHAIN_BITS):
    return ceil_to(a.m * b.m, a.e + b.e, bits)


def add(a, b):
    return round_value(a.fraction() + b.fraction())


def sub1(a):
    return round_value(max(Fraction(0), a.fraction() - 1))


def ceilint(a):
    return math.ceil(a.fraction())


def block_square(vectors, bits):
    """Largest squared length of the vectors, from components rounded up on one shared scale."""
    # a negative component counts as |c| - 1 (its complement), as the counter takes the scale
    largest = max(max(x ^ (x >> 63), y ^ (y >> 63)) for x, y in vectors)
    shift = max(0, largest.bit_length() - bits)
    best = 0
    for x, y in vectors:
        cx = ceil_div(abs(x), 1 << shift)
        cy = ceil_div(abs(y), 1 << shift)
        best = max(best, cx * cx + cy * cy)
    return Value(best, 2 * shift)


def make_root_table():
    """(base, slope) per segment of the root input M: 32 segments of 2^10 in [2^15, 2^16) and
    32 of 2^11 in [2^16, 2^17). The slope is the tangent's at the middle of the segment, rounded
    up, and the base is the least that keeps the line at or above the root over the segment."""
    table = []
    square = 1 << 2 * (ROOT_FRACTION + ROOT_SLOPE_FRACTION - 1)
    for index in range(64):
        width = 1 << (10 + (index >> 5))
        start = (32 + (index & 31)) * width
        slope = ceil_isqrt(ceil_div(square, start + width // 2))
        base = max(ceil_isqrt((start + d) << 2 * ROOT_FRACTION)
                   - ceil_div(slope * d, 1 << ROOT_SLOPE_FRACTION) for d in range(width))
        table.append((base, slope))
    return table


def make_reciprocal_table():
    """(base, slope) per segment of the normalized weight X in [2^13, 2^14), 32 segments of 2^8.
    The slope is the chord's, rounded down, and the base the least that keeps the line at or
    above 2^29 / X over the segment."""
    table = []
    for index in range(32):
        start = (32 + index) << 8
        slope = (1 << (RECIPROCAL_FRACTION + RECIPROCAL_SLOPE_FRACTION)) // (start * (start + 256))
        base = max(ceil_div(1 << RECIPROCAL_FRACTION, start + d) + (slope * d >> RECIPROCAL_SLOPE_FRACTION)
                   for d in range(256))
        table.append((base, slope))
    return table


ROOT_TABLE = make_root_table()
RECIPROCAL_TABLE = make_reciprocal_table()


def root_input(a):
    """M in [2^15, 2^17) and an even k with M x 2^k the root input rounded up to 16 bits."""
    r = ceil_to(a.m, a.e, ROOT_BITS)
    if r.e % 2:
        return r.m << 1, r.e - 1
    return r.m, r.e


def root(a):
    """Upper bound of the square root of a, from the segment's line: T x 2^(k/2 - 8)."""
    if a.is_zero():
        return NOUGHT
    m, k = root_input(a)
    high = m >> 16
    step = 10 + high
    index = high << 5 | (m >> step) & 31
    base, slope = ROOT_TABLE[index]
    offset = m & ((1 << step) - 1)
    t = base + ceil_div(slope * offset, 1 << ROOT_SLOPE_FRACTION)
    return Value(t, k // 2 - ROOT_FRACTION)


def weight_reciprocal(w):
    """Upper bound of 1 / (4 min(w, 1)) for a weight field w > 0, as V x 2^e with V <= 2^16."""
    if w >= WEIGHT_ONE:
        return Value(1 << 16, -18)
    lead = w.bit_length() - 1
    x = w << (13 - lead)
    base, slope = RECIPROCAL_TABLE[(x >> 8) & 31]
    v = base - (slope * (x & 255) >> RECIPROCAL_SLOPE_FRACTION)
    return Value(v, 25 - lead - RECIPROCAL_FRACTION)


def itol(tol):
    """F(1 / TOLERANCE), or zero for a tolerance of 0."""
    if tol == 0:
        return ZERO
    return round_up(1, tol)


def effective_clamp(clamp):
    if 1 <= clamp <= CLAMP_LIMIT:
        return clamp
    return CLAMP_LIMIT


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class Curve:
    """A decoded curve record."""

    def __init__(self, record):
        data = record & ((1 << 256) - 1)
        self.tag = field(record, 256, 16)
        self.xs = [signed(field(data, 48 * i, 24), 24) for i in range(4)]
        self.ys = [signed(field(data, 48 * i + 24, 24), 24) for i in range(4)]
        self.w = field(data, 192, 16)
        self.conic = bool(field(data, 208, 1))

    def end(self):
        last = 2 if self.conic else 3
        return self.xs[last], self.ys[last]


def pack_record(tag, points, w=0, conic=False, reserved=0):
    data = 0
    for i, (x, y) in enumerate(points):
        data |= (x & 0xFFFFFF) << (48 * i)
        data |= (y & 0xFFFFFF) << (48 * i + 24)
    data |= (w & 0xFFFF) << 192
    data |= int(conic) << 208
    data |= (reserved & ((1 << 47) - 1)) << 209
    return (tag & 0xFFFF) << 256 | data


def second_differences(curve):
    xs, ys = curve.xs, curve.ys
    d1 = (xs[0] - 2 * xs[1] + xs[2], ys[0] - 2 * ys[1] + ys[2])
    d2 = (xs[1] - 2 * xs[2] + xs[3], ys[1] - 2 * ys[2] + ys[3])
    return d1, d2


def conic_offsets(curve):
    xs, ys = curve.xs[:3], curve.ys[:3]
    cx = (min(xs) + max(xs)) >> 1
    cy = (min(ys) + max(ys)) >> 1
    return [(x - cx, y - cy) for x, y in zip(xs, ys)]


def conic_dp(curve):
    """dp about the box centre C in units of 2^-14, which does not move with the curve."""
    (x0, y0), (x1, y1), (x2, y2) = conic_offsets(curve)
    dpx = (x0 + x2) * WEIGHT_ONE - 2 * curve.w * x1
    dpy = (y0 + y2) * WEIGHT_ONE - 2 * curve.w * y1
    return dpx, dpy


def count_chain(curve, inverse_tol, span_bits=SPAN_BITS, dp_term=True):
    """The values of the count chain of a curve, by name, ending with y. With dp_term False a
    conic's sum leaves out the dp term, which shows whether that term decides the count."""
    scale = Value(inverse_tol.m, inverse_tol.e)
    if curve.conic:
        spans = conic_offsets(curve)
        dp_square = block_square([conic_dp(curve)], DP_BITS)
        weight = Value(abs(WEIGHT_ONE - curve.w), -13)
        reciprocal = weight_reciprocal(curve.w)
    else:
        spans = [(-x, -y) for x, y in second_differences(curve)]
        dp_square = NOUGHT
        weight = Value(3, -2)
        reciprocal = Value(1)
    chain = {"span_square": block_square(spans, span_bits)}
    chain["span"] = root(chain["span_square"])
    product = Value(chain["span"].m * scale.m, chain["span"].e + scale.e)
    chain["c"] = sub1(product) if curve.conic else ceil_to(product.m, product.e)
    chain["dp"] = root(Value(dp_square.m, dp_square.e - 28))
    dp_part = chain["dp"].fraction() * scale.fraction() if dp_term else 0
    chain["sum"] = round_value(dp_part + chain["c"].fraction() * weight.fraction(), WIDE_BITS)
    chain["reciprocal"] = reciprocal
    chain["z"] = mul(chain["sum"], reciprocal, WIDE_BITS)
    chain["y"] = root(chain["z"])
    return chain


def count(record, tol, clamp, dp_term=True):
    """Segment count n for a TOLERANCE and a CLAMP register value."""
    limit = effective_clamp(clamp)
    curve = Curve(record)
    if tol == 0 or (curve.conic and curve.w == 0):
        return limit
    y = count_chain(curve, itol(tol), dp_term=dp_term)["y"]
    if y.fraction() > CLAMP_LIMIT:
        return limit
    return min(limit, max(1, ceilint(y)))


def sqrt_sum_at_most(bound, p, q):
    """True when sqrt(p) + sqrt(q) <= bound, exactly, for integers."""
    if bound < 0:
        return False
    rest = bound * bound - p - q
    return rest >= 0 and rest * rest >= 4 * p * q


def exact_cubic_fits(n, tol, l2):
    return 16 * tol * tol * n ** 4 >= 9 * l2


def exact_conic_fits(n, tol, w, q, r2):
    # n^2 x 4 min(w, 1) x tol >= |dp| + max(0, R - tol) x |2 - 2w|, all times 2^14
    lhs = n * n * 4 * min(w, WEIGHT_ONE) * tol
    weight = abs(2 * WEIGHT_ONE - 2 * w)
    if r2 <= tol * tol or weight == 0:
        return sqrt_sum_at_most(lhs, q, 0)
    return sqrt_sum_at_most(lhs + weight * tol, q, weight * weight * r2)


def exact_count(record, tol, clamp):
    """Exact Wang count (cubic) or exact conic bound, clamped."""
    limit = effective_clamp(clamp)
    curve = Curve(record)
    if tol == 0 or (curve.conic and curve.w == 0):
        return limit
    if curve.conic:
        dpx, dpy = conic_dp(curve)
        q = dpx * dpx + dpy * dpy
        r2 = max(dx * dx + dy * dy for dx, dy in conic_offsets(curve))

        def fits(n):
            return exact_conic_fits(n, tol, curve.w, q, r2)
    else:
        d1, d2 = second_differences(curve)
        l2 = max(d1[0] ** 2 + d1[1] ** 2, d2[0] ** 2 + d2[1] ** 2)

        def fits(n):
            return exact_cubic_fits(n, tol, l2)

    if not fits(limit):
        return limit
    low, high = 1, limit
    while low < high:
        middle = (low + high) // 2
        if fits(middle):
            high = middle
        else:
            low = middle + 1
    return low


def pack_point(x, y):
    return (x & 0xFFFFFF) | (y & 0xFFFFFF) << 24


# coefficient queue entry fields, (low bit, width)
ENTRY_FIELDS = {
    "cubic": {"a_x": (64, 27), "c_x": (124, 45), "c_y": (169, 45), "b_x": (214, 36), "b_y": (250, 36),
              "a_y": (286, 27)},
    "conic": {"e1": (64, 27), "e2": (91, 17), "u1_x": (124, 52), "u1_y": (176, 52), "u2_x": (228, 43),
              "u2_y": (271, 43)},
}
DIVIDEND_BITS = 62
DENOMINATOR_BITS = 35


def put(value, low, bits):
    if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
        raise ValueError(f"{value} does not fit {bits} bits")
    return (value & ((1 << bits) - 1)) << low


def entry(record, n):
    """320-bit coefficient queue entry of a curve with count n."""
    if not (1 <= n <= CLAMP_LIMIT):
        raise ValueError(f"count {n} out of range")
    curve = Curve(record)
    xs, ys = curve.xs, curve.ys
    value = pack_point(xs[0], ys[0])
    value |= curve.tag << 48
    value |= n << 112
    value |= int(curve.conic) << 123
    if curve.conic:
        fields = ENTRY_FIELDS["conic"]
        wm1 = curve.w - WEIGHT_ONE
        value |= put(wm1 * n, *fields["e1"])
        value |= put(-wm1, *fields["e2"])
        for name, p in (("x", xs), ("y", ys)):
            e = curve.w * (p[1] - p[0])
            value |= put(2 * e * n, *fields["u1_" + name])
            value |= put((p[2] - p[0]) * WEIGHT_ONE - 2 * e, *fields["u2_" + name])
    else:
        fields = ENTRY_FIELDS["cubic"]
        for name, p in (("x", xs), ("y", ys)):
            value |= put(-p[0] + 3 * p[1] - 3 * p[2] + p[3], *fields["a_" + name])
            value |= put((p[0] - 2 * p[1] + p[2]) * n, *fields["b_" + name])
            value |= put((p[1] - p[0]) * n * n, *fields["c_" + name])
    return value


class Entry:
    """A decoded entry, as the polynomials 2 N(k) of each axis and D(k), with N(k) / D(k) = x(k / n) - P0."""

    def __init__(self, value):
        self.p0 = (signed(field(value, 0, 24), 24), signed(field(value, 24, 24), 24))
        self.tag = field(value, 48, 16)
        self.n = field(value, 112, 11)
        self.conic = bool(field(value, 123, 1))
        n = self.n
        kind = "conic" if self.conic else "cubic"
        f = {name: signed(field(value, low, bits), bits) for name, (low, bits) in ENTRY_FIELDS[kind].items()}
        if self.conic:
            self.twice = tuple((0, f["u1_" + a], f["u2_" + a], 0) for a in "xy")
            self.d = (n * n << 13, f["e1"], f["e2"])
        else:
            self.twice = tuple((0, 6 * f["c_" + a], 6 * f["b_" + a], 2 * f["a_" + a]) for a in "xy")
            self.d = (n * n * n, 0, 0)


def polynomial(coefficients, k):
    return sum(c * k ** i for i, c in enumerate(coefficients))


def start_state(coefficients, k0, stride):
    """Value and forward differences of stride `stride` at k0, as the lane loads them."""
    values = [polynomial(coefficients, k0 + i * stride) for i in range(len(coefficients))]
    state = []
    for _ in range(len(coefficients)):
        state.append(values[0])
        values = [b - a for a, b in zip(values, values[1:])]
    return state


def step_state(state, bits):
    """One stride on, every register kept modulo 2^bits."""
    mask = (1 << bits) - 1
    return [(value + following) & mask for value, following in zip(state, state[1:])] + [state[-1] & mask]


def rounded_point(p0, dividend, divisor):
    """p0 + N / D to the nearest integer, ties away from zero, from X = 2 N + D and Y = 2 D."""
    quotient, remainder = divmod(dividend, divisor)
    point = p0 + quotient
    if remainder == 0 and point <= 0:
        point -= 1
    return point


def lane_coordinates(decoded, k):
    d = polynomial(decoded.d, k)
    return tuple(rounded_point(decoded.p0[axis], polynomial(decoded.twice[axis], k) + d, 2 * d) for axis in (0, 1))


def lane_point(entry_value, k):
    """64-bit vertex {tag, y, x} of vertex k of an entry."""
    decoded = Entry(entry_value)
    if not (0 <= k <= decoded.n):
        raise ValueError(f"vertex {k} outside 0..{decoded.n}")
    x, y = lane_coordinates(decoded, k)
    return decoded.tag << 48 | pack_point(x, y)


def lane_sequence(entry_value, k0, stride, dividend_bits=DIVIDEND_BITS, denominator_bits=DENOMINATOR_BITS):
    """Vertices k0, k0 + stride, ... of an entry, stepped by differences in registers of the lane's widths."""
    decoded = Entry(entry_value)
    states = [start_state(decoded.twice[axis], k0, stride) for axis in (0, 1)]
    denominator = start_state(decoded.d, k0, stride)
    out = []
    for _ in range(k0, decoded.n + 1, stride):
        d = denominator[0] & ((1 << denominator_bits) - 1)
        point = [rounded_point(decoded.p0[axis], signed(states[axis][0] + d, dividend_bits), 2 * d)
                 for axis in (0, 1)]
        out.append(decoded.tag << 48 | pack_point(*point))
        states = [step_state(state, dividend_bits) for state in states]
        denominator = step_state(denominator, denominator_bits)
    return out


def vertices(record, tol, clamp):
    n = count(record, tol, clamp)
    queued = entry(record, n)
    return [lane_point(queued, k) for k in range(n + 1)]


def exact_point(record, n, k):
    """Exact curve point at t = k/n, in coordinate units, as Fractions."""
    curve = Curve(record)
    t = Fraction(k, n)
    s = 1 - t
    if curve.conic:
        w = Fraction(curve.w, WEIGHT_ONE)
        weights = (s * s, 2 * w * s * t, t * t)
        total = sum(weights)
        return tuple(sum(wt * p for wt, p in zip(weights, axis[:3])) / total
                     for axis in (curve.xs, curve.ys))
    weights = (s ** 3, 3 * s * s * t, 3 * s * t * t, t ** 3)
    return tuple(sum(wt * p for wt, p in zip(weights, axis)) for axis in (curve.xs, curve.ys))


def vertex_xy(vertex):
    return signed(vertex, 24), signed(vertex >> 24, 24)


def random_coordinate(rng, mode):
    if mode == "full":
        return rng.randint(COORD_MIN, COORD_MAX)
    if mode == "extreme":
        return rng.choice((COORD_MIN, COORD_MAX, COORD_MIN + 1, COORD_MAX - 1, 0, -1, 1))
    if mode == "small":
        return rng.randint(-64, 64)
    return rng.randint(-(1 << 20), 1 << 20)


def random_weight(rng):
    pick = rng.random()
    if pick < 0.3:
        return rng.choice((0, 1, 2, WEIGHT_ONE - 1, WEIGHT_ONE, WEIGHT_ONE + 1,
                           0x8000, 0xFFFE, 0xFFFF))
    if pick < 0.5:
        return rng.randint(0, 0xFFFF)
    return rng.randint(WEIGHT_ONE // 4, 4 * WEIGHT_ONE)


def random_record(rng):
    """Cubics and conics over the whole record range, with the corner cases mixed in."""
    conic = rng.random() < 0.5
    shape = rng.random()
    mode = rng.choice(("full", "extreme", "small", "medium"))
    if shape < 0.08:
        point = (random_coordinate(rng, mode), random_coordinate(rng, mode))
        points = [point] * 4
    elif shape < 0.16:
        start = (random_coordinate(rng, "medium"), random_coordinate(rng, "medium"))
        step = (rng.randint(-4096, 4096), rng.randint(-4096, 4096))
        points = [(start[0] + i * step[0], start[1] + i * step[1]) for i in range(4)]
    else:
        points = [(random_coordinate(rng, mode), random_coordinate(rng, mode)) for _ in range(4)]
    w = random_weight(rng)
    reserved = rng.getrandbits(47) if rng.random() < 0.3 else 0
    return pack_record(rng.getrandbits(16), points, w, conic, reserved)


def random_tolerance(rng):
    pick = rng.random()
    if pick < 0.2:
        return rng.choice((0, 1, 2, 0x40, 0xFFFF))
    if pick < 0.6:
        return rng.randint(1, 0xFFFF)
    return 1 << rng.randint(0, 15) | rng.getrandbits(4)


def random_clamp(rng):
    if rng.random() < 0.3:
        return rng.choice((0, 1, 2, 1023, 1024, 1025, 2047))
    if rng.random() < 0.5:
        return 1024
    return rng.randint(0, 2047)


def random_count(rng):
    pick = rng.random()
    if pick < 0.3:
        return rng.choice((1, 2, 3, 4, 1023, 1024))
    if pick < 0.6:
        return rng.randint(1, 32)
    return rng.randint(1, CLAMP_LIMIT)


def print_itol_vectors():
    for tol in range(1, 0x10000):
        print(f"{tol:04x} {itol(tol).packed():06x}")


def boundary_record(tag, length, conic, vertical=False):
    """Record whose largest second difference, or conic dp, is the given even length."""
    low = COORD_MIN
    p0 = (0, low) if vertical else (low, 0)
    p1 = (0, low + length // 2) if vertical else (low + length // 2, 0)
    if conic:
        return pack_record(tag, [p0, p1, p0], WEIGHT_ONE, True)
    return pack_record(tag, [p0, p1, p0, p0])


# conics whose count was too low near the origin and too high far from it while dp was taken
# about the origin, and the shifts they are tested at
CENTRE_CONICS = (
    ([(181, 148), (168, 184), (82, 143)], 12945),
    ([(-1194, 240), (-1874, -148), (-1004, -262)], 12000),
)
CENTRE_SHIFTS = ((0, 0), (-130, -160), (1000, 1000), (100000, 0), (-4000000, 3000000), (8000000, 8000000))


def hard_count_cases(rng):
    """Curves where the count chain has the least room: exact y on or just above an integer
    (up to 1,024), tolerances 0, 1 and 0xFFFF, weights 0, 1 and near 4, full-span, collinear and
    coincident points, and small weights with the radius just above the tolerance."""
    cases = []
    corners = (COORD_MIN, COORD_MAX)
    for tol in (0, 1, 2, 3, 0x40, 0xFFFF):
        for clamp in (0, 1, 2, 1023, 1024, 2047):
            for w in (None, 0, 1, 2, 0x3FFF, 0x4000, 0x4001, 0xFFFE, 0xFFFF):
                points = [(rng.choice(corners), rng.choice(corners)) for _ in range(4)]
                cases.append((pack_record(rng.getrandbits(16), points, w or 0, w is not None), tol, clamp))
    for tol in (1, 0x40, 0xFFFF):
        for step in ((0, 0), (1, 0), (4096, -4096), (1 << 21, 1 << 21)):
            points = [(i * step[0], i * step[1]) for i in range(4)]
            cases.append((pack_record(1, points), tol, 1024))
            for w in (1, 0x4000, 0xFFFF):
                cases.append((pack_record(2, points, w, True), tol, 1024))
    for n in (1, 2, 3, 7, 100, 511, 1000, 1022, 1023, 1024):
        for unit in (1, 2, 5, 8):
            length = 4 * unit * n * n
            if length + 2 <= 4 * COORD_MAX:
                for side in (0, 2):
                    for vertical in (False, True):
                        cases.append((boundary_record(n, length + side, False, vertical), 3 * unit, 1024))
        for tol in (1, 2, 3, 7):
            length = 4 * tol * n * n
            if length + 2 <= 4 * COORD_MAX:
                for side in (0, 2):
                    cases.append((boundary_record(n, length + side, True), tol, 1024))
    for tol in (1, 2, 3, 7, 0x40, 0x123, 0xFFFF):
        for _ in range(40):
            w = rng.choice((1, 1, 2, 3))
            gain = (WEIGHT_ONE - w) / (2 * w)
            radius = tol * (1 + rng.randint(0, 40) ** 2 / gain)
            angle = rng.random() * math.pi / 2
            x = round(radius * math.cos(angle)) + rng.randint(-1, 1)
            y = round(radius * math.sin(angle))
            cases.append((pack_record(3, [(x, y), (0, 0), (-x, -y)], w, True), tol, 1024))
    for points, w in CENTRE_CONICS:
        for dx, dy in CENTRE_SHIFTS:
            moved = [(x + dx, y + dy) for x, y in points]
            cases.append((pack_record(4, moved, w, True), 1, 1024))
    return cases


def print_count_vectors(total, rng):
    cases = hard_count_cases(rng)[:total]
    while len(cases) < total:
        cases.append((random_record(rng), random_tolerance(rng), random_clamp(rng)))
    for record, tol, clamp in cases:
        n = count(record, tol, clamp)
        print(f"{record:068x} {tol:04x} {clamp:03x} {itol(tol).packed():06x} {n:03x}")


def print_entry_vectors(total, rng):
    for _ in range(total):
        record = random_record(rng)
        if rng.random() < 0.5:
            n = count(record, random_tolerance(rng), random_clamp(rng))
        else:
            n = random_count(rng)
        print(f"{record:068x} {n:03x} {entry(record, n):080x}")


def lane_count(rng):
    """Counts for lane sequences: mostly short curves, with the longest mixed in."""
    pick = rng.random()
    if pick < 0.15:
        return rng.choice((1, 2, 3, 4, 5))
    if pick < 0.9:
        return rng.randint(1, 40)
    return rng.choice((1023, 1024, rng.randint(100, 1024)))


def print_lane_sequence(value, k0, stride):
    for k, vertex in zip(range(k0, Entry(value).n + 1, stride), lane_sequence(value, k0, stride)):
        if vertex != lane_point(value, k):
            raise AssertionError(f"differences and direct evaluation disagree at k = {k}")
        print(f"{value:080x} {k:03x} {vertex:016x}")


def print_lane_vectors(total, rng, lanes=1):
    """The slots of one lane, curve after curve: k0 < lanes, then steps of lanes up to n."""
    lines = 0
    while lines < total:
        record = random_record(rng)
        n = lane_count(rng)
        k0 = rng.randrange(min(lanes, n + 1))
        print_lane_sequence(entry(record, n), k0, lanes)
        lines += len(range(k0, n + 1, lanes))


def main(arguments):
    usage = ("usage: tess_model.py itol-vectors\n"
             "       tess_model.py {count,entry}-vectors N SEED\n"
             "       tess_model.py lane-vectors N SEED [LANES]")
    if arguments == ["itol-vectors"]:
        print_itol_vectors()
        return 0
    commands = {
        "count-vectors": print_count_vectors,
        "entry-vectors": print_entry_vectors,
        "lane-vectors": print_lane_vectors,
    }
    lane_form = len(arguments) == 4 and arguments[0] == "lane-vectors"
    if not (len(arguments) == 3 or lane_form) or arguments[0] not in commands:
        print(usage, file=sys.stderr)
        return 2
    total = int(arguments[1], 0)
    rng = random.Random(int(arguments[2], 0))
    if lane_form:
        commands[arguments[0]](total, rng, int(arguments[3], 0))
    else:
        commands[arguments[0]](total, rng)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
