"""FP32 subtraction and array layer conversion as the partition computes them."""

import numpy as np

SIGN = 0x80000000
EXPONENT = 0x7F800000
FRACTION = 0x007FFFFF
QUIET_NAN = 0x7FC00000
LAYER_MAX = 65535


def flush(bits):
    if bits & EXPONENT == 0:
        return bits & SIGN
    return bits


def is_nan(bits):
    return bits & EXPONENT == EXPONENT and bits & FRACTION != 0


def fp32_sub(minuend, subtrahend):
    operands = np.array([flush(minuend), flush(subtrahend)], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        difference = operands[0] - operands[1]
    bits = int(np.float32(difference).view(np.uint32))

    if is_nan(bits):
        return QUIET_NAN

    # The exact difference of two normal numbers below the normal range is a
    # multiple of 2^-149, so flushing after rounding equals flushing before.
    return flush(bits)


def layer_convert(bits):
    if is_nan(bits) or bits & SIGN:
        return 0

    exponent = (bits & EXPONENT) >> 23
    if exponent == 0:
        return 0
    if exponent == 0xFF:
        return LAYER_MAX

    mantissa = (bits & FRACTION) | 0x800000
    shift = exponent - 150
    if shift >= 0:
        return LAYER_MAX

    integer = mantissa >> -shift
    remainder = mantissa & ((1 << -shift) - 1)
    half = 1 << (-shift - 1)
    if remainder > half or (remainder == half and integer & 1):
        integer += 1
    return min(integer, LAYER_MAX)


def float_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def bits_float(bits):
    return float(np.array([bits], dtype=np.uint32).view(np.float32)[0])
