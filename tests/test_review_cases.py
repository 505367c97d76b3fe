# Second review of the plan

import pytest

from model.layout import BUFFER_A, BUFFER_B
from model.ownership import Ownership
from model.reset_crossing import clear_outcomes, cleared_at_one_edge
from model.sru_model import DeadlockError, run
from stimulus import make_rng, random_matrix, slice_beats


# Case 1: the drain must turn to a closed tile in the other buffer

def interleaved_tiles():
    rng = make_rng(31)
    tile_one = slice_beats(BUFFER_A, 1, random_matrix(rng))
    beats = tile_one[:64]
    beats += slice_beats(BUFFER_B, 2, random_matrix(rng))
    beats += slice_beats(BUFFER_B, 3, random_matrix(rng), order=[0])
    beats += tile_one[64:]
    return beats


def stay_on_the_overlapped_tile(self, current):
    # The plan's first rule: finish the buffer the drain is on before another.
    if self.buffers[current].drain is not None:
        return current if self.next_ready(current) else None
    other = 1 - current
    return other if self.next_ready(other) else None


def test_case_1_drain_turns_to_the_closed_tile():
    result = run(interleaved_tiles())
    reads = [(buffer, group) for _, buffer, _, group in result.group_reads]
    print(f"row groups read in order: {reads}")
    assert reads[:5] == [(BUFFER_A, 0), (BUFFER_B, 0), (BUFFER_B, 1), (BUFFER_B, 2), (BUFFER_B, 3)]
    assert result.drained == 2 and result.error == 0


def test_case_1_drain_that_stays_on_the_overlapped_tile_deadlocks(monkeypatch):
    monkeypatch.setattr(Ownership, "choose", stay_on_the_overlapped_tile)
    with pytest.raises(DeadlockError) as stopped:
        run(interleaved_tiles())
    print(f"deadlock as expected: {stopped.value}")


# Case 4: a cross-domain reset clears a handshake half at one edge

PERIODS = {"clk": 900.9, "hclk": 2000.0}
PATHS = [30.0, 180.0, 420.0]


def sweep(period, retiming_flops):
    steps = int(period)
    for step in range(steps):
        assert_time = 10 * period + step * period / steps
        for outcome in clear_outcomes(assert_time, period, PATHS, retiming_flops):
            yield assert_time, outcome


@pytest.mark.parametrize("domain", PERIODS)
def test_case_4_reset_straight_into_the_half_can_clear_it_in_part(domain):
    partial = [time for time, outcome in sweep(PERIODS[domain], 0) if not cleared_at_one_edge(outcome)]
    print(f"{domain}: {len(partial)} assertion times clear the half in part or unknown")
    assert partial


@pytest.mark.parametrize("domain", PERIODS)
def test_case_4_two_flops_clear_the_half_at_one_edge(domain):
    checked = 0
    for time, outcome in sweep(PERIODS[domain], 2):
        assert cleared_at_one_edge(outcome), f"assertion at {time:.1f} ps gives {outcome}"
        checked += 1
    print(f"{domain}: {checked} outcomes, each clearing the half at one edge")
