# Whole-block runs of the cycle model

import pytest

from model.layout import BF16, BUFFER_A, BUFFER_B, FP32, REDUCE, SPILL
from model.ownership import (ERROR_EMPTY, ERROR_REPEAT, ERROR_SLICE, ERROR_TILE, RELEASE_BUFFER,
                             RELEASE_GROUP, Outcome)
from model.sru_model import run
from stimulus import (apply_slices, drained_beats, expected_drain, group_order, make_rng,
                      random_matrix, slice_beats)


def tile_of(result, buffer, tile):
    found = [entry for entry in result.tiles if entry.buffer == buffer and entry.tile == tile]
    assert len(found) == 1, f"expected one drained tile {tile} in buffer {buffer}"
    return found[0]


def read_cycle(result, buffer, group, nth_tile=0):
    serials = sorted({serial for _, index, serial, _ in result.group_reads if index == buffer})
    serial = serials[nth_tile]
    return next(cycle for cycle, index, entry, read in result.group_reads
                if index == buffer and entry == serial and read == group)


# Normal operation

@pytest.mark.parametrize("format", [FP32, BF16])
def test_spilled_tile_drains_unchanged(format):
    rng = make_rng(1)
    matrix = random_matrix(rng)
    order = list(range(256))
    rng.shuffle(order)
    result = run(slice_beats(BUFFER_A, 3, matrix, format=format, order=order))
    print(f"spilled tile sent in {len(result.egress)} beats by cycle {result.cycles}")
    assert drained_beats(tile_of(result, BUFFER_A, 3)) == expected_drain(matrix, BUFFER_A, 3, format)
    assert (result.error, result.error_tag, result.dropped, result.drained) == (0, 0, 0, 1)


def test_reduced_tile_sums_every_slice():
    rng = make_rng(2)
    matrices = [random_matrix(rng) for _ in range(3)]
    ops = [SPILL, REDUCE, REDUCE]
    beats = []
    for number, (matrix, op) in enumerate(zip(matrices, ops)):
        order = list(range(256))
        rng.shuffle(order)
        beats += slice_beats(BUFFER_B, 9, matrix, op=op, last=int(number == 2), order=order)
    result = run(beats)
    expected = expected_drain(apply_slices(matrices, ops), BUFFER_B, 9)
    assert drained_beats(tile_of(result, BUFFER_B, 9)) == expected
    assert (result.error, result.drained) == (0, 1)


def test_spill_slice_after_a_reduce_overwrites():
    rng = make_rng(3)
    matrices = [random_matrix(rng) for _ in range(3)]
    ops = [SPILL, REDUCE, SPILL]
    beats = []
    for number, (matrix, op) in enumerate(zip(matrices, ops)):
        beats += slice_beats(BUFFER_A, 4, matrix, op=op, last=int(number == 2))
    result = run(beats)
    assert drained_beats(tile_of(result, BUFFER_A, 4)) == expected_drain(matrices[2], BUFFER_A, 4)


def test_buffers_interleave_independently():
    rng = make_rng(4)
    first, second = random_matrix(rng), random_matrix(rng)
    beats_a = slice_beats(BUFFER_A, 1, first, format=BF16)
    beats_b = slice_beats(BUFFER_B, 1, second)
    beats = [beat for pair in zip(beats_a, beats_b) for beat in pair]
    result = run(beats)
    assert drained_beats(tile_of(result, BUFFER_A, 1)) == expected_drain(first, BUFFER_A, 1, BF16)
    assert drained_beats(tile_of(result, BUFFER_B, 1)) == expected_drain(second, BUFFER_B, 1)
    assert result.drained == 2


def test_reduce_close_behind_its_element_waits_four_cycles():
    rng = make_rng(5)
    matrices = [random_matrix(rng) for _ in range(2)]
    beats = slice_beats(BUFFER_A, 2, matrices[0], op=SPILL, last=0)
    beats += slice_beats(BUFFER_A, 2, matrices[1], op=REDUCE, last=1, order=[255] + list(range(255)))
    result = run(beats)
    gap = result.issue_cycles[256] - result.issue_cycles[255]
    print(f"reduce of beat 255 issued {gap} cycles after its spill")
    assert gap == 4
    expected = expected_drain(apply_slices(matrices, [SPILL, REDUCE]), BUFFER_A, 2)
    assert drained_beats(tile_of(result, BUFFER_A, 2)) == expected


# Errors

def test_dropped_beats_set_flags_and_change_nothing():
    rng = make_rng(6)
    matrix, junk = random_matrix(rng), random_matrix(rng)
    good = slice_beats(BUFFER_A, 7, matrix)
    bad = slice_beats(BUFFER_A, 7, junk)
    beats = good[:100]
    beats.append(bad[10])
    beats.append(slice_beats(BUFFER_A, 8, junk, order=[101])[0])
    beats.append(slice_beats(BUFFER_A, 7, junk, op=REDUCE, order=[102])[0])
    beats.append(slice_beats(BUFFER_B, 7, junk, op=REDUCE, order=[0])[0])
    beats += good[100:]
    result = run(beats)

    outcomes = [result.outcomes[index] for index in range(100, 104)]
    assert outcomes == [(Outcome.DROP, ERROR_REPEAT), (Outcome.DROP, ERROR_TILE),
                        (Outcome.DROP, ERROR_SLICE), (Outcome.DROP, ERROR_EMPTY)]
    assert result.error == ERROR_REPEAT | ERROR_TILE | ERROR_SLICE | ERROR_EMPTY
    assert result.error_tag == (1 << 16) | bad[10][0].word
    assert result.dropped == 4
    assert drained_beats(tile_of(result, BUFFER_A, 7)) == expected_drain(matrix, BUFFER_A, 7)


def test_error_clear_empties_the_tag_and_the_next_drop_fills_it():
    rng = make_rng(7)
    matrix = random_matrix(rng)
    beats = [slice_beats(BUFFER_A, 1, matrix, op=REDUCE, order=[0])[0]]
    late = slice_beats(BUFFER_B, 2, matrix, op=REDUCE, order=[5])[0]
    beats.append((late[0], late[1], 50))
    result = run(beats, commands={20: [("error_clear", 0xF)]})
    assert result.error == ERROR_EMPTY
    assert result.error_tag == (1 << 16) | late[0].word
    assert result.dropped == 2


# Abort

def test_abort_during_the_drain_sends_no_last_beat():
    rng = make_rng(8)
    first, second = random_matrix(rng), random_matrix(rng)
    probe = run(slice_beats(BUFFER_A, 1, first))
    abort_cycle = read_cycle(probe, BUFFER_A, 2) + 10
    beats = slice_beats(BUFFER_A, 1, first)
    beats += [(tag, data, abort_cycle + 50) for tag, data in slice_beats(BUFFER_A, 2, second)]
    result = run(beats, commands={abort_cycle: [("abort", 0b01)]})

    aborted = tile_of(result, BUFFER_A, 1)
    print(f"aborted tile sent {len(aborted.beats)} of 256 beats")
    assert 0 < len(aborted.beats) < 256
    assert not any(beat.address.last for beat in aborted.beats)
    assert drained_beats(aborted) == expected_drain(first, BUFFER_A, 1)[:len(aborted.beats)]
    assert drained_beats(tile_of(result, BUFFER_A, 2)) == expected_drain(second, BUFFER_A, 2)
    assert (result.drained, result.error) == (1, 0)


def test_abort_waits_for_writes_in_flight():
    rng = make_rng(9)
    beats = slice_beats(BUFFER_B, 1, random_matrix(rng), last=0)
    result = run(beats, commands={40: [("abort", 0b10)]})
    effect, buffer = result.aborts[0]
    issued_before = [cycle for cycle in result.issue_cycles.values() if cycle <= 40]
    issued_after = [cycle for cycle in result.issue_cycles.values() if cycle > 40]
    print(f"abort requested at cycle 40, taken at cycle {effect}")
    assert buffer == BUFFER_B
    assert effect == max(issued_before) + 9
    assert min(issued_after) >= effect
    assert result.status & (1 << 3)


def test_abort_after_the_last_read_changes_nothing():
    rng = make_rng(10)
    matrix = random_matrix(rng)
    probe = run(slice_beats(BUFFER_A, 1, matrix))
    last_read = read_cycle(probe, BUFFER_A, 3)
    result = run(slice_beats(BUFFER_A, 1, matrix), commands={last_read + 1: [("abort", 0b01)]})
    assert drained_beats(tile_of(result, BUFFER_A, 1)) == expected_drain(matrix, BUFFER_A, 1)
    assert result.drained == 1


# Requests that meet

@pytest.mark.parametrize("tile_two_groups", [[0, 1, 2, 3], [3, 2, 1, 0]])
def test_overlapped_tile_does_not_block_a_closed_one(tile_two_groups):
    # With tile 2's row group 0 sent last, the queue head for buffer B waits
    # while the drain is on the open tile 1, so the drain has to turn to B.
    rng = make_rng(11)
    first, second, third = random_matrix(rng), random_matrix(rng), random_matrix(rng)
    tile_one = slice_beats(BUFFER_A, 1, first)
    beats = tile_one[:64]
    beats += slice_beats(BUFFER_B, 2, second, order=group_order(tile_two_groups))
    beats += slice_beats(BUFFER_B, 3, third, order=[0])
    beats += tile_one[64:]
    result = run(beats)

    one, two = tile_of(result, BUFFER_A, 1), tile_of(result, BUFFER_B, 2)
    print(f"tile 2 finished at cycle {two.beats[-1].cycle}, tile 1 at {one.beats[-1].cycle}")
    assert drained_beats(one) == expected_drain(first, BUFFER_A, 1)
    assert drained_beats(two) == expected_drain(second, BUFFER_B, 2)
    assert two.beats[-1].cycle < one.beats[-1].cycle
    assert result.outcomes[320] == (Outcome.ISSUE, 0)
    assert result.issue_cycles[320] > read_cycle(result, BUFFER_B, 0)
    assert result.drained == 2 and result.error == 0
    assert result.status & (1 << 3)


@pytest.mark.parametrize("tile_five", ["reduced", "spilled with row group 0 last"])
def test_next_tile_waits_only_for_its_own_row_group(tile_five):
    rng = make_rng(12)
    matrices = [random_matrix(rng) for _ in range(3)]
    if tile_five == "reduced":
        beats = slice_beats(BUFFER_A, 5, matrices[0], op=SPILL, last=0)
        beats += slice_beats(BUFFER_A, 5, matrices[1], op=REDUCE, last=1)
        expected = expected_drain(apply_slices(matrices[:2], [SPILL, REDUCE]), BUFFER_A, 5)
    else:
        beats = slice_beats(BUFFER_A, 5, matrices[1], order=group_order([3, 2, 1, 0]))
        expected = expected_drain(matrices[1], BUFFER_A, 5)
    first_of_six = len(beats)
    beats += slice_beats(BUFFER_A, 6, matrices[2])
    result = run(beats)

    issued = result.issue_cycles[first_of_six]
    print(f"tile 6 beat 0 issued at cycle {issued}, "
          f"after row group 0 of tile 5 was read at {read_cycle(result, BUFFER_A, 0)}")
    assert result.outcomes[first_of_six] == (Outcome.ISSUE, 0)
    assert issued > result.issue_cycles[first_of_six - 1] + 1
    assert issued == read_cycle(result, BUFFER_A, 0) + 1
    assert issued < read_cycle(result, BUFFER_A, 1)
    assert drained_beats(tile_of(result, BUFFER_A, 5)) == expected
    assert drained_beats(tile_of(result, BUFFER_A, 6)) == expected_drain(matrices[2], BUFFER_A, 6)
    assert (result.error, result.dropped, result.drained) == (0, 0, 2)


# Throughput

PERIODS = 5
PERIOD_BEATS = 768


def alternating_workload():
    rng = make_rng(13)
    matrices = [random_matrix(rng) for _ in range(3)]
    beats = []
    for period in range(PERIODS):
        tile = (2 * period) % 16
        beats += slice_beats(BUFFER_A, tile, matrices[0], op=SPILL, last=0)
        beats += slice_beats(BUFFER_A, tile, matrices[1], op=REDUCE, last=1)
        beats += slice_beats(BUFFER_B, tile + 1, matrices[2])
    reduced = expected_drain(apply_slices(matrices[:2], [SPILL, REDUCE]), BUFFER_A, 0)
    return beats, reduced, matrices[2]


@pytest.mark.parametrize("release, period_cycles", [(RELEASE_GROUP, 768), (RELEASE_BUFFER, 776)])
def test_alternating_workload_throughput(release, period_cycles):
    beats, reduced, spilled = alternating_workload()
    result = run(beats, release=release)

    starts = [result.issue_cycles[period * PERIOD_BEATS] for period in range(PERIODS)]
    intervals = [later - earlier for earlier, later in zip(starts, starts[1:])]
    rate = 16 * PERIOD_BEATS / intervals[-1]
    print(f"{release} release: periods of {intervals} cycles, {rate:.2f} elements a cycle")
    assert intervals[1:] == [period_cycles] * (PERIODS - 2)
    if release == RELEASE_GROUP:
        assert result.head_waits == 0 and result.ingress_stalls == 0
        assert rate == 16.0
    else:
        assert round(rate, 2) == 15.84

    assert result.drained == 2 * PERIODS and result.error == 0
    for entry in result.tiles:
        if entry.buffer == BUFFER_A:
            expected = [data for _, data in reduced]
        else:
            expected = [data for _, data in expected_drain(spilled, BUFFER_B, entry.tile)]
        assert [beat.data for beat in entry.beats] == expected


# Same element at every gap

@pytest.mark.parametrize("gap", range(1, 8))
@pytest.mark.parametrize("op", [SPILL, REDUCE])
def test_second_operation_on_an_element_at_each_gap(gap, op):
    rng = make_rng(14)
    matrices = [random_matrix(rng) for _ in range(2)]
    repeated = 256 - gap
    beats = slice_beats(BUFFER_B, 3, matrices[0], op=SPILL, last=0)
    beats += slice_beats(BUFFER_B, 3, matrices[1], op=op, last=1,
                         order=[repeated] + [beat for beat in range(256) if beat != repeated])
    result = run(beats)
    issued = result.issue_cycles[256] - result.issue_cycles[repeated]
    assert issued == (max(gap, 4) if op == REDUCE else gap)
    expected = expected_drain(apply_slices(matrices, [SPILL, op]), BUFFER_B, 3)
    assert drained_beats(tile_of(result, BUFFER_B, 3)) == expected


# Enables and back-pressure

def test_egress_back_pressure_loses_no_beat():
    rng = make_rng(15)
    first, second = random_matrix(rng), random_matrix(rng)
    beats = slice_beats(BUFFER_A, 1, first) + slice_beats(BUFFER_B, 2, second, format=BF16)

    def out_ready(cycle):
        return cycle % 3 != 0

    result = run(beats, out_ready=out_ready)
    assert all(out_ready(beat.cycle) for beat in result.egress)
    assert drained_beats(tile_of(result, BUFFER_A, 1)) == expected_drain(first, BUFFER_A, 1)
    assert drained_beats(tile_of(result, BUFFER_B, 2)) == expected_drain(second, BUFFER_B, 2, BF16)
    assert result.drained == 2


def test_egress_disable_holds_the_drain_and_then_the_ingress():
    rng = make_rng(16)
    first, second = random_matrix(rng), random_matrix(rng)
    beats = slice_beats(BUFFER_A, 1, first) + slice_beats(BUFFER_A, 2, second)
    result = run(beats, commands={0: [("egress_enable", 0)], 800: [("egress_enable", 1)]})
    print(f"first beat sent at cycle {result.egress[0].cycle}, {result.ingress_stalls} stalled offers")
    assert result.egress[0].cycle > 800
    assert min(result.issue_cycles[index] for index in range(256, 512)) > 800
    assert result.ingress_stalls > 0
    assert drained_beats(tile_of(result, BUFFER_A, 1)) == expected_drain(first, BUFFER_A, 1)
    assert drained_beats(tile_of(result, BUFFER_A, 2)) == expected_drain(second, BUFFER_A, 2)


def test_second_tile_in_one_buffer_follows_without_a_gap():
    rng = make_rng(16)
    first, second = random_matrix(rng), random_matrix(rng)
    beats = slice_beats(BUFFER_A, 1, first) + slice_beats(BUFFER_A, 2, second)
    result = run(beats, commands={0: [("egress_enable", 0)], 400: [("egress_enable", 1)]})
    cycles = [beat.cycle for beat in result.egress]
    print(f"512 beats sent from cycle {cycles[0]} to {cycles[-1]}")
    assert cycles == list(range(cycles[0], cycles[0] + 512))
    assert drained_beats(tile_of(result, BUFFER_A, 2)) == expected_drain(second, BUFFER_A, 2)


def test_ingress_disable_takes_no_beat():
    rng = make_rng(17)
    beats = slice_beats(BUFFER_A, 1, random_matrix(rng))
    result = run(beats, commands={0: [("ingress_enable", 0)], 300: [("ingress_enable", 1)]})
    assert min(result.issue_cycles.values()) > 300
    assert result.drained == 1


def test_bf16_drain_sends_a_beat_every_cycle():
    rng = make_rng(18)
    beats = slice_beats(BUFFER_B, 4, random_matrix(rng), format=BF16)
    result = run(beats, commands={0: [("egress_enable", 0)], 300: [("egress_enable", 1)]})
    cycles = [beat.cycle for beat in result.egress]
    assert cycles == list(range(cycles[0], cycles[0] + 128))


def test_drained_counts_a_tile_after_its_last_beat():
    rng = make_rng(19)
    matrix = random_matrix(rng)
    beats = [(tag, data) for tile in range(3) for tag, data in slice_beats(BUFFER_A, tile, matrix)]
    result = run(beats)
    assert result.drained == 3
    assert [entry.tile for entry in result.tiles] == [0, 1, 2]
    assert all(entry.complete for entry in result.tiles)


# Status and repeated last flags

def test_status_shows_an_open_tile():
    rng = make_rng(20)
    result = run(slice_beats(BUFFER_A, 1, random_matrix(rng), order=range(100)))
    assert result.status == (1 << 1) | (1 << 2) | (1 << 5)
    assert result.drained == 0


def test_last_flag_in_two_slices_drops_the_second_slices_reduces():
    rng = make_rng(21)
    matrices = [random_matrix(rng) for _ in range(2)]
    beats = slice_beats(BUFFER_A, 1, matrices[0], op=SPILL, last=1)
    beats += slice_beats(BUFFER_A, 1, matrices[1], op=REDUCE, last=1)
    result = run(beats)
    assert drained_beats(tile_of(result, BUFFER_A, 1)) == expected_drain(matrices[0], BUFFER_A, 1)
    assert (result.error, result.dropped, result.drained) == (ERROR_EMPTY, 256, 1)
    assert result.error_tag == (1 << 16) | beats[256][0].word


# Random traffic with injected errors

def random_stream(rng, buffer, tiles):
    stream, expected, injected = [], [], []
    for number in range(tiles):
        tile = rng.randrange(16)
        format = rng.choice([FP32, BF16])
        slices = rng.randint(1, 3)
        ops = [SPILL] + [rng.choice([SPILL, REDUCE]) for _ in range(slices - 1)]
        matrices = [random_matrix(rng) for _ in range(slices)]
        for index, (matrix, op) in enumerate(zip(matrices, ops)):
            order = list(range(256))
            rng.shuffle(order)
            last = int(index == slices - 1)
            beats = slice_beats(buffer, tile, matrix, op=op, last=last, format=format, order=order)

            # Insert one bad beat into the middle of the slice
            position = rng.randint(1, 254)
            kind = rng.choice(["repeat", "tile", "slice"])
            if kind == "repeat":
                tag = beats[rng.randrange(position)][0]
                error = ERROR_REPEAT
            elif kind == "tile":
                tag = beats[position][0]._replace(tile=(tile + 1) % 16)
                error = ERROR_TILE
            else:
                tag = beats[position][0]._replace(op=1 - op)
                error = ERROR_SLICE
            bad = (tag, [rng.getrandbits(32) for _ in range(16)])
            stream += beats[:position] + [bad] + beats[position:]
            injected.append((bad, error))
        expected.append((tile, format, apply_slices(matrices, ops)))
    return stream, expected, injected


@pytest.mark.parametrize("seed", [31, 32, 33])
def test_random_traffic_drains_every_tile_exactly(seed):
    rng = make_rng(seed)
    streams = [random_stream(rng, buffer, 3) for buffer in (BUFFER_A, BUFFER_B)]
    pending = [list(stream) for stream, _, _ in streams]
    beats = []
    while any(pending):
        choice = rng.choice([index for index in (0, 1) if pending[index]])
        beats.append(pending[choice].pop(0))

    def out_ready(cycle):
        return (cycle * 7 + seed) % 5 != 0

    result = run(beats, out_ready=out_ready)
    print(f"seed {seed}: {len(beats)} beats, {result.dropped} dropped, done at cycle {result.cycles}")

    for buffer, (_, expected, _) in zip((BUFFER_A, BUFFER_B), streams):
        drained = [entry for entry in result.tiles if entry.buffer == buffer]
        assert len(drained) == len(expected)
        for entry, (tile, format, matrix) in zip(drained, expected):
            assert drained_beats(entry) == expected_drain(matrix, buffer, tile, format)

    injected = [(bad, error) for _, _, entries in streams for bad, error in entries]
    bad_ids = {id(bad) for bad, _ in injected}
    first_dropped = next(beat[0].word for beat in beats if id(beat) in bad_ids)
    assert result.dropped == len(injected)
    assert result.error == sum({error for _, error in injected})
    assert result.error_tag == (1 << 16) | first_dropped
    assert result.drained == 6
