# -----------------------------------------------------------------------------
# arith_reference.py  Exact BF16 quantizer arithmetic with fractions
# -----------------------------------------------------------------------------
import functools
from fractions import Fraction

LARGEST_FINITE = 0x7F7F


# ---------------------------------------------------------------- BF16 fields

def exponent_field(bits):
    return (bits >> 7) & 0xFF


def fraction_field(bits):
    return bits & 0x7F


@functools.cache
def value(bits):
    exponent = exponent_field(bits)
    fraction = fraction_field(bits)
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 133)
    else:
        magnitude = Fraction(128 + fraction) * Fraction(2) ** (exponent - 134)
    return -magnitude if bits & 0x8000 else magnitude


def condition(bits):
    exponent = exponent_field(bits)
    fraction = fraction_field(bits)
    if exponent == 0:
        return 0x0000
    if exponent == 255 and fraction == 0:
        return (bits & 0x8000) | LARGEST_FINITE
    if exponent == 255:
        return 0x0000
    return bits


# ---------------------------------------------------------------- Rounding

def round_significand(quotient):
    """Round a positive fraction to 8 significant bits, ties to even.

    Returns the unbiased exponent and the 7 stored bits. The exponent is not
    limited, so the caller decides about overflow and underflow.
    """
    exponent = quotient.numerator.bit_length() - quotient.denominator.bit_length()
    if quotient < Fraction(2) ** exponent:
        exponent -= 1
    significand = round(quotient * Fraction(2) ** (7 - exponent))
    if significand == 256:
        significand = 128
        exponent += 1
    assert 128 <= significand < 256
    return exponent, significand - 128


def limit(width_int4):
    return 7 if width_int4 else 127


# ---------------------------------------------------------------- Scale and reciprocal

def scale(maximum, width_int4):
    if maximum == 0:
        return 0x0000
    exponent, fraction = round_significand(value(maximum) / limit(width_int4))
    field = exponent + 127
    assert field <= 254
    if field < 1:
        return 0x0000
    return (field << 7) | fraction


def reciprocal(maximum, width_int4):
    if maximum == 0:
        return 0x0000
    exponent, fraction = round_significand(limit(width_int4) / value(maximum))
    field = exponent + 127
    # A reciprocal below the normal range cannot occur for Q = 7 or 127.
    assert field >= 1
    if field > 254:
        return LARGEST_FINITE
    return (field << 7) | fraction


# ---------------------------------------------------------------- Codes

def code(element, recip, width_int4):
    """Code byte for a conditioned element and a reciprocal."""
    q = limit(width_int4)
    rounded = round(value(element) * value(recip))
    return max(-q, min(q, rounded)) & 0xFF
