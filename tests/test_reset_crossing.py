# Waits of the crossing handshakes after a reset

import pytest

from model.reset_crossing import command_flush_margin, status_flush_margin

CLK_PERIOD = 900.9
RATIOS = [1.401, 1.45, 1.6, 2000.0 / CLK_PERIOD, 3.0, 5.0, 11.1]
WAIT_EDGES = 6
PHASES = 200


def least_margin(margin, count):
    least = None
    for ratio in RATIOS:
        hclk_period = CLK_PERIOD * ratio
        receiving = hclk_period if margin is status_flush_margin else CLK_PERIOD
        sending = CLK_PERIOD if margin is status_flush_margin else hclk_period
        reset_edge = 10 * sending
        for step in range(PHASES):
            phase = receiving * step / PHASES
            for length in range(4):
                slack = margin(CLK_PERIOD, hclk_period, phase, reset_edge, reset_edge + length * sending, count)
                if least is None or slack < least[0]:
                    least = (slack, ratio, phase, length)
    return least


@pytest.mark.parametrize("margin", [status_flush_margin, command_flush_margin])
def test_six_edges_let_every_acknowledge_through(margin):
    slack, ratio, phase, length = least_margin(margin, WAIT_EDGES)
    print(f"{margin.__name__}: least slack {slack:.1f} ps at ratio {ratio:.3f}, phase {phase:.1f} ps, reset of {length + 1} edges")
    assert slack >= 0.0


@pytest.mark.parametrize("margin, count", [(status_flush_margin, 4), (command_flush_margin, 3)])
def test_a_shorter_wait_can_read_a_stale_acknowledge(margin, count):
    slack, ratio, phase, length = least_margin(margin, count)
    print(f"{margin.__name__} with {count} edges: slack {slack:.1f} ps at ratio {ratio:.3f}, phase {phase:.1f} ps")
    assert slack < 0.0
