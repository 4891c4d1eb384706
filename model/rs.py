# Reed-Solomon codes over GF(256)

from dataclasses import dataclass, field

from .gf256 import div, mul, poly_derivative, poly_eval, poly_mul, power, solve

PARITY = 10


def generator_polynomial(parity=PARITY):
    generator = [1]
    for i in range(parity):
        generator = poly_mul(generator, [power(i), 1])
    return generator


def berlekamp_massey(sequence):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for k, value in enumerate(sequence):
        discrepancy = value
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= mul(locator[i], sequence[k - i])
        if discrepancy == 0:
            shift += 1
            continue

        # Subtract the scaled, shifted previous locator
        scale = div(discrepancy, previous_discrepancy)
        update = [0] * shift + [mul(scale, c) for c in previous]
        updated = [a ^ b for a, b in zip(locator + [0] * len(update), update + [0] * len(locator))]
        while len(updated) > 1 and updated[-1] == 0:
            updated.pop()

        if 2 * length <= k:
            previous = locator
            previous_discrepancy = discrepancy
            length = k + 1 - length
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


@dataclass
class DecodeResult:
    corrected: bool
    locator_length: int = 0
    errors: dict = field(default_factory=dict)


class ReedSolomon:
    def __init__(self, length, parity=PARITY):
        self.length = length
        self.parity = parity
        self.message_length = length - parity
        self.generator = generator_polynomial(parity)

    # Words are lists in transmit order: index j holds the coefficient of x^(length-1-j)

    def position(self, index):
        return self.length - 1 - index

    def encode(self, message):
        if len(message) != self.message_length:
            raise ValueError(f"message of {len(message)} symbols, expected {self.message_length}")
        taps = self.generator[::-1][1:]
        remainder = [0] * self.parity
        for symbol in message:
            feedback = symbol ^ remainder[0]
            remainder = remainder[1:] + [0]
            if feedback:
                remainder = [r ^ mul(feedback, t) for r, t in zip(remainder, taps)]
        return list(message) + remainder

    def syndromes(self, word):
        result = []
        for i in range(self.parity):
            root = power(i)
            value = 0
            for symbol in word:
                value = mul(value, root) ^ symbol
            result.append(value)
        return result

    def pattern_for_syndromes(self, indices, syndromes):
        matrix = [[power(i * self.position(j)) for j in indices] for i in range(self.parity)]
        values = solve(matrix, syndromes)
        pattern = [0] * self.length
        for j, value in zip(indices, values):
            pattern[j] = value
        return pattern

    def decode(self, word, erasures=()):
        erasures = sorted(set(erasures))
        count = len(erasures)
        if count > self.parity:
            return DecodeResult(False)

        # Fold the erasures into the syndromes
        syndromes = self.syndromes(word)
        erasure_locator = [1]
        for index in erasures:
            erasure_locator = poly_mul(erasure_locator, [1, power(self.position(index))])
        folded = poly_mul(syndromes, erasure_locator)[:self.parity]

        # Take L from the register of the shortest LFSR, plus the erasures, and not from the locator
        # degree. A locator of lower degree than L cannot have L roots, so the root count fails it.
        error_locator, error_count = berlekamp_massey(folded[count:])
        locator_length = error_count + count
        if 2 * error_count + count > self.parity:
            return DecodeResult(False, locator_length)

        # Search the roots among the code positions only
        errata_locator = poly_mul(error_locator, erasure_locator)
        roots = [p for p in range(self.length) if poly_eval(errata_locator, power(-p)) == 0]
        if len(roots) != locator_length:
            return DecodeResult(False, locator_length)

        # Compute the errata values (Forney, first root alpha^0)
        evaluator = poly_mul(syndromes, errata_locator)[:self.parity]
        derivative = poly_derivative(errata_locator)
        errors = {}
        for p in roots:
            inverse_root = power(-p)
            value = mul(power(p), div(poly_eval(evaluator, inverse_root), poly_eval(derivative, inverse_root)))
            if value:
                errors[self.length - 1 - p] = value
        return DecodeResult(True, locator_length, errors)


C1 = ReedSolomon(240)
C2 = ReedSolomon(64)
