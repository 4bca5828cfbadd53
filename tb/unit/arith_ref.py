#!/usr/bin/env python3
"""Vectors for three_point and distance_calc, corner cases first.

Usage: arith_ref.py OUT_DIR [SEED]
"""

import random
import sys
from pathlib import Path

from flyback_ref import distance, three_point


def points(rng):
    cases = [(0, 0, 0), (5, 5, 5), (10, 20, 10), (10, 20, 30), (30, 20, 10), (1, 0, 0), (0, 0, 1),
             (100, 1, 99), (-8191, 8191, -8191), (65535, 65535, 0), (0, 65535, 65535),
             (-131072, 131071, -131072), (131071, -131072, 131071), (7, 3, 1), (1, 3, 7)]
    for _ in range(3000):
        kind = rng.randrange(4)
        if kind == 0:
            left, right = rng.randint(-131072, 131071), rng.randint(-131072, 131071)
            center = max(-131072, min(131071, (left + right) // 2 + rng.randint(-3, 3)))
        elif kind == 1:
            left, center, right = (rng.randint(0, 65535) for _ in range(3))
        elif kind == 2:
            center = rng.randint(0, 65535)
            left, right = center - rng.randint(0, 300), center - rng.randint(0, 300)
        else:
            left, center, right = (rng.randint(-131072, 131071) for _ in range(3))
        cases.append((left, center, right))
    return cases


def products(rng):
    cases = [(0, 0, 0), (130688, 262143, 65535), (1, 1, 1), (128, 1, 1 << 15), (130688, 1, 1)]
    for _ in range(500):
        cases.append((rng.randint(0, 130688), rng.randint(0, 262143), rng.randint(0, 65535)))
    return cases


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    out.mkdir(parents=True, exist_ok=True)
    tp = points(rng)
    with open(out / "three_point.hex", "w") as f:
        for left, center, right in tp:
            delta = three_point(left, center, right)
            f.write(f"{left & 0x3FFFF:05x}\n{center & 0x3FFFF:05x}\n{right & 0x3FFFF:05x}\n{delta & 0x1FF:05x}\n")
    dc = products(rng)
    with open(out / "distance.hex", "w") as f:
        for peak, span, scale in dc:
            f.write(f"{peak:08x}\n{span:08x}\n{scale:08x}\n{distance(peak, span, scale):08x}\n")
    (out / "counts.txt").write_text(f"{len(tp)} {len(dc)}\n")


if __name__ == "__main__":
    main()
