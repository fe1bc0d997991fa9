import random
from fractions import Fraction

import pytest

from qdpmodel import QUIET_NAN, bits_float, float_bits, fp32_sub, layer_convert

PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
MIN_NORMAL = 0x00800000
ONE = 0x3F800000


def exact_sub(minuend, subtrahend):
    """Round a - b to binary32 by hand, as a check on numpy."""
    a = Fraction(bits_float(minuend)) if minuend & 0x7F800000 else Fraction(0)
    b = Fraction(bits_float(subtrahend)) if subtrahend & 0x7F800000 else Fraction(0)
    exact = a - b
    if exact == 0:
        both_negative = a == 0 and minuend >> 31 and b == 0 and not subtrahend >> 31
        return MINUS_ZERO if both_negative else PLUS_ZERO
    sign = 0x80000000 if exact < 0 else 0
    magnitude = abs(exact)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if exponent < -126:
        return sign
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    if exponent > 127:
        return sign | PLUS_INF
    return sign | (exponent + 127) << 23 | (mantissa & 0x7FFFFF)


# signed zeros
@pytest.mark.parametrize("minuend, subtrahend, expected", [
    (PLUS_ZERO, PLUS_ZERO, PLUS_ZERO),
    (MINUS_ZERO, PLUS_ZERO, MINUS_ZERO),
    (PLUS_ZERO, MINUS_ZERO, PLUS_ZERO),
    (MINUS_ZERO, MINUS_ZERO, PLUS_ZERO),
    (ONE, ONE, PLUS_ZERO),
    (0xC0490FDB, 0xC0490FDB, PLUS_ZERO),
])
def test_zeros(minuend, subtrahend, expected):
    assert fp32_sub(minuend, subtrahend) == expected


# denormal inputs are zeros with their sign
@pytest.mark.parametrize("minuend, subtrahend, expected", [
    (0x00000001, PLUS_ZERO, PLUS_ZERO),
    (0x807FFFFF, PLUS_ZERO, MINUS_ZERO),
    (PLUS_ZERO, 0x00400000, PLUS_ZERO),
    (0x80400000, 0x00400000, MINUS_ZERO),
    (0x80000001, 0x00000001, MINUS_ZERO),
    (ONE, 0x007FFFFF, ONE),
    (MIN_NORMAL, 0x00000001, MIN_NORMAL),
])
def test_denormal_inputs(minuend, subtrahend, expected):
    assert fp32_sub(minuend, subtrahend) == expected


# denormal results flush with the sign of the difference
@pytest.mark.parametrize("minuend, subtrahend, expected", [
    (0x00800001, MIN_NORMAL, PLUS_ZERO),
    (MIN_NORMAL, 0x00800001, MINUS_ZERO),
    (0x00FFFFFF, 0x00800001, PLUS_ZERO),
    (0x80800001, 0x80800000, MINUS_ZERO),
    (0x01000000, MIN_NORMAL, MIN_NORMAL),
    (0x01000001, MIN_NORMAL, 0x00800002),
])
def test_denormal_results(minuend, subtrahend, expected):
    assert fp32_sub(minuend, subtrahend) == expected


@pytest.mark.parametrize("minuend, subtrahend, expected", [
    (PLUS_INF, PLUS_INF, QUIET_NAN),
    (MINUS_INF, MINUS_INF, QUIET_NAN),
    (PLUS_INF, MINUS_INF, PLUS_INF),
    (MINUS_INF, PLUS_INF, MINUS_INF),
    (PLUS_INF, ONE, PLUS_INF),
    (ONE, PLUS_INF, MINUS_INF),
    (0x7F7FFFFF, 0xFF7FFFFF, PLUS_INF),
    (0xFF7FFFFF, 0x7F7FFFFF, MINUS_INF),
])
def test_infinities(minuend, subtrahend, expected):
    assert fp32_sub(minuend, subtrahend) == expected


@pytest.mark.parametrize("minuend, subtrahend", [
    (0x7F800001, ONE),
    (ONE, 0x7FC00000),
    (0xFFC00000, ONE),
    (ONE, 0xFFFFFFFF),
    (0x7FA00000, 0x7FC00001),
    (0x7FC00000, PLUS_INF),
    (0x7F800001, 0x00000001),
])
def test_nan_inputs(minuend, subtrahend):
    assert fp32_sub(minuend, subtrahend) == QUIET_NAN


# ties round to the even mantissa
@pytest.mark.parametrize("minuend, subtrahend, expected", [
    (float_bits(16777216.0), float_bits(-1.0), 0x4B800000),
    (float_bits(16777218.0), float_bits(-1.0), 0x4B800002),
    (ONE, 0x33000000, ONE),
    (ONE, 0x33000001, 0x3F7FFFFF),
    (0x3F800001, 0x33800000, 0x3F800000),
    (0x3F800003, 0x33800000, 0x3F800002),
])
def test_ties_to_even(minuend, subtrahend, expected):
    assert fp32_sub(minuend, subtrahend) == expected


# large exponent differences keep the larger operand
@pytest.mark.parametrize("minuend, subtrahend, expected", [
    (float_bits(1e30), ONE, float_bits(1e30)),
    (ONE, float_bits(1e-30), ONE),
    (float_bits(-1e30), float_bits(1e-30), float_bits(-1e30)),
    (float_bits(1e-30), float_bits(3e38), float_bits(-3e38)),
    (0x7F7FFFFF, MIN_NORMAL, 0x7F7FFFFF),
])
def test_exponent_difference(minuend, subtrahend, expected):
    assert fp32_sub(minuend, subtrahend) == expected


def test_matches_exact_rounding():
    rng = random.Random(7)
    for _ in range(4000):
        exponents = rng.sample(range(0, 255), 2) if rng.random() < 0.5 else [rng.randrange(255)] * 2
        minuend = rng.getrandbits(1) << 31 | exponents[0] << 23 | rng.getrandbits(23)
        subtrahend = rng.getrandbits(1) << 31 | exponents[1] << 23 | rng.getrandbits(23)
        assert fp32_sub(minuend, subtrahend) == exact_sub(minuend, subtrahend), (hex(minuend), hex(subtrahend))


@pytest.mark.parametrize("value, expected", [
    (-0.3, 0),
    (0.3, 0),
    (0.5, 0),
    (0.5000001, 1),
    (1.0, 1),
    (1.5, 2),
    (2.5, 2),
    (3.5, 4),
    (65534.5, 65534),
    (65535.4, 65535),
    (65535.5, 65535),
    (65536.0, 65535),
    (1e9, 65535),
    (float("inf"), 65535),
    (float("-inf"), 0),
    (-1.0, 0),
    (-65536.0, 0),
    (0.0, 0),
])
def test_layer_values(value, expected):
    assert layer_convert(float_bits(value)) == expected


@pytest.mark.parametrize("bits, expected", [
    (MINUS_ZERO, 0),
    (0x00000001, 0),
    (0x007FFFFF, 0),
    (MIN_NORMAL, 0),
    (0x7FC00000, 0),
    (0xFFC00000, 0),
    (0x7F800001, 0),
    (0x4B7FFFFF, 65535),
    (0x477FFF00, 65535),
    (0x477FFE80, 65534),
])
def test_layer_bits(bits, expected):
    assert layer_convert(bits) == expected
