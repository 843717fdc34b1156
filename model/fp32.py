"""FP32 reference for the triangle setup datapath, bit-exact with the RTL.

Every function works on 32-bit encodings. Subnormal inputs are flushed to a
signed zero on entry, results are rounded once to nearest-even as if the
exponent range were unbounded, and a rounded magnitude below 2^-126 becomes a
zero with the sign of the exact result. Every NaN result is 0x7FC00000.
"""

import random
import sys
from fractions import Fraction

QNAN = 0x7FC00000
SIGN = 0x80000000
ONE = 0x3F800000

# planted rounding error for the self-test's own check
_tie_away = False


def _unpack(x):
    sign = x >> 31
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    return sign, exponent, fraction


def _is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def _is_inf(x):
    return (x & 0x7FFFFFFF) == 0x7F800000


def _is_zero(x):
    # subnormals count as zero
    return (x & 0x7F800000) == 0


def _finite_value(x):
    """Significand and power of two of a finite input, after the flush."""
    sign, exponent, fraction = _unpack(x)
    if exponent == 0:
        return sign, 0, 0
    return sign, fraction | 0x800000, exponent - 150


def _round_pack(sign, integer, power):
    """Round sign * integer * 2^power to FP32, flushing tiny results."""
    length = integer.bit_length()
    if length > 24:
        shift = length - 24
        kept = integer >> shift
        rest = integer & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1 or _tie_away)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        power += shift
    else:
        kept = integer << (24 - length)
        power -= 24 - length

    # kept is now in [2^23, 2^24), value kept * 2^power
    exponent = power + 23 + 127
    if exponent <= 0:
        return sign << 31
    if exponent >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def _exact_sum(sign_p, int_p, pow_p, sign_c, int_c, pow_c):
    """Add two signed binary numbers exactly, return (sign, integer, power)."""
    power = min(pow_p, pow_c)
    value = ((-1) ** sign_p) * (int_p << (pow_p - power))
    value += ((-1) ** sign_c) * (int_c << (pow_c - power))
    return (1 if value < 0 else 0), abs(value), power


def fma(a, b, c):
    """round(a * b + c) with a single rounding."""
    if _is_nan(a) or _is_nan(b) or _is_nan(c):
        return QNAN

    sign_p = (a >> 31) ^ (b >> 31)
    sign_c = c >> 31
    inf_p = _is_inf(a) or _is_inf(b)
    if inf_p and (_is_zero(a) or _is_zero(b)):
        return QNAN
    if inf_p and _is_inf(c) and sign_p != sign_c:
        return QNAN
    if inf_p:
        return (sign_p << 31) | 0x7F800000
    if _is_inf(c):
        return (sign_c << 31) | 0x7F800000

    _, int_a, pow_a = _finite_value(a)
    _, int_b, pow_b = _finite_value(b)
    _, int_c, pow_c = _finite_value(c)
    sign, integer, power = _exact_sum(sign_p, int_a * int_b, pow_a + pow_b,
                                      sign_c, int_c, pow_c)
    if integer == 0:
        both_negative_zeros = int_a * int_b == 0 and int_c == 0 and sign_p and sign_c
        return SIGN if both_negative_zeros else 0
    return _round_pack(sign, integer, power)


def sub(a, b):
    """round(a - b); equal to fma(ONE, a, b ^ SIGN) in value and encoding."""
    if _is_nan(a) or _is_nan(b):
        return QNAN

    sign_a = a >> 31
    sign_b = (b >> 31) ^ 1
    if _is_inf(a) and _is_inf(b) and sign_a != sign_b:
        return QNAN
    if _is_inf(a):
        return (sign_a << 31) | 0x7F800000
    if _is_inf(b):
        return (sign_b << 31) | 0x7F800000

    _, int_a, pow_a = _finite_value(a)
    _, int_b, pow_b = _finite_value(b)
    sign, integer, power = _exact_sum(sign_a, int_a, pow_a, sign_b, int_b, pow_b)
    if integer == 0:
        return SIGN if int_a == 0 and int_b == 0 and sign_a and sign_b else 0
    return _round_pack(sign, integer, power)


def from_fixed(value):
    """Signed 12.4 fixed point (up to 24 bits) to the exact FP32 value / 16."""
    if not -(1 << 24) < value < (1 << 24):
        raise ValueError("fixed-point value wider than 24 bits")
    if value == 0:
        return 0
    return _round_pack(1 if value < 0 else 0, abs(value), -4)


# Self-test against exact rational arithmetic

def _to_fraction(x):
    sign, exponent, fraction = _unpack(x)
    if exponent == 0:
        return Fraction(0)
    value = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def _to_float(x):
    if _is_inf(x):
        return float("-inf") if x >> 31 else float("inf")
    return float(_to_fraction(x)) if not _is_zero(x) else (-0.0 if x >> 31 else 0.0)


def _reference_round(exact):
    """Independent rounding of a nonzero Fraction by repeated scaling."""
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    power = 0
    while magnitude >= 2:
        magnitude /= 2
        power += 1
    while magnitude < 1:
        magnitude *= 2
        power -= 1
    scaled = magnitude * (1 << 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        power += 1
    if power < -126:
        return sign << 31
    if power > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((power + 127) << 23) | (kept & 0x7FFFFF)


def _reference_fma(a, b, c):
    if _is_nan(a) or _is_nan(b) or _is_nan(c):
        return QNAN
    if _is_inf(a) or _is_inf(b) or _is_inf(c):
        # doubles follow IEEE 754 for infinities, and finite inputs fit exactly
        exact = _to_float(a) * _to_float(b) + _to_float(c)
        if exact != exact:
            return QNAN
        return (0xFF800000 if exact < 0 else 0x7F800000)
    product = _to_fraction(a) * _to_fraction(b)
    exact = product + _to_fraction(c)
    if exact == 0:
        negative_product = ((a ^ b) >> 31) == 1
        if product == 0 and _to_fraction(c) == 0 and negative_product and c >> 31:
            return SIGN
        return 0
    return _reference_round(exact)


def _pack(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def directed_cases():
    """Operand triples that reach the corners of fma, without results."""
    cases = []
    one, two, half = 0x3F800000, 0x40000000, 0x3F000000
    ulp_above_one = 0x3F800001
    min_normal, max_normal = 0x00800000, 0x7F7FFFFF
    inf, ninf = 0x7F800000, 0xFF800000

    # halfway ties, both parities
    cases += [(one, one, 0x33800000), (ulp_above_one, one, 0x33800000),
              (one, one, 0xB3800000), (ulp_above_one, one, 0xB3800000),
              (0x4B800000, one, one), (0x4B800001, one, one)]
    # products that are ties on their own, 24-bit squares
    for fraction in (0x000001, 0x000003, 0x7FFFFF, 0x400001, 0x3FFFFF):
        x = _pack(0, 127, fraction)
        cases += [(x, x, 0), (x, x, SIGN), (x, x, 0x80000001 | 0x00800000)]
    # rounding carry into the exponent and into overflow
    cases += [(0x3FFFFFFF, 0x3FFFFFFF, 0), (0x3F7FFFFF, one, 0x33000000),
              (max_normal, one, 0x73800000), (max_normal, one, 0x73000000),
              (max_normal, two, 0), (max_normal, max_normal, ninf & 0xFF7FFFFF)]
    # massive cancellation
    for fraction in (0x000001, 0x123457, 0x7FFFFF):
        x = _pack(0, 120, fraction)
        y = _pack(0, 130, 0x2AAAAB)
        exact = _round_pack(0, (x & 0x7FFFFF | 0x800000) * (y & 0x7FFFFF | 0x800000), -46 + 120 + 130 - 254)
        cases += [(x, y, exact ^ SIGN), (x, y ^ SIGN, exact), (x, y, (exact ^ SIGN) + 1),
                  (x, y, (exact ^ SIGN) - 1)]
    cases += [(one, one, 0xBF800000), (one, 0xBF800000, one), (0xBF800000, 0xBF800000, 0xBF800000)]
    # addend far above or below the product
    for gap in (20, 24, 25, 26, 27, 28, 30, 47, 48, 49, 50, 51, 60, 100):
        cases += [(one, one, _pack(0, 127 + gap, 0x000001)), (one, one, _pack(1, 127 + gap, 0)),
                  (one, one, _pack(0, 127 - gap, 0x7FFFFF)), (one, one, _pack(1, 127 - gap, 0x000001)),
                  (0x3FFFFFFF, 0x3FFFFFFF, _pack(1, 127 - gap, 0x7FFFFF)),
                  (0x3FFFFFFF, 0x3FFFFFFF, _pack(1, 128 + gap, 0))]
    # results at the 2^-126 boundary, before and after rounding
    cases += [(min_normal, one, 0), (min_normal, 0x3F7FFFFF, 0), (min_normal, 0x3F7FFFFF, SIGN),
              (0x00FFFFFF, half, 0), (0x00FFFFFE, half, 0), (0x00FFFFFF, 0xBF000000, 0),
              (min_normal, 0x3F7FFFFF, 0x00000001), (0x00800001, one, 0x80800000),
              (0x00800002, one, 0x80800001), (0x00800001, one, 0x80800002),
              (0x1F800000, 0x1F800000, 0), (0x1F800000, 0x20000000, 0),
              (0x1F7FFFFF, 0x20000000, 0), (0x1FFFFFFF, 0x1FFFFFFF, SIGN),
              (0x1FB504F3, 0x1FB504F3, 0), (0x1FB504F4, 0x1FB504F4, 0)]
    # zeros, subnormals and specials
    values = [0, SIGN, 0x00000001, 0x807FFFFF, one, 0xBF800000, min_normal, max_normal,
              inf, ninf, QNAN, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF]
    for a in values:
        for b in values:
            for c in values:
                cases.append((a, b, c))
    return cases


def _random_operand(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice([0, SIGN, 0x7F800000, 0xFF800000, QNAN, 0x00000001, 0x807FFFFF])
    if kind < 0.3:
        # exponents near one so sums interact
        return _pack(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(23))
    return rng.getrandbits(32)


def random_cases(rng, count):
    """Random triples, a third of them with c set up to cancel the product."""
    cases = []
    while len(cases) < count:
        a, b, c = (_random_operand(rng) for _ in range(3))
        if rng.random() < 0.33:
            product = fma(a, b, 0)
            c = (product ^ SIGN) + rng.randint(-3, 3)
            c &= 0xFFFFFFFF
        cases.append((a, b, c))
    return cases


def _self_test(count):
    rng = random.Random(1)
    failures = 0
    checked = 0
    triples = directed_cases() + random_cases(rng, count)
    for a, b, c in triples:
        expected = _reference_fma(a, b, c)
        checked += 1
        got = fma(a, b, c)
        if got != expected:
            failures += 1
            if failures <= 10:
                print(f"fma {a:08x} {b:08x} {c:08x}: model {got:08x}, exact {expected:08x}")

    # sub must match the fma form exactly
    pairs = [(a, c) for a, _, c in triples]
    for a, b in pairs:
        checked += 1
        if sub(a, b) != fma(ONE, a, b ^ SIGN):
            failures += 1
            if failures <= 10:
                print(f"sub {a:08x} {b:08x}: {sub(a, b):08x} against fma form")

    for value in list(range(-300, 300)) + [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(2000)]:
        checked += 1
        if _to_fraction(from_fixed(value)) != Fraction(value, 16):
            failures += 1
            if failures <= 10:
                print(f"from_fixed {value}: {from_fixed(value):08x}")

    print(f"{checked - failures} passed, {failures} failed")
    return failures == 0


if __name__ == "__main__":
    if "--bad" in sys.argv[1:]:
        _tie_away = True
    sys.exit(0 if _self_test(20000) else 1)
