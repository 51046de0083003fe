#!/usr/bin/env python3
"""Writes tests/cases/carries.txt (or the file in the folder given): curves in which one rounding
of the segment counter's count chain carries into the exponent, the mantissa all ones rounding up
to the next power of two. The places are the root inputs of the span square and of the dp square
(16 bits, with the root input's exponent even and odd after the carry), c (12 bits), the sum and
z (14 bits, z again with both exponents). Every curve's chain is recomputed from the reference
model's steps and checked against the model's own chain, and the generator fails if a curve does
not carry where it was placed or its count reaches the clamp."""
import math
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tess_model as model
from gen_cases import CaseFile

SEED = 909
NAME = "carries.txt"
PER_PLACE = 4


def carries(rounded, exact, bits):
    """Whether rounding exact up to a bits-wide mantissa gave a power of two above it."""
    return not rounded.is_zero() and rounded.m == 1 << (bits - 1) and rounded.fraction() > exact


def root_parity(value):
    """'even' when the root input after the carry is 2^15 at an even exponent, else 'odd'."""
    mantissa, _ = model.root_input(value)
    return "even" if mantissa == 1 << 15 else "odd"


def places(record, tol):
    """The places of record's count chain under tol whose rounding carries, by name."""
    curve = model.Curve(record)
    inverse_tol = model.itol(tol)
    chain = model.count_chain(curve, inverse_tol)
    found = set()

    span_square = chain["span_square"]
    span_input = model.ceil_to(span_square.m, span_square.e, model.ROOT_BITS)
    if carries(span_input, span_square.fraction(), model.ROOT_BITS):
        found.add("span root " + root_parity(span_square))

    exact_c = Fraction(chain["span"].m * inverse_tol.m) * Fraction(2) ** (chain["span"].e + inverse_tol.e)
    if curve.conic:
        exact_c = max(Fraction(0), exact_c - 1)
    c = model.round_value(exact_c)
    if c != chain["c"]:
        raise AssertionError(f"record {record:068x}: c differs from the model's chain")
    if carries(c, exact_c, model.CHAIN_BITS):
        found.add("c")

    if curve.conic:
        dp_square = model.block_square([model.conic_dp(curve)], model.DP_BITS)
        dp_square = model.Value(dp_square.m, dp_square.e - 28)
        dp_input = model.ceil_to(dp_square.m, dp_square.e, model.ROOT_BITS)
        if carries(dp_input, dp_square.fraction(), model.ROOT_BITS):
            found.add("dp root " + root_parity(dp_square))
        weight = Fraction(abs(model.WEIGHT_ONE - curve.w), 1 << 13)
    else:
        weight = Fraction(3, 4)

    exact_sum = chain["dp"].fraction() * inverse_tol.fraction() + c.fraction() * weight
    total = model.round_value(exact_sum, model.WIDE_BITS)
    if total != chain["sum"]:
        raise AssertionError(f"record {record:068x}: the sum differs from the model's chain")
    if carries(total, exact_sum, model.WIDE_BITS):
        found.add("sum")

    reciprocal = chain["reciprocal"]
    exact_z = total.fraction() * reciprocal.fraction()
    z = model.mul(total, reciprocal, model.WIDE_BITS)
    if z != chain["z"]:
        raise AssertionError(f"record {record:068x}: z differs from the model's chain")
    if carries(z, exact_z, model.WIDE_BITS):
        found.add("z " + root_parity(z))
    return found


def legal(points):
    return all(model.COORD_MIN <= c <= model.COORD_MAX for point in points for c in point)


def placed(rng, points, room=1 << 21):
    """The points moved as a whole to a random place, or None if they leave the range."""
    shift = (rng.randint(-room, room), rng.randint(-room, room))
    moved = [(x + shift[0], y + shift[1]) for x, y in points]
    return moved if legal(moved) else None


def add_curve(cases, record, place):
    found = places(record, cases.tol)
    if place not in found:
        raise AssertionError(f"record {record:068x} does not carry at {place}")
    n = cases.curve(record)
    if n >= model.effective_clamp(cases.clamp):
        raise AssertionError(f"record {record:068x} reaches the clamp")
    return n


def sums_of_squares(low, high, smallest_large):
    """Pairs (a, b) with a >= b >= 0, a >= smallest_large and low < a^2 + b^2 < high."""
    found = []
    a = smallest_large
    while a * a < high:
        rest_low = max(0, low - a * a)
        b = math.isqrt(rest_low)
        while b <= a and a * a + b * b < high:
            if a * a + b * b > low:
                found.append((a, b))
            b += 1
        a += 1
    return found


def root_carry_section(cases, tol, place, lengths, bits, points_of, record_of):
    """PER_PLACE curves for each (length, parity) of lengths, each built by points_of from a
    vector whose larger component has bits bits and whose squared length lies in the last
    2^(length - 16) below 2^length, so that a 16-bit root input of it carries."""
    rng = cases.rng
    cases.config(tol, 0x400, 3)
    for length, parity in lengths:
        spare = length - model.ROOT_BITS
        pairs = sums_of_squares((1 << length) - (1 << spare), 1 << length, 1 << (bits - 1))
        pairs = [(a, b) for a, b in pairs if a < 1 << bits]
        if not pairs:
            raise RuntimeError(f"no squared length just below 2^{length}")
        for index in range(PER_PLACE):
            a, b = rng.choice(pairs)
            if rng.randint(0, 1):
                a, b = b, a
            vector = (a * rng.choice((-1, 1)), b * rng.choice((-1, 1)))
            moved = None
            while moved is None:
                moved = placed(rng, points_of(vector, index))
            add_curve(cases, record_of(cases.tag(), moved), f"{place} {parity}")


def span_section(cases, tol):
    """Cubics whose longest second difference has 14 bits, so that its parts are the lanes
    themselves, and whose squared length lies just below 2^27 or 2^28: its 16-bit root input
    carries, to an even or an odd exponent. The difference is D1 or D2 in turn."""
    def points_of(d, index):
        if index % 2:
            return [(0, 0), (0, 0), (0, 0), d]
        return [(0, 0), (0, 0), d, (2 * d[0], 2 * d[1])]

    root_carry_section(cases, tol, "span root", ((27, "even"), (28, "odd")), 14, points_of,
                       model.pack_record)


def dp_section(cases, tol):
    """Conics of weight 1 whose dp is 2^14 times the second difference g, with g of 12 bits
    on its larger axis, so that dp's parts are g itself, and g's squared length just below
    2^23 or 2^24: the 16-bit root input of dp carries, to an even or an odd exponent."""
    root_carry_section(cases, tol, "dp root", ((23, "even"), (24, "odd")), 12,
                       lambda g, index: [(0, 0), (0, 0), g],
                       lambda tag, points: model.pack_record(tag, points, model.WEIGHT_ONE, True))


def random_conic(rng, tol):
    """A conic of some tens of tolerances across, with a weight from 1/16 to 3."""
    size = rng.randint(4 * tol, 200 * tol)
    points = [(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(3)]
    return points, rng.randint(0x0400, 0xC000)


def random_cubic(rng, tol):
    size = rng.randint(4 * tol, 4000 * tol)
    return [(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(4)]


def search_section(cases, tol, place, conic, attempts=400000):
    """Random curves of the kind until PER_PLACE of them carry at place."""
    rng = cases.rng
    cases.config(tol, 0x400, 3)
    found = 0
    for _ in range(attempts):
        if conic:
            points, w = random_conic(rng, tol)
        else:
            points, w = random_cubic(rng, tol), 0
        moved = placed(rng, points)
        if moved is None:
            continue
        record = model.pack_record(cases.tag(), moved, w, conic)
        if place in places(record, tol) and model.count(record, tol, 0x400) < 0x400:
            add_curve(cases, record, place)
            found += 1
            if found == PER_PLACE:
                return
    raise RuntimeError(f"tolerance {tol:#x}: {found} of {PER_PLACE} curves carry at {place}")


def make_carries():
    cases = CaseFile(NAME, SEED)
    cases.lines[0] = f"# generated by tb/gen_carries.py, seed {SEED}"
    cases.comment("section span root input carries")
    span_section(cases, 0x0001)
    cases.comment("section dp root input carries")
    dp_section(cases, 0x0003)
    cases.comment("section c carries, cubics")
    search_section(cases, 0x0007, "c", False)
    cases.comment("section c carries, conics")
    search_section(cases, 0x0025, "c", True)
    cases.comment("section sum carries")
    search_section(cases, 0x0040, "sum", True)
    cases.comment("section z carries")
    search_section(cases, 0x0003, "z even", True)
    search_section(cases, 0x0003, "z odd", True)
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
