import numpy as np

from . import combiner
from .energy import Accumulator, weighted_energy
from .system import STATES, TRIAL_SLIPS, OutOfWords, Result, Stream, Timing

COEFFICIENT_MIN = -8
COEFFICIENT_MAX = 7


def unit(ntaps):
    """One direction per tap, which is the search as built."""
    return [tuple(int(i == k) for i in range(ntaps)) for k in range(ntaps)]


def sum_preserving(ntaps):
    """+1 on tap k and -1 on tap k + 1, so no move changes the tap sum."""
    directions = []
    for k in range(ntaps - 1):
        d = [0] * ntaps
        d[k] = 1
        d[k + 1] = -1
        directions.append(tuple(d))
    return directions


def matched(ntaps):
    """Directions of a stage-1 pole error and of a loop-filter gain error.

    The pole direction is z^-1 (1 - z^-1) and the gain direction
    -z^-1 (1 - z^-1)^2 (2 - z^-1), the derivatives of the cancelling taps at
    zero error, scaled to small integers. Both sum to zero.
    """
    pole = [0, 1, -1] + [0] * (ntaps - 3)
    gain = [0, -2, 5, -4, 1] + [0] * (ntaps - 5)
    return [tuple(pole), tuple(gain)]


def check(directions, ntaps):
    for d in directions:
        if len(d) != ntaps:
            raise ValueError("direction %s has %d taps, not %d" % (d, len(d), ntaps))
        if any(c < COEFFICIENT_MIN or c > COEFFICIENT_MAX for c in d):
            raise ValueError("direction %s exceeds 4-bit coefficients" % (d,))


def in_use(regs):
    """Directions that the search takes with these registers: the NDIR directions or every tap."""
    if getattr(regs, "basis_en", False):
        return regs.directions
    return unit(regs.ntaps)


def shifted(base, direction, amount):
    return [combiner.saturate_tap(b + amount * c) for b, c in zip(base, direction)]


def moved(base, moves, mu):
    """Base taps after a round's moves, summed per tap before one saturation."""
    total = np.zeros(len(base), dtype=np.int64)
    for direction, sign in moves:
        total += sign * mu * np.asarray(direction, dtype=np.int64)
    return [combiner.saturate_tap(b + int(t)) for b, t in zip(base, total)]


def run(s1, s2, regs, directions, rounds=None, start_word=0, timing=None):
    """system.run with the perturbation and the move taken along tap directions.

    In round r, pair i uses direction j = (4r + i) mod len(directions). State
    2i applies base + STEP d_j and state 2i + 1 base - STEP d_j, and the move
    is +MU d_j or -MU d_j by the sign of the energy difference. Timing and
    everything else are those of system.run, which this equals for
    unit(NTAPS). A zero direction is allowed. Its states commit the base
    taps and its pairs move nothing.
    """
    check(directions, regs.ntaps)
    timing = timing or Timing()
    stream = Stream(s1, s2, regs.delay, start_word, timing)
    result = Result(slip=regs.slip, base_taps=list(regs.taps))
    if not regs.search_en and not regs.trial_en:
        return result
    base = list(regs.taps)
    slip = regs.slip
    commit = start_word + timing.start_to_commit
    count = len(directions)

    def state(taps, state_slip):
        powers, done, result.last_word = stream.measure(commit, taps, state_slip, regs.dwell)
        result.commits.append((commit - start_word, list(taps), state_slip))
        result.done.append(done - start_word)
        return powers, done

    pending = None
    finished = False
    try:
        if regs.trial_en:
            energy = Accumulator()
            for index, trial_slip in enumerate(TRIAL_SLIPS):
                powers, done = state(base, trial_slip)
                energy.add(index, powers)
                commit = done + timing.done_to_commit
            trial = [weighted_energy(energy, index, regs.weights) for index in range(3)]
            result.trial_energy = trial
            least = min(trial)
            slip = 1 if trial[1] == least else trial.index(least)
            result.trial_end_word = result.last_word
            commit = done + timing.trial_to_commit
        else:
            commit += 1

        computed = None
        r = 0
        while regs.search_en and (rounds is None or r < rounds):
            if pending is not None:
                base = moved(base, pending, regs.mu)
            pending = computed
            computed = None
            result.round_taps.append(list(base))
            round_start = commit
            energy = Accumulator()
            for index in range(STATES):
                direction = directions[(4 * r + index // 2) % count]
                delta = regs.step if index % 2 == 0 else -regs.step
                powers, done = state(shifted(base, direction, delta), slip)
                energy.add(index, powers)
                commit = done + timing.done_to_commit
            if done - round_start < timing.evaluation:
                raise RuntimeError("round shorter than its evaluation")
            commit = done + timing.round_to_commit
            computed = signs(energy, r, directions, regs)
            result.round_oob.append(np.mean([weighted_energy(energy, index, regs.weights)
                                             / energy.count[index] for index in range(STATES)]))
            result.round_end_word.append(result.last_word)
            r += 1
            result.rounds_done = r
        finished = True
    except OutOfWords:
        pass

    if finished and pending is not None:
        base = moved(base, pending, regs.mu)
    result.slip = slip
    result.base_taps = base
    return result


def signs(energy, r, directions, regs):
    """Moves of one round as (direction, +1 or -1), in the order of the pairs."""
    out = []
    for i in range(4):
        direction = directions[(4 * r + i) % len(directions)]
        if energy.count[2 * i] != energy.count[2 * i + 1]:
            continue
        plus = weighted_energy(energy, 2 * i, regs.weights)
        minus = weighted_energy(energy, 2 * i + 1, regs.weights)
        if plus > minus:
            out.append((direction, -1))
        elif plus < minus:
            out.append((direction, 1))
    return out
