from dataclasses import dataclass, field

from .tables import signed

SWEEP_PAIRS = 2048
BLOCK_PAIRS = 1024
RECORD_POINTS = 1024
MAX_CROSSINGS = 2


@dataclass
class Crossing:
    pair: int          # interval (pair - 1, pair)
    mu: int            # fraction 0..63 from pair - 1 towards pair
    grid: int          # grid index, the crossing of grid * STEP


@dataclass
class Track:
    status: str = "good"                  # good, short or jump
    abort_pair: int = -1                  # pair whose processing aborted the sweep
    records: list = field(default_factory=lambda: [[], []])
    d: int = 0


def window_span(taps):
    """Pairs before and after the interval end that the partition window must hold."""
    before = taps // 2
    after = taps - taps // 2 - 1
    return before, after


def eligible_range(taps):
    """Local pair range i of a crossing in interval (I-1, I) whose whole window lies in the block."""
    before, after = window_span(taps)
    return before, BLOCK_PAIRS - 1 - after


def effective_step(step):
    return max(1, step & 0xFFFF)


def crossings(prev_phase, phase, u, next_grid, step):
    """Grid crossings of one interval. Returns (list of (mu, grid value), new U, new nextG)."""
    delta = signed((phase - prev_phase) & 0xFFFF, 16)
    u_new = u + delta
    found = []
    while next_grid < u_new:
        mu = ((next_grid - u) * 64) // delta
        found.append((mu, next_grid))
        next_grid += step
    return found, u_new, next_grid


def track(phases, step, taps):
    assert len(phases) == SWEEP_PAIRS
    step = effective_step(step)
    first, last = eligible_range(taps)
    result = Track()
    u = 0
    next_grid = step
    prev = phases[0]
    count = 0

    for pair in range(1, SWEEP_PAIRS):
        found, u, next_grid = crossings(prev, phases[pair], u, next_grid, step)
        prev = phases[pair]
        if len(found) > MAX_CROSSINGS:
            result.status = "jump"
            result.abort_pair = pair
            return result

        state = pair // BLOCK_PAIRS
        local = pair % BLOCK_PAIRS
        record = result.records[state]
        for mu, _ in found:
            count += 1
            if first <= local <= last and len(record) < RECORD_POINTS:
                record.append(Crossing(pair, mu, count))

        if local == last and len(record) < RECORD_POINTS:
            result.status = "short"
            result.abort_pair = pair
            return result

    result.d = (result.records[1][0].grid - result.records[0][0].grid) % 1024
    return result
