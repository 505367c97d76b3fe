# FP32 addition and BF16 packing

MASK32 = 0xFFFFFFFF
SIGN32 = 0x80000000
QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

EXPONENT_MAX = 0xFF
FRACTION_BITS = 23
SIGNIFICAND_BITS = 24


def fields(word):
    return (word >> 31) & 1, (word >> FRACTION_BITS) & EXPONENT_MAX, word & 0x7FFFFF


def is_nan(word):
    _, exponent, fraction = fields(word)
    return exponent == EXPONENT_MAX and fraction != 0


def is_infinity(word):
    _, exponent, fraction = fields(word)
    return exponent == EXPONENT_MAX and fraction == 0


def is_zero(word):
    return word & 0x7FFFFFFF == 0


def flush_subnormal(word):
    sign, exponent, _ = fields(word)
    if exponent == 0:
        return sign << 31
    return word


def fp32_add(first, second):
    first &= MASK32
    second &= MASK32

    # Return the quiet NaN for a NaN operand
    if is_nan(first) or is_nan(second):
        return QUIET_NAN

    # Take subnormal operands as zeros of their sign
    first = flush_subnormal(first)
    second = flush_subnormal(second)
    sign_first, exponent_first, fraction_first = fields(first)
    sign_second, exponent_second, fraction_second = fields(second)

    # Add infinities
    if is_infinity(first) and is_infinity(second):
        return first if sign_first == sign_second else QUIET_NAN
    if is_infinity(first):
        return first
    if is_infinity(second):
        return second

    # Add zeros
    if is_zero(first) and is_zero(second):
        return SIGN32 if sign_first and sign_second else 0
    if is_zero(first):
        return second
    if is_zero(second):
        return first

    # Form the exact sum in units of the smaller exponent
    low = min(exponent_first, exponent_second)
    magnitude_first = ((1 << FRACTION_BITS) | fraction_first) << (exponent_first - low)
    magnitude_second = ((1 << FRACTION_BITS) | fraction_second) << (exponent_second - low)
    total = (-magnitude_first if sign_first else magnitude_first) + (
        -magnitude_second if sign_second else magnitude_second)

    # An exact cancellation gives +0 under round to nearest
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Place the leading one at bit 23 and find the biased exponent
    width = magnitude.bit_length()
    exponent = low + width - SIGNIFICAND_BITS

    # Flush a result below the smallest normal
    # Both operands are normal here, so such a result is exact.
    if exponent <= 0:
        return sign << 31

    # Round to nearest, ties to even
    if width > SIGNIFICAND_BITS:
        dropped = width - SIGNIFICAND_BITS
        significand = magnitude >> dropped
        remainder = magnitude & ((1 << dropped) - 1)
        half = 1 << (dropped - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand >> SIGNIFICAND_BITS:
            significand >>= 1
            exponent += 1
    else:
        significand = magnitude << (SIGNIFICAND_BITS - width)

    # Overflow to infinity
    if exponent >= EXPONENT_MAX:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (exponent << FRACTION_BITS) | (significand & 0x7FFFFF)


def bf16_pack(word):
    word &= MASK32
    sign, exponent, fraction = fields(word)
    upper = word >> 16
    lower = word & 0xFFFF

    # Keep infinities and quiet every NaN at bit 6
    if exponent == EXPONENT_MAX:
        if fraction:
            return upper | 0x0040
        return upper

    # Flush a subnormal to a zero of its sign
    if exponent == 0:
        return sign << 15

    # Round to nearest even at bit 16
    # A carry out of the largest finite value lands on the infinity pattern.
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper
