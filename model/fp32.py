import struct
from fractions import Fraction

SIGN = 0x80000000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
CANONICAL_NAN = 0x7FC00000

SMALLEST_NORMAL_EXPONENT = -126
OVERFLOW_EXPONENT = 128


# FIELDS AND CLASSES

def sign_of(bits):
    """Return the sign bit (0 or 1)."""
    return bits >> 31 & 1


def exponent_field(bits):
    """Return the biased exponent field."""
    return bits >> 23 & 0xFF


def fraction_field(bits):
    """Return the 23-bit fraction field."""
    return bits & 0x7FFFFF


def is_nan(bits):
    """True for any NaN, quiet or signalling."""
    return exponent_field(bits) == 0xFF and fraction_field(bits) != 0


def is_signalling(bits):
    """True for a NaN whose fraction has bit 22 clear."""
    return is_nan(bits) and not bits >> 22 & 1


def is_infinite(bits):
    """True for either infinity."""
    return exponent_field(bits) == 0xFF and fraction_field(bits) == 0


def is_zero(bits):
    """True for +0.0 and -0.0 only (subnormals are not zeros here)."""
    return bits & 0x7FFFFFFF == 0


def is_subnormal(bits):
    """True for a nonzero value with a zero exponent field."""
    return exponent_field(bits) == 0 and fraction_field(bits) != 0


def negate(bits):
    """Invert the sign bit, whatever the value."""
    return bits ^ SIGN


def infinity(sign):
    """Return the infinity of the given sign bit."""
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


def zero(sign):
    """Return the zero of the given sign bit."""
    return NEGATIVE_ZERO if sign else POSITIVE_ZERO


def flush(bits):
    """Replace a subnormal by the zero of its sign; return others unchanged."""
    return bits & SIGN if is_subnormal(bits) else bits


# CONVERSIONS

def from_float(value):
    """Round a Python float to binary32 (nearest even) and return its bits."""
    return struct.unpack(">I", struct.pack(">f", value))[0]


def to_float(bits):
    """Return the binary32 value of the bits as a Python float."""
    return struct.unpack(">f", struct.pack(">I", bits & 0xFFFFFFFF))[0]


def to_fraction(bits):
    """Return the exact value of a finite binary32 as a Fraction.

    Subnormals keep their true value here; the arithmetic flushes them before
    calling this.
    """
    exponent = exponent_field(bits)
    if exponent == 0xFF:
        raise ValueError(f"{bits:08x} is not finite")
    if exponent == 0:
        magnitude = Fraction(fraction_field(bits), 1 << 149)
    else:
        magnitude = (1 << 23 | fraction_field(bits)) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign_of(bits) else magnitude


def round_fraction(value):
    """Round a nonzero exact value once to binary32.

    The value is rounded to 24 significant bits, nearest even, with an
    unbounded exponent. Returns (bits, overflow): a rounded magnitude of 2^128
    or more gives the infinity of the value's sign with overflow set, and one
    below 2^-126 gives the zero of the value's sign with no flag.
    """
    if value == 0:
        raise ValueError("an exact zero has no rounding")
    sign = 1 if value < 0 else 0
    magnitude = abs(value)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if twice > scaled.denominator or (twice == scaled.denominator and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if exponent >= OVERFLOW_EXPONENT:
        return infinity(sign), True
    if exponent < SMALLEST_NORMAL_EXPONENT:
        return zero(sign), False
    return sign << 31 | (exponent + 127) << 23 | (significand - (1 << 23)), False


# MULTIPLY-ADD

def fma(a, b, c):
    """Return (bits, invalid, overflow) of a x b + c with a single rounding.

    The rules are applied in order: subnormal inputs become zeros of their
    sign; zero times infinity gives the canonical NaN with invalid, even with
    a NaN addend; any NaN gives the canonical NaN, with invalid when a NaN
    input is signalling; an infinite
    product gives its infinity, or the canonical NaN with invalid against the
    opposite infinity; an infinite addend is returned; a zero product returns
    the addend, or +0.0 from two zeros unless both are negative; otherwise the
    exact sum is rounded, an exact zero sum giving +0.0.
    """
    a, b, c = flush(a), flush(b), flush(c)
    product_sign = sign_of(a) ^ sign_of(b)

    if (is_zero(a) and is_infinite(b)) or (is_infinite(a) and is_zero(b)):
        return CANONICAL_NAN, True, False

    if is_nan(a) or is_nan(b) or is_nan(c):
        signalling = is_signalling(a) or is_signalling(b) or is_signalling(c)
        return CANONICAL_NAN, signalling, False

    if is_infinite(a) or is_infinite(b):
        if is_infinite(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN, True, False
        return infinity(product_sign), False, False

    if is_infinite(c):
        return c, False, False

    if is_zero(a) or is_zero(b):
        if not is_zero(c):
            return c, False, False
        return zero(product_sign & sign_of(c)), False, False

    exact = to_fraction(a) * to_fraction(b) + to_fraction(c)
    if exact == 0:
        return POSITIVE_ZERO, False, False
    bits, overflow = round_fraction(exact)
    return bits, False, overflow


# RECIPROCAL

def recip(d):
    """Return (bits, invalid, zero_pivot) of the correctly rounded 1/d.

    A subnormal divisor counts as a zero of its sign. A NaN gives the
    canonical NaN, with invalid when it is signalling. A zero gives the
    infinity of its sign and an infinity the
    zero of its sign, both with zero_pivot. A finite quotient
    whose rounded magnitude falls below 2^-126 (every |d| above 2^126) gives
    the zero of the sign of d and also raises zero_pivot.
    """
    d = flush(d)

    if is_nan(d):
        return CANONICAL_NAN, is_signalling(d), False
    if is_zero(d):
        return infinity(sign_of(d)), False, True
    if is_infinite(d):
        return zero(sign_of(d)), False, True

    bits, _ = round_fraction(1 / to_fraction(d))
    return bits, False, is_zero(bits)
