import argparse
import sys
import time

import numpy as np

from . import combiner, mash, spectrum, system
from .regs import Registers, address

BLOCK = 20


def settings(dwell=None, step=None, mu=None, weights=None):
    regs = Registers(12)
    if weights is not None:
        for j, value in enumerate(weights):
            regs.write(address.WEIGHT + j, value)
    if dwell is not None:
        regs.write(address.DWELL, dwell)
    if step is not None:
        regs.write(address.STEP, step)
    if mu is not None:
        regs.write(address.MU, mu)
    return regs


def words_for(rounds, dwell):
    state = 8 * (dwell - 1) + 16 + 80
    return 8 * state * rounds + 3 * state + 2000


def inband_leakage(taps, mismatch, seed=13, words=40000):
    """Stage-1 noise left in bands 1 to 3, in dB against the nominal taps.

    The leakage is the output of the tap error h - h_ideal on stage 2 alone,
    which holds the stage-1 error, with a tone at the input as in operation.
    """
    s1, s2 = mash.modulate(4 * words, mismatch=mismatch, seed=seed)
    ideal = mash.ideal_taps(mismatch) + [0] * 9
    level = []
    for h in (combiner.nominal_taps(12), taps):
        error = np.array(h, dtype=np.float64) - ideal
        y = np.convolve(s2.astype(np.float64), error)[:len(s2)] / 8.0
        frames = y[:len(y) // 64 * 64].reshape(-1, 64)
        level.append(spectrum.band_powers(np.round(frames * 64))[:, 1:4].sum())
    return 10.0 * np.log10(level[1] / level[0])


def convergence(title, mismatch, rounds, dwell=None, step=None, mu=None,
                weights=None, seed=11):
    regs = settings(dwell, step, mu, weights)
    words = words_for(rounds, regs.dwell)
    s1, s2 = mash.modulate(4 * words, mismatch=mismatch, seed=seed)
    result = system.run(s1, s2, regs, rounds=rounds)
    oob = np.array(result.round_oob)
    ideal = np.array(mash.ideal_taps(mismatch) + [0] * 9)
    print("%s: DWELL %d, STEP %d, MU %d, weights %s, mismatch %.2f, %d rounds in %d words"
          % (title, regs.dwell, regs.step, regs.mu,
             "".join("%x" % w for w in regs.weights), mismatch,
             result.rounds_done, result.round_end_word[-1]))
    print("  rounds     OOB / first block   tap distance (sum of |h - ideal|, LSB)")
    first = oob[:BLOCK].mean()
    for r in range(0, len(oob), BLOCK):
        taps = np.array(result.round_taps[r])
        print("  %4d-%-4d  %8.3f            %5d"
              % (r, min(r + BLOCK, len(oob)) - 1, oob[r:r + BLOCK].mean() / first,
                 np.abs(taps - ideal).sum()))
    print("  final taps %s" % ",".join(str(t) for t in result.base_taps))
    print("  ideal taps %s" % ",".join(str(t) for t in ideal))
    print("  in-band leakage of the final taps against the nominal taps: %+.1f dB"
          % inband_leakage(result.base_taps, mismatch))
    return result


def trial(title, offset, seed=12):
    words = 6000
    s1, s2 = mash.modulate(4 * words + 8, mismatch=0.1, seed=seed)

    # a positive offset makes stage 2 arrive one word late
    if offset > 0:
        s2 = np.r_[np.zeros(4 * offset, dtype=np.int64), s2[:-4 * offset]]
    elif offset < 0:
        s2 = np.r_[s2[-4 * offset:], np.zeros(-4 * offset, dtype=np.int64)]
    regs = Registers(12)
    result = system.run(s1, s2, regs, rounds=0)
    energy = ", ".join("%.4g" % e for e in result.trial_energy)
    print("  %-22s E(slip 0, 1, 2) = %s, slip chosen %d" % (title, energy, result.slip))
    return result.slip


def main(argv=None):
    parser = argparse.ArgumentParser(description="Search and alignment trial on the model.")
    parser.add_argument("--rounds", type=int, default=300)
    parser.add_argument("--mismatch", type=float, default=0.1)
    args = parser.parse_args(argv)
    began = time.time()
    filter_bank = "exact" if system.exact_filter_bank() else "floating-point stand-in"
    print("filter bank: %s" % filter_bank)
    convergence("reset settings", args.mismatch, args.rounds)
    convergence("longer dwell, larger step", args.mismatch, args.rounds // 2,
                dwell=64, step=32)
    convergence("bands 4 to 7 only", args.mismatch, args.rounds // 2,
                dwell=64, step=32, weights=[0x0000, 0x1111] + [0] * 6)
    print("alignment trial")
    chosen = [trial("stage 2 one word early", -1), trial("aligned", 0),
              trial("stage 2 one word late", 1)]
    print("  expected slips 2, 1, 0: %s" % ("pass" if chosen == [2, 1, 0] else "FAIL"))
    print("%.0f s" % (time.time() - began))
    return 0 if chosen == [2, 1, 0] else 1


if __name__ == "__main__":
    sys.exit(main())
