#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ncal_model import combiner, mash, system  # noqa: E402
from ncal_model.regs import Registers, address  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def write_lines(path, lines):
    with open(path, "w") as f:
        for line in lines:
            f.write(line + "\n")


def write_case(name, s1, s2, writes, meta, dec=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "stg1.hex"),
                ["%04x" % w for w in combiner.pack_input(s1)])
    write_lines(os.path.join(folder, "stg2.hex"),
                ["%04x" % w for w in combiner.pack_input(s2)])
    write_lines(os.path.join(folder, "regs.hex"),
                ["%02x %04x" % (a, d & 0xFFFF) for a, d in writes])
    stale = os.path.join(folder, "dec.hex")
    if dec is not None:
        write_lines(stale, ["%015x" % w for w in dec])
    elif os.path.exists(stale):
        os.remove(stale)
    lines = ["generated model/gen_cases.py"]
    lines += ["%s %s" % (key, value) for key, value in meta.items()]
    write_lines(os.path.join(folder, "meta.txt"), lines)
    print("%-14s %6d words  %s" % (name, len(s1) // 4,
                                   " ".join("%s=%s" % kv for kv in meta.items()
                                            if kv[0] != "words")))


def fixed_writes(taps, delay, slip):
    writes = [(address.CTRL, 0x0000),
              (address.DELAY, delay),
              (address.SLIP, slip)]
    for k, tap in enumerate(taps):
        writes.append((address.TAP + k, tap))
    return writes


def fixed_case(name, s1, s2, writes, ntaps):
    regs = Registers(ntaps)
    for a, d in writes:
        regs.write(a, d)
    words = len(s1) // 4
    y = combiner.combine(s1, s2, regs.taps, regs.delay, regs.slip, 0, words)
    meta = {"words": words, "ntaps": ntaps, "search": 0,
            "delay": regs.delay, "slip": regs.slip}
    write_case(name, s1, s2, writes, meta, combiner.pack_words(y))


def fixed_nominal(ntaps):
    words = 3000
    s1, s2 = mash.modulate(4 * words, mismatch=0.02, kind="tone",
                           amplitude=5.0, seed=101)
    writes = fixed_writes(combiner.nominal_taps(combiner.MAX_TAPS), 4, 1)
    fixed_case("fixed_nominal", s1, s2, writes, ntaps)


def fixed_random(ntaps):
    words = 2000
    rng = np.random.default_rng(102)
    s1 = rng.integers(-8, 8, 4 * words)
    s2 = rng.integers(-8, 8, 4 * words)

    # Large taps of random sign, with one small tap and the most negative
    # code, so that both the linear range and saturation are reached.
    taps = rng.integers(1024, 2048, combiner.MAX_TAPS) * rng.choice([-1, 1], combiner.MAX_TAPS)
    taps[3] = rng.integers(-40, 41)
    taps[5] = -2048
    taps = np.clip(taps, combiner.TAP_MIN, combiner.TAP_MAX)

    # Every 32 words, lay the reversed tap signs into stage 2 at full scale,
    # so the sum peaks with one sign or the other.
    delay = 7
    slip = 2
    signs = np.sign(taps[:ntaps])
    for burst, start in enumerate(range(64, 4 * words - 64, 128)):
        sign = 1 if burst % 2 else -1
        s2[start:start + ntaps] = np.where(signs[::-1] * sign > 0, 7, -8)
        s1[start + ntaps - 1 + 4 * slip - delay] = -8 if sign > 0 else 7

    writes = fixed_writes([int(t) for t in taps], delay, slip)
    fixed_case("fixed_random", s1, s2, writes, ntaps)


def fixed_zero(ntaps):
    words = 1000
    rng = np.random.default_rng(103)
    s1 = rng.integers(-8, 8, 4 * words)
    s2 = rng.integers(-8, 8, 4 * words)
    writes = fixed_writes([0] * combiner.MAX_TAPS, 0, 0)
    fixed_case("fixed_zero", s1, s2, writes, ntaps)


def reset_writes(dwell=None):
    """The search settings written out, so a case holds whatever the RTL resets to."""
    regs = Registers()
    writes = [(address.DWELL, regs.dwell if dwell is None else dwell),
              (address.STEP, regs.step),
              (address.MU, regs.mu)]
    for j in range(8):
        value = sum(regs.weights[4 * j + i] << (4 * i) for i in range(4))
        writes.append((address.WEIGHT + j, value))
    return writes


def search_case(name, words, s1, s2, writes, ntaps, rounds, start_word, window):
    """Write a search case and the base taps that the model reaches after R rounds.

    The model's timing is the RTL's to the cycle, so the taps are exact when
    the first valid word is input word start_word. Every other start puts
    other samples in each frame, and tap_tol is the largest difference seen
    over the starts within the window around it.
    """
    regs = Registers(ntaps)
    for a, d in writes:
        regs.write(a, d)
    result = system.run(s1, s2, regs, rounds=rounds, start_word=start_word)
    if result.rounds_done < rounds:
        raise RuntimeError("%s: only %d of %d rounds in %d words"
                           % (name, result.rounds_done, rounds, words))
    spread = 0
    for start in range(start_word - window, start_word + window + 1):
        other = system.run(s1, s2, regs, rounds=rounds, start_word=start)
        if other.rounds_done < rounds:
            raise RuntimeError("%s: start %d completes only %d rounds" % (name, start, other.rounds_done))
        spread = max(spread, max(abs(a - b) for a, b in zip(other.base_taps, result.base_taps)))
    meta = {"words": words, "ntaps": ntaps, "search": 1,
            "delay": regs.delay, "slip": result.slip,
            "rounds": rounds,
            "taps": ",".join(str(t) for t in result.base_taps),
            "tap_tol": spread,
            "oob_ratio": "%.4f" % result.oob_ratio(),
            "start_word": start_word,
            "start_window": window,
            "end_word": result.round_end_word[rounds - 1]}
    write_case(name, s1, s2, writes, meta)
    return result


def calibrate(ntaps, window):
    words = 25000
    s1, s2 = mash.modulate(4 * words, mismatch=0.1, kind="band",
                           amplitude=1.5, seed=201)
    return search_case("calibrate", words, s1, s2, reset_writes(), ntaps,
                       calibrate.rounds, START_WORD, window)


calibrate.rounds = 24


def dwell1(ntaps, window):
    words = 7800
    s1, s2 = mash.modulate(4 * words, mismatch=0.1, kind="band",
                           amplitude=1.5, seed=202)
    return search_case("dwell1", words, s1, s2, reset_writes(dwell=1), ntaps,
                       dwell1.rounds, START_WORD, window)


dwell1.rounds = 10


def workload(ntaps, window):
    words = 20000
    s1, s2 = mash.modulate(4 * words, mismatch=0.03, kind="mixed",
                           amplitude=5.0, seed=203)
    return search_case("workload", words, s1, s2, reset_writes(), ntaps,
                       workload.rounds, START_WORD, window)


workload.rounds = 10

# after the register writes of a search case, with room for the bench's own
START_WORD = 1024


GENERATORS = {
    "fixed_nominal": fixed_nominal,
    "fixed_random": fixed_random,
    "fixed_zero": fixed_zero,
    "calibrate": calibrate,
    "dwell1": dwell1,
    "workload": workload,
}

SEARCH = ("calibrate", "dwell1", "workload")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of ncal.")
    parser.add_argument("cases", nargs="*", default=list(GENERATORS))
    parser.add_argument("--ntaps", type=int, default=8)
    parser.add_argument("--window", type=int, default=8,
                        help="first valid words on either side of start_word covered by tap_tol")
    args = parser.parse_args()
    for name in args.cases:
        if name in SEARCH:
            GENERATORS[name](args.ntaps, args.window)
        else:
            GENERATORS[name](args.ntaps)


if __name__ == "__main__":
    main()
