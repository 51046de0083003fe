#!/usr/bin/env python3
"""Curves with the intermediate F values of their count, from the reference model.

Each line: record, TOLERANCE, CLAMP, itol, n, then F values packed as {e[7:0], m[15:0]}:
largest sum, u, v, a, b, a + b, z of the conic, the root input, and sqrt(z) of a cubic.
Values that a curve kind does not have are 0.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import tess_model as model  # noqa: E402


def stages(record, tol):
    curve = model.Curve(record)
    inverse_tol = model.itol(tol)
    zero = model.ZERO
    if curve.conic:
        radius2 = zero
        for dx, dy in model.conic_offsets(curve):
            radius2 = model.f_max(radius2, model.squared_length(dx, dy))
        dp2 = model.squared_length(*model.conic_dp(curve))
        r = model.sqrt(radius2)
        u = model.mul(r, inverse_tol)
        v = model.sub1(u)
        a = model.mul(model.sqrt(dp2).scaled(-14), inverse_tol)
        b = model.mul(v, model.f_of(abs(2 * model.WEIGHT_ONE - 2 * curve.w), 14))
        total = model.add(a, b)
        z = zero
        if curve.w != 0:
            z = model.div(total, model.f_of(min(curve.w, model.WEIGHT_ONE), 12))
        return [radius2, u, v, a, b, total, z, dp2, zero]
    d1, d2 = model.second_differences(curve)
    length = model.f_max(model.squared_length(*d1), model.squared_length(*d2))
    z = model.mul(model.mul(length, model.mul(inverse_tol, inverse_tol)), model.NINE_SIXTEENTHS)
    return [length, zero, zero, zero, zero, zero, zero, z, model.sqrt(z)]


def main(arguments):
    if len(arguments) != 2:
        print("usage: stage_vectors.py N SEED", file=sys.stderr)
        return 2
    rng = random.Random(int(arguments[1], 0))
    printed = 0
    while printed < int(arguments[0], 0):
        record = model.random_record(rng)
        tol = model.random_tolerance(rng)
        clamp = model.random_clamp(rng)
        if tol == 0:
            continue
        n = model.count(record, tol, clamp)
        values = " ".join(f"{value.packed():06x}" for value in stages(record, tol))
        print(f"{record:068x} {tol:04x} {clamp:03x} {model.itol(tol).packed():06x} {n:03x} {values}")
        printed += 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
