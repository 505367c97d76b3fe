# Tile layout, tags and egress addresses

from typing import NamedTuple

ROWS = 64
COLUMNS = 64
LANES = 16
BANKS = 16
BANK_WORDS = 128
BEATS = 256
GROUPS = 4
BEATS_PER_GROUP = BEATS // GROUPS
ROWS_PER_GROUP = ROWS // GROUPS

SPILL = 0
REDUCE = 1
FP32 = 0
BF16 = 1
BUFFER_A = 0
BUFFER_B = 1


class Tag(NamedTuple):
    op: int
    last: int
    buffer: int
    format: int
    tile: int
    beat: int

    @property
    def group(self):
        return self.beat // BEATS_PER_GROUP

    @property
    def word(self):
        return encode_tag(self)


def encode_tag(tag):
    return ((tag.op & 1) << 15) | ((tag.last & 1) << 14) | ((tag.buffer & 1) << 13) | (
        (tag.format & 1) << 12) | ((tag.tile & 0xF) << 8) | (tag.beat & 0xFF)


def decode_tag(word):
    return Tag(op=(word >> 15) & 1, last=(word >> 14) & 1, buffer=(word >> 13) & 1,
               format=(word >> 12) & 1, tile=(word >> 8) & 0xF, beat=word & 0xFF)


class OutAddr(NamedTuple):
    segment: int
    row: int
    tile: int
    format: int
    buffer: int
    last: int
    first: int


def encode_out_addr(address):
    return (address.segment & 3) | ((address.row & 0x3F) << 2) | ((address.tile & 0xF) << 8) | (
        (address.format & 1) << 12) | ((address.buffer & 1) << 13) | ((address.last & 1) << 14) | (
        (address.first & 1) << 15)


def decode_out_addr(word):
    return OutAddr(segment=word & 3, row=(word >> 2) & 0x3F, tile=(word >> 8) & 0xF,
                   format=(word >> 12) & 1, buffer=(word >> 13) & 1, last=(word >> 14) & 1,
                   first=(word >> 15) & 1)


def swizzle(column):
    return (column // 2) % LANES


def beat_element(beat, lane):
    group = beat // BEATS_PER_GROUP
    column = beat % COLUMNS
    return ROWS_PER_GROUP * group + (lane ^ swizzle(column)), column


def element_beat(row, column):
    group = row // ROWS_PER_GROUP
    lane = (row % ROWS_PER_GROUP) ^ swizzle(column)
    return BEATS_PER_GROUP * group + column, lane


def element_location(row, column):
    return (column // 2 + row) % BANKS, 2 * row + column // 32, column % 2


def beat_banks(beat):
    return [element_location(*beat_element(beat, lane))[0] for lane in range(LANES)]


def bank_lane(beat, bank):
    shift = swizzle(beat % COLUMNS)
    return ((bank - shift) % LANES) ^ shift


def segments(format):
    return (0, 1, 2, 3) if format == FP32 else (0, 2)


def elements_per_beat(format):
    return 16 if format == FP32 else 32


def drain_order(format):
    return [(row, segment) for row in range(ROWS) for segment in segments(format)]


def drain_beats_per_group(format):
    return ROWS_PER_GROUP * len(segments(format))


def drain_columns(format, segment):
    first = 16 * segment
    return list(range(first, first + elements_per_beat(format)))


def drain_reads(format, row, segment):
    return [element_location(row, column) for column in drain_columns(format, segment)]


def drain_rotation(format, row, segment):
    if format == FP32:
        return (8 * segment + row) % BANKS
    return row % BANKS
