import math
from dataclasses import dataclass, field

from gen_coeff import coefficient_table, tap_offsets

POINTS = 1024
RECORD_WORDS = 512
FFT_SIZE = 512
CHANNELS = 4
STREAM_MAX = 8191
TRAILER_HEADER = 0x2000

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

SLOT_I = 0
SLOT_Q = 1
SLOT_GAS = 2
SLOT_POWER = 3
SLOT_CHANNEL0 = 4

# ID: product code "FSI" in bits 31:8, the base layout's revision in bits 7:4, and the
# metal revision in bits 3:0, which tie cells set and a metal-only change can alter.
ID_PRODUCT = 0x465349
ID_BASE_REVISION = 0x3
ID_METAL_REVISION = 0x0


def chip_id(metal_revision=ID_METAL_REVISION):
    if not 0 <= metal_revision <= 0xF:
        raise ValueError(f"metal revision {metal_revision} does not fit ID[3:0]")
    return (ID_PRODUCT << 8) | (ID_BASE_REVISION << 4) | metal_revision


# EVENTS bits that a sweep sets, since revision 1.3
EVENT_SWEEP_DONE = 0x01
EVENT_SHORT_SWEEP = 0x08
EVENT_GRID_ERROR = 0x40
EVENT_SPAN_BAD = 0x80


@dataclass
class Registers:
    grid_step: int = 0x4000
    gas_win0: int = 0x00C80064
    gas_win1: int = 0x00C80258
    peak_win: int = 0x01F40004
    scale: int = 0x1000
    freeze: bool = False

    def writes(self):
        return [
            (0x05, self.grid_step),
            (0x06, self.gas_win0),
            (0x07, self.gas_win1),
            (0x08, self.peak_win),
            (0x09, self.scale),
            (0x01, 0x1 | (0x2 if self.freeze else 0)),
        ]


@dataclass
class Acquisition:
    points: list = field(default_factory=list)
    completion_frames: list = field(default_factory=list)
    crossings: list = field(default_factory=list)
    grid_error: bool = False
    complete: bool = False
    frames_used: int = 0


@dataclass
class SweepResult:
    number: int
    short: bool
    frames_used: int
    stream: list
    completion_frames: list
    crossings: list
    records: list
    grid_error: bool
    span: int = 0
    span_bad: bool = False
    line_positions: tuple = (0, 0)
    spectrum: list = None
    peaks: list = None
    distances: list = None
    dist_valid: bool = False
    trailer: list = None

    def events(self):
        if self.short:
            bits = EVENT_SHORT_SWEEP
        else:
            bits = EVENT_SWEEP_DONE | (EVENT_SPAN_BAD if self.span_bad else 0)
        return bits | (EVENT_GRID_ERROR if self.grid_error else 0)

    def result_registers(self):
        words = [self.span | (int(self.span_bad) << 31)]
        for distance in self.distances:
            words.append(distance | (int(self.dist_valid) << 31))
        return words


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def check_range(value, bits, what):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{what} {value} exceeds {bits} bits")
    return value


def sat14(value):
    return max(-STREAM_MAX, min(STREAM_MAX, value))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# phase

def cordic_phase(i_sample, q_sample):
    if i_sample < 0:
        x, y, z = -i_sample, -q_sample, 32768
    else:
        x, y, z = i_sample, q_sample, 0
    x = check_range(x * 64, 20, "cordic x")
    y = check_range(y * 64, 20, "cordic y")

    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        check_range(x, 20, "cordic x")
        check_range(y, 20, "cordic y")
        z &= 0xFFFF

    return z


# gas normalization

def gas_quotient(gas, power):
    if power <= 0:
        return STREAM_MAX
    return sat14(trunc_div(gas * 4096, power))


# interpolation

def interpolate(coeffs, samples):
    total = sum(c * x for c, x in zip(coeffs, samples))
    return sat14((total + 8192) >> 14)


def acquire(frames, registers, taps=4):
    table = coefficient_table(taps)
    offsets = tap_offsets(taps)
    last_offset = offsets[-1] - 1
    step = registers.grid_step
    if not 0 < step < 1 << 16:
        raise ValueError("GRID_STEP must be a nonzero 16-bit value")

    result = Acquisition()
    acc = 0
    grid = step
    previous_crossing = False
    phase_previous = None
    pending = []
    gas = []
    channels = [[] for _ in range(CHANNELS)]

    for n, frame in enumerate(frames):
        if result.complete:
            break
        result.frames_used = n + 1

        phase = cordic_phase(frame[SLOT_I], frame[SLOT_Q])
        gas.append(gas_quotient(frame[SLOT_GAS], frame[SLOT_POWER]))
        for c in range(CHANNELS):
            channels[c].append(4 * frame[SLOT_CHANNEL0 + c])

        # grid crossing of interval (n-1, n)
        crossing = False
        if phase_previous is not None:
            delta = to_signed(phase - phase_previous, 16)
            acc_old = acc
            acc = check_range(acc + delta, 32, "phase accumulator")
            if delta > 0 and acc_old <= grid < acc:
                crossing = True
                if grid + step <= acc or previous_crossing:
                    result.grid_error = True
                if len(result.crossings) < POINTS:
                    mu = (64 * (grid - acc_old)) // delta
                    result.crossings.append((n, mu))
                    pending.append((n, mu))
                if grid + step <= acc:
                    grid = check_range(acc + step, 32, "grid point")
                else:
                    grid = check_range(grid + step, 32, "grid point")
        previous_crossing = crossing
        phase_previous = phase

        # points whose last tap has arrived
        while pending and pending[0][0] + last_offset <= n:
            crossing_frame, mu = pending.pop(0)
            coeffs = table[mu]
            indices = [crossing_frame - 1 + o for o in offsets]
            words = [interpolate(coeffs, [gas[i] if i >= 0 else 0 for i in indices])]
            for c in range(CHANNELS):
                words.append(interpolate(coeffs, [channels[c][i] if i >= 0 else 0 for i in indices]))
            result.points.append(words)
            result.completion_frames.append(n)
            if len(result.points) == POINTS:
                result.complete = True

    return result


# record writer

def pack_records(points):
    records = [[None] * RECORD_WORDS for _ in range(CHANNELS)]
    for k in range(1, len(points), 2):
        for c in range(CHANNELS):
            low = points[k - 1][1 + c] & 0xFFFF
            high = points[k][1 + c] & 0xFFFF
            records[c][k >> 1] = (high << 16) | low
    return records


# gas lines and span

def three_point(a, b, c):
    numerator = c - a
    denominator = 2 * (2 * b - a - c)
    if denominator == 0:
        return 0
    sign = (numerator > 0) - (numerator < 0)
    delta = sign * ((abs(numerator) * 256) // denominator)
    return max(-128, min(128, delta))


def window_fields(register, bits):
    mask = (1 << bits) - 1
    return register & mask, (register >> 16) & mask


def line_position(gas_words, register):
    first, length = window_fields(register, 10)
    if length == 0 or first < 1 or first + length - 1 > POINTS - 2:
        raise ValueError(f"gas window {register:#010x} outside points 1 to 1022")
    window = range(first, first + length)
    minimum = min(window, key=lambda k: (gas_words[k], k))
    a, b, c = gas_words[minimum - 1], gas_words[minimum], gas_words[minimum + 1]
    return 256 * minimum + three_point(-a, -b, -c)


def gas_lines(gas_words, registers):
    position0 = line_position(gas_words, registers.gas_win0)
    position1 = line_position(gas_words, registers.gas_win1)
    if position1 <= position0:
        return 0, True, (position0, position1)
    span = position1 - position0
    assert span < 1 << 18
    return span, False, (position0, position1)


# transform

def round_half_away_float(value):
    fraction = abs(value) - math.floor(abs(value))
    if abs(fraction - 0.5) < 1e-9:
        raise ArithmeticError(f"twiddle {value} too close to a rounding tie")
    rounded = math.floor(abs(value) + 0.5)
    return rounded if value >= 0 else -rounded


def twiddle_table():
    table = []
    for m in range(FFT_SIZE):
        angle = 2 * math.pi * m / (2 * FFT_SIZE)
        table.append((round_half_away_float(16384 * math.cos(angle)),
                      round_half_away_float(-16384 * math.sin(angle))))
    return table


TWIDDLES = twiddle_table()


def twiddle(m, size):
    return TWIDDLES[m * (2 * FFT_SIZE // size)]


def complex_product(a, w):
    ar, ai = a
    wr, wi = w
    return ((ar * wr - ai * wi) >> 14, (ar * wi + ai * wr) >> 14)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fft512(record):
    bits = FFT_SIZE.bit_length() - 1
    data = []
    for i in range(FFT_SIZE):
        word = record[bit_reverse(i, bits)]
        data.append((to_signed(word, 16), to_signed(word >> 16, 16)))

    for stage in range(1, bits + 1):
        half = 1 << (stage - 1)
        for group in range(0, FFT_SIZE, 2 * half):
            for j in range(half):
                a = data[group + j]
                b = data[group + j + half]
                t = complex_product(b, twiddle(j * 256 // half, FFT_SIZE))
                upper = ((a[0] + t[0]) >> 1, (a[1] + t[1]) >> 1)
                lower = ((a[0] - t[0]) >> 1, (a[1] - t[1]) >> 1)
                for part in upper + lower:
                    check_range(part, 16, f"stage {stage} butterfly")
                data[group + j] = upper
                data[group + j + half] = lower

    return data


def split_pass(spectrum):
    result = []
    for k in range(FFT_SIZE):
        m = (FFT_SIZE - k) % FFT_SIZE
        zr, zi = spectrum[k]
        mr, mi = spectrum[m]
        even = (zr + mr, zi - mi)
        odd = (zr - mr, zi + mi)
        product = complex_product(odd, twiddle(k, 2 * FFT_SIZE))
        xr = (even[0] + product[1]) >> 1
        xi = (even[1] - product[0]) >> 1
        check_range(xr, 17, "split real")
        check_range(xi, 17, "split imaginary")
        result.append((xr, xi))
    return result


def magnitude(xr, xi):
    large = max(abs(xr), abs(xi))
    small = min(abs(xr), abs(xi))
    return min(65535, large + (small >> 2) + (small >> 3))


def channel_magnitudes(record):
    return [magnitude(xr, xi) for xr, xi in split_pass(fft512(record))]


# peak and distance

def find_peak(magnitudes, register):
    first, last = window_fields(register, 9)
    if not 1 <= first <= last <= 510:
        raise ValueError(f"PEAK_WIN {register:#010x} outside bins 1 to 510")
    k = min(range(first, last + 1), key=lambda b: (-magnitudes[b], b))
    return 256 * k + three_point(magnitudes[k - 1], magnitudes[k], magnitudes[k + 1])


def distance(peak, span, scale):
    return min((1 << 28) - 1, (peak * span * scale) >> 24)


def spectrum_words(magnitudes):
    spec0 = [(magnitudes[1][k] << 16) | magnitudes[0][k] for k in range(FFT_SIZE)]
    spec1 = [(magnitudes[3][k] << 16) | magnitudes[2][k] for k in range(FFT_SIZE)]
    return [spec0, spec1]


# trailer

def split28(value):
    return [(value >> 14) & 0x3FFF, value & 0x3FFF]


def trailer_words(number, short, dist_valid, span_bad, span, distances):
    flags = int(dist_valid) | (int(short) << 1) | (int(span_bad) << 2) | ((number & 0x3FF) << 4)
    words = [TRAILER_HEADER, flags]
    words += split28(span)
    for value in distances:
        words += split28(value)
    return words


# sweep

def run_sweep(frames, registers, number=1, taps=4, spectrum=None):
    acquisition = acquire(frames, registers, taps)
    stream = [word for point in acquisition.points for word in point]
    records = pack_records(acquisition.points)
    result = SweepResult(number=number, short=not acquisition.complete,
                         frames_used=acquisition.frames_used, stream=stream,
                         completion_frames=acquisition.completion_frames,
                         crossings=acquisition.crossings, records=records, grid_error=acquisition.grid_error,
                         spectrum=spectrum)

    if result.short:
        result.distances = [0] * CHANNELS
        result.trailer = trailer_words(number, True, False, False, 0, result.distances)
        return result

    gas_words = [point[0] for point in acquisition.points]
    result.span, result.span_bad, result.line_positions = gas_lines(gas_words, registers)

    magnitudes = [channel_magnitudes(records[c]) for c in range(CHANNELS)]
    if not registers.freeze:
        result.spectrum = spectrum_words(magnitudes)
    result.peaks = [find_peak(m, registers.peak_win) for m in magnitudes]
    result.dist_valid = result.span != 0
    if result.dist_valid:
        result.distances = [distance(p, result.span, registers.scale) for p in result.peaks]
    else:
        result.distances = [0] * CHANNELS
    result.trailer = trailer_words(number, False, result.dist_valid, result.span_bad,
                                   result.span, result.distances)
    return result


def run_sweeps(adc_frames, sweep_starts, registers, taps=4):
    results = []
    spectrum = None
    for index, start in enumerate(sweep_starts):
        end = sweep_starts[index + 1] if index + 1 < len(sweep_starts) else len(adc_frames)
        result = run_sweep(adc_frames[start:end], registers, index + 1, taps, spectrum)
        spectrum = result.spectrum
        results.append(result)
    return results
