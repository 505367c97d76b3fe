# FP32 addition and BF16 packing

import random
from fractions import Fraction

import pytest

from model.fp import QUIET_NAN, bf16_pack, fp32_add

SEED = 20240611


# Exact reference built on fractions
def to_fraction(word):
    sign = -1 if word >> 31 else 1
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def round_to_word(value, significand_bits=24, exponent_min=-126, exponent_max=127):
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    if exponent < exponent_min:
        return sign, None, 0
    scaled = magnitude / Fraction(2) ** (exponent - significand_bits + 1)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << significand_bits:
        whole >>= 1
        exponent += 1
    if exponent > exponent_max:
        return sign, "infinity", 0
    return sign, exponent, whole - (1 << (significand_bits - 1))


def reference_add(first, second):
    def special(word):
        exponent = (word >> 23) & 0xFF
        return exponent == 0xFF, word & 0x7FFFFF

    first_special, first_fraction = special(first)
    second_special, second_fraction = special(second)
    if (first_special and first_fraction) or (second_special and second_fraction):
        return QUIET_NAN
    if first_special and second_special:
        return first if first == second else QUIET_NAN
    if first_special:
        return first
    if second_special:
        return second

    total = to_fraction(first) + to_fraction(second)
    if total == 0:
        both_zero = to_fraction(first) == 0 and to_fraction(second) == 0
        if both_zero and first >> 31 and second >> 31:
            return 0x80000000
        return 0
    sign, exponent, fraction = round_to_word(total)
    if exponent is None:
        return sign << 31
    if exponent == "infinity":
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | fraction


HAND_CASES = [
    # exact sums and a carry into the exponent
    ("one plus one", 0x3F800000, 0x3F800000, 0x40000000),
    ("one plus two", 0x3F800000, 0x40000000, 0x40400000),
    ("1.5 plus 1.5", 0x3FC00000, 0x3FC00000, 0x40400000),
    # ties to even
    ("tie down to even", 0x3F800000, 0x33800000, 0x3F800000),
    ("tie up to even", 0x3F800000, 0x34400000, 0x3F800002),
    ("above the tie", 0x3F800000, 0x33800001, 0x3F800001),
    ("below the tie", 0x3F800001, 0x337FFFFF, 0x3F800001),
    ("tie carries into the exponent", 0x3FFFFFFF, 0x33800000, 0x40000000),
    ("negative tie to even", 0xBF800000, 0xB3800000, 0xBF800000),
    # cancellation
    ("massive cancellation", 0x3F800001, 0xBF800000, 0x34000000),
    ("cancellation to a negative ulp", 0x3F800000, 0xBF800001, 0xB4000000),
    ("exact cancellation", 0x40490FDB, 0xC0490FDB, 0x00000000),
    ("exact cancellation, negative first", 0xC0490FDB, 0x40490FDB, 0x00000000),
    ("borrow across the exponent", 0x40000000, 0xB3800000, 0x40000000),
    ("borrow below the tie", 0x40000000, 0xB4000000, 0x3FFFFFFF),
    # subnormal results and operands
    ("sum below the smallest normal", 0x00800001, 0x80800000, 0x00000000),
    ("negative sum below the smallest normal", 0x00800000, 0x80800001, 0x80000000),
    ("twice the smallest normal", 0x00800000, 0x00800000, 0x01000000),
    ("subnormal operand is a zero", 0x00000001, 0x3F800000, 0x3F800000),
    ("two subnormals give zero", 0x00400000, 0x00400000, 0x00000000),
    ("negative subnormals give -0", 0x80400000, 0x80000001, 0x80000000),
    ("negative subnormal and +0", 0x80400000, 0x00000000, 0x00000000),
    ("subnormal and a normal of the other sign", 0x007FFFFF, 0x80800000, 0x80800000),
    # NaN and infinities
    ("NaN operand", 0x7F800001, 0x3F800000, QUIET_NAN),
    ("negative NaN operand", 0x3F800000, 0xFFC12345, QUIET_NAN),
    ("NaN and infinity", 0x7F800000, 0x7FFFFFFF, QUIET_NAN),
    ("infinity minus infinity", 0x7F800000, 0xFF800000, QUIET_NAN),
    ("minus infinity plus infinity", 0xFF800000, 0x7F800000, QUIET_NAN),
    ("infinity plus infinity", 0x7F800000, 0x7F800000, 0x7F800000),
    ("minus infinity plus a number", 0xFF800000, 0x7F7FFFFF, 0xFF800000),
    ("a number plus infinity", 0x3F800000, 0x7F800000, 0x7F800000),
    # signed zeros
    ("+0 plus -0", 0x00000000, 0x80000000, 0x00000000),
    ("-0 plus +0", 0x80000000, 0x00000000, 0x00000000),
    ("-0 plus -0", 0x80000000, 0x80000000, 0x80000000),
    ("+0 plus +0", 0x00000000, 0x00000000, 0x00000000),
    ("-0 plus one", 0x80000000, 0x3F800000, 0x3F800000),
    ("minus one plus -0", 0xBF800000, 0x80000000, 0xBF800000),
    # overflow
    ("largest plus largest", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("largest plus half an ulp", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("largest plus a quarter ulp", 0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),
    ("negative overflow", 0xFF7FFFFF, 0xFF000000, 0xFF800000),
]


@pytest.mark.parametrize("name, first, second, expected", HAND_CASES,
                         ids=[case[0] for case in HAND_CASES])
def test_fp32_add_hand_cases(name, first, second, expected):
    assert fp32_add(first, second) == expected
    assert fp32_add(second, first) == expected


def random_operands(rng):
    kind = rng.randrange(6)
    first = rng.getrandbits(32)
    if kind == 0:
        second = rng.getrandbits(32)
    elif kind == 1:
        # Same exponent, either sign, for cancellation
        second = (first & 0x7F800000) | rng.getrandbits(23) | (rng.getrandbits(1) << 31)
    elif kind == 2:
        # Exponents within 26 of each other, where rounding matters
        exponent = ((first >> 23) & 0xFF) + rng.randint(-26, 26)
        exponent = min(max(exponent, 1), 254)
        second = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    elif kind == 3:
        # Near the smallest normal
        first = (rng.getrandbits(1) << 31) | (rng.randint(0, 3) << 23) | rng.getrandbits(23)
        second = (rng.getrandbits(1) << 31) | (rng.randint(0, 3) << 23) | rng.getrandbits(23)
    elif kind == 4:
        # Near the largest finite value
        first = (rng.getrandbits(1) << 31) | (rng.randint(250, 254) << 23) | rng.getrandbits(23)
        second = (first & 0x80000000) | (rng.randint(226, 254) << 23) | rng.getrandbits(23)
    else:
        # Low fraction bits that form exact ties
        exponent = rng.randint(30, 220)
        first = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        second = (first & 0x80000000) | ((exponent - 24) << 23) | (rng.getrandbits(1) << 22)
    return first, second


def test_fp32_add_matches_exact_rounding():
    rng = random.Random(SEED)
    count = 4000
    for _ in range(count):
        first, second = random_operands(rng)
        expected = reference_add(first, second)
        assert fp32_add(first, second) == expected, f"{first:08x} + {second:08x}"
    print(f"{count} random sums agree with the exact reference")


BF16_CASES = [
    ("one", 0x3F800000, 0x3F80),
    ("tie keeps even", 0x3F808000, 0x3F80),
    ("tie rounds odd up", 0x3F818000, 0x3F82),
    ("above the tie", 0x3F808001, 0x3F81),
    ("below the tie", 0x3F807FFF, 0x3F80),
    ("negative rounds away", 0xBF80C000, 0xBF81),
    ("carry into the exponent", 0x3FFFFFFF, 0x4000),
    ("smallest normal", 0x00800000, 0x0080),
    ("rounds up to the next binade", 0x00FFFFFF, 0x0100),
    ("subnormal to +0", 0x00400000, 0x0000),
    ("negative subnormal to -0", 0x80000001, 0x8000),
    ("+0", 0x00000000, 0x0000),
    ("-0", 0x80000000, 0x8000),
    ("infinity", 0x7F800000, 0x7F80),
    ("minus infinity", 0xFF800000, 0xFF80),
    ("signalling NaN in low bits", 0x7F800001, 0x7FC0),
    ("negative NaN keeps its payload", 0xFFA00000, 0xFFE0),
    ("quiet NaN", 0x7FC00000, 0x7FC0),
    ("NaN payload in the top bits", 0x7F810000, 0x7FC1),
    ("largest value overflows", 0x7F7FFFFF, 0x7F80),
    ("tie at the largest value overflows", 0x7F7F8000, 0x7F80),
    ("just below the overflow tie", 0x7F7F7FFF, 0x7F7F),
    ("negative overflow", 0xFF7FC000, 0xFF80),
]


@pytest.mark.parametrize("name, word, expected", BF16_CASES, ids=[case[0] for case in BF16_CASES])
def test_bf16_pack_cases(name, word, expected):
    assert bf16_pack(word) == expected


def test_bf16_pack_matches_exact_rounding():
    rng = random.Random(SEED + 1)
    count = 3000
    for _ in range(count):
        word = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        if rng.randrange(4) == 0:
            word = (word & 0xFFFF0000) | 0x8000
        sign, exponent, fraction = round_to_word(to_fraction(word), significand_bits=8,
                                                 exponent_min=-126, exponent_max=127)
        if exponent == "infinity":
            expected = (sign << 15) | 0x7F80
        else:
            expected = (sign << 15) | ((exponent + 127) << 7) | fraction
        assert bf16_pack(word) == expected, f"{word:08x}"
    print(f"{count} random BF16 packings agree with the exact reference")
