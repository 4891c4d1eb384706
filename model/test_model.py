# Reference model self-tests

import random
import unittest

from .block import BAD_HEADER, BEATS, COUNTERS, NOT_SENT, SENT, run_subdataset
from .crc8 import crc8
from .gf256 import EXP, LOG, inverse, mul, poly_eval, power
from .product import DATA_COLUMNS, DATA_ROWS, ROW_BYTES, ROWS, column, encode_subdataset, split_row
from .rs import C1, C2, generator_polynomial


def report(message):
    print(f"\n  {message} ", end="", flush=True)


def random_subdataset(rng):
    data = [[rng.randrange(256) for _ in range(DATA_COLUMNS)] for _ in range(DATA_ROWS)]
    return encode_subdataset(data)


def corrupt(word, indices, rng):
    for j in indices:
        word[j] ^= rng.randrange(1, 256)


def apply(word, errors):
    fixed = list(word)
    for j, value in errors.items():
        fixed[j] ^= value
    return fixed


class FieldTest(unittest.TestCase):
    def test_alpha_is_primitive(self):
        self.assertEqual(sorted(EXP[:255]), list(range(1, 256)))
        for a in range(1, 256):
            self.assertEqual(mul(a, inverse(a)), 1)
            self.assertEqual(EXP[LOG[a]], a)
        report("GF(256): alpha has order 255, every inverse checked")


class GeneratorTest(unittest.TestCase):
    def test_generator_coefficients(self):
        exponents = [LOG[c] for c in reversed(generator_polynomial())]
        self.assertEqual(exponents, [0, 251, 67, 46, 61, 118, 70, 64, 94, 32, 45])
        report("generator: coefficients match the known exponents")

    def test_generator_roots(self):
        generator = generator_polynomial()
        for i in range(10):
            self.assertEqual(poly_eval(generator, power(i)), 0)
        self.assertNotEqual(poly_eval(generator, power(10)), 0)
        report("generator: roots alpha^0 to alpha^9")


class CodeTest(unittest.TestCase):
    def test_codewords_have_zero_syndromes(self):
        rng = random.Random(11)
        generator = list(reversed(generator_polynomial()))
        checked = 0
        for code in (C1, C2):
            for _ in range(50):
                message = [rng.randrange(256) for _ in range(code.message_length)]
                codeword = code.encode(message)
                self.assertEqual(codeword[:code.message_length], message)
                self.assertEqual(code.syndromes(codeword), [0] * 10)
                checked += 1
            for shift in range(code.message_length):
                word = [0] * shift + generator + [0] * (code.message_length - 1 - shift)
                self.assertEqual(code.syndromes(word), [0] * 10)
                checked += 1
        report(f"codes: {checked} codewords with zero syndromes")

    def test_subdataset_round_trip(self):
        rng = random.Random(12)
        data = [[rng.randrange(256) for _ in range(DATA_COLUMNS)] for _ in range(DATA_ROWS)]
        rows = encode_subdataset(data)
        for r in range(DATA_ROWS):
            self.assertEqual(rows[r][:DATA_COLUMNS], data[r])
        for row in rows:
            for codeword in split_row(row):
                self.assertEqual(C1.syndromes(codeword), [0] * 10)
        for k in range(ROW_BYTES):
            self.assertEqual(C2.syndromes(column(rows, k)), [0] * 10)
        outcome = run_subdataset(rows, [SENT] * ROWS)
        self.assertEqual(outcome.rows, rows)
        report("sub-dataset: every row and column is a codeword, decode returns it")


class C1Test(unittest.TestCase):
    def test_corrects_one_to_five_errors(self):
        rng = random.Random(21)
        for count in range(1, 6):
            for trial in range(40):
                codeword = C1.encode([rng.randrange(256) for _ in range(230)])
                indices = rng.sample(range(240), count)
                if trial == 0:
                    indices[0] = 0
                if trial == 1:
                    indices[0] = 239
                received = list(codeword)
                corrupt(received, set(indices), rng)
                result = C1.decode(received)
                self.assertTrue(result.corrected)
                self.assertEqual(result.locator_length, len(set(indices)))
                self.assertEqual(apply(received, result.errors), codeword)
        report("C1: 1 to 5 errors corrected in 200 codewords")

    def test_six_or_more_errors_are_not_restored(self):
        rng = random.Random(22)
        failed = 0
        trials = 0
        for count in range(6, 13):
            for _ in range(30):
                codeword = C1.encode([rng.randrange(256) for _ in range(230)])
                received = list(codeword)
                corrupt(received, rng.sample(range(240), count), rng)
                result = C1.decode(received)
                trials += 1
                if not result.corrected:
                    failed += 1
                    continue
                decoded = apply(received, result.errors)
                self.assertLessEqual(result.locator_length, 5)
                self.assertEqual(C1.syndromes(decoded), [0] * 10)
                self.assertNotEqual(decoded, codeword)
        self.assertGreater(failed, trials * 9 // 10)
        report(f"C1: 6 to 12 errors, {failed} of {trials} flagged, the rest miscorrected to other codewords")

    def test_short_locator_fails(self):
        codeword = C1.encode([0x5A] * 230)
        pattern = C1.pattern_for_syndromes(list(range(0, 200, 20)), [1] + [0] * 9)
        received = [a ^ b for a, b in zip(codeword, pattern)]
        self.assertEqual(C1.syndromes(received), [1] + [0] * 9)
        result = C1.decode(received)
        self.assertEqual(result.locator_length, 1)
        self.assertFalse(result.corrected)
        report("C1: a locator of degree 0 and length 1 is a failure")

    def test_root_beyond_codeword_fails(self):
        codeword = C1.encode([0xA5] * 230)
        outside = [mul(0x37, power(i * 245)) for i in range(10)]
        pattern = C1.pattern_for_syndromes(list(range(3, 240, 24)), outside)
        received = [a ^ b for a, b in zip(codeword, pattern)]
        result = C1.decode(received)
        self.assertEqual(result.locator_length, 1)
        self.assertFalse(result.corrected)
        report("C1: a root at position 245 is a failure")

    def test_failed_row_is_left_as_received(self):
        rng = random.Random(23)
        rows = random_subdataset(rng)
        received = [list(row) for row in rows]
        received[7][0] ^= 0x11
        received[7][2] ^= 0x22
        for j in range(1, 40, 2):
            received[7][j] ^= 0x5C
        outcome = run_subdataset(received, [SENT] * ROWS)
        self.assertEqual(outcome.flagged, [r == 7 for r in range(ROWS)])
        self.assertEqual(outcome.counters["C1_CORRECTED_BYTES"], 0)
        self.assertEqual(outcome.counters["C1_FAILED_ROWS"], 1)
        self.assertEqual(outcome.counters["C2_CORRECTED_BYTES"], ROW_BYTES)
        self.assertEqual(outcome.rows, rows)
        report("C1: a row with one failed codeword keeps both as received")


class C2Test(unittest.TestCase):
    def test_every_mix_within_capability(self):
        rng = random.Random(31)
        mixes = 0
        for erasures in range(11):
            for errors in range((10 - erasures) // 2 + 1):
                for _ in range(10):
                    codeword = C2.encode([rng.randrange(256) for _ in range(54)])
                    positions = rng.sample(range(64), erasures + errors)
                    erased = positions[:erasures]
                    received = list(codeword)
                    for j in erased:
                        received[j] = rng.randrange(256)
                    corrupt(received, positions[erasures:], rng)
                    result = C2.decode(received, erased)
                    self.assertTrue(result.corrected, (erasures, errors))
                    self.assertEqual(result.locator_length, erasures + errors)
                    self.assertEqual(apply(received, result.errors), codeword)
                    changed = sum(a != b for a, b in zip(received, codeword))
                    self.assertEqual(len(result.errors), changed)
                mixes += 1
        report(f"C2: all {mixes} mixes with 2e + f <= 10 corrected")

    def test_beyond_capability_is_not_restored(self):
        rng = random.Random(32)
        failed = 0
        trials = 0
        for erasures in range(10):
            errors = (12 - erasures) // 2
            for _ in range(10):
                codeword = C2.encode([rng.randrange(256) for _ in range(54)])
                positions = rng.sample(range(64), erasures + errors)
                erased = positions[:erasures]
                received = list(codeword)
                corrupt(received, positions, rng)
                result = C2.decode(received, erased)
                trials += 1
                if not result.corrected:
                    failed += 1
                    continue
                decoded = apply(received, result.errors)
                self.assertLessEqual(2 * result.locator_length - erasures, 10)
                self.assertEqual(C2.syndromes(decoded), [0] * 10)
                self.assertNotEqual(decoded, codeword)
        self.assertGreater(failed, trials * 8 // 10)
        report(f"C2: beyond 2e + f <= 10, {failed} of {trials} failed, the rest miscorrected")

    def test_ten_erasures(self):
        rng = random.Random(33)
        codeword = C2.encode([rng.randrange(256) for _ in range(54)])
        erased = rng.sample(range(64), 10)
        received = list(codeword)
        corrupt(received, erased, rng)
        result = C2.decode(received, erased)
        self.assertTrue(result.corrected)
        self.assertEqual(apply(received, result.errors), codeword)

        # Check that an extra error is miscorrected, since f = 10 leaves no check symbol
        other = next(j for j in range(64) if j not in erased)
        received[other] ^= 0x01
        result = C2.decode(received, erased)
        self.assertTrue(result.corrected)
        self.assertNotEqual(apply(received, result.errors), codeword)
        report("C2: f = 10 corrects erasures only")

    def test_eleven_erasures_fail(self):
        rng = random.Random(34)
        codeword = C2.encode([rng.randrange(256) for _ in range(54)])
        self.assertFalse(C2.decode(codeword, range(11)).corrected)
        self.assertTrue(C2.decode(codeword, range(10)).corrected)
        report("C2: f = 11 fails even on a clean column")


class CrcTest(unittest.TestCase):
    def test_known_values(self):
        self.assertEqual(crc8([0x00, 0x00, 0x01]), 0x07)
        self.assertEqual(crc8([0x00, 0x01, 0x00]), 0x15)
        self.assertEqual(crc8([0x01, 0x00, 0x00]), 0x6B)
        self.assertEqual(crc8(b"123456789"), 0xF4)
        report("CRC-8: known values")


class BlockTest(unittest.TestCase):
    def test_clean_subdataset(self):
        rows = random_subdataset(random.Random(41))
        outcome = run_subdataset(rows, [SENT] * ROWS)
        expected = dict.fromkeys(COUNTERS, 0)
        expected["SUBDATASETS_OUT"] = 1
        self.assertEqual(outcome.counters, expected)
        beats = outcome.beats()
        self.assertEqual(len(beats), BEATS)
        self.assertTrue(all(user == 0 and mask == 0xFF for _, user, mask in beats))
        report("block: clean sub-dataset passes unchanged")

    def test_beat_layout(self):
        rows = random_subdataset(random.Random(42))
        outcome = run_subdataset(rows, [SENT] * ROWS)
        for b in (0, 1, 59, 60, 1234, BEATS - 1):
            data, _, _ = outcome.beat(b)
            row, word = divmod(b, 60)
            for i in range(8):
                self.assertEqual((data >> (8 * i)) & 0xFF, rows[row][8 * word + i])
        report("block: beat b carries row b div 60, bytes 8w to 8w + 7")

    def test_rows_that_do_not_land_are_restored(self):
        rows = random_subdataset(random.Random(43))
        status = [SENT] * ROWS
        status[3] = NOT_SENT
        status[40] = BAD_HEADER
        outcome = run_subdataset(rows, status)
        self.assertEqual(outcome.rows, rows)
        self.assertEqual(outcome.counters["HEADER_ERRORS"], 1)
        self.assertEqual(outcome.counters["MISSING_ROWS"], 2)
        self.assertEqual(outcome.counters["C2_CORRECTED_BYTES"], 2 * ROW_BYTES)
        report("block: a row not sent and a row with a bad header are restored")

    def test_every_erased_byte_is_written(self):
        rng = random.Random(45)
        data = [[rng.randrange(256) for _ in range(DATA_COLUMNS)] for _ in range(DATA_ROWS)]
        data[3] = [0] * DATA_COLUMNS
        rows = encode_subdataset(data)
        self.assertEqual(rows[3], [0] * ROW_BYTES)

        # Flag row 7 with 12 errors in codeword 0, so 468 of its received bytes are already right
        received = [list(row) for row in rows]
        corrupt(received[7], range(0, 24, 2), rng)
        status = [SENT] * ROWS
        status[3] = NOT_SENT
        outcome = run_subdataset(received, status)
        self.assertEqual(outcome.flagged, [r == 7 for r in range(ROWS)])
        self.assertEqual(outcome.rows, rows)
        self.assertEqual(outcome.counters["C2_CORRECTED_BYTES"], 2 * ROW_BYTES)
        report("block: C2 writes and counts every byte of an erased row, zero or right")

    def test_too_many_erasures(self):
        rng = random.Random(44)
        rows = random_subdataset(rng)
        received = [list(row) for row in rows]
        for r in range(1, 11):
            corrupt(received[r], range(0, 480, 7), rng)
        status = [SENT] * ROWS
        status[20] = NOT_SENT
        outcome = run_subdataset(received, status)
        self.assertEqual(outcome.counters["C1_FAILED_ROWS"], 10)
        self.assertEqual(outcome.counters["C2_FAILED_COLUMNS"], ROW_BYTES)
        self.assertEqual(outcome.counters["C2_CORRECTED_BYTES"], 0)
        for b in range(BEATS):
            _, user, mask = outcome.beat(b)
            self.assertEqual(user, 0xFF)
            self.assertEqual(mask, 0x00 if b // 60 == 20 else 0xFF)
        self.assertEqual(outcome.rows[5], received[5])
        report("block: 11 erasures fail every column, the missing row is undefined")


if __name__ == "__main__":
    unittest.main(verbosity=2)
