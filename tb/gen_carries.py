#!/usr/bin/env python3
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tess_model as model
from gen_cases import CaseFile

SEED = 909
NAME = "carries.txt"

# a product of two mantissas in this open interval rounds up to 2^16, one exponent up
CARRY_LOW = (1 << 31) - (1 << 15)
CARRY_HIGH = 1 << 31

TWO_TO_16 = model.F(0x8000, 1)


def carries(a, b):
    return not a.is_zero() and not b.is_zero() and CARRY_LOW < a.m * b.m < CARRY_HIGH


# the count's steps as the segment counter forms them, with the products whose rounding carries
def cubic_steps(curve, inverse_tol):
    d1, d2 = model.second_differences(curve)
    length = model.f_max(model.squared_length(*d1), model.squared_length(*d2))
    square = model.mul(inverse_tol, inverse_tol)
    product = model.mul(length, square)
    z = model.mul(product, model.NINE_SIXTEENTHS)
    sites = set()
    if carries(length, square):
        sites.add("cubic product")
    if carries(product, model.NINE_SIXTEENTHS):
        sites.add("nine sixteenths")
    return model.sqrt(model.sqrt(z)), sites


def conic_steps(curve, inverse_tol):
    dpn = model.sqrt(model.squared_length(*model.conic_dp(curve))).scaled(-14)
    radius2 = model.ZERO
    for dx, dy in model.conic_offsets(curve):
        radius2 = model.f_max(radius2, model.squared_length(dx, dy))
    r = model.sqrt(radius2)
    a = model.mul(dpn, inverse_tol)
    weight_term = model.f_of(abs(2 * model.WEIGHT_ONE - 2 * curve.w), 14)
    u = model.mul(r, inverse_tol)
    v = model.sub1(u)
    b = model.mul(v, weight_term)
    denominator = model.f_of(min(curve.w, model.WEIGHT_ONE), 12)
    z = model.div(model.add(a, b), denominator)
    sites = set()
    if carries(dpn, inverse_tol):
        sites.add("a")
    if carries(r, inverse_tol):
        sites.add("u")
    if carries(v, weight_term):
        sites.add("b")
    if u == TWO_TO_16:
        sites.add("u at 2^16")
    return model.sqrt(z), sites


def sites_of(record, tol):
    curve = model.Curve(record)
    inverse_tol = model.itol(tol)
    if curve.conic:
        y, sites = conic_steps(curve, inverse_tol)
        if y != model.conic_y(curve, inverse_tol):
            raise AssertionError("conic steps differ from the model")
    else:
        y, sites = cubic_steps(curve, inverse_tol)
        if y != model.cubic_y(curve, inverse_tol):
            raise AssertionError("cubic steps differ from the model")
    return sites


def legal(points):
    return all(model.COORD_MIN <= c <= model.COORD_MAX for point in points for c in point)


def mantissa_partner(m):
    """Integers k with m k in the carry interval."""
    low = CARRY_LOW // m + 1
    high = (CARRY_HIGH - 1) // m
    return list(range(low, high + 1))


def lengths_with_mantissa(target, largest=(1 << 23) - 1):
    """Second differences (dx, dy) whose s(D) has the mantissa target. Squares of 16-bit
    mantissas are too sparse to give every target, so a short dy fills the gap."""
    found = []
    for m in range(0x8000, 0x10000):
        square = model.mul(model.F(m, 0), model.F(m, 0))
        if not 0 <= target - square.m <= 24:
            continue
        for shift in range(0, 8):
            dx = m << shift
            if dx > largest:
                continue
            base = model.squared_length(dx, 0)
            center = math.isqrt((target - base.m) << base.e)
            for dy in range(max(0, center - 3), center + 4):
                if model.squared_length(dx, dy).m == target:
                    found.append((dx, dy))
    return found


def radius_with_mantissa(target, largest=1 << 22):
    """Half spans d whose conic radius sqrt(F(d)^2) has the mantissa target."""
    found = []
    for shift in range(0, 8):
        center = target << shift
        for d in range(center - (1 << shift) - 2, center + 3):
            if 0 < d <= largest and model.sqrt(model.squared_length(d, 0)).m == target:
                found.append(d)
    return found


def add_curve(cases, record, wanted):
    sites = sites_of(record, cases.tol)
    if wanted not in sites:
        raise AssertionError(f"record {record:068x} misses {wanted}")
    n = cases.curve(record)
    if n >= model.effective_clamp(cases.clamp):
        raise AssertionError(f"record {record:068x} reaches the clamp")
    return n


def placed_all(tol, placed, wanted):
    if placed < wanted:
        raise RuntimeError(f"tolerance {tol:#x}: {placed} of {wanted} curves placed")


def weight_for_count(rng, spread, tol, target):
    """A weight above 1 whose b term alone gives about target^2."""
    q = round(target * target * 4 * tol * model.WEIGHT_ONE / (2 * spread))
    q = max(1, min(q + rng.randint(-3, 3), 0xBFFF))
    return model.WEIGHT_ONE + q


def below_clamp(lengths, tol):
    """Lengths whose cubic count stays near or below 1,000."""
    return [(dx, dy) for dx, dy in lengths if 3 * max(dx, dy) < 4 * tol * 1000 * 1000]


# cubics whose squared length times itol^2 carries, under tolerances that are not powers of two
def cubic_product_section(cases, tolerances, per_tolerance):
    rng = cases.rng
    for tol in tolerances:
        square = model.mul(model.itol(tol), model.itol(tol))
        lengths = []
        for target in mantissa_partner(square.m):
            lengths += below_clamp(lengths_with_mantissa(target), tol)
        if not lengths:
            raise RuntimeError(f"tolerance {tol:#x}: no cubic product carries")
        cases.config(tol, 0x400, 3)
        for _ in range(per_tolerance):
            add_curve(cases, cubic_along(cases, rng, rng.choice(lengths)), "cubic product")


def cubic_along(cases, rng, step):
    """A cubic with D1 = step and D2 = -step (P1 = P0, P3 = P2), placed at random in the range,
    with the axes and signs of the step chosen at random."""
    dx, dy = step
    if rng.randint(0, 1):
        dx, dy = dy, dx
    dx *= rng.choice((-1, 1))
    dy *= rng.choice((-1, 1))
    x0 = rng.randint(max(model.COORD_MIN, model.COORD_MIN - dx),
                     min(model.COORD_MAX, model.COORD_MAX - dx))
    y0 = rng.randint(max(model.COORD_MIN, model.COORD_MIN - dy),
                     min(model.COORD_MAX, model.COORD_MAX - dy))
    points = [(x0, y0), (x0, y0), (x0 + dx, y0 + dy), (x0 + dx, y0 + dy)]
    return model.pack_record(cases.tag(), points)


# the cubic z = mul(product, 9/16) carries when the product's mantissa is 58254
def nine_sixteenths_section(cases, tolerances, per_tolerance):
    rng = cases.rng
    for tol in tolerances:
        square = model.mul(model.itol(tol), model.itol(tol))
        lengths = []
        for product in mantissa_partner(model.NINE_SIXTEENTHS.m):
            for target in mantissa_partner_exact(product, square.m):
                lengths += below_clamp(lengths_with_mantissa(target), tol)
        if not lengths:
            raise RuntimeError(f"tolerance {tol:#x}: no nine sixteenths carries")
        cases.config(tol, 0x400, 3)
        for _ in range(per_tolerance):
            add_curve(cases, cubic_along(cases, rng, rng.choice(lengths)), "nine sixteenths")


def mantissa_partner_exact(product, m):
    """Mantissas k for which mul(k, m) has the mantissa product."""
    return [k for k in range(0x8000, 0x10000)
            if model.mul(model.F(k, 0), model.F(m, 0)).m == product]


def conic_span(cases, d, middle, w, axis):
    """A conic from -d to d about the origin along one axis, with P1 at middle."""
    points = [(-d, 0), middle, (d, 0)]
    if axis == 1:
        points = [(y, x) for x, y in points]
    return model.pack_record(cases.tag(), points, w, True)


def radius_and_v(record, tol):
    curve = model.Curve(record)
    radius2 = model.ZERO
    for dx, dy in model.conic_offsets(curve):
        radius2 = model.f_max(radius2, model.squared_length(dx, dy))
    return model.sub1(model.mul(model.sqrt(radius2), model.itol(tol)))


# conics whose radius times itol carries; P1 sits near the centre, so R rests on the ends
def radius_section(cases, tolerances, per_tolerance):
    rng = cases.rng
    for tol in tolerances:
        itol = model.itol(tol)
        spans = []
        for target in mantissa_partner(itol.m):
            spans += radius_with_mantissa(target)
        if not spans:
            raise RuntimeError(f"tolerance {tol:#x}: no radius carries")
        cases.config(tol, 0x400, 3)
        placed = 0
        for _ in range(400 * per_tolerance):
            if placed == per_tolerance:
                break
            d = rng.choice(spans)
            w = weight_for_count(rng, d, tol, rng.randint(4, 300))
            middle = (rng.randint(-64, 64), rng.randint(-64, 64))
            record = conic_span(cases, d, middle, w, rng.randint(0, 1))
            if "u" in sites_of(record, tol):
                add_curve(cases, record, "u")
                placed += 1
        placed_all(tol, placed, per_tolerance)


# conics of weight 1 whose |dp| times itol carries; dp is P0 + P2 - 2 P1 along one axis
def dp_section(cases, tolerances, per_tolerance):
    rng = cases.rng
    for tol in tolerances:
        itol = model.itol(tol)
        offsets = []
        for target in mantissa_partner(itol.m):
            offsets += radius_with_mantissa(target, 1 << 23)
        offsets = [g for g in offsets if g < 4 * tol * 1000 * 1000]
        if not offsets:
            raise RuntimeError(f"tolerance {tol:#x}: no dp carries")
        cases.config(tol, 0x400, 3)
        placed = 0
        for _ in range(400 * per_tolerance):
            if placed == per_tolerance:
                break
            g = rng.choice(offsets)
            end = rng.randrange(g % 2, g + 1, 2)
            points = [(0, 0), ((end - g) // 2, rng.randint(-8, 8)), (end, 0)]
            shift = (rng.randint(-(1 << 21), 1 << 21), rng.randint(-(1 << 21), 1 << 21))
            points = [(x + shift[0], y + shift[1]) for x, y in points]
            if rng.randint(0, 1):
                points = [(y, x) for x, y in points]
            record = model.pack_record(cases.tag(), points, model.WEIGHT_ONE, True)
            if legal(points) and "a" in sites_of(record, tol):
                add_curve(cases, record, "a")
                placed += 1
        placed_all(tol, placed, per_tolerance)


# conics whose v = sub1(u) times the weight term carries; a weight from 1.5 on gives the weight
# term any mantissa from 0x8000 to 0xBFFF
def weight_section(cases, tolerances, per_tolerance):
    rng = cases.rng
    for tol in tolerances:
        cases.config(tol, 0x400, 3)
        placed = 0
        for _ in range(400 * per_tolerance):
            if placed == per_tolerance:
                break
            d = rng.randint(tol * 8, min(tol * 4000, 1 << 22))
            middle = (rng.randint(-4, 4), rng.randint(-4, 4))
            axis = rng.randint(0, 1)
            v = radius_and_v(conic_span(cases, d, middle, model.WEIGHT_ONE, axis), tol)
            if v.is_zero():
                continue
            partners = [q for q in mantissa_partner(v.m) if 0x8000 <= q <= 0xBFFF]
            if not partners:
                continue
            record = conic_span(cases, d, middle, model.WEIGHT_ONE + partners[0], axis)
            if "b" in sites_of(record, tol) and model.count(record, tol, 0x400) < 0x400:
                add_curve(cases, record, "b")
                placed += 1
        placed_all(tol, placed, per_tolerance)


# u = r itol exactly 2^16, the one exact case of sub1 above 2: R = 2^16 tol for a power-of-two
# tolerance, or a radius just below it that rounds up to it
def exact_decrement_section(cases, per_tolerance):
    rng = cases.rng
    for shift in range(0, 7):
        tol = 1 << shift
        cases.config(tol, 0x400, 3)
        radius = 1 << (16 + shift)
        spans = [radius, radius - 1, radius - 2] if 16 + shift >= 18 else [radius]
        for index in range(per_tolerance):
            if index % 2:
                w = rng.randint(0x3000, 0x3FFF)
            else:
                w = model.WEIGHT_ONE + rng.randint(1, 0x3FFF)
            record = conic_span(cases, spans[index % len(spans)], (0, 0), w, rng.randint(0, 1))
            add_curve(cases, record, "u at 2^16")


def make_carries():
    cases = CaseFile(NAME, SEED)
    cases.lines[0] = f"# generated by tb/gen_carries.py, seed {SEED}"
    cases.comment("section cubic product carries")
    cubic_product_section(cases, (0x0007, 0x000B, 0x0025, 0x03E8, 0x1F01), 4)
    cases.comment("section nine sixteenths carries")
    nine_sixteenths_section(cases, (0x0040, 0x0100), 4)
    cases.comment("section radius product carries")
    radius_section(cases, (0x0003, 0x0007, 0x002A, 0x0030, 0x03E8), 4)
    cases.comment("section dp product carries")
    dp_section(cases, (0x0003, 0x0007, 0x002A, 0x0030, 0x03E8), 4)
    cases.comment("section weight product carries")
    weight_section(cases, (0x0001, 0x0003, 0x0040), 4)
    cases.comment("section decrement of exactly 2^16")
    exact_decrement_section(cases, 4)
    return cases


def main(arguments):
    folder = Path(arguments[0]) if arguments else ROOT / "tests" / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    cases = make_carries()
    path = cases.write(folder)
    print(f"{path.name} {cases.curves} curves {cases.vertices} vertices {cases.above} at exact + 1")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
