#!/usr/bin/env python3
"""Lane vectors from curves at the limits of the record, in the slot order of one lane.

Random curves keep most coefficients far inside their entry fields. These curves put the control
points at the corners of the coordinate range, with weights 0, 1, one unit and near 4, the counts
1, 2, 3, 1,023 and 1,024, and points whose rounding is a tie, so that every product and register of
the lane reaches its largest magnitude. Output lines match `tess_model.py lane-vectors`.
"""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import tess_model  # noqa: E402

LOW = tess_model.COORD_MIN
HIGH = tess_model.COORD_MAX
WEIGHTS = (0, 1, tess_model.WEIGHT_ONE, 0xFFFE, 0xFFFF)
COUNTS = (1, 2, 3, 1023, 1024)


def corner(rng):
    return rng.choice((LOW, HIGH, LOW + 1, HIGH - 1, 0, -1))


def extreme_record(rng):
    conic = rng.random() < 0.5
    pick = rng.random()
    if pick < 0.6:
        points = [(corner(rng), corner(rng)) for _ in range(4)]
    elif pick < 0.8:
        # P0 and P3 on opposite corners, the middle points crossed over, so a and b' are largest
        points = [(LOW, HIGH), (HIGH, LOW), (LOW, HIGH), (HIGH, LOW)]
        if rng.random() < 0.5:
            points = [(y, x) for x, y in points]
    else:
        # small odd spans give ties of the rounding at k / n = 1/2 and 1/4, on both signs
        base = rng.choice((LOW, -5, 0, 5, HIGH - 8))
        step = rng.choice((1, 3, -1))
        points = [(base + i * step, -base - i * step) for i in range(4)]
    return tess_model.pack_record(rng.getrandbits(16), points, rng.choice(WEIGHTS), conic)


def main(arguments):
    if len(arguments) != 3:
        print("usage: field_vectors.py N SEED LANES", file=sys.stderr)
        return 2
    total = int(arguments[0], 0)
    rng = random.Random(int(arguments[1], 0))
    lanes = int(arguments[2], 0)
    lines = 0
    while lines < total:
        n = rng.choice(COUNTS) if rng.random() < 0.7 else rng.choice((2, 4, 8))
        k0 = rng.randrange(min(lanes, n + 1))
        tess_model.print_lane_sequence(tess_model.entry(extreme_record(rng), n), k0, lanes)
        lines += len(range(k0, n + 1, lanes))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
