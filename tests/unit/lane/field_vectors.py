#!/usr/bin/env python3
"""Lane vectors from coefficient queue entries whose fields take any value in their widths.

Entries built from curves keep the coefficients far inside their fields and never reach the
saturation of the divide. These entries drive every field to its limits, with the count, the
reciprocal and the weight kept legal, and the reference model gives the expected vertex.
Output lines match `tess_model.py lane-vectors`: entry, k and vertex in hex.
"""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import tess_model  # noqa: E402

WEIGHT_ONE = 1 << 14


def field_value(rng, bits):
    """A signed value of the given width, often at or near a limit."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    pick = rng.random()
    if pick < 0.25:
        return rng.choice((low, low + 1, high, high - 1, 0, -1, 1))
    if pick < 0.5:
        return rng.choice((low, high)) >> rng.randint(0, 3)
    return rng.randint(low, high)


def put(value, low, bits):
    return (value & ((1 << bits) - 1)) << low


def random_entry(rng):
    n = rng.choice((1, 2, 3, 1023, 1024, rng.randint(1, 1024)))
    conic = rng.random() < 0.5
    value = put(field_value(rng, 24), 0, 24) | put(field_value(rng, 24), 24, 24)
    value |= put(field_value(rng, 24), 48, 24) | put(field_value(rng, 24), 72, 24)
    value |= rng.getrandbits(16) << 96
    value |= n << 112
    value |= int(conic) << 123
    value |= tess_model.reciprocal(n) << 124
    if conic:
        value |= put(field_value(rng, 41), 164, 41) | put(field_value(rng, 41), 205, 41)
        weight = rng.choice((0, 1, WEIGHT_ONE, 0xFFFF, rng.randint(0, 0xFFFF)))
        value |= put(weight - WEIGHT_ONE, 246, 17)
    else:
        value |= put(field_value(rng, 27), 164, 27) | put(field_value(rng, 27), 191, 27)
        value |= put(field_value(rng, 26), 218, 26) | put(field_value(rng, 26), 244, 26)
        value |= put(field_value(rng, 25), 270, 25) | put(field_value(rng, 25), 295, 25)
    return value, n


def main(arguments):
    if len(arguments) != 2:
        print("usage: field_vectors.py N SEED", file=sys.stderr)
        return 2
    rng = random.Random(int(arguments[1], 0))
    for _ in range(int(arguments[0], 0)):
        entry, n = random_entry(rng)
        k = rng.choice((0, n, 1, n - 1, rng.randint(0, n)))
        print(f"{entry:080x} {k:03x} {tess_model.lane_point(entry, k):016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
