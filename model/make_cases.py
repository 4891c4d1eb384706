#!/usr/bin/env python3
# Decode test case generator

import argparse
import filecmp
import random
import sys
import tempfile
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.block import BAD_HEADER, COUNTERS, NOT_SENT, SENT, run_subdataset
from model.gf256 import mul, power
from model.product import DATA_COLUMNS, DATA_ROWS, ROW_BYTES, ROWS, encode_subdataset
from model.rs import C1, generator_polynomial

SEED = 0x05B1
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = list(reversed(generator_polynomial()))


class Case:
    def __init__(self, name):
        self.name = name
        self.rng = random.Random(SEED ^ zlib.crc32(name.encode()))
        self.encoded = None
        self.received = None
        self.status = [SENT] * ROWS
        self.hidden = set()

    def encode(self, unlanded=()):
        rng = self.rng
        data = [[rng.randrange(256) for _ in range(DATA_COLUMNS)] for _ in range(DATA_ROWS)]

        # Put a zero byte in every row that will not land, which C2 must still write and count
        for r in unlanded:
            data[r][rng.randrange(DATA_COLUMNS)] = 0
        self.encoded = encode_subdataset(data)
        self.received = [list(row) for row in self.encoded]

    def corrupt(self, row, codeword, count):
        for j in self.rng.sample(range(240), count):
            self.received[row][2 * j + codeword] ^= self.rng.randrange(1, 256)
        return count

    def add_codeword(self, row, codeword, start, scale, symbols=range(11)):
        # Add scale * x^(229-start) * g(x), which every C1 check accepts
        self.hidden.add(row)
        for t in symbols:
            self.received[row][2 * (start + t) + codeword] ^= mul(scale, GENERATOR[t])

    def add_pattern(self, row, codeword, pattern):
        for j, value in enumerate(pattern):
            self.received[row][2 * j + codeword] ^= value

    def heavy(self, row):
        self.corrupt(row, 0, self.rng.randint(6, 12))
        self.corrupt(row, 1, self.rng.randint(6, 12))


def expect(outcome, **values):
    for name, value in values.items():
        if outcome.counters[name] != value:
            raise AssertionError(f"{name} is {outcome.counters[name]}, expected {value}")


def expect_rows(outcome, case, columns_failed=(), unlanded=()):
    failed = set(columns_failed)
    if {k for k in range(ROW_BYTES) if outcome.failed_columns[k]} != failed:
        raise AssertionError("failed columns differ from the design of the case")
    flagged = [r for r in range(ROWS) if outcome.flagged[r]]
    for r in range(ROWS):
        for k in range(ROW_BYTES):
            if k not in failed:
                expected = case.encoded[r][k]
            elif r in unlanded:
                continue
            elif r in flagged or r in case.hidden:
                expected = case.received[r][k]
            else:
                expected = case.encoded[r][k]
            if outcome.rows[r][k] != expected:
                raise AssertionError(f"row {r} byte {k} is {outcome.rows[r][k]:02x}, expected {expected:02x}")


def build_clean(case):
    case.encode()
    outcome = run_subdataset(case.received, case.status)
    expect(outcome, C1_CORRECTED_BYTES=0, C1_FAILED_ROWS=0, C2_CORRECTED_BYTES=0, C2_FAILED_COLUMNS=0)
    expect_rows(outcome, case)
    return outcome


def build_c1_errors(case):
    case.encode()
    total = 0
    for r in range(ROWS):
        for c in (0, 1):
            total += case.corrupt(r, c, case.rng.randint(1, 5))
    outcome = run_subdataset(case.received, case.status)
    expect(outcome, C1_CORRECTED_BYTES=total, C1_FAILED_ROWS=0, C2_CORRECTED_BYTES=0, C2_FAILED_COLUMNS=0)
    expect_rows(outcome, case)
    return outcome


def build_c2_erasures(case):
    case.encode()
    rows = case.rng.sample(range(ROWS), 10)
    for r in rows:
        case.heavy(r)
    outcome = run_subdataset(case.received, case.status)
    expect(outcome, C1_FAILED_ROWS=10, C2_CORRECTED_BYTES=10 * ROW_BYTES, C2_FAILED_COLUMNS=0)
    expect_rows(outcome, case)
    return outcome


def build_worst_load(case):
    case.encode()
    rows = case.rng.sample(range(ROWS), 10)
    for r in range(ROWS):
        if r in rows:
            for k in range(ROW_BYTES):
                case.received[r][k] ^= case.rng.randrange(1, 256)
        else:
            case.corrupt(r, 0, 5)
            case.corrupt(r, 1, 5)
    outcome = run_subdataset(case.received, case.status)
    expect(outcome, C1_CORRECTED_BYTES=54 * 2 * 5, C1_FAILED_ROWS=10, C2_CORRECTED_BYTES=10 * ROW_BYTES,
           C2_FAILED_COLUMNS=0)
    expect_rows(outcome, case)
    return outcome


def build_mixed_c2(case):
    case.encode()
    rng = case.rng
    rows = rng.sample(range(ROWS), 12)
    flagged, passed, corrected = rows[:6], rows[6:9], rows[9:]

    # Flag four rows on both codewords and two on codeword 1 only
    for r in flagged[:4]:
        case.heavy(r)
    for r in flagged[4:]:
        case.corrupt(r, 0, rng.randint(1, 5))
        case.corrupt(r, 1, rng.randint(6, 12))

    # Hide two errors in 11 even columns and one in 11 odd columns
    even_start = rng.randrange(230)
    odd_start = rng.randrange(230)
    case.add_codeword(passed[0], 0, even_start, rng.randrange(1, 256))
    case.add_codeword(passed[1], 0, even_start, rng.randrange(1, 256))
    case.add_codeword(passed[2], 1, odd_start, rng.randrange(1, 256))

    # Give C1 some work in three other rows
    c1_total = 0
    for r in corrected:
        c1_total += case.corrupt(r, rng.randrange(2), rng.randint(1, 5))

    outcome = run_subdataset(case.received, case.status)
    expect(outcome, C1_CORRECTED_BYTES=c1_total, C1_FAILED_ROWS=6,
           C2_CORRECTED_BYTES=6 * ROW_BYTES + 3 * 11, C2_FAILED_COLUMNS=0)
    expect_rows(outcome, case)
    return outcome


def build_missing_rows(case):
    rows = (5, 21, 37, 53)
    case.encode(unlanded=rows)
    for r in rows:
        case.status[r] = NOT_SENT
    outcome = run_subdataset(case.received, case.status)
    expect(outcome, MISSING_ROWS=4, C1_FAILED_ROWS=0, C2_CORRECTED_BYTES=4 * ROW_BYTES, C2_FAILED_COLUMNS=0)
    expect_rows(outcome, case)
    return outcome


def build_bad_headers(case):
    rows = (9, 30, 47)
    case.encode(unlanded=rows)
    for r in rows:
        case.status[r] = BAD_HEADER
    outcome = run_subdataset(case.received, case.status)
    expect(outcome, HEADER_ERRORS=3, MISSING_ROWS=3, C2_CORRECTED_BYTES=3 * ROW_BYTES, C2_FAILED_COLUMNS=0)
    expect_rows(outcome, case)
    return outcome


def build_too_many(case):
    case.encode()
    rows = case.rng.sample(range(ROWS), 16)
    flagged, corrected = rows[:11], rows[11:]
    for r in flagged:
        case.heavy(r)
    c1_total = sum(case.corrupt(r, 1, case.rng.randint(1, 5)) for r in corrected)
    outcome = run_subdataset(case.received, case.status)
    expect(outcome, C1_CORRECTED_BYTES=c1_total, C1_FAILED_ROWS=11, C2_CORRECTED_BYTES=0, C2_FAILED_COLUMNS=480)
    expect_rows(outcome, case, columns_failed=range(ROW_BYTES))
    return outcome


def build_uncorrectable_columns(case):
    rng = case.rng
    rows = rng.sample(range(DATA_ROWS), 11)
    flagged, missing, four, three = rows[:3], rows[3], rows[4:8], rows[8:]
    case.encode(unlanded=[missing])
    case.status[missing] = NOT_SENT
    for r in flagged:
        case.heavy(r)

    # Put four errors in 11 even columns and three in 11 odd columns, against f = 4
    even_start = rng.randrange(230)
    odd_start = rng.randrange(230)
    for r in four:
        case.add_codeword(r, 0, even_start, rng.randrange(1, 256))
    for r in three:
        case.add_codeword(r, 1, odd_start, rng.randrange(1, 256))

    outcome = run_subdataset(case.received, case.status)
    failed = [2 * (even_start + t) for t in range(11)]
    expect(outcome, MISSING_ROWS=1, C1_CORRECTED_BYTES=0, C1_FAILED_ROWS=3,
           C2_CORRECTED_BYTES=4 * (ROW_BYTES - 11) + 3 * 11, C2_FAILED_COLUMNS=11)
    expect_rows(outcome, case, columns_failed=failed, unlanded=[missing])
    return outcome


def build_c1_locator_rules(case):
    rng = case.rng
    rows = rng.sample(range(ROWS), 3)
    case.encode()

    # Flag a locator of degree 0, below its L of 1
    short = C1.pattern_for_syndromes(sorted(rng.sample(range(240), 10)), [1] + [0] * 9)
    case.add_pattern(rows[0], 0, short)

    # Flag a single root at position 245, outside the codeword
    value = rng.randrange(1, 256)
    outside = C1.pattern_for_syndromes(sorted(rng.sample(range(240), 10)), [mul(value, power(245 * i)) for i in range(10)])
    case.add_pattern(rows[1], 1, outside)

    # Miscorrect a row: six symbols of an added codeword leave it 5 symbols from that codeword
    case.add_codeword(rows[2], 0, rng.randrange(230), rng.randrange(1, 256), symbols=range(6))

    outcome = run_subdataset(case.received, case.status)
    expect(outcome, C1_CORRECTED_BYTES=5, C1_FAILED_ROWS=2, C2_CORRECTED_BYTES=2 * ROW_BYTES + 11,
           C2_FAILED_COLUMNS=0)
    expect_rows(outcome, case)
    return outcome


BUILDERS = {
    "clean": build_clean,
    "c1_errors": build_c1_errors,
    "c2_erasures": build_c2_erasures,
    "worst_load": build_worst_load,
    "mixed_c2": build_mixed_c2,
    "missing_rows": build_missing_rows,
    "bad_headers": build_bad_headers,
    "too_many": build_too_many,
    "uncorrectable_columns": build_uncorrectable_columns,
    "c1_locator_rules": build_c1_locator_rules,
}


def write_case(folder, case, outcome):
    with open(folder / f"{case.name}.rx.hex", "w", newline="\n") as handle:
        handle.writelines(f"{byte:02x}\n" for row in case.received for byte in row)
    with open(folder / f"{case.name}.rows.hex", "w", newline="\n") as handle:
        handle.writelines(f"{status:x}\n" for status in case.status)
    with open(folder / f"{case.name}.out.hex", "w", newline="\n") as handle:
        handle.writelines(f"{mask:02x}{user:02x}{data:016x}\n" for data, user, mask in outcome.beats())
    with open(folder / f"{case.name}.cnt.hex", "w", newline="\n") as handle:
        handle.writelines(f"{outcome.counters[name]:04x}\n" for name in COUNTERS)


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, build in BUILDERS.items():
        case = Case(name)
        try:
            outcome = build(case)
        except AssertionError as error:
            sys.exit(f"{name}: {error}")
        write_case(folder, case, outcome)
        summary = " ".join(f"{counter}={outcome.counters[counter]}" for counter in COUNTERS if outcome.counters[counter])
        print(f"{name}: {summary}", flush=True)


def check():
    with tempfile.TemporaryDirectory() as temporary:
        fresh = Path(temporary)
        generate(fresh)
        expected = sorted(path.name for path in fresh.glob("*.hex"))
        present = sorted(path.name for path in CASES_DIR.glob("*.hex"))
        differences = sorted(set(expected) ^ set(present))
        for name in expected:
            if name in present and not filecmp.cmp(fresh / name, CASES_DIR / name, shallow=False):
                differences.append(name)
    for name in differences:
        print(f"differs: {name}")
    print(f"{len(expected)} files regenerated, {len(differences)} differ")
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description="Write the decode test cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()
    if arguments.check:
        return check()
    generate(CASES_DIR)
    print(f"wrote {len(BUILDERS)} cases to {CASES_DIR}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
