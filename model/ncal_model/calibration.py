import argparse
import sys
import time

import numpy as np

from . import combiner, mash, spectrum, system
from .regs import Registers, address

SIGNAL_BANDS = (0, 1, 2)
BLOCK = 10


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


OLD_RESET = dict(dwell=4, step=8, mu=2, weights=[0x0000] + [0x1111] * 7)


def words_for(rounds, dwell):
    state = 8 * (dwell - 1) + 16 + 60
    return 8 * state * rounds + 3 * state + 2000


def frame_spectra(x):
    """Complex filter-bank outputs of every frame, in floating point."""
    w = spectrum.window() / float(1 << spectrum.WINDOW_SHIFT)
    starts = np.arange(0, len(x) - spectrum.FRAME + 1, spectrum.HOP)
    frames = np.stack([x[s:s + spectrum.FRAME] for s in starts]) * w
    return np.fft.rfft(frames, axis=1)[:, :spectrum.BANDS] / 32.0


def parts(mismatch, kind, level, words, seed):
    s1, s2, u, e1, e2 = mash.modulate(4 * words, mismatch=mismatch, kind=kind,
                                      amplitude=level, seed=seed, parts=True)
    return s1, s2, u, e1, e2


def leak_filter(taps, mismatch):
    """Coefficients of the stage-1 error in the output, in output LSBs."""
    pole = 1.0 - mismatch
    ntf = np.zeros(len(taps) + 1)
    ntf[:3] = [1.0, -2.0 * pole, pole * pole]
    h = np.r_[np.asarray(taps, dtype=np.float64), 0.0]
    return (2048.0 * ntf - mash.INTERSTAGE_GAIN * h) / 8.0


def inband_leakage(taps, mismatch, e1):
    """Stage-1 noise in the signal bands for the taps, in dB against the nominal taps."""
    level = []
    for h in (combiner.nominal_taps(len(taps)), taps):
        y = np.convolve(e1, leak_filter(h, mismatch))[:len(e1)]
        level.append((np.abs(frame_spectra(y)[:, list(SIGNAL_BANDS)]) ** 2).sum())
    return 10.0 * np.log10(level[1] / level[0])


def noise_spectra(mismatch, kind, level, seed=5, words=8000):
    """Mean band power of signal, leaked stage-1 noise and stage-2 noise at the nominal taps."""
    s1, s2, u, e1, e2 = parts(mismatch, kind, level, words, seed)
    taps = combiner.nominal_taps(12)
    signal = 2048.0 / 8.0 * u
    leak = np.convolve(e1, leak_filter(taps, mismatch))[:len(e1)]
    shaped = np.convolve(np.asarray(taps, dtype=np.float64), [1.0, -1.0])
    stage2 = -np.convolve(e2, shaped)[:len(e2)] / 8.0
    return [np.mean(np.abs(frame_spectra(x)) ** 2, axis=0) for x in (signal, leak, stage2)]


def print_spectra(mismatch, kind, level, top=12):
    signal, leak, stage2 = noise_spectra(mismatch, kind, level)
    print("band powers at the nominal taps, mismatch %.2f, %s at %.1f LSB" % (mismatch, kind, level))
    print("  band     signal       leak     stage 2   leak / rest")
    for b in range(top):
        print("  %4d  %9.3g  %9.3g  %9.3g  %8.2f"
              % (b, signal[b], leak[b], stage2[b], leak[b] / (signal[b] + stage2[b])))


def gradient(mismatch, kind, level, regs, seed=3, words=30000, taps_shown=6):
    """Mean change of E between +STEP and -STEP on each tap, and the scatter of E.

    Both are relative to the mean E of one state at the nominal taps. The
    scatter is the standard deviation of E over blocks of DWELL frames.
    """
    s1, s2 = mash.modulate(4 * words, mismatch=mismatch, kind=kind, amplitude=level, seed=seed)
    weights = np.asarray(regs.weights, dtype=np.float64)

    def energy(taps):
        y = combiner.combine(s1, s2, taps, regs.delay, regs.slip, 0, words).astype(np.float64)
        return (np.abs(frame_spectra(y)) ** 2) @ weights

    base = combiner.nominal_taps(12)
    per_frame = energy(base)
    blocks = [per_frame[i:i + regs.dwell].sum()
              for i in range(0, len(per_frame) - regs.dwell, regs.dwell + 2)]
    mean = regs.dwell * per_frame.mean()
    changes = []
    for k in range(taps_shown):
        plus = list(base)
        minus = list(base)
        plus[k] += regs.step
        minus[k] -= regs.step
        changes.append(regs.dwell * (energy(plus).mean() - energy(minus).mean()) / mean)
    return np.std(blocks) / mean, changes


def least_energy_taps(mismatch, kind, level, weights, seed=3, words=30000, ntaps=12):
    """The tap set of least mean E, by least squares over the frames of one run.

    Also returns the ratio of the smallest to the largest eigenvalue of the
    quadratic form, which shows how well E pins the taps down.
    """
    s1, s2, u, e1, e2 = parts(mismatch, kind, level, words, seed)
    count = len(s1)
    wanted = np.zeros(count)
    wanted[4:] = 2048.0 * s1[:-4] / 8.0
    target = frame_spectra(wanted)
    columns = []
    for k in range(ntaps):
        x = np.zeros(count)
        x[4 + k:] = s2[:count - 4 - k] / 8.0
        columns.append(frame_spectra(x))
    columns = np.array(columns)
    w = np.asarray(weights, dtype=np.float64)
    quadratic = np.einsum("kfb,lfb,b->kl", columns, np.conj(columns), w).real
    linear = np.einsum("kfb,fb,b->k", np.conj(columns), target, w).real
    taps = np.linalg.solve(quadratic, linear)
    eigen = np.linalg.eigvalsh(quadratic)
    return taps, eigen[0] / eigen[-1], inband_leakage(taps, mismatch, e1)


def convergence(title, mismatch, kind, level, rounds, regs, seed=11):
    words = words_for(rounds, regs.dwell)
    s1, s2, u, e1, e2 = parts(mismatch, kind, level, words, seed)
    result = system.run(s1, s2, regs, rounds=rounds)
    oob = np.array(result.round_oob)
    ideal = np.array(mash.ideal_taps(mismatch) + [0] * 9)
    print("%s: DWELL %d, STEP %d, MU %d, weights %s, mismatch %.2f, %s at %.1f LSB, seed %d"
          % (title, regs.dwell, regs.step, regs.mu,
             "".join("%x" % w for w in regs.weights), mismatch, kind, level, seed))
    print("  %d rounds in %d words" % (result.rounds_done, result.round_end_word[-1]))
    print("  rounds      E / first block   in-band leakage   tap distance")
    first = oob[:BLOCK].mean()
    for r in range(0, len(oob), BLOCK):
        taps = result.round_taps[r + BLOCK - 1] if r + BLOCK <= len(oob) else result.base_taps
        print("  %4d-%-4d   %8.3f          %+6.1f dB        %5d"
              % (r, min(r + BLOCK, len(oob)) - 1, oob[r:r + BLOCK].mean() / first,
                 inband_leakage(taps, mismatch, e1), np.abs(np.array(taps) - ideal).sum()))
    print("  final taps %s" % ",".join(str(t) for t in result.base_taps))
    print("  ideal taps %s" % ",".join(str(t) for t in ideal))
    return result


def trial(title, offset, regs, mismatch, kind, level, seed=12):
    words = 6000
    s1, s2 = mash.modulate(4 * words + 8, mismatch=mismatch, kind=kind, amplitude=level, seed=seed)

    # a positive offset makes stage 2 arrive one word late
    if offset > 0:
        s2 = np.r_[np.zeros(4 * offset, dtype=np.int64), s2[:-4 * offset]]
    elif offset < 0:
        s2 = np.r_[s2[-4 * offset:], np.zeros(-4 * offset, dtype=np.int64)]
    result = system.run(s1, s2, regs, rounds=0)
    energy = ", ".join("%.4g" % e for e in result.trial_energy)
    print("  %-22s E(slip 0, 1, 2) = %s, slip chosen %d" % (title, energy, result.slip))
    return result.slip


def main(argv=None):
    parser = argparse.ArgumentParser(description="Search and alignment trial on the model.")
    parser.add_argument("--rounds", type=int, default=100)
    parser.add_argument("--mismatch", type=float, default=0.1)
    parser.add_argument("--kind", default="band")
    parser.add_argument("--level", type=float, default=1.5)
    parser.add_argument("--seeds", type=int, nargs="+", default=[11, 12])
    args = parser.parse_args(argv)
    began = time.time()
    filter_bank = "exact" if system.exact_filter_bank() else "floating-point stand-in"
    print("filter bank: %s" % filter_bank)

    print_spectra(args.mismatch, args.kind, args.level)
    print_spectra(args.mismatch / 2, args.kind, args.level)

    print("change of E between +STEP and -STEP on taps 0 to 5, against the scatter of E")
    for title, regs in (("earlier reset values", settings(**OLD_RESET)),
                        ("reset values", Registers(12))):
        scatter, changes = gradient(args.mismatch, args.kind, args.level, regs)
        print("  %-22s DWELL %2d STEP %2d  scatter %.3f  changes %s"
              % (title, regs.dwell, regs.step, scatter, " ".join("%+.3f" % c for c in changes)))

    print("tap set of least E and its in-band leakage")
    for title, regs in (("earlier reset values", settings(**OLD_RESET)),
                        ("reset values", Registers(12))):
        taps, conditioning, leakage = least_energy_taps(args.mismatch, args.kind, args.level,
                                                        regs.weights)
        print("  %-22s %s  eigenvalue ratio %.1e  in-band leakage %+.1f dB"
              % (title, ",".join("%.0f" % t for t in taps), conditioning, leakage))

    for seed in args.seeds:
        convergence("reset values", args.mismatch, args.kind, args.level, args.rounds,
                    Registers(12), seed)
    convergence("earlier reset values", args.mismatch, args.kind, args.level, args.rounds,
                settings(**OLD_RESET), args.seeds[0])

    print("alignment trial at the reset values")
    regs = Registers(12)
    chosen = [trial("stage 2 one word early", -1, regs, args.mismatch, args.kind, args.level),
              trial("aligned", 0, regs, args.mismatch, args.kind, args.level),
              trial("stage 2 one word late", 1, regs, args.mismatch, args.kind, args.level)]
    print("  expected slips 2, 1, 0: %s" % ("pass" if chosen == [2, 1, 0] else "FAIL"))
    print("%.0f s" % (time.time() - began))
    return 0 if chosen == [2, 1, 0] else 1


if __name__ == "__main__":
    sys.exit(main())
