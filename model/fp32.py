import struct
from fractions import Fraction

SIGN = 0x80000000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NAN = 0x7FC00000
ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
QUARTER = 0x3E800000
MINUS_HALF = 0xBF000000

ZERO_KIND = 0
NORMAL_KIND = 1
INFINITY_KIND = 2
NAN_KIND = 3


def from_float(value):
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    return flush(bits)


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def flush(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & SIGN
    return bits


def negate(bits):
    return bits ^ SIGN


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def decode(bits):
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return sign, (NAN_KIND if fraction else INFINITY_KIND), 0, 0
    if biased == 0:
        return sign, ZERO_KIND, 0, 0
    return sign, NORMAL_KIND, (1 << 23) | fraction, biased - 150


def value(bits):
    sign, kind, mantissa, exponent = decode(bits)
    if kind == NAN_KIND or kind == INFINITY_KIND:
        raise ValueError("no exact value for 0x%08X" % bits)
    magnitude = Fraction(mantissa) * Fraction(2) ** exponent
    return -magnitude if sign else magnitude


def round_pack(sign, magnitude, exponent):
    # IEEE rounding to the binary32 grid, subnormal grid included, then flush
    top = exponent + magnitude.bit_length() - 1
    quantum = max(top - 23, -149)
    shift = quantum - exponent
    if shift > 0:
        mantissa = magnitude >> shift
        remainder = magnitude - (mantissa << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
    else:
        mantissa = magnitude << -shift
    if mantissa == 1 << 24:
        mantissa >>= 1
        quantum += 1

    if mantissa < 1 << 23:
        return sign << 31
    biased = quantum + 150
    if biased >= 0xFF:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def fma(a, b, c):
    sign_a, kind_a, mantissa_a, exponent_a = decode(a)
    sign_b, kind_b, mantissa_b, exponent_b = decode(b)
    sign_c, kind_c, mantissa_c, exponent_c = decode(c)
    if NAN_KIND in (kind_a, kind_b, kind_c):
        return NAN
    product_sign = sign_a ^ sign_b

    # SPECIAL OPERANDS
    if kind_a == INFINITY_KIND or kind_b == INFINITY_KIND:
        if kind_a == ZERO_KIND or kind_b == ZERO_KIND:
            return NAN
        if kind_c == INFINITY_KIND and sign_c != product_sign:
            return NAN
        return (product_sign << 31) | POSITIVE_INFINITY
    if kind_c == INFINITY_KIND:
        return c
    if kind_a == ZERO_KIND or kind_b == ZERO_KIND:
        if kind_c == ZERO_KIND:
            return (product_sign & sign_c) << 31
        return c

    # EXACT SUM
    product = mantissa_a * mantissa_b
    product_exponent = exponent_a + exponent_b
    if kind_c == ZERO_KIND:
        return round_pack(product_sign, product, product_exponent)
    exponent = min(product_exponent, exponent_c)
    total = product << (product_exponent - exponent)
    if product_sign:
        total = -total
    addend = mantissa_c << (exponent_c - exponent)
    total += -addend if sign_c else addend
    if total == 0:
        return POSITIVE_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), exponent)


def mul(a, b):
    return fma(a, b, POSITIVE_ZERO)


def int_to_float(number):
    if number == 0:
        return POSITIVE_ZERO
    return round_pack(1 if number < 0 else 0, abs(number), 0)


def seed(x):
    sign, kind, mantissa, exponent = decode(x)
    if kind == NAN_KIND:
        return NAN
    if kind == ZERO_KIND:
        return (sign << 31) | POSITIVE_INFINITY
    if kind == INFINITY_KIND:
        return sign << 31
    unbiased = ((x >> 23) & 0xFF) - 127
    index = (x >> 16) & 0x7F
    denominator = 257 + 2 * index
    numerator = 131072 - 256 * denominator
    step = (2 * numerator + denominator) // (2 * denominator)
    result_exponent = -unbiased - 1
    if result_exponent < -126:
        return sign << 31
    return (sign << 31) | ((result_exponent + 127) << 23) | (step << 15)


def recip_steps(x):
    first = seed(x)
    correction = fma(negate(x), first, TWO)
    second = fma(first, correction, POSITIVE_ZERO)
    correction_final = fma(negate(x), second, TWO)
    result = fma(second, correction_final, POSITIVE_ZERO)
    return [first, correction, second, correction_final, result]


def recip(x):
    return recip_steps(x)[-1]


def less_than(a, b):
    if is_nan(a) or is_nan(b):
        return False
    if not is_finite(a) or not is_finite(b):
        return to_float(a) < to_float(b)
    return value(a) < value(b)


def float_to_fixed(x):
    if is_nan(x):
        return 0
    if x == POSITIVE_INFINITY:
        return 2047
    if x == NEGATIVE_INFINITY:
        return -2048
    scaled = round(value(x) * 1024)
    return max(-2048, min(2047, scaled))
