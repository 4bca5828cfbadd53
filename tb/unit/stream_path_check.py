#!/usr/bin/env python3
"""Compare a stream_path bench log with the expected words of a test case."""
import argparse
import sys
from pathlib import Path

LATENCY = 32
EVENT_BITS = {"sweep_done": 0, "fifo_overflow": 2, "short_sweep": 3, "sweep_refused": 4, "bist_refused": 5, "grid_error": 6}


def read_hex(path):
    if not path.exists():
        return []
    return [int(line, 16) for line in path.read_text().split() if line]


def read_case(directory):
    case = {"sweeps": []}
    for line in (directory / "case.txt").read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "sweep":
            values = dict(zip(fields[2::2], fields[3::2]))
            case["sweeps"].append({key: int(value) for key, value in values.items()})
        elif fields[0] in ("taps", "frames", "processed"):
            case[fields[0]] = int(fields[1])
        elif fields[0] == "events":
            case["events"] = int(fields[1], 16)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=Path)
    parser.add_argument("log", type=Path)
    parser.add_argument("--no-records", action="store_true")
    parser.add_argument("--events", type=lambda text: int(text, 16))
    parser.add_argument("--prefix", action="store_true", help="the sweep ends early: the words are a prefix of the case's")
    parser.add_argument("--trailers", help="short:number of each trailer, in place of trailer.hex")
    parser.add_argument("--bist", type=int, help="runs of the memory test expected")
    parser.add_argument("--overflow", action="store_true", help="the ADC runs fast enough to overflow the FIFO")
    args = parser.parse_args()

    case = read_case(args.case)
    expected = [value & 0x3FFF for value in read_hex(args.case / "stream.hex")]
    complete = read_hex(args.case / "complete.hex")
    records = read_hex(args.case / "rec.hex")
    trailers = read_hex(args.case / "trailer.hex")

    pops = {}
    words = []
    writes = []
    gas_points = []
    trailer_requests = []
    events = []
    failures = []
    for line in args.log.read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        if kind == "P":
            cycle, frame, slot, on_slot = map(int, fields[1:])
            pops[(frame, slot)] = (cycle, on_slot)
        elif kind == "W":
            words.append((int(fields[1]), int(fields[2])))
        elif kind == "R":
            writes.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif kind == "G":
            gas_points.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif kind == "T":
            trailer_requests.append(tuple(map(int, fields[1:])))
        elif kind == "E":
            events.append((int(fields[1]), fields[2]))
        elif kind == "O" and not args.overflow:
            failures.append(f"FIFO write dropped at cycle {fields[1]}")
        elif kind == "X" and int(fields[2]) != 0:
            failures.append(f"bench reported {fields[2]} errors")

    if args.overflow:
        expected = []
        complete = []
        words = []
        trailers = []

    # words and latency
    if args.prefix and not 0 < len(words) < len(expected):
        failures.append(f"{len(words)} stream words, expected a part of {len(expected)}")
    if not args.prefix and len(words) != len(expected):
        failures.append(f"{len(words)} stream words, expected {len(expected)}")
    latencies = set()
    for number, ((cycle, value), reference) in enumerate(zip(words, expected)):
        if value != reference:
            failures.append(f"word {number} (point {number // 5}, word {number % 5}) is {value:04x}, expected {reference:04x}")
        point, word = divmod(number, 5)
        if point < len(complete):
            pop = pops.get((complete[point], 3 + word))
            if pop is None:
                failures.append(f"no pop of frame {complete[point]} slot {3 + word}")
                continue
            latencies.add(cycle - pop[0])
            if not pop[1]:
                failures.append(f"completing pop of word {number} off the east slot")
        if len(failures) > 20:
            break

    if latencies and latencies != {LATENCY}:
        failures.append(f"latencies {sorted(latencies)}, expected {LATENCY}")

    # record buffers after each processed sweep
    if not args.no_records:
        image = [[None] * 512 for _ in range(4)]
        processed = 0
        full_ends = [cycle for cycle, name in events if name == "full_end"]
        pending = sorted(writes)
        for end in full_ends:
            while pending and pending[0][0] <= end:
                _, channel, address, data = pending.pop(0)
                image[channel][address] = data
            chunk = records[2048 * processed:2048 * (processed + 1)]
            flat = [value for channel in image for value in channel]
            if flat != chunk:
                bad = sum(1 for a, b in zip(flat, chunk) if a != b)
                failures.append(f"record buffers after sweep end {processed} differ in {bad} words")
            processed += 1
        if processed != case.get("processed", processed):
            failures.append(f"{processed} full sweep ends, expected {case['processed']}")

        # gas points follow the gas words of the processed sweeps
        reference_gas = []
        first = 0
        for sweep in case["sweeps"]:
            count = sweep["points"]
            if not sweep["short"]:
                reference_gas += [(k, expected[5 * (first + k)]) for k in range(count)]
            first += count
        seen_gas = [(index, value & 0x3FFF) for _, index, value in gas_points]
        full_gas = [point for point in seen_gas if point in set(reference_gas)]
        if [g for g in seen_gas if g[0] < 1024][-len(reference_gas):] != reference_gas and reference_gas:
            failures.append("gas points differ from the gas words of the processed sweeps")

    # trailers: number and short flag of each
    if args.trailers is not None:
        trailers = []
        for item in args.trailers.split(","):
            short, sweep = map(int, item.split(":"))
            trailers += [0x2000, (short << 1) | (sweep << 4)] + [0] * 10
    for number, (cycle, short, sweep) in enumerate(trailer_requests):
        if 12 * number + 1 < len(trailers):
            flags = trailers[12 * number + 1]
            if short != (flags >> 1) & 1 or (sweep & 0x3FF) != (flags >> 4) & 0x3FF:
                failures.append(f"trailer {number}: short {short} sweep {sweep}, expected flags {flags:04x}")
    if trailers and len(trailer_requests) != len(trailers) // 12:
        failures.append(f"{len(trailer_requests)} trailers, expected {len(trailers) // 12}")

    seen = 0
    for _, name in events:
        if name in EVENT_BITS:
            seen |= 1 << EVENT_BITS[name]
    wanted = args.events if args.events is not None else case.get("events")
    if wanted is not None and seen != wanted:
        failures.append(f"events {seen:02x}, expected {wanted:02x}")

    if args.bist is not None:
        runs = sum(1 for _, name in events if name == "bist_go")
        if runs != args.bist:
            failures.append(f"{runs} memory test runs, expected {args.bist}")

    for failure in failures[:20]:
        print("FAIL", failure)
    print(f"{args.case.name}: {len(words)} words, latency {sorted(latencies)}, {len(writes)} record writes, events {seen:02x}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
