# Reset crossing into a running domain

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
