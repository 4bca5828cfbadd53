#!/usr/bin/env python3
import argparse
import cmath
import filecmp
import importlib.util
import math
import random
import re
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent
ROOT = MODEL_DIR.parent
sys.path.insert(0, str(MODEL_DIR))

FFT_TOLERANCE = 8


def load_model(path):
    spec = importlib.util.spec_from_file_location("fsi_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def record_words(samples):
    return [((samples[2 * j + 1] & 0xFFFF) << 16) | (samples[2 * j] & 0xFFFF) for j in range(512)]


def reference_spectrum(samples):
    size = len(samples)
    table = [cmath.exp(-2j * math.pi * i / size) for i in range(size)]
    return [sum(x * table[(k * n) % size] for n, x in enumerate(samples)) for k in range(size // 2)]


# transform

def check_transform(model):
    rng = random.Random(2)
    records = {
        "random": [rng.randint(-8191, 8191) for _ in range(1024)],
        "tone": [round(8000 * math.cos(2 * math.pi * 123.4 * n / 1024 + 0.3)) for n in range(1024)],
        "two tones": [round(4000 * math.sin(2 * math.pi * 17.0 * n / 1024)
                            + 4000 * math.cos(2 * math.pi * 400.7 * n / 1024)) for n in range(1024)],
        "impulse": [8191 if n == 5 else 0 for n in range(1024)],
        "full scale": [8191 if n % 3 else -8191 for n in range(1024)],
    }
    worst_overall = 0.0
    for name, samples in records.items():
        spectrum = model.split_pass(model.fft512(record_words(samples)))
        reference = reference_spectrum(samples)
        worst = max(max(abs(xr - ref.real / 512), abs(xi - ref.imag / 512))
                    for (xr, xi), ref in zip(spectrum, reference))
        worst_overall = max(worst_overall, worst)
        if worst > FFT_TOLERANCE:
            return False, f"{name}: error {worst:.2f} LSB exceeds {FFT_TOLERANCE}"
    return True, f"worst error {worst_overall:.2f} LSB (limit {FFT_TOLERANCE})"


# phase

def exact_angle(i):
    return 65536 * math.atan(2.0 ** -i) / (2 * math.pi)


def check_cordic(model):
    table = [math.floor(exact_angle(i) + 0.5) for i in range(16)]
    if list(model.ATAN_TABLE) != table:
        return False, f"angle table {model.ATAN_TABLE} is not {table}"
    bound = sum(abs(a - exact_angle(i)) for i, a in enumerate(table)) + exact_angle(15) + 0.5
    worst = 0.0
    for radius in (256, 700, 1500, 2047):
        for step in range(0, 36000, 7):
            angle = step / 100 * math.pi / 180
            i_sample = max(-2048, min(2047, round(radius * math.cos(angle))))
            q_sample = max(-2048, min(2047, round(radius * math.sin(angle))))
            phase = model.cordic_phase(i_sample, q_sample)
            exact = math.atan2(q_sample, i_sample) / (2 * math.pi) * 65536
            error = (phase - exact + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
    if worst > bound:
        return False, f"error {worst:.2f} LSB exceeds {bound:.2f}"
    return True, f"worst error {worst:.2f} LSB (limit {bound:.2f})"


# interpolation

def lagrange_value(offsets, mu, samples):
    u = Fraction(mu, 64)
    total = Fraction(0)
    for t, node in enumerate(offsets):
        weight = Fraction(1)
        for s, other in enumerate(offsets):
            if s != t:
                weight *= (u - other) / (node - other)
        total += weight * samples[t]
    return total


def rom_table(taps):
    text = (ROOT / "rtl" / "interp_coeff_rom.v").read_text()
    block = text.split(f"(TAPS == {taps})")[1].split("endcase")[0]
    table = {}
    for mu, words in re.findall(r"6'd(\d+): coeffs = \{([^}]*)\}", block):
        values = [int(w.split("'h")[1], 16) for w in words.split(",")]
        table[int(mu)] = [v - (1 << 18) if v >= 1 << 17 else v for v in reversed(values)]
    return [table[mu] for mu in range(64)]


def check_interpolation(model):
    rng = random.Random(3)
    worst = 0.0
    for taps in range(2, 7):
        offsets = model.tap_offsets(taps)
        table = rom_table(taps)
        for _ in range(400):
            mu = rng.randrange(64)
            samples = [4 * rng.randint(-1500, 1500) for _ in range(taps)]
            result = model.interpolate(table[mu], samples)
            exact = lagrange_value(offsets, mu, samples)
            if abs(exact) >= 8191:
                continue
            bound = Fraction(1, 2) + Fraction(sum(abs(x) for x in samples), 2 * 16384)
            excess = abs(result - exact) - bound
            if excess > 0:
                return False, f"{taps} taps, mu {mu}: error {float(abs(result - exact)):.2f} LSB exceeds {float(bound):.2f}"
            worst = max(worst, abs(result - exact))
        for mu in range(64):
            ramp = [100 * o - 7 for o in offsets]
            exact = Fraction(100 * mu, 64) - 7
            if abs(model.interpolate(table[mu], ramp) - exact) > 1:
                return False, f"{taps} taps, mu {mu}: a ramp is not reproduced"
    return True, f"worst error {float(worst):.2f} LSB (limit half an LSB and the coefficient rounding)"


# committed cases

def check_cases(model):
    cases = ROOT / "tests" / "cases"
    if not cases.is_dir():
        return False, "tests/cases is missing"
    import gen_cases
    gen_cases.model = model
    names = [case.name for case in gen_cases.cases()]
    with tempfile.TemporaryDirectory() as scratch:
        for case in gen_cases.cases():
            gen_cases.write_case(case, Path(scratch) / case.name, 4)
        for name in names:
            if not (cases / name).is_dir():
                return False, f"tests/cases/{name} is missing"
            files = sorted(p.name for p in (Path(scratch) / name).iterdir())
            committed = sorted(p.name for p in (cases / name).iterdir())
            if files != committed:
                return False, f"{name}: files {committed} differ from {files}"
            match, mismatch, errors = filecmp.cmpfiles(cases / name, Path(scratch) / name,
                                                       files, shallow=False)
            if mismatch or errors:
                return False, f"{name}: {', '.join(mismatch + errors)} differ from the model"
    return True, f"{len(names)} cases match the model"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, default=MODEL_DIR / "fsi_model.py")
    parser.add_argument("--skip-cases", action="store_true")
    args = parser.parse_args()

    model = load_model(args.model)
    checks = [("transform", check_transform), ("cordic", check_cordic),
              ("interpolation", check_interpolation)]
    if not args.skip_cases:
        checks.append(("cases", check_cases))

    failed = 0
    for name, check in checks:
        try:
            passed, message = check(model)
        except Exception as error:
            passed, message = False, f"{type(error).__name__}: {error}"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")
        failed += not passed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
