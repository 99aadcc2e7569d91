#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kvq_arith.py  BF16 conditioning, scales, reciprocals and codes
# -----------------------------------------------------------------------------
"""Bit-exact arithmetic of Jamuna-KVQ.

Run directly (python3 model/kvq_arith.py) to check the worked example of
the interface specification, section 4.2.
"""

import sys
from fractions import Fraction

# ---- Constants --------------------------------------------------------------

Q_INT8      = 127
Q_INT4      = 7
BF16_ZERO   = 0x0000
BF16_MAX    = 0x7F7F
EXP_BIAS    = 127
SIG_BITS    = 8


def q_of(int4):
    return Q_INT4 if int4 else Q_INT8


# ---- Conditioning -----------------------------------------------------------

def condition(x):
    exponent = (x >> 7) & 0xFF
    mantissa = x & 0x7F

    if exponent == 0:
        return BF16_ZERO
    if exponent == 0xFF:
        if mantissa:
            return BF16_ZERO
        return (x & 0x8000) | BF16_MAX
    return x


def magnitude(x):
    return x & 0x7FFF


# ---- BF16 values ------------------------------------------------------------

def bf16_value(x):
    """Exact value of a finite BF16 number (subnormals included)."""
    exponent = (x >> 7) & 0xFF
    mantissa = x & 0x7F
    if exponent == 0xFF:
        raise ValueError("BF16 0x%04X is not finite" % x)
    if exponent == 0:
        value = Fraction(mantissa, 1 << 133)
    else:
        value = Fraction(128 + mantissa) * Fraction(2) ** (exponent - 134)
    return -value if x & 0x8000 else value


def rne_significand(value):
    """Round a positive value to an 8-bit significand, ties to even.

    Returns (exponent, significand) with 128 <= significand < 256 and
    value ~= significand * 2**(exponent - 7). The exponent is unbounded.
    """
    if value <= 0:
        raise ValueError("rne_significand needs a positive value")

    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if value < Fraction(2) ** exponent:
        exponent -= 1

    significand = round(value * Fraction(2) ** (SIG_BITS - 1 - exponent))
    if significand == 1 << SIG_BITS:
        significand >>= 1
        exponent += 1
    return exponent, significand


def bf16_bits(exponent, significand, negative=False):
    field = exponent + EXP_BIAS
    assert 1 <= field <= 254
    sign = 0x8000 if negative else 0
    return sign | (field << 7) | (significand - 128)


def bf16_from_value(value):
    """Nearest normal BF16 to a value, for building stimulus (no flush)."""
    if value == 0:
        return BF16_ZERO
    exponent, significand = rne_significand(abs(value))
    return bf16_bits(exponent, significand, value < 0)


# ---- Scales and reciprocals -------------------------------------------------

def scale_of(maximum, int4):
    if maximum == 0:
        return BF16_ZERO

    exponent, significand = rne_significand(bf16_value(maximum) / q_of(int4))
    if exponent + EXP_BIAS < 1:
        return BF16_ZERO
    return bf16_bits(exponent, significand)


def reciprocal_of(maximum, int4):
    if maximum == 0:
        return BF16_ZERO

    exponent, significand = rne_significand(q_of(int4) / bf16_value(maximum))
    if exponent + EXP_BIAS > 254:
        return BF16_MAX
    return bf16_bits(exponent, significand)


# ---- Codes ------------------------------------------------------------------

def code_of(x, reciprocal, int4):
    """Code of a conditioned element x for a reciprocal (both BF16 bits).

    The product is formed as an integer times a power of two, so it is
    exact without Fraction, which keeps whole cases fast to regenerate.
    """
    if magnitude(x) == 0 or reciprocal == 0:
        return 0

    product = (128 + (x & 0x7F)) * (128 + (reciprocal & 0x7F))
    shift = ((x >> 7) & 0xFF) + ((reciprocal >> 7) & 0xFF) - 268

    if shift >= 0:
        rounded = product << shift
    else:
        rounded = product >> -shift
        remainder = product - (rounded << -shift)
        half = 1 << (-shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1

    rounded = min(rounded, q_of(int4))
    return -rounded if x & 0x8000 else rounded


# ---- Packing ----------------------------------------------------------------

def pack_codes(codes, int4):
    if not int4:
        return bytes(code & 0xFF for code in codes)

    assert len(codes) % 2 == 0
    return bytes((codes[k] & 0xF) | ((codes[k + 1] & 0xF) << 4)
                 for k in range(0, len(codes), 2))


# ---- Self-check -------------------------------------------------------------

def main():
    maximum = 0x3FC0
    scale = scale_of(maximum, int4=False)
    reciprocal = reciprocal_of(maximum, int4=False)
    print("M = 0x%04X  S = 0x%04X  R = 0x%04X" % (maximum, scale, reciprocal))

    if (scale, reciprocal) != (0x3C42, 0x42A9):
        print("FAIL: expected S = 0x3C42, R = 0x42A9")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
