# Reset crossing into a running domain

import math

CLOCK_TO_Q = 40.0
SETUP = 25.0
HOLD = 10.0


def first_edge(change, period):
    """Edges at which a flop can first take an input that changes at time change.

    A change inside the setup or hold window of an edge leaves that edge's value
    unknown, so the flop may take it there or one period later.
    """
    edge = int(change // period) * period
    while edge + HOLD <= change:
        edge += period
    if edge - SETUP < change:
        return [edge, edge + period], True
    return [edge], False


def clear_outcomes(assert_time, period, paths, retiming_flops):
    """Possible outcomes of one reset assertion for a handshake half.

    The synchronized reset falls a clock-to-output delay after assert_time, since
    the synchronizer asserts asynchronously. It passes retiming_flops flip-flops of
    the receiving domain and then logic of the given path delays to the half's
    flip-flops, which reset synchronously. Each outcome is a list with, for every
    flip-flop, the edge at which it is cleared, or None if its input changed inside
    a setup or hold window.
    """
    starts = [assert_time + CLOCK_TO_Q]
    for _ in range(retiming_flops):
        edges = set()
        for start in starts:
            for edge in first_edge(start, period)[0]:
                edges.add(edge)
        starts = sorted(edge + CLOCK_TO_Q for edge in edges)

    outcomes = []
    for start in starts:
        outcome = []
        for path in paths:
            edges, unknown = first_edge(start + path, period)
            outcome.append(None if unknown else edges[0])
        outcomes.append(outcome)
    return outcomes


def cleared_at_one_edge(outcome):
    return None not in outcome and len(set(outcome)) == 1


def takes(change, period, phase):
    """Edges of a clock of the given phase at which a flop can first take a change."""
    edges, _ = first_edge(change - phase, period)
    return [edge + phase for edge in edges]


def status_flush_margin(clk_period, hclk_period, hclk_phase, reset_edge, release_edge, count):
    """Slack of the core half's first status sample after a reset.

    The reset clears status_request at the clk edge reset_edge, and the core
    half leaves reset after the clk edge release_edge. The 0 is taken as late as
    the synchronizers allow, and the fabric edge toggles as early, and the slack
    is the time from the moment at which u_status_ack_sync shows the 0 for good
    to the edge before the first sample, where it is read.
    """
    request_take = takes(reset_edge + CLOCK_TO_Q, hclk_period, hclk_phase)[-1]
    ack_change = request_take + 2 * hclk_period + CLOCK_TO_Q
    ack_settled = takes(ack_change, clk_period, 0.0)[-1] + clk_period

    counted = []
    edge = hclk_phase + hclk_period * math.floor((release_edge - 4 * clk_period - hclk_phase) / hclk_period)
    while len(counted) < count:
        seen = takes(edge + CLOCK_TO_Q, clk_period, 0.0)[0] + 2 * clk_period
        if seen >= release_edge + clk_period:
            counted.append(seen)
        edge += hclk_period
    sample = counted[-1] + clk_period
    return sample - clk_period - ack_settled


def command_flush_margin(clk_period, hclk_period, clk_phase, reset_edge, release_edge, count):
    """Slack of the fabric half's first command after a reset.

    The reset clears command_request at the hclk edge reset_edge, and the fabric
    half leaves reset after the hclk edge release_edge, then counts its own
    edges. The slack is the time from the moment at which u_command_ack_sync
    shows the 0 for good to the edge before the first send, where it is read.
    """
    request_take = takes(reset_edge + CLOCK_TO_Q, clk_period, clk_phase)[-1]
    ack_change = request_take + 2 * clk_period + CLOCK_TO_Q
    ack_settled = takes(ack_change, hclk_period, 0.0)[-1] + hclk_period
    send = release_edge + (count + 1) * hclk_period
    return send - hclk_period - ack_settled
