import random

import pytest

import fp32

NAN = fp32.CANONICAL_NAN
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def bits(value):
    return fp32.from_float(value)


def power(exponent, sign=0):
    return sign << 31 | (exponent + 127) << 23


# REFERENCE
# An integer statement of the same rules: every finite operand is m x 2^e
# with an integer m, and the sum is rounded by guard and sticky bits.

def classify(word):
    exponent = word >> 23 & 0xFF
    fraction = word & 0x7FFFFF
    sign = word >> 31
    if exponent == 0xFF and fraction and not fraction >> 22:
        return "snan", sign, 0, 0
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if exponent == 0:
        return "zero", sign, 0, 0
    return "finite", sign, fraction | 1 << 23, exponent - 150


def round_integer(sign, magnitude, scale):
    """Round magnitude x 2^scale (magnitude > 0) to binary32."""
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << shift - 1
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    exponent = scale + shift + 23
    if exponent > 127:
        return sign << 31 | 0x7F800000, True
    if exponent < -126:
        return sign << 31, False
    return sign << 31 | exponent + 127 << 23 | kept & 0x7FFFFF, False


def reference_fma(a, b, c):
    kind_a, sign_a, man_a, exp_a = classify(a)
    kind_b, sign_b, man_b, exp_b = classify(b)
    kind_c, sign_c, man_c, exp_c = classify(c)
    sign_p = sign_a ^ sign_b
    kinds = {kind_a, kind_b}

    if kinds == {"zero", "inf"}:
        return NAN, True, False
    if "snan" in (kind_a, kind_b, kind_c):
        return NAN, True, False
    if "nan" in (kind_a, kind_b, kind_c):
        return NAN, False, False
    if "inf" in kinds:
        if kind_c == "inf" and sign_c != sign_p:
            return NAN, True, False
        return sign_p << 31 | 0x7F800000, False, False
    if kind_c == "inf":
        return c, False, False
    if "zero" in kinds:
        if kind_c == "finite":
            return c, False, False
        return (sign_p & sign_c) << 31, False, False

    product = man_a * man_b
    scale_p = exp_a + exp_b
    total = -product if sign_p else product
    scale = scale_p
    if kind_c == "finite":
        scale = min(scale_p, exp_c)
        addend = man_c << exp_c - scale
        total = (total << scale_p - scale) + (-addend if sign_c else addend)
    if total == 0:
        return PLUS_ZERO, False, False
    result, overflow = round_integer(int(total < 0), abs(total), scale)
    return result, False, overflow


def reference_recip(d):
    kind, sign, man, exp = classify(d)
    if kind == "snan":
        return NAN, True, False
    if kind == "nan":
        return NAN, False, False
    if kind == "zero":
        return sign << 31 | 0x7F800000, False, True
    if kind == "inf":
        return sign << 31, False, True

    # 1/(m 2^e) = (2^80 / m) 2^(-e-80), and a set sticky bit keeps ties apart.
    quotient, remainder = divmod(1 << 80, man)
    quotient = quotient << 1 | (remainder != 0)
    result, _ = round_integer(sign, quotient, -exp - 81)
    return result, False, result & 0x7FFFFFFF == 0


# OPERANDS

def corner_operands():
    values = [PLUS_ZERO, MINUS_ZERO, PLUS_INF, MINUS_INF, NAN, 0x7F800001, 0xFFC12345,
              0x00000001, 0x807FFFFF, 0x00400000, MIN_NORMAL, 0x80800000, 0x00800001,
              MAX, MAX | 1 << 31, 0x7F000000, power(0), power(0, 1), power(-1),
              power(1), power(-63), power(-64, 1), power(63), power(64), power(-126),
              power(127), power(-24), bits(3.0), bits(-1.5), bits(1 / 3), bits(0.1)]
    return values


def random_operand(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(corner_operands())
    if choice < 0.6:
        return rng.getrandbits(1) << 31 | rng.randint(100, 154) << 23 | rng.getrandbits(23)
    return rng.getrandbits(32)


# MULTIPLY-ADD

@pytest.mark.parametrize("a, b, c, expected", [
    # zero times infinity wins over a NaN addend
    (PLUS_ZERO, PLUS_INF, NAN, (NAN, True, False)),
    (MINUS_INF, 0x00000001, power(0), (NAN, True, False)),
    # quiet NaNs raise nothing, signalling NaNs raise invalid
    (NAN, PLUS_ZERO, PLUS_INF, (NAN, False, False)),
    (power(0), 0xFFC12345, power(0), (NAN, False, False)),
    (power(0), power(0), 0x7FFFFFFF, (NAN, False, False)),
    (power(0), 0x7F800001, power(0), (NAN, True, False)),
    (power(0), power(0), 0xFF800001, (NAN, True, False)),
    (0x7F812345, power(0), power(0), (NAN, True, False)),
    (0x7FBFFFFF, PLUS_INF, PLUS_ZERO, (NAN, True, False)),
    (NAN, power(0), 0xFFA00000, (NAN, True, False)),
    # infinite product
    (PLUS_INF, power(0), MINUS_INF, (NAN, True, False)),
    (PLUS_INF, power(0, 1), MINUS_INF, (MINUS_INF, False, False)),
    (MAX, PLUS_INF, power(0), (PLUS_INF, False, False)),
    # infinite addend
    (MAX, MAX, MINUS_INF, (MINUS_INF, False, False)),
    # zero product
    (PLUS_ZERO, power(0), power(3), (power(3), False, False)),
    (MINUS_ZERO, power(0), MINUS_ZERO, (MINUS_ZERO, False, False)),
    (MINUS_ZERO, power(0, 1), MINUS_ZERO, (PLUS_ZERO, False, False)),
    (PLUS_ZERO, power(0, 1), MINUS_ZERO, (MINUS_ZERO, False, False)),
    (PLUS_ZERO, power(0, 1), PLUS_ZERO, (PLUS_ZERO, False, False)),
    (0x80000001, power(0), MINUS_ZERO, (MINUS_ZERO, False, False)),
    (power(0), power(0), 0x80000003, (power(0), False, False)),
    # exact cancellation gives +0.0
    (power(0), power(0, 1), power(0), (PLUS_ZERO, False, False)),
    (power(0, 1), power(0), power(0), (PLUS_ZERO, False, False)),
    # ties to even
    (power(0), power(0), power(-24), (power(0), False, False)),
    (power(0), power(0), bits(3 * 2.0 ** -24), (bits(1 + 2.0 ** -22), False, False)),
    # overflow boundary (MAX has an odd significand, so the tie rounds up)
    (MAX, power(0), power(103), (PLUS_INF, False, True)),
    (MAX, power(0), power(103) - 1, (MAX, False, False)),
    (MAX, power(0, 1), power(103, 1), (MINUS_INF, False, True)),
    (power(64), power(64), PLUS_ZERO, (PLUS_INF, False, True)),
    # flush boundary
    (power(-126), power(-1), PLUS_ZERO, (PLUS_ZERO, False, False)),
    (power(-63), power(-64, 1), PLUS_ZERO, (MINUS_ZERO, False, False)),
    (MIN_NORMAL, power(0), 0x80000003, (MIN_NORMAL, False, False)),
    (0x3F7FFFFE, 0x01000001, 0x80800000, (MIN_NORMAL, False, False)),
    (power(-125), power(0), 0x80800001, (PLUS_ZERO, False, False)),
    (power(-125), power(0), bits(-1.25 * 2.0 ** -125), (MINUS_ZERO, False, False)),
    (power(-125), power(0), bits(-1.5 * 2.0 ** -125), (0x80800000, False, False)),
])
def test_fma_rules(a, b, c, expected):
    assert reference_fma(a, b, c) == expected
    assert fp32.fma(a, b, c) == expected


def test_fma_corners_match_reference():
    values = corner_operands()
    for a in values:
        for b in values:
            for c in values:
                assert fp32.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_fma_random_matches_reference():
    rng = random.Random(7)
    for _ in range(30000):
        a, b, c = (random_operand(rng) for _ in range(3))
        assert fp32.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_fma_cancellation_matches_reference():
    rng = random.Random(11)
    for _ in range(10000):
        a = rng.getrandbits(1) << 31 | rng.randint(110, 140) << 23 | rng.getrandbits(23)
        b = rng.getrandbits(1) << 31 | rng.randint(110, 140) << 23 | rng.getrandbits(23)
        product = fp32.to_float(a) * fp32.to_float(b)
        c = fp32.negate(fp32.from_float(product)) ^ rng.getrandbits(3)
        assert fp32.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_fma_near_flush_matches_reference():
    rng = random.Random(13)
    for _ in range(10000):
        a = rng.getrandbits(1) << 31 | rng.randint(40, 90) << 23 | rng.getrandbits(23)
        b = rng.getrandbits(1) << 31 | rng.randint(40, 90) << 23 | rng.getrandbits(23)
        c = rng.choice([PLUS_ZERO, MINUS_ZERO, rng.getrandbits(1) << 31 | 1 << 23 | rng.getrandbits(23)])
        assert fp32.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_fma_near_overflow_matches_reference():
    rng = random.Random(17)
    for _ in range(10000):
        a = rng.getrandbits(1) << 31 | rng.randint(190, 254) << 23 | rng.getrandbits(23)
        b = rng.getrandbits(1) << 31 | rng.randint(100, 130) << 23 | rng.getrandbits(23)
        c = rng.getrandbits(1) << 31 | rng.randint(230, 254) << 23 | rng.getrandbits(23)
        assert fp32.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


# RECIPROCAL

@pytest.mark.parametrize("d, expected", [
    (PLUS_ZERO, (PLUS_INF, False, True)),
    (MINUS_ZERO, (MINUS_INF, False, True)),
    (0x00000001, (PLUS_INF, False, True)),
    (0x807FFFFF, (MINUS_INF, False, True)),
    (PLUS_INF, (PLUS_ZERO, False, True)),
    (MINUS_INF, (MINUS_ZERO, False, True)),
    (0x7F800001, (NAN, True, False)),
    (0xFFBFFFFF, (NAN, True, False)),
    (0x7FC00001, (NAN, False, False)),
    (0xFFFFFFFF, (NAN, False, False)),
    (power(0), (power(0), False, False)),
    (power(-126), (power(126), False, False)),
    (power(126), (power(-126), False, False)),
    (power(126) + 1, (PLUS_ZERO, False, True)),
    (power(127, 1), (MINUS_ZERO, False, True)),
    (bits(1.0e38), (PLUS_ZERO, False, True)),
    (MAX, (PLUS_ZERO, False, True)),
    (bits(3.0), (0x3EAAAAAB, False, False)),
    (bits(-3.0), (0xBEAAAAAB, False, False)),
])
def test_recip_rules(d, expected):
    assert fp32.recip(d) == expected


def test_recip_every_exponent_matches_reference():
    rng = random.Random(19)
    for sign in (0, 1):
        for exponent in range(256):
            for fraction in (0, 1, 0x400000, 0x7FFFFF, rng.getrandbits(23)):
                d = sign << 31 | exponent << 23 | fraction
                assert fp32.recip(d) == reference_recip(d), hex(d)


def test_recip_random_matches_reference():
    rng = random.Random(23)
    for _ in range(20000):
        d = rng.getrandbits(32)
        assert fp32.recip(d) == reference_recip(d), hex(d)


# CONVERSIONS

def test_conversions_round_trip():
    for value in (0.0, -0.0, 1.0, -2.5, 3.4e38, 1.0e-40, float("inf")):
        assert fp32.to_float(fp32.from_float(value)) == pytest.approx(value, rel=1e-7)
    assert fp32.is_nan(fp32.from_float(float("nan")))
    assert fp32.to_fraction(0x00000001) * 2 ** 149 == 1
