#!/usr/bin/env python3
"""Bit-exact reference for the determinant reciprocal: RN(256 / det) as FP32."""

import argparse
import random
import sys
from fractions import Fraction

DET_BITS = 35
POS_INF = 0x7F800000
SIGNIFICAND_BITS = 24
EXPONENT_BIAS = 127


def recip(det, bad=False):
    """Return the FP32 encoding of 256 / det, rounded once to nearest even."""
    if det == 0:
        return POS_INF

    sign = 1 if det < 0 else 0
    magnitude = abs(det)

    # a rounded 24-bit determinant, planted to show that the self-test catches it
    if bad and magnitude.bit_length() > SIGNIFICAND_BITS:
        drop = magnitude.bit_length() - SIGNIFICAND_BITS
        magnitude = ((magnitude + (1 << (drop - 1))) >> drop) << drop

    # 2^exponent <= 256 / magnitude < 2^(exponent + 1)
    exponent = 8 - magnitude.bit_length()
    if magnitude & (magnitude - 1) == 0:
        exponent += 1

    # exact quotient with 24 significant bits, then one rounding
    shift = SIGNIFICAND_BITS - 1 - exponent
    quotient, remainder = divmod(256 << shift, magnitude)
    if 2 * remainder > magnitude or (2 * remainder == magnitude and quotient & 1):
        quotient += 1

    # a carry out of the significand lands in the exponent field
    biased = exponent + EXPONENT_BIAS
    encoding = (biased << (SIGNIFICAND_BITS - 1)) + quotient - (1 << (SIGNIFICAND_BITS - 1))
    return (sign << 31) | encoding


def fp32_value(encoding):
    """Exact rational value of a normal FP32 encoding."""
    sign = -1 if encoding >> 31 else 1
    biased = (encoding >> 23) & 0xFF
    fraction = encoding & 0x7FFFFF
    assert 0 < biased < 255, hex(encoding)
    return sign * Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (biased - EXPONENT_BIAS)


def round_fp32(value):
    """Round a nonzero rational to the nearest normal FP32, ties to even, by search on the encoding."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    low = 0x00800000
    high = 0x7F7FFFFF
    while low < high:
        middle = (low + high + 1) // 2
        if fp32_value(middle) <= magnitude:
            low = middle
        else:
            high = middle - 1
    below = low
    above = below + 1
    gap_below = magnitude - fp32_value(below)
    gap_above = fp32_value(above) - magnitude
    if gap_below < gap_above or (gap_below == gap_above and below & 1 == 0):
        chosen = below
    else:
        chosen = above
    return (sign << 31) | chosen


def directed_dets():
    limit = 1 << (DET_BITS - 1)
    dets = [1, -1, 2, -2, 3, -3, 5, 7, 255, 256, 257, -256,
            (1 << 24) + 1, -((1 << 24) + 1), (1 << 25) + 3, -((1 << 25) + 3),
            (1 << 24) - 1, (1 << 23) + 1, (1 << 33) + 1, -((1 << 33) + 1),
            limit - 1, -(limit - 1), -limit, limit - 2, -(limit - 2)]
    for power in range(DET_BITS - 1):
        dets += [1 << power, -(1 << power), (1 << power) + 1, (1 << power) - 1]
    dets.append(-(1 << (DET_BITS - 1)))
    return [det for det in dets if det != 0 and -limit <= det < limit]


def random_dets(count, seed):
    generator = random.Random(seed)
    limit = 1 << (DET_BITS - 1)
    dets = []
    for _ in range(count):
        width = generator.randint(1, DET_BITS - 1)
        det = generator.getrandbits(width) | (1 << (width - 1))
        if generator.getrandbits(1):
            det = -det
        dets.append(det if det < limit else limit - 1)
    return dets


KNOWN_ANSWERS = {
    0: POS_INF,
    1: 0x43800000,
    -1: 0xC3800000,
    (1 << 24) + 1: 0x377FFFFF,
    -(1 << 34): 0xB2800000,
}


def self_test(bad, count, seed):
    cases = [(det, round_fp32(Fraction(256, det))) for det in directed_dets() + random_dets(count, seed)]
    cases += KNOWN_ANSWERS.items()
    failures = 0
    for det, expected in cases:
        got = recip(det, bad)
        if got != expected:
            failures += 1
            if failures <= 5:
                print(f"det {det}: got {got:08x}, expected {expected:08x}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", action="store_true", help="invert a determinant rounded to 24 bits")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    sys.exit(0 if self_test(arguments.bad, arguments.count, arguments.seed) else 1)


if __name__ == "__main__":
    main()
