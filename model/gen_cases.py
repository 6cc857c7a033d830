#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ncal_model import basis, calibration, combiner, loop_error, mash, system  # noqa: E402
from ncal_model.regs import DIRECTIONS, BasisRegisters, Registers, address  # noqa: E402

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


def per_tap_writes():
    """Per-tap mode written explicitly. BASIS ignores writes while SEARCH_EN is set."""
    return [(address.CTRL, 0x0000),
            (address.BASIS, 0x0000),
            (address.CTRL, 0x0003)]


def reset_writes(dwell=None):
    """The search settings written out, so a case holds whatever the RTL resets to."""
    regs = Registers()
    writes = per_tap_writes()
    writes += [(address.DWELL, regs.dwell if dwell is None else dwell),
              (address.STEP, regs.step),
              (address.MU, regs.mu)]
    for j in range(8):
        value = sum(regs.weights[4 * j + i] << (4 * i) for i in range(4))
        writes.append((address.WEIGHT + j, value))
    return writes


def search_case(name, words, s1, s2, writes, ntaps, rounds, start_word, window, registers=Registers):
    """Write a search case and the base taps that the model reaches after R rounds.

    The model's timing is the RTL's to the cycle, so the taps are exact when
    the first valid word is input word start_word. Every other start puts
    other samples in each frame, and tap_tol is the largest difference seen
    over the starts within the window around it. In direction mode the
    reference is the search along the directions that the writes leave.
    """
    regs = registers(ntaps)
    for a, d in writes:
        regs.write(a, d)
    basis_en = int(getattr(regs, "basis_en", False))
    ndir = getattr(regs, "ndir", 1)

    def search(start):
        if basis_en:
            return basis.run(s1, s2, regs, regs.directions, rounds=rounds, start_word=start)
        return system.run(s1, s2, regs, rounds=rounds, start_word=start)

    result = search(start_word)
    if result.rounds_done < rounds:
        raise RuntimeError("%s: only %d of %d rounds in %d words"
                           % (name, result.rounds_done, rounds, words))
    spread = 0
    for start in range(start_word - window, start_word + window + 1):
        other = search(start)
        if other.rounds_done < rounds:
            raise RuntimeError("%s: start %d completes only %d rounds" % (name, start, other.rounds_done))
        spread = max(spread, max(abs(a - b) for a, b in zip(other.base_taps, result.base_taps)))
    meta = {"words": words, "ntaps": ntaps, "search": 1,
            "delay": regs.delay, "slip": result.slip,
            "basis_en": basis_en, "ndir": ndir,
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


def direction_words(directions, ntaps):
    """DIR0_0 to DIR3_3 for up to four directions, zero where none is given."""
    words = [0] * (4 * DIRECTIONS)
    for j, direction in enumerate(directions):
        for k in range(ntaps):
            words[4 * j + k // 4] |= (direction[k] & 0xF) << (4 * (k % 4))
    return words


def basis_writes(ndir, words, dwell=None, step=None, mu=None):
    """Direction mode, every direction register and the study's search settings written out.

    The writes stand between CTRL 0 and CTRL 0x0003, because BASIS and the
    direction registers ignore writes while SEARCH_EN is set.
    """
    regs = BasisRegisters()
    writes = [(address.CTRL, 0x0000),
              (address.BASIS, 0x0004 | (ndir - 1))]
    for index, word in enumerate(words):
        writes.append((address.DIR + index, word))
    writes += [(address.DWELL, regs.dwell if dwell is None else dwell),
               (address.STEP, regs.step if step is None else step),
               (address.MU, regs.mu if mu is None else mu)]
    for j in range(8):
        value = sum(regs.weights[4 * j + i] << (4 * i) for i in range(4))
        writes.append((address.WEIGHT + j, value))
    writes.append((address.CTRL, 0x0003))
    return writes


def basis_calibrate(ntaps, window):
    """The study's reset settings in direction mode, with the reset directions."""
    regs = BasisRegisters(ntaps)
    rounds = basis_calibrate.rounds
    words = calibration.words_for(rounds, regs.dwell)
    s1, s2 = mash.modulate(4 * words, mismatch=0.1, kind="band",
                           amplitude=1.5, seed=211)
    writes = basis_writes(regs.ndir, regs.direction_words)
    return search_case("basis_calibrate", words, s1, s2, writes, ntaps, rounds,
                       START_WORD, window, BasisRegisters)


basis_calibrate.rounds = 24


def basis_ndir1(ntaps, window):
    """One direction in every pair, so that a round's four signs add up on each tap."""
    rounds = basis_ndir1.rounds
    words = calibration.words_for(rounds, 1)
    s1, s2 = mash.modulate(4 * words, mismatch=0.1, kind="band",
                           amplitude=1.5, seed=212)
    writes = basis_writes(1, direction_words(basis.matched(ntaps)[:1], ntaps), dwell=1, mu=2)
    return search_case("basis_ndir1", words, s1, s2, writes, ntaps, rounds,
                       START_WORD, window, BasisRegisters)


basis_ndir1.rounds = 8


def basis_ndir3(ntaps, window):
    """Three directions, so that the pointer steps by one direction a round."""
    rounds = basis_ndir3.rounds
    words = calibration.words_for(rounds, 1)
    s1, s2 = mash.modulate(4 * words, mismatch=0.1, kind="band",
                           amplitude=1.5, seed=213)
    third = [0] * ntaps
    third[2], third[3], third[4] = 1, -2, 1
    directions = basis.matched(ntaps) + [tuple(third)]
    writes = basis_writes(3, direction_words(directions, ntaps), dwell=1, mu=2)
    return search_case("basis_ndir3", words, s1, s2, writes, ntaps, rounds,
                       START_WORD, window, BasisRegisters)


basis_ndir3.rounds = 10


def basis_ndir4(ntaps, window):
    """Four directions with the extreme coefficients -8 and 7 and the last tap, on a gain error."""
    rounds = basis_ndir4.rounds
    words = calibration.words_for(rounds, 2)
    s1, s2 = loop_error.modulate(4 * words, gain_error=0.1, kind="band",
                                 amplitude=1.5, seed=214)[:2]
    third = [0] * ntaps
    third[3], third[4], third[5] = 7, -8, 1
    fourth = [0] * ntaps
    fourth[0], fourth[ntaps - 2], fourth[ntaps - 1] = 1, -3, 2
    directions = basis.matched(ntaps) + [tuple(third), tuple(fourth)]
    writes = basis_writes(4, direction_words(directions, ntaps), dwell=2, step=24, mu=3)
    return search_case("basis_ndir4", words, s1, s2, writes, ntaps, rounds,
                       START_WORD, window, BasisRegisters)


basis_ndir4.rounds = 8


def basis_reset(ntaps):
    """Reset value of every read-write register of release 1.1, in the form of regs.hex."""
    regs = BasisRegisters(ntaps)
    values = [(address.CTRL, int(regs.search_en) | int(regs.trial_en) << 1),
              (address.DELAY, regs.delay),
              (address.SLIP, regs.slip),
              (address.DWELL, regs.dwell),
              (address.STEP, regs.step),
              (address.MU, regs.mu),
              (address.ENTRY_SEL, 0)]
    for j in range(8):
        values.append((address.WEIGHT + j, sum(regs.weights[4 * j + i] << (4 * i) for i in range(4))))
    values.append((address.BASIS, regs.read(address.BASIS)))
    for index in range(4 * DIRECTIONS):
        values.append((address.DIR + index, regs.read(address.DIR + index)))
    for k in range(combiner.MAX_TAPS):
        values.append((address.TAP + k, regs.taps[k] if k < ntaps else 0))
    folder = os.path.join(CASES, "basis_reset")
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "resets.hex"),
                ["%02x %04x" % (a, d & 0xFFFF) for a, d in values])
    write_lines(os.path.join(folder, "meta.txt"),
                ["generated model/gen_cases.py", "ntaps %d" % ntaps])
    print("%-14s %6d registers" % ("basis_reset", len(values)))


GENERATORS = {
    "fixed_nominal": fixed_nominal,
    "fixed_random": fixed_random,
    "fixed_zero": fixed_zero,
    "calibrate": calibrate,
    "dwell1": dwell1,
    "workload": workload,
    "basis_calibrate": basis_calibrate,
    "basis_ndir1": basis_ndir1,
    "basis_ndir3": basis_ndir3,
    "basis_ndir4": basis_ndir4,
    "basis_reset": basis_reset,
}

SEARCH = ("calibrate", "dwell1", "workload", "basis_calibrate", "basis_ndir1", "basis_ndir3", "basis_ndir4")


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
