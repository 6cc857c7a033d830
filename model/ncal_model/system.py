from dataclasses import dataclass, field

import numpy as np

from . import combiner, latency, spectrum
from .energy import Accumulator, weighted_energy

try:
    from . import filter_bank as _filter_bank
except ImportError:
    _filter_bank = None

WORDS_PER_FRAME = 16
WORDS_PER_HOP = 8
STATES = 8
TRIAL_SLIPS = (0, 1, 2)
TAGS = 8


def band_powers(frames):
    if _filter_bank is not None and hasattr(_filter_bank, "band_powers"):
        return np.asarray(_filter_bank.band_powers(frames), dtype=np.int64)
    return spectrum.band_powers(frames)


def exact_filter_bank():
    return _filter_bank is not None and hasattr(_filter_bank, "band_powers")


@dataclass
class Timing:
    combiner: int = latency.COMBINER
    commit_to_word: int = latency.COMMIT_TO_WORD
    filter_bank: int = latency.FILTER_BANK
    frame_cycles: int = latency.FRAME_CYCLES
    entry: int = latency.ENTRY
    read_to_write: int = latency.READ_TO_WRITE
    write_to_done: int = latency.WRITE_TO_DONE
    start_to_commit: int = latency.START_TO_COMMIT
    done_to_commit: int = latency.DONE_TO_COMMIT
    round_to_commit: int = latency.ROUND_TO_COMMIT
    trial_to_commit: int = latency.TRIAL_TO_COMMIT
    evaluation: int = latency.ROUND_EVALUATION


@dataclass
class Result:
    slip: int = 1
    base_taps: list = field(default_factory=list)
    rounds_done: int = 0
    round_oob: list = field(default_factory=list)
    round_end_word: list = field(default_factory=list)
    round_taps: list = field(default_factory=list)
    trial_energy: list = field(default_factory=list)
    trial_end_word: int = 0
    last_word: int = 0
    commits: list = field(default_factory=list)
    done: list = field(default_factory=list)

    def oob_ratio(self, last=None):
        last = len(self.round_oob) if last is None else last
        return self.round_oob[last - 1] / self.round_oob[0]


class OutOfWords(Exception):
    pass


class Stream:
    """Output frames of the running stream for one tap set at a time."""

    def __init__(self, s1, s2, delay, start_word, timing):
        self.s1 = s1
        self.s2 = s2
        self.delay = delay
        self.start_word = start_word
        self.words = len(s1) // combiner.SAMPLES_PER_WORD
        self.timing = timing

    def first_frame(self, commit):
        """Start word of the first frame made only of words after the commit."""
        word = commit + self.timing.commit_to_word
        hops = -(-(word - self.start_word) // WORDS_PER_HOP)
        return self.start_word + WORDS_PER_HOP * max(hops, 0)

    def measure(self, commit, taps, slip, dwell):
        """Band powers of the first DWELL clean frames and the state's done cycle."""
        start = self.first_frame(commit)
        last = start + WORDS_PER_HOP * (dwell - 1)
        end = last + WORDS_PER_FRAME
        if end > self.words:
            raise OutOfWords
        y = combiner.combine(self.s1, self.s2, taps, self.delay, slip, start, end)
        frames = [y[4 * WORDS_PER_HOP * f:4 * WORDS_PER_HOP * f + 4 * WORDS_PER_FRAME]
                  for f in range(dwell)]
        powers = band_powers(np.array(frames))
        t = self.timing
        first_power = last + t.combiner + t.filter_bank
        done = (first_power + t.frame_cycles - 1 + t.entry + t.read_to_write
                + t.write_to_done)
        return powers, done, end


def perturbed(base, tap, delta):
    taps = list(base)
    taps[tap] = combiner.saturate_tap(taps[tap] + delta)
    return taps


def run(s1, s2, regs, rounds=None, start_word=0, timing=None):
    """Run trial and search rounds on a stream that never stops.

    The stream becomes valid at start_word and stays valid to its end.
    Returns once the given number of rounds has completed or the words run
    out, with the base taps in effect at the start of the next round.
    Commit and done cycles are recorded relative to start_word.
    """
    timing = timing or Timing()
    stream = Stream(s1, s2, regs.delay, start_word, timing)
    result = Result(slip=regs.slip, base_taps=list(regs.taps))
    if not regs.search_en and not regs.trial_en:
        return result
    base = list(regs.taps)
    slip = regs.slip
    commit = start_word + timing.start_to_commit
    ntaps = regs.ntaps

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
            # a round without a trial begins with its apply cycle
            commit += 1

        computed = None
        r = 0
        while regs.search_en and (rounds is None or r < rounds):
            if pending is not None:
                for tap, move in pending.items():
                    base[tap] = combiner.saturate_tap(base[tap] + move)
            pending = computed
            computed = None
            result.round_taps.append(list(base))
            round_start = commit
            energy = Accumulator()
            for index in range(STATES):
                tap = (4 * r + index // 2) % ntaps
                delta = regs.step if index % 2 == 0 else -regs.step
                powers, done = state(perturbed(base, tap, delta), slip)
                energy.add(index, powers)
                commit = done + timing.done_to_commit
            if done - round_start < timing.evaluation:
                raise RuntimeError("round shorter than its evaluation")
            commit = done + timing.round_to_commit
            computed = moves(energy, r, ntaps, regs)
            result.round_oob.append(np.mean([weighted_energy(energy, index, regs.weights)
                                             / energy.count[index] for index in range(STATES)]))
            result.round_end_word.append(result.last_word)
            r += 1
            result.rounds_done = r
        finished = True
    except OutOfWords:
        pass

    # moves computed from the second last round are applied when the next
    # round starts, which is where the base taps are read
    if finished and pending is not None:
        for tap, move in pending.items():
            base[tap] = combiner.saturate_tap(base[tap] + move)
    result.slip = slip
    result.base_taps = base
    return result


def moves(energy, r, ntaps, regs):
    out = {}
    for i in range(4):
        tap = (4 * r + i) % ntaps
        if energy.count[2 * i] != energy.count[2 * i + 1]:
            continue
        plus = weighted_energy(energy, 2 * i, regs.weights)
        minus = weighted_energy(energy, 2 * i + 1, regs.weights)
        if plus > minus:
            out[tap] = -regs.mu
        elif plus < minus:
            out[tap] = regs.mu
    return out
