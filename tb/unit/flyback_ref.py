#!/usr/bin/env python3
"""Expected results of the flyback unit testbench, from the formulas of the
specification (Transform, Peak and distance, Gas lines and span).

Usage: flyback_ref.py OUT_DIR [SEED]
"""

import math
import random
import sys
from pathlib import Path

Q = 16384


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle(m, n):
    angle = 2.0 * math.pi * m / n
    return round_half_away(Q * math.cos(angle)), round_half_away(-Q * math.sin(angle))


def cmul(a, w):
    return ((a[0] * w[0] - a[1] * w[1]) >> 14, (a[0] * w[1] + a[1] * w[0]) >> 14)


def bit_reverse(value, bits=9):
    return int(format(value, f"0{bits}b")[::-1], 2)


def fft512(z):
    data = [z[bit_reverse(i)] for i in range(512)]
    for s in range(1, 10):
        h = 1 << (s - 1)
        for g in range(0, 512, 2 * h):
            for j in range(h):
                a = data[g + j]
                b = data[g + j + h]
                t = cmul(b, twiddle(j * 256 // h, 512))
                data[g + j] = ((a[0] + t[0]) >> 1, (a[1] + t[1]) >> 1)
                data[g + j + h] = ((a[0] - t[0]) >> 1, (a[1] - t[1]) >> 1)
                for part in data[g + j] + data[g + j + h]:
                    assert -32768 <= part <= 32767, "stage result leaves 16 bits"
    return data


def spectrum(samples):
    z = [(samples[2 * j], samples[2 * j + 1]) for j in range(512)]
    spec = fft512(z)
    mags = []
    for k in range(512):
        m = (512 - k) % 512
        fe = (spec[k][0] + spec[m][0], spec[k][1] - spec[m][1])
        fo = (spec[k][0] - spec[m][0], spec[k][1] + spec[m][1])
        p = cmul(fo, twiddle(k, 1024))
        xr = (fe[0] + p[1]) >> 1
        xi = (fe[1] - p[0]) >> 1
        assert -65536 <= xr <= 65535 and -65536 <= xi <= 65535
        big, small = max(abs(xr), abs(xi)), min(abs(xr), abs(xi))
        mags.append(min(65535, big + (small >> 2) + (small >> 3)))
    return mags


def three_point(a, b, c):
    num = c - a
    den = 2 * (2 * b - a - c)
    if den == 0:
        return 0
    q = (abs(num) * 256) // den
    sign = (num > 0) - (num < 0)
    return max(-128, min(128, sign * q))


def peak_of(mags, first, last):
    if first > last:
        return 0
    k = max(range(first, last + 1), key=lambda i: (mags[i], -i))
    left = mags[k - 1] if k > 0 else 0
    right = mags[k + 1] if k < 511 else 0
    return 256 * k + three_point(left, mags[k], right)


def gas_line(g, first, length):
    window = range(first, min(first + length, 1024))
    if not window:
        return None
    m = min(window, key=lambda i: (g[i], i))
    a = g[m - 1] if m > 0 else 0
    c = g[m + 1] if m < 1023 else 0
    return 256 * m + three_point(-a, -g[m], -c)


def span_of(g, windows):
    pos0 = gas_line(g, *windows[0])
    pos1 = gas_line(g, *windows[1])
    if pos0 is None or pos1 is None or pos1 <= pos0:
        return 0, 1
    return pos1 - pos0, 0


def distance(peak, span, scale):
    return min((1 << 28) - 1, (peak * span * scale) >> 24)


def clip14(value):
    return max(-8191, min(8191, value))


def record(rng, kind):
    if kind == "random":
        return [rng.randint(-8191, 8191) for _ in range(1024)]
    if kind == "full":
        period = rng.uniform(3.0, 9.0)
        return [8191 if (n // period) % 2 == 0 else -8191 for n in range(1024)]
    if kind == "dc":
        return [8191] * 1024
    cycles = rng.uniform(8.0, 480.0)
    amplitude = rng.uniform(500.0, 8000.0)
    phase = rng.uniform(0.0, 2.0 * math.pi)
    noise = rng.uniform(0.0, 200.0)
    return [clip14(round(amplitude * math.cos(2 * math.pi * cycles * n / 1024 + phase) + rng.gauss(0.0, noise)))
            for n in range(1024)]


def gas_stream(rng, line0, line1):
    values = []
    for n in range(1024):
        level = 6000.0
        for centre, depth, width in ((line0, 3000.0, 6.0), (line1, 2500.0, 8.0)):
            level -= depth / (1.0 + ((n - centre) / width) ** 2)
        values.append(clip14(round(level + rng.gauss(0.0, 20.0))))
    return values


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{value & mask:0{digits}x}\n" for value in values)


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)

    cases = [
        {"kinds": ["sine", "sine", "sine", "sine"], "freeze": 0, "lines": (140.0, 720.0)},
        {"kinds": ["random", "random", "random", "random"], "freeze": 0, "lines": (180.3, 650.7)},
        {"kinds": ["full", "dc", "full", "sine"], "freeze": 0, "lines": (150.5, 700.2), "peak": (1, 510)},
        {"kinds": ["sine", "random", "sine", "sine"], "freeze": 1, "lines": (130.0, 690.0)},
        {"kinds": ["sine", "sine", "random", "sine"], "freeze": 0, "lines": (690.0, 130.0), "windows": ((600, 200), (100, 200))},
        {"kinds": ["sine", "sine", "sine", "random"], "freeze": 0, "lines": (250.8, 620.1), "peak": (300, 40)},
    ]

    held = [[0] * 512, [0] * 512]
    held_sweep = 0
    params = []
    for number, case in enumerate(cases):
        sweep = number + 1
        records = [record(rng, kind) for kind in case["kinds"]]
        gas = gas_stream(rng, *case["lines"])
        windows = case.get("windows", ((100, 200), (600, 200)))
        first, last = case.get("peak", (4, 500))
        scale = rng.randint(1, 65535)
        mags = [spectrum(r) for r in records]
        span, span_bad = span_of(gas, windows)
        dists = [distance(peak_of(m, first, last), span, scale) if span else 0 for m in mags]
        if not case["freeze"]:
            held = [[mags[0][k] | (mags[1][k] << 16) for k in range(512)],
                    [mags[2][k] | (mags[3][k] << 16) for k in range(512)]]
            held_sweep = sweep

        for c, r in enumerate(records):
            words = [(r[2 * j] & 0xFFFF) | ((r[2 * j + 1] & 0xFFFF) << 16) for j in range(512)]
            (out / f"case{number}_rec{c}.hex").write_text(hex_lines(words, 8))
        (out / f"case{number}_gas.hex").write_text(hex_lines(gas, 4))
        (out / f"case{number}_spec0.hex").write_text(hex_lines(held[0], 8))
        (out / f"case{number}_spec1.hex").write_text(hex_lines(held[1], 8))
        (out / f"case{number}_mag.hex").write_text(hex_lines(sum(([m[k] for k in range(512)] for m in mags), []), 4))
        params.append([windows[0][0], windows[0][1], windows[1][0], windows[1][1], first, last, scale,
                       case["freeze"], sweep, held_sweep, span, span_bad, int(span != 0)] + dists)
        print(f"case {number}: span {span} bad {span_bad} distances {dists}")

    (out / "params.hex").write_text("".join(hex_lines(p, 8) for p in params))
    (out / "cases.txt").write_text(f"{len(cases)}\n")


if __name__ == "__main__":
    main()
