# Tile stimulus and expected egress

import random

from model.fp import bf16_pack, fp32_add
from model.layout import (BEATS, COLUMNS, FP32, LANES, ROWS, SPILL, OutAddr, Tag, beat_element,
                          encode_out_addr)


def random_word(rng):
    # Keep most values finite and normal so that sums carry information
    if rng.randrange(16) == 0:
        return rng.getrandbits(32)
    return (rng.getrandbits(1) << 31) | (rng.randint(100, 150) << 23) | rng.getrandbits(23)


def random_matrix(rng):
    return [[random_word(rng) for _ in range(COLUMNS)] for _ in range(ROWS)]


def slice_beats(buffer, tile, matrix, op=SPILL, last=1, format=FP32, order=None):
    beats = []
    for beat in order if order is not None else range(BEATS):
        data = [matrix[row][column] for row, column in
                (beat_element(beat, lane) for lane in range(LANES))]
        beats.append((Tag(op=op, last=last, buffer=buffer, format=format, tile=tile, beat=beat), data))
    return beats


def apply_slices(matrices, ops):
    result = [row[:] for row in matrices[0]]
    for matrix, op in zip(matrices[1:], ops[1:]):
        for row in range(ROWS):
            for column in range(COLUMNS):
                if op == SPILL:
                    result[row][column] = matrix[row][column]
                else:
                    result[row][column] = fp32_add(result[row][column], matrix[row][column])
    return result


def expected_drain(matrix, buffer, tile, format=FP32):
    beats = []
    if format == FP32:
        order = [(row, segment) for row in range(ROWS) for segment in range(4)]
    else:
        order = [(row, segment) for row in range(ROWS) for segment in (0, 2)]
    for index, (row, segment) in enumerate(order):
        columns = range(16 * segment, 16 * segment + (16 if format == FP32 else 32))
        if format == FP32:
            data = tuple(matrix[row][column] for column in columns)
        else:
            halves = [bf16_pack(matrix[row][column]) for column in columns]
            data = tuple(halves[2 * lane] | halves[2 * lane + 1] << 16 for lane in range(16))
        address = OutAddr(segment=segment, row=row, tile=tile, format=format, buffer=buffer,
                          last=int(index == len(order) - 1), first=int(index == 0))
        beats.append((encode_out_addr(address), data))
    return beats


def drained_beats(tile):
    return [(beat.addr, beat.data) for beat in tile.beats]


def make_rng(seed):
    return random.Random(seed)


def group_order(groups):
    return [beat for group in groups for beat in range(64 * group, 64 * group + 64)]

