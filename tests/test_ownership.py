# Tile buffer ownership, drain choice and error flags

from model.layout import BUFFER_A, BUFFER_B, FP32, BF16, REDUCE, SPILL, Tag
from model.ownership import (ERROR_EMPTY, ERROR_REPEAT, ERROR_SLICE, ERROR_TILE, RELEASE_BUFFER,
                             ErrorFlags, Outcome, Ownership)

ISSUE = (Outcome.ISSUE, 0)
WAIT = (Outcome.WAIT, 0)


def beat(op=SPILL, last=1, buffer=BUFFER_A, tile=1, index=0, format=FP32):
    return Tag(op=op, last=last, buffer=buffer, format=format, tile=tile, beat=index)


def fill(own, op=SPILL, last=1, buffer=BUFFER_A, tile=1, beats=range(256), land=True):
    for index in beats:
        tag = beat(op, last, buffer, tile, index)
        assert own.check(tag) == ISSUE, f"beat {index}"
        own.issue(tag)
        if land:
            own.land(tag)


def drain_groups(own, buffer, count):
    for _ in range(count):
        assert own.next_ready(buffer)
        own.group_read(buffer)


# Outcome table, row by row

def test_beat_waits_for_its_row_group_of_a_closed_tile():
    own = Ownership()
    fill(own)
    print("tile 1 closed in A; beats of the next tile wait per row group")
    assert own.check(beat(tile=2, index=0)) == WAIT
    assert own.check(beat(tile=2, index=200)) == WAIT

    # Check the beat only once its row group has been read
    assert own.check(beat(op=REDUCE, tile=2, index=5)) == WAIT
    drain_groups(own, BUFFER_A, 1)
    assert own.check(beat(op=REDUCE, tile=2, index=5)) == (Outcome.DROP, ERROR_EMPTY)
    assert own.check(beat(tile=2, index=5)) == ISSUE
    assert own.check(beat(tile=2, index=64)) == WAIT

    # Release the remaining row groups one at a time
    drain_groups(own, BUFFER_A, 2)
    assert own.check(beat(tile=2, index=191)) == ISSUE
    assert own.check(beat(tile=2, index=192)) == WAIT
    drain_groups(own, BUFFER_A, 1)
    assert own.buffers[BUFFER_A].drain is None
    assert own.check(beat(tile=2, index=255)) == ISSUE


def test_the_other_buffer_does_not_wait():
    own = Ownership()
    fill(own)
    assert own.check(beat(buffer=BUFFER_B, tile=2, index=0)) == ISSUE


def test_spill_into_a_free_buffer_opens_a_tile():
    own = Ownership()
    first = beat(last=0, tile=7, index=9, format=BF16)
    assert own.check(first) == ISSUE
    own.issue(first)
    context = own.buffers[BUFFER_A].fill
    assert (context.tile, context.format, context.slice_op, context.slice_last) == (7, BF16, SPILL, 0)
    assert own.fill_open(BUFFER_A) and not own.fill_open(BUFFER_B)

    # Ignore the format of the tile's other beats
    other = beat(last=0, tile=7, index=10, format=FP32)
    assert own.check(other) == ISSUE
    own.issue(other)
    assert own.buffers[BUFFER_A].fill.format == BF16


def test_reduce_into_a_free_buffer_is_dropped():
    own = Ownership()
    assert own.check(beat(op=REDUCE)) == (Outcome.DROP, ERROR_EMPTY)
    assert own.check(beat(op=REDUCE, last=0, buffer=BUFFER_B)) == (Outcome.DROP, ERROR_EMPTY)


def test_other_tile_id_is_dropped():
    own = Ownership()
    fill(own, beats=range(10))
    assert own.check(beat(tile=2, index=20)) == (Outcome.DROP, ERROR_TILE)


def test_repeated_beat_is_dropped():
    own = Ownership()
    fill(own, beats=range(10))
    assert own.check(beat(index=3)) == (Outcome.DROP, ERROR_REPEAT)


def test_slice_mismatch_is_dropped():
    own = Ownership()
    fill(own, op=SPILL, last=0, beats=range(10))
    assert own.check(beat(op=REDUCE, last=0, index=20)) == (Outcome.DROP, ERROR_SLICE)
    assert own.check(beat(op=SPILL, last=1, index=20)) == (Outcome.DROP, ERROR_SLICE)
    assert own.check(beat(op=SPILL, last=0, index=20)) == ISSUE


def test_slice_ends_at_its_256th_beat():
    own = Ownership()
    fill(own, op=SPILL, last=0)
    assert own.fill_open(BUFFER_A)
    assert own.buffers[BUFFER_A].drain is None

    # Open the next slice with another operation and the last-slice flag
    assert own.check(beat(op=REDUCE, last=1, index=0)) == ISSUE
    fill(own, op=REDUCE, last=1, beats=range(255))
    assert own.ready(BUFFER_A) == 0
    fill(own, op=REDUCE, last=1, beats=[255])
    assert not own.fill_open(BUFFER_A)
    assert own.ready(BUFFER_A) == 0b1111


def test_checks_are_made_in_table_order():
    own = Ownership()
    fill(own, op=SPILL, last=0, beats=range(10))
    assert own.check(beat(op=REDUCE, last=1, tile=3, index=4)) == (Outcome.DROP, ERROR_TILE)
    assert own.check(beat(op=REDUCE, last=1, tile=1, index=4)) == (Outcome.DROP, ERROR_REPEAT)


def test_dropped_beat_changes_no_state():
    own = Ownership()
    fill(own, op=SPILL, last=0, beats=range(10))
    before = repr(own.buffers)
    for tag in (beat(tile=3), beat(op=REDUCE, last=0, index=3), beat(op=REDUCE, last=0, index=30)):
        assert own.check(tag)[0] is Outcome.DROP
    assert repr(own.buffers) == before


def test_last_flag_in_two_slices_closes_the_first():
    own = Ownership()
    fill(own, op=SPILL, last=1)
    drain_groups(own, BUFFER_A, 4)
    assert own.check(beat(op=REDUCE, last=1, index=0)) == (Outcome.DROP, ERROR_EMPTY)
    assert own.check(beat(op=SPILL, last=1, index=0)) == ISSUE


# Drain contexts and readiness

def test_spilled_last_slice_drains_a_row_group_at_a_time():
    own = Ownership()
    fill(own, beats=range(64, 128))
    assert own.ready(BUFFER_A) == 0b0010
    assert not own.next_ready(BUFFER_A)
    fill(own, beats=range(0, 63))
    assert own.ready(BUFFER_A) == 0b0010
    fill(own, beats=[63], land=False)
    assert own.ready(BUFFER_A) == 0b0010
    own.land(beat(index=63))
    assert own.ready(BUFFER_A) == 0b0011
    assert own.draining(BUFFER_A)

    # Mask groups below the read count
    own.group_read(BUFFER_A)
    assert own.ready(BUFFER_A) == 0b0010
    assert own.buffers[BUFFER_A].landed[0] == 0


def test_reduced_last_slice_drains_after_every_write_landed():
    own = Ownership()
    fill(own, op=SPILL, last=0)
    fill(own, op=REDUCE, last=1, beats=range(255))
    assert own.ready(BUFFER_A) == 0
    assert not own.draining(BUFFER_A)
    fill(own, op=REDUCE, last=1, beats=[255], land=False)
    assert own.buffers[BUFFER_A].drain.closed
    assert own.ready(BUFFER_A) == 0
    own.land(beat(op=REDUCE, index=255))
    assert own.ready(BUFFER_A) == 0b1111


def test_closing_beat_waits_for_its_own_drain_context():
    own = Ownership()
    fill(own, tile=1)
    drain_groups(own, BUFFER_A, 3)

    # Fill tile 2 up to its closing beat while tile 1 still holds the context.
    # Its last row group waits for tile 1, so issue those beats unchecked.
    fill(own, tile=2, beats=range(192))
    assert own.buffers[BUFFER_A].pending is not None
    assert own.check(beat(tile=2, index=192)) == WAIT
    for index in range(192, 255):
        own.issue(beat(tile=2, index=index))
    assert own.check(beat(tile=2, index=255)) == WAIT


def test_held_context_takes_over_as_the_old_one_closes():
    own = Ownership()
    fill(own, tile=1)
    drain_groups(own, BUFFER_A, 3)
    fill(own, tile=2, beats=range(192))
    assert own.buffers[BUFFER_A].pending is not None

    # Read tile 1's last row group: tile 2's context opens with its three ready row groups
    drain_groups(own, BUFFER_A, 1)
    print("tile 1 read whole; tile 2 holds the drain context at once")
    assert own.buffers[BUFFER_A].pending is None
    assert own.buffers[BUFFER_A].drain.tile == 2
    assert own.ready(BUFFER_A) == 0b0111
    assert own.choose(BUFFER_A) == BUFFER_A
    fill(own, tile=2, beats=range(192, 256))
    assert own.ready(BUFFER_A) == 0b1111


def test_whole_buffer_release_waits_for_every_group():
    own = Ownership(release=RELEASE_BUFFER)
    fill(own)
    drain_groups(own, BUFFER_A, 3)
    assert own.check(beat(tile=2, index=0)) == WAIT
    drain_groups(own, BUFFER_A, 1)
    assert own.check(beat(tile=2, index=0)) == ISSUE


# Drain order at row-group boundaries

def open_spill(own, buffer, tile, groups):
    fill(own, buffer=buffer, tile=tile, beats=[index for group in groups
                                               for index in range(64 * group, 64 * group + 64)])


def test_drain_keeps_to_a_closed_tile_in_its_buffer():
    own = Ownership()
    fill(own, buffer=BUFFER_A, tile=1)
    fill(own, buffer=BUFFER_B, tile=2)
    assert own.choose(BUFFER_A) == BUFFER_A
    assert own.choose(BUFFER_B) == BUFFER_B


def test_drain_turns_to_a_closed_tile_before_an_open_one():
    own = Ownership()
    open_spill(own, BUFFER_A, 1, [0])
    fill(own, buffer=BUFFER_B, tile=2)
    assert own.choose(BUFFER_A) == BUFFER_B


def test_drain_overlaps_an_open_tile_when_nothing_is_closed():
    own = Ownership()
    open_spill(own, BUFFER_A, 1, [0])
    open_spill(own, BUFFER_B, 2, [0])
    assert own.choose(BUFFER_A) == BUFFER_A
    assert own.choose(BUFFER_B) == BUFFER_B
    drain_groups(own, BUFFER_A, 1)
    assert own.choose(BUFFER_A) == BUFFER_B


def test_drain_has_nothing_to_choose():
    own = Ownership()
    open_spill(own, BUFFER_A, 1, [1, 2])
    assert own.choose(BUFFER_A) is None
    assert own.choose(BUFFER_B) is None


# Abort

def test_abort_waits_for_writes_in_flight():
    own = Ownership()
    fill(own, beats=range(10), land=False)
    own.request_abort(BUFFER_A)
    assert own.check(beat(index=20)) == WAIT
    assert own.check(beat(buffer=BUFFER_B, index=20)) == ISSUE
    assert not own.try_abort(BUFFER_A)
    for index in range(10):
        own.land(beat(index=index))
    assert own.try_abort(BUFFER_A)
    assert not own.fill_open(BUFFER_A)
    assert own.buffers[BUFFER_A].landed == [0, 0, 0, 0]
    assert own.check(beat(tile=4, index=0)) == ISSUE


def test_abort_discards_the_draining_and_the_open_tile():
    own = Ownership()
    fill(own, tile=1)
    drain_groups(own, BUFFER_A, 1)
    fill(own, tile=2, beats=range(64))
    own.request_abort(BUFFER_A)
    assert own.try_abort(BUFFER_A)
    buffer = own.buffers[BUFFER_A]
    assert (buffer.fill, buffer.drain, buffer.pending) == (None, None, None)


# Error flags

def test_error_tag_holds_the_first_drop():
    flags = ErrorFlags()
    assert (flags.error, flags.error_tag(), flags.dropped) == (0, 0, 0)
    flags.update(ERROR_TILE, 0x1234)
    flags.update(ERROR_REPEAT, 0x5678)
    assert flags.error == ERROR_TILE | ERROR_REPEAT
    assert flags.error_tag() == 0x11234
    assert flags.dropped == 2


def test_partial_clear_keeps_the_tag():
    flags = ErrorFlags()
    flags.update(ERROR_TILE, 0x1234)
    flags.update(ERROR_REPEAT, 0x5678)
    flags.update(clear=ERROR_TILE)
    assert flags.error == ERROR_REPEAT
    assert flags.error_tag() == 0x11234


def test_full_clear_empties_the_tag():
    flags = ErrorFlags()
    flags.update(ERROR_SLICE, 0x0000)
    assert flags.error_tag() == 0x10000
    flags.update(clear=0xF)
    assert (flags.error, flags.error_tag()) == (0, 0)
    flags.update(ERROR_EMPTY, 0x8123)
    assert flags.error_tag() == 0x18123


def test_drop_in_the_cycle_of_a_clear_sets_its_bit_and_tag():
    flags = ErrorFlags()
    flags.update(ERROR_TILE, 0x1234)
    flags.update(ERROR_TILE, 0x4321, clear=ERROR_TILE)
    assert flags.error == ERROR_TILE
    assert flags.error_tag() == 0x14321

    # A clear that leaves a bit set keeps the older tag
    flags.update(ERROR_REPEAT, 0x0101)
    flags.update(ERROR_SLICE, 0x0202, clear=ERROR_REPEAT)
    assert flags.error == ERROR_TILE | ERROR_SLICE
    assert flags.error_tag() == 0x14321


def test_dropped_count_wraps():
    flags = ErrorFlags()
    flags.dropped = 0xFFFF
    flags.update(ERROR_EMPTY, 0x8000)
    assert flags.dropped == 0
