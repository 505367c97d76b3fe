# Tile layout, tags and egress addresses

import pytest

from model.layout import (BANK_WORDS, BANKS, BEATS, BF16, COLUMNS, FP32, LANES, ROWS, OutAddr, Tag,
                          bank_lane, beat_banks, beat_element, decode_out_addr, decode_tag,
                          drain_columns, drain_order, drain_reads, drain_rotation, element_beat,
                          element_location, encode_out_addr, encode_tag, segments)


def test_every_element_is_carried_exactly_once():
    seen = {}
    for beat in range(BEATS):
        for lane in range(LANES):
            element = beat_element(beat, lane)
            assert element not in seen, f"beat {beat} lane {lane} repeats {element}"
            seen[element] = (beat, lane)
            assert element_beat(*element) == (beat, lane)
    assert set(seen) == {(row, column) for row in range(ROWS) for column in range(COLUMNS)}


def test_every_element_is_stored_exactly_once():
    locations = {element_location(row, column) for row in range(ROWS) for column in range(COLUMNS)}
    assert len(locations) == ROWS * COLUMNS
    assert locations == {(bank, word, half) for bank in range(BANKS)
                         for word in range(BANK_WORDS) for half in range(2)}


def test_beat_layout_examples():
    # Beat 0 carries column 0 of rows 0 to 15 unswizzled
    assert [beat_element(0, lane) for lane in range(LANES)] == [(lane, 0) for lane in range(LANES)]

    # Beat 70 is column 6 of row group 1, swizzled by 3
    assert beat_element(70, 0) == (19, 6)
    assert beat_element(70, 3) == (16, 6)

    # Element (5, 33) sits in bank 5, word 11, upper half
    assert element_location(5, 33) == (5, 11, 1)


@pytest.mark.parametrize("beat", range(BEATS))
def test_ingress_beat_hits_sixteen_banks(beat):
    banks = beat_banks(beat)
    assert sorted(banks) == list(range(BANKS))
    for lane, bank in enumerate(banks):
        assert bank_lane(beat, bank) == lane
        row, column = beat_element(beat, lane)
        assert bank == ((column // 2) % 16 + (lane ^ ((column // 2) % 16))) % 16


def test_row_groups_are_consecutive_beats():
    for group in range(4):
        rows = {beat_element(beat, lane)[0] for beat in range(64 * group, 64 * group + 64)
                for lane in range(LANES)}
        assert rows == set(range(16 * group, 16 * group + 16))


@pytest.mark.parametrize("format, banks_read", [(FP32, 8), (BF16, 16)])
def test_drain_beat_reads_whole_words_in_distinct_banks(format, banks_read):
    for row, segment in drain_order(format):
        reads = drain_reads(format, row, segment)
        words = {}
        for bank, word, half in reads:
            words.setdefault(bank, set()).add((word, half))
        assert len(words) == banks_read, f"row {row} segment {segment}"
        for bank, halves in words.items():
            assert {half for _, half in halves} == {0, 1}
            assert len({word for word, _ in halves}) == 1

        # Check the rotation that lines banks up with lane pairs
        rotation = drain_rotation(format, row, segment)
        for pair in range(len(reads) // 2):
            assert reads[2 * pair][0] == (rotation + pair) % BANKS


@pytest.mark.parametrize("format, beats", [(FP32, 256), (BF16, 128)])
def test_drain_covers_the_tile_row_by_row(format, beats):
    order = drain_order(format)
    assert len(order) == beats
    elements = [(row, column) for row, segment in order for column in drain_columns(format, segment)]
    assert elements == [(row, column) for row in range(ROWS) for column in range(COLUMNS)]
    assert [segment for _, segment in order[:4]] == ([0, 1, 2, 3] if format == FP32 else [0, 2, 0, 2])
    assert segments(BF16) == (0, 2)


def test_in_tag_fields():
    tag = Tag(op=1, last=1, buffer=1, format=0, tile=0xA, beat=0x5C)
    assert encode_tag(tag) == 0xEA5C
    assert decode_tag(0x1234) == Tag(op=0, last=0, buffer=0, format=1, tile=2, beat=0x34)
    assert decode_tag(0x8000).op == 1
    assert decode_tag(0x4000).last == 1
    assert decode_tag(0x2000).buffer == 1
    assert decode_tag(0x00FF).beat == 255
    assert decode_tag(0x00C0).group == 3
    for word in range(1 << 16):
        assert encode_tag(decode_tag(word)) == word


def test_out_addr_fields():
    address = OutAddr(segment=2, row=63, tile=5, format=BF16, buffer=1, last=1, first=0)
    assert encode_out_addr(address) == 0x75FE
    assert decode_out_addr(0x8000) == OutAddr(0, 0, 0, 0, 0, 0, 1)
    assert decode_out_addr(0x0001).segment == 1
    assert decode_out_addr(0x0004).row == 1
    assert decode_out_addr(0x0F00).tile == 15
    for word in range(1 << 16):
        assert encode_out_addr(decode_out_addr(word)) == word
