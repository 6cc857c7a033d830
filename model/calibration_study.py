#!/usr/bin/env python3
import argparse
import os
import sys
import time

# one BLAS thread per worker, so that --jobs bounds the thread count
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[name] = "1"

import numpy as np  # noqa: E402
from multiprocessing import Pool  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ncal_model import basis, calibration, combiner, loop_error, system  # noqa: E402
from ncal_model.regs import BasisRegisters, Registers, address  # noqa: E402

NTAPS = 8
SIGNAL_BANDS = (0, 1, 2)
LEAK_BANDS = (6, 7, 8, 9)
FORM_WORDS = 32768
CASES = (("pole", 0.05), ("pole", 0.1), ("gain", 0.1), ("gain", 0.2))
SEEDS = (11, 12, 13, 14, 15, 16)
CANDIDATE_SEEDS = (11, 12, 13)
POINTS = (0.1, 0.25, 0.5, 0.75, 1.0)
AFTER = (0.25, 0.5)

# weight 1 on bands 6 and 7 only
BANDS_6_7 = (0x0000, 0x1100, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000)

SEARCHES = {
    "as built": dict(directions="unit"),
    "as built, bands 6 and 7": dict(directions="unit", weights=BANDS_6_7),
    "sum-preserving": dict(directions="sum"),
    "pole and gain": dict(directions="matched"),
    "pole and gain, bands 6 and 7": dict(directions="matched", weights=BANDS_6_7),
    "fix": dict(directions="matched", weights=BANDS_6_7, dwell=16, mu=1),
}


def directions_for(kind):
    return {"unit": basis.unit, "sum": basis.sum_preserving,
            "matched": basis.matched}[kind](NTAPS)


def registers(search):
    regs = Registers(NTAPS)
    for j, value in enumerate(search.get("weights", ())):
        regs.write(address.WEIGHT + j, value)
    if "dwell" in search:
        regs.write(address.DWELL, search["dwell"])
    if "mu" in search:
        regs.write(address.MU, search["mu"])
    return regs


def mismatch(case):
    kind, size = case
    return (size, 0.0) if kind == "pole" else (0.0, size)


def case_name(case):
    return "%s error %.2f" % case


def stream(case, seed, words):
    pole, gain = mismatch(case)
    return loop_error.modulate(4 * words, pole_error=pole, gain_error=gain,
                               kind="band", amplitude=1.5, seed=seed)


def shifted(x, count):
    out = np.zeros(len(x))
    out[count:] = x[:len(x) - count]
    return out


class Leakage:
    """Leaked stage-1 noise of a tap set, from quadratic forms over one record.

    The leak is (2048 n1 - 4 h * e1) / 8 in output LSBs, with n1 the stage-1
    noise in s1 and e1 the stage-1 quantization error. Levels are in dB
    against the nominal taps.
    """

    def __init__(self, e1, noise1, ntaps=NTAPS, words=FORM_WORDS):
        e1 = e1[:4 * words]
        noise1 = noise1[:4 * words]
        target = calibration.frame_spectra(2048.0 / 8.0 * noise1)
        columns = np.array([calibration.frame_spectra(4.0 / 8.0 * shifted(e1, k))
                            for k in range(ntaps)])
        self.forms = {}
        for title, bands in (("signal", SIGNAL_BANDS), ("leak", LEAK_BANDS)):
            t = target[:, list(bands)]
            c = columns[:, :, list(bands)]
            quadratic = np.einsum("kfb,lfb->kl", c, np.conj(c)).real
            linear = np.einsum("kfb,fb->k", np.conj(c), t).real
            constant = float((np.abs(t) ** 2).sum())
            self.forms[title] = (quadratic, linear, constant)
        self.nominal = {title: self.power(combiner.nominal_taps(ntaps), title)
                        for title in self.forms}

    def power(self, taps, bands="signal"):
        quadratic, linear, constant = self.forms[bands]
        h = np.asarray(taps, dtype=np.float64)
        return constant - 2.0 * h @ linear + h @ quadratic @ h

    def level(self, taps, bands="signal"):
        return 10.0 * np.log10(self.power(taps, bands) / self.nominal[bands])


def energy_form(s1, s2, weights, ntaps=NTAPS, words=FORM_WORDS, delay=4):
    """E of a tap set as c - 2 h.b + h'Qh, for the stream and the weights."""
    s1 = s1[:4 * words].astype(np.float64)
    s2 = s2[:4 * words].astype(np.float64)
    target = calibration.frame_spectra(2048.0 / 8.0 * shifted(s1, delay))
    columns = np.array([calibration.frame_spectra(shifted(s2, delay + k) / 8.0)
                        for k in range(ntaps)])
    w = np.asarray(weights, dtype=np.float64)
    quadratic = np.einsum("kfb,lfb,b->kl", columns, np.conj(columns), w).real
    linear = np.einsum("kfb,fb,b->k", np.conj(columns), target, w).real
    constant = float(((np.abs(target) ** 2) @ w).sum())
    return quadratic, linear, constant


def energy(form, taps):
    quadratic, linear, constant = form
    h = np.asarray(taps, dtype=np.float64)
    return constant - 2.0 * h @ linear + h @ quadratic @ h


def round_starts(result, start_word=0):
    trial = len(system.TRIAL_SLIPS)
    return [result.commits[trial + system.STATES * r][0] + start_word
            for r in range(len(result.round_taps))]


def trajectory(result, meter, words):
    """In-band level of the base taps against stream position, and of the perturbed states."""
    starts = round_starts(result) + [words]
    levels = [meter.level(t) for t in result.round_taps] + [meter.level(result.base_taps)]
    points = []
    for fraction in POINTS:
        passed = [r for r, start in enumerate(starts) if start <= fraction * words]
        points.append(levels[passed[-1]] if passed else 0.0)
    worst = [max(level for level, start in zip(levels, starts) if start >= fraction * words)
             for fraction in AFTER]
    late = [r for r, start in enumerate(starts) if start >= AFTER[0] * words]
    peak = max(late, key=lambda r: levels[r])
    peak_taps = result.round_taps[peak] if peak < len(result.round_taps) else result.base_taps
    trial = len(system.TRIAL_SLIPS)
    half = [taps for (commit, taps, slip) in result.commits[trial:] if commit >= words / 2]
    states = 10.0 * np.log10(np.mean([meter.power(t) for t in half]) / meter.nominal["signal"])
    return dict(points=points, worst=worst, states=states,
                peak=(starts[peak] / words, peak_taps),
                leak=meter.level(result.base_taps, "leak"),
                rounds=result.rounds_done, taps=list(result.base_taps))


def search_job(job):
    case, seed, words, titles = job
    s1, s2, u, e1, e2, noise1 = stream(case, seed, words)
    meter = Leakage(e1, noise1)
    signal = np.abs(calibration.frame_spectra(2048.0 / 8.0 * u[:4 * FORM_WORDS])) ** 2
    out = {"nominal": 10.0 * np.log10(meter.nominal["signal"]
                                      / signal[:, list(SIGNAL_BANDS)].sum())}
    for title in titles:
        search = SEARCHES[title]
        result = basis.run(s1, s2, registers(search), directions_for(search["directions"]))
        out[title] = trajectory(result, meter, words)
    return case, seed, out


def run_searches(cases, seeds, titles, words, jobs):
    work = [(case, seed, words, titles) for case in cases for seed in seeds]
    results = {}
    with Pool(jobs) as pool:
        for case, seed, out in pool.imap(search_job, work):
            results[(case, seed)] = out
    return results


def same_as_built(rounds=20, seed=201):
    """The search along unit directions commits exactly what the model as built commits."""
    regs = Registers(NTAPS)
    s1, s2 = stream(("pole", 0.1), seed, calibration.words_for(rounds, regs.dwell))[:2]
    built = system.run(s1, s2, regs, rounds=rounds, start_word=1024)
    along = basis.run(s1, s2, regs, basis.unit(NTAPS), rounds=rounds, start_word=1024)
    same = (built.commits == along.commits and built.done == along.done
            and built.base_taps == along.base_taps)
    print("search along unit directions against the model as built, %d rounds: %d of %d"
          " commits equal, base taps %s"
          % (rounds, sum(a == b for a, b in zip(built.commits, along.commits)),
             len(built.commits), "equal" if built.base_taps == along.base_taps else "DIFFER"))
    return same


# diagnosis

def eigen_table(case, seed=3, words=FORM_WORDS, move=32.0):
    s1, s2, u, e1, e2, noise1 = stream(case, seed, words)
    meter = Leakage(e1, noise1, words=words)
    form = energy_form(s1, s2, Registers(NTAPS).weights, words=words)
    nominal = np.asarray(combiner.nominal_taps(NTAPS), dtype=np.float64)
    base = energy(form, nominal)
    values, vectors = np.linalg.eigh(form[0])
    print("directions of E at the reset weights, %s, seed %d, 8 taps, move of %.0f LSB"
          % (case_name(case), seed, move))
    print("  eigen  E change   in-band after move   tap sum   direction")
    for j in range(NTAPS):
        v = vectors[:, j] * np.sign(vectors[:, j].sum() or 1.0)
        change = 100.0 * values[j] * move ** 2 / base
        level = max(meter.level(nominal + move * v), meter.level(nominal - move * v))
        print("  %5d  %8.3g%%  %+8.1f dB          %+6.2f    %s"
              % (j, change, level, v.sum(), " ".join("%+.2f" % x for x in v)))


def sum_table(case, seed, rounds=120):
    regs = Registers(NTAPS)
    words = calibration.words_for(rounds, regs.dwell)
    s1, s2, u, e1, e2, noise1 = stream(case, seed, words)
    meter = Leakage(e1, noise1)
    result = basis.run(s1, s2, regs, basis.unit(NTAPS), rounds=rounds)
    nominal = np.asarray(combiner.nominal_taps(NTAPS), dtype=np.float64)
    k = np.arange(NTAPS, dtype=np.float64)
    span = np.stack([np.ones(NTAPS), k], 1)

    # sum and first moment of the whole cancelling filter, which 8 taps can cut short
    length = 400
    response = loop_error.TAP_SCALE * loop_error.ntf_response(*mismatch(case), length)
    response[:NTAPS] -= nominal
    whole = np.array([response.sum(), np.arange(length) @ response])
    print("search as built, %s, seed %d (cancelling filter: sum %+.1f, first moment %+.1f"
          " against the nominal taps)" % (case_name(case), seed, whole[0], whole[1]))
    print("  round   tap sum   first moment   in-band   with both set to the cancelling filter's")
    for r in range(0, rounds + 1, 20):
        taps = result.round_taps[r] if r < rounds else result.base_taps
        taps = np.asarray(taps, dtype=np.float64)
        change = taps - nominal
        repaired = taps + span @ np.linalg.solve(span.T @ span, whole - span.T @ change)
        print("  %5d   %+7.0f   %+12.0f   %+5.1f dB   %+6.1f dB"
              % (r, change.sum(), k @ change, meter.level(taps), meter.level(repaired)))


def scatter_table(case, seed=5, words=FORM_WORDS):
    """Standard deviation of E over blocks of DWELL frames, against its mean, at nominal taps."""
    regs = Registers(NTAPS)
    s1, s2 = stream(case, seed, words)[:2]
    y = combiner.combine(s1, s2, regs.taps, regs.delay, regs.slip, 0, words).astype(np.float64)
    power = np.abs(calibration.frame_spectra(y)) ** 2
    print("scatter of E between states at the nominal taps, %s" % case_name(case))
    for title, weights in (("bands 6 to 9", regs.weights),
                           ("bands 6 and 7", registers(SEARCHES["fix"]).weights)):
        per_frame = power @ np.asarray(weights, dtype=np.float64)
        cells = []
        for dwell in (8, 16):
            blocks = [per_frame[i:i + dwell].sum()
                      for i in range(0, len(per_frame) - dwell, dwell + 2)]
            cells.append("DWELL %2d %5.1f%%" % (dwell, 100.0 * np.std(blocks) / np.mean(blocks)))
        print("  %-14s %s" % (title, "   ".join(cells)))


def least_energy(s1, s2, meter, search, words):
    nominal = np.asarray(combiner.nominal_taps(NTAPS), dtype=np.float64)
    form = energy_form(s1, s2, registers(search).weights, words=words)
    span = np.array(directions_for(search["directions"]), dtype=np.float64).T
    span = span / np.linalg.norm(span, axis=0)
    quadratic = span.T @ form[0] @ span
    linear = span.T @ (form[1] - form[0] @ nominal)
    taps = nominal + span @ np.linalg.solve(quadratic, linear)
    eigen = np.linalg.eigvalsh(quadratic)
    pole = None
    if search["directions"] == "matched":
        pole = np.linalg.lstsq(np.array(basis.matched(NTAPS), dtype=np.float64).T,
                               taps - nominal, rcond=None)[0][0]
    return meter.level(taps), eigen[0] / eigen[-1], pole


def least_energy_table(cases, seeds=(3, 4, 5), words=FORM_WORDS):
    """Tap set of least E within each search's directions, its in-band level and conditioning."""
    titles = ("as built", "as built, bands 6 and 7", "sum-preserving",
              "pole and gain", "pole and gain, bands 6 and 7")
    print("least E within the directions of each search, 8 taps, in-band level over seeds %s"
          % ", ".join(str(s) for s in seeds))
    print("  %-30s %-16s %-20s %12s %16s" % ("search", "case", "in-band", "conditioning",
                                            "pole coefficient"))
    found = {}
    for case in cases:
        for seed in seeds:
            s1, s2, u, e1, e2, noise1 = stream(case, seed, words)
            meter = Leakage(e1, noise1, words=words)
            for title in titles:
                found.setdefault((case, title), []).append(
                    least_energy(s1, s2, meter, SEARCHES[title], words))
    for title in titles:
        for case in cases:
            rows = found[(case, title)]
            levels = [row[0] for row in rows]
            poles = [row[2] for row in rows if row[2] is not None]
            print("  %-30s %-16s %+6.1f to %+6.1f dB %12.1e %16s"
                  % (title, case_name(case), min(levels), max(levels),
                     max(row[1] for row in rows),
                     "%+.1f to %+.1f" % (min(poles), max(poles)) if poles else ""))


def tolerance_table(cases=CASES, seed=3, words=FORM_WORDS):
    """In-band level around the taps that cancel along the pole and gain directions."""
    nominal = np.asarray(combiner.nominal_taps(NTAPS), dtype=np.float64)
    span = np.array(basis.matched(NTAPS), dtype=np.float64).T
    offsets = (-8, -4, -2, 0, 2, 4, 8)
    print("in-band level against the pole coefficient, gain coefficient at its cancelling value,"
          " seed %d" % seed)
    print("  %-16s %s   %s" % ("case", " ".join("%6s" % ("%+d" % o) for o in offsets),
                              "tap 0 +1 LSB at nominal"))
    for case in cases:
        s1, s2, u, e1, e2, noise1 = stream(case, seed, words)
        meter = Leakage(e1, noise1, words=words)
        pole, gain = mismatch(case)
        centre = np.array([loop_error.TAP_SCALE * 2 * pole, loop_error.TAP_SCALE * gain]).round()
        levels = [meter.level(nominal + span @ (centre + [o, 0])) for o in offsets]
        bumped = nominal.copy()
        bumped[0] += 1
        print("  %-16s %s   %+6.1f" % (case_name(case), " ".join("%+6.1f" % x for x in levels),
                                      meter.level(bumped)))


def bias_table(case=("gain", 0.1), seed=3, words=FORM_WORDS):
    """Pole coefficient of least E, with and without the stage-2 noise in the output."""
    s1, s2, u, e1, e2, noise1 = stream(case, seed, words)
    meter = Leakage(e1, noise1, words=words)
    print("pole coefficient of least E, pole and gain directions, %s, seed %d"
          " (0 cancels; in tap LSBs)" % (case_name(case), seed))
    for title in ("pole and gain", "pole and gain, bands 6 and 7"):
        search = SEARCHES[title]
        level, conditioning, pole = least_energy(s1, s2, meter, search, words)

        # stage 2 as an exact copy of 4 e1, so E holds no stage-2 noise
        form = energy_form(s1, 4.0 * e1, registers(search).weights, words=words)
        nominal = np.asarray(combiner.nominal_taps(NTAPS), dtype=np.float64)
        span = np.array(basis.matched(NTAPS), dtype=np.float64).T
        coefficients = np.linalg.solve(span.T @ form[0] @ span,
                                       span.T @ (form[1] - form[0] @ nominal))
        print("  %-30s with stage-2 noise %+5.1f (in-band %+5.1f dB),"
              " without %+5.1f (in-band %+5.1f dB)"
              % (title, pole, level, coefficients[0], meter.level(nominal + span @ coefficients)))


def mean_db(values):
    return 10.0 * np.log10(np.mean(10.0 ** (np.asarray(values) / 10.0)))


def candidate_table(results, cases, seeds, titles):
    print("in-band leakage of the base taps against the nominal taps, worst after 25%% of the"
          " run and mean at its end, over seeds %s" % ", ".join(str(s) for s in seeds))
    print("  %-30s %s" % ("search", "   ".join("%-17s" % case_name(c) for c in cases)))
    for title in titles:
        cells = []
        for case in cases:
            worst = [results[(case, seed)][title]["worst"][0] for seed in seeds]
            final = [results[(case, seed)][title]["points"][-1] for seed in seeds]
            cells.append("%+5.1f (end %+5.1f)" % (max(worst), mean_db(final)))
        print("  %-30s %s" % (title, "   ".join(cells)))


def compare_table(results, case, seeds, titles, words):
    nominal = [results[(case, seed)]["nominal"] for seed in seeds]
    print("%s, %d words a run (%.0f us of stream at 1.2 GHz), nominal taps leak %.1f to %.1f dB"
          " against the signal in bands 0 to 2"
          % (case_name(case), words, words / 1200.0, min(nominal), max(nominal)))
    print("  %-8s %4s %6s  %s  %s  %6s  %6s  %s"
          % ("search", "seed", "rounds",
             " ".join("%6.0f%%" % (100 * p) for p in POINTS),
             " ".join("after %2.0f%%" % (100 * a) for a in AFTER),
             "states", "6 to 9", "taps"))
    for title in titles:
        for seed in seeds:
            t = results[(case, seed)][title]
            print("  %-8s %4d %6d  %s  %s  %+6.1f  %+6.1f  %s"
                  % (title, seed, t["rounds"],
                     " ".join("%+7.1f" % p for p in t["points"]),
                     " ".join("%+9.1f" % w for w in t["worst"]),
                     t["states"], t["leak"], ",".join(str(x) for x in t["taps"])))
        rows = [results[(case, seed)][title] for seed in seeds]
        print("  %-8s %4s %6s  %s  %s  %+6.1f  %+6.1f"
              % (title, "all", "",
                 " ".join("%+7.1f" % max(r["points"][i] for r in rows)
                          for i in range(len(POINTS))),
                 " ".join("%+9.1f" % max(r["worst"][i] for r in rows)
                          for i in range(len(AFTER))),
                 max(r["states"] for r in rows), max(r["leak"] for r in rows)))


# second study: STEP, DWELL and the directions against the leakage of the perturbed states

STUDY_WORDS = 2 * 129116
CHOOSE_SEEDS = (11, 12, 13)
JUDGE_SEEDS = (21, 22, 23, 24, 25, 26)
POLE = (0, 1, -1, 0, 0, 0, 0, 0)
GAIN = (0, -2, 5, -4, 1, 0, 0, 0)

# -z^-1 (1 - z^-1)^2 (3 - z^-1), the gain direction less z^-1 (1 - z^-1)^2
GAIN_WIDE = (0, -3, 7, -5, 1, 0, 0, 0)

# stimulus and mismatch of each case
STUDY_CASES = {
    "pole 0.05": dict(pole_error=0.05),
    "pole 0.10": dict(pole_error=0.1),
    "gain 0.10": dict(gain_error=0.1),
    "gain -0.10": dict(gain_error=-0.1),
    "gain 0.20": dict(gain_error=0.2),
    "pole 0.05, gain 0.10": dict(pole_error=0.05, gain_error=0.1),
    "gain 0.10, tone": dict(gain_error=0.1, kind="tone", amplitude=5.0),
    "gain 0.10, workload": dict(gain_error=0.1, kind="mixed", amplitude=5.0),
    "loop delay 0.10": dict(excess_delay=0.1),
    "first integrator 0.10": dict(first_gain_error=0.1),
}
CHOOSE_CASES = ("pole 0.05", "pole 0.10", "gain 0.10", "gain -0.10", "gain 0.20",
                "pole 0.05, gain 0.10")

# first-order change of the cancelling taps for each kind of mismatch
CHANGES = {
    "pole_error": loop_error.pole_direction,
    "gain_error": loop_error.gain_direction,
    "excess_delay": loop_error.delay_direction,
    "first_gain_error": loop_error.first_gain_direction,
}


def within(name, directions):
    """Whether the directions span the first-order change of every mismatch of the case."""
    span = np.array(directions, dtype=np.float64).T
    for key, direction in CHANGES.items():
        if STUDY_CASES[name].get(key):
            change = direction(NTAPS)
            residual = change - span @ np.linalg.lstsq(span, change, rcond=None)[0]
            if np.linalg.norm(residual) > 1e-6 * np.linalg.norm(change):
                return False
    return True


def taps_text(direction):
    last = max([k for k, c in enumerate(direction) if c] + [4])
    return ",".join(str(c) for c in direction[:last + 1])


def setting(step, dwell, mu=1, weights=BANDS_6_7, directions=(POLE, GAIN)):
    return dict(step=step, dwell=dwell, mu=mu, weights=tuple(weights),
                directions=tuple(tuple(d) for d in directions))


def setting_name(chosen):
    parts = ["STEP %d" % chosen["step"], "DWELL %d" % chosen["dwell"], "MU %d" % chosen["mu"]]
    if chosen["weights"] != BANDS_6_7:
        parts.append("weights %s" % ",".join("%04x" % w for w in chosen["weights"][:3]))
    if chosen["directions"] != (POLE, GAIN):
        parts.append("directions %s" % " ".join(taps_text(d) for d in chosen["directions"]))
    return ", ".join(parts)


ATTEMPTS = {
    "step and dwell": [setting(step, dwell) for dwell in (16, 32, 48) for step in (4, 6, 8, 11)],
    "directions and dwell": [setting(step, dwell, directions=directions)
                             for directions in ((POLE, GAIN), (POLE, GAIN_WIDE))
                             for dwell in (64, 96) for step in (8, 11)],
}


# third study: three reset directions with the excess loop delay among them

THIRD_SEEDS = (31, 32, 33, 34, 35, 36)
ANALYSIS_SEEDS = (3, 4, 5)

# The gain direction one sample later. With GAIN it spans the loop-delay change
# z^-1 (1 - z^-1)^3 (2 - z^-1) exactly, which needs a coefficient of 9.
GAIN_LATE = (0, 0, -2, 5, -4, 1, 0, 0)

# the loop-delay change scaled by -8/9 and rounded to a zero sum
DELAY_ROUNDED = (0, -2, 6, -8, 5, -1, 0, 0)

# twice the pole direction, which moves the pole coefficient 2 LSB a pair in place of a
# separate step for that direction
POLE_DOUBLE = (0, 2, -2, 0, 0, 0, 0, 0)

# weight 1 on bands 5 and 7 and 3 on band 6
BANDS_5_7 = (0x0000, 0x1310, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000)
BANDS_5_7_EVEN = (0x0000, 0x1210, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000)

THREE = (POLE, GAIN, GAIN_LATE)
ATTEMPTS["third"] = [
    setting(8, 64, directions=THREE),
    setting(8, 64, weights=BANDS_5_7, directions=THREE),
    setting(6, 64, weights=BANDS_5_7, directions=THREE),
    setting(4, 64, weights=BANDS_5_7, directions=THREE),
    setting(4, 96, weights=BANDS_5_7, directions=THREE),
    setting(4, 128, weights=BANDS_5_7, directions=THREE),
    setting(4, 64, weights=BANDS_5_7_EVEN, directions=THREE),
    setting(4, 64, weights=BANDS_5_7, directions=(POLE, GAIN, DELAY_ROUNDED)),
]
ATTEMPTS["third, faster moves"] = [
    setting(8, 32, weights=BANDS_5_7, directions=THREE),
    setting(8, 64, mu=2, weights=BANDS_5_7, directions=THREE),
    setting(8, 32, mu=2, weights=BANDS_5_7, directions=THREE),
    setting(6, 32, mu=2, weights=BANDS_5_7, directions=THREE),
]

# least worst level of both third attempts on seeds 11 to 13
THIRD_CHOSEN = ATTEMPTS["third"][5]
THIRD_CHOOSE_CASES = CHOOSE_CASES + ("loop delay 0.10",)


def unpack_weights(words):
    return np.array([(words[j] >> (4 * i)) & 0xF for j in range(8) for i in range(4)],
                    dtype=np.float64)


def band_forms(s1, s2, words=FORM_WORDS, delay=4):
    """E of each band alone as quadratic and linear terms in the taps."""
    s1 = s1[:4 * words].astype(np.float64)
    s2 = s2[:4 * words].astype(np.float64)
    target = calibration.frame_spectra(2048.0 / 8.0 * shifted(s1, delay))
    columns = np.array([calibration.frame_spectra(shifted(s2, delay + k) / 8.0)
                        for k in range(NTAPS)])
    quadratic = np.einsum("kfb,lfb->bkl", columns, np.conj(columns)).real
    linear = np.einsum("kfb,fb->bk", np.conj(columns), target).real
    return quadratic, linear


def direction_table(seeds=ANALYSIS_SEEDS):
    """Cross terms of E between the directions, and the in-band level of least E within them."""
    names = ("gain 0.10", "gain -0.10", "gain 0.10, workload", "loop delay 0.10")
    nominal = np.asarray(combiner.nominal_taps(NTAPS), dtype=np.float64)
    forms = {}
    meters = {}
    for name in names:
        for seed in seeds:
            s1, s2, u, e1, e2, noise1 = study_stream(name, seed, FORM_WORDS)
            forms[(name, seed)] = band_forms(s1, s2)
            meters[(name, seed)] = Leakage(e1, noise1)
    weightings = (("6, 7", BANDS_6_7), ("5, 6 x3, 7", BANDS_5_7), ("5, 6 x2, 7", BANDS_5_7_EVEN))
    sets = (("P, G", (POLE, GAIN)), ("P, G wide", (POLE, GAIN_WIDE)),
            ("P, G, G late", THREE), ("P, G wide, G late", (POLE, GAIN_WIDE, GAIN_LATE)),
            ("P, G, D rounded", (POLE, GAIN, DELAY_ROUNDED)))
    print("cross terms of E over the diagonal term of the first direction named, gain 0.10, and"
          " in-band level at least E, E summed over seeds %s" % ", ".join(str(s) for s in seeds))
    print("  %-11s %-18s %7s %7s %7s %7s %12s   %s"
          % ("bands", "directions", "P-G", "P-3", "G-3", "3-G", "P-G, 3 free",
             "  ".join("%-10s" % name[:10] for name in names)))
    for title, weights in weightings:
        w = unpack_weights(weights)
        for label, directions in sets:
            span = np.array(directions, dtype=np.float64).T
            cells = []
            for name in names:
                quadratic = sum(np.einsum("b,bkl->kl", w, forms[(name, s)][0]) for s in seeds)
                linear = sum(np.einsum("b,bk->k", w, forms[(name, s)][1]) for s in seeds)
                reduced = span.T @ quadratic @ span
                if name == "gain 0.10":
                    cross = reduced / np.diag(reduced)[:, None]
                    free = cross[0, 1]
                    if len(directions) == 3:
                        free = ((reduced[0, 1] - reduced[0, 2] * reduced[2, 1] / reduced[2, 2])
                                / (reduced[0, 0] - reduced[0, 2] ** 2 / reduced[2, 2]))
                coefficients = np.linalg.solve(reduced, span.T @ (linear - quadratic @ nominal))
                cells.append(max(meters[(name, s)].level(nominal + span @ coefficients)
                                 for s in seeds))
            three = ["%+7.3f" % x for x in (cross[0, 2], cross[1, 2], cross[2, 1])] \
                if len(directions) == 3 else ["%7s" % ""] * 3
            print("  %-11s %-18s %+7.3f %s %+12.3f   %s"
                  % (title, label, cross[0, 1], " ".join(three), free,
                     "  ".join("%+7.1f dB" % x for x in cells)))

    # perturbed states at the best base taps within the directions
    print("mean in-band level of a round's states with the base taps at the least in-band level"
          " within the directions, seed %d" % seeds[0])
    print("  %-18s %-16s %9s %9s %9s %9s" % ("directions", "case", "base", "STEP 4", "STEP 6",
                                            "STEP 8"))
    for label, directions in sets[::2] + (("2P, G, G late", (POLE_DOUBLE, GAIN, GAIN_LATE)),):
        span = np.array(directions, dtype=np.float64).T
        for name in ("gain 0.10", "loop delay 0.10"):
            meter = meters[(name, seeds[0])]
            quadratic, linear, constant = meter.forms["signal"]
            best = np.linalg.solve(span.T @ quadratic @ span, span.T @ (linear - quadratic @ nominal))
            base = nominal + span @ best
            cells = []
            for step in (4, 6, 8):
                power = np.mean([meter.power(base + sign * step * np.asarray(d))
                                 for d in directions for sign in (1, -1)])
                cells.append(10.0 * np.log10(power / meter.nominal["signal"]))
            print("  %-18s %-16s %+6.1f dB %s" % (label, name, meter.level(base),
                                                  " ".join("%+6.1f dB" % x for x in cells)))


def reset_setting():
    """The reset values of release 1.1 as the register model holds them."""
    regs = BasisRegisters(NTAPS)
    weights = tuple(sum(regs.weights[4 * j + i] << (4 * i) for i in range(4)) for j in range(8))
    return setting(regs.step, regs.dwell, regs.mu, weights, basis.in_use(regs))


def study_registers(chosen):
    regs = Registers(NTAPS)
    for j, value in enumerate(chosen["weights"]):
        regs.write(address.WEIGHT + j, value)
    regs.write(address.DWELL, chosen["dwell"])
    regs.write(address.STEP, chosen["step"])
    regs.write(address.MU, chosen["mu"])
    return regs


def study_stream(name, seed, words):
    options = dict(STUDY_CASES[name])
    options.setdefault("kind", "band")
    options.setdefault("amplitude", 1.5)
    return loop_error.modulate(4 * words, seed=seed, **options)


def state_levels(result, meter, words, directions):
    """Worst in-band level of the base taps and of each round's mean over its 8 states after 25%."""
    trial = len(system.TRIAL_SLIPS)
    rounds = (len(result.commits) - trial) // system.STATES
    late = []
    for r in range(rounds):
        commits = result.commits[trial + system.STATES * r:trial + system.STATES * (r + 1)]
        if commits[0][0] >= AFTER[0] * words:
            power = np.mean([meter.power(taps) for (cycle, taps, slip) in commits])
            late.append((r, meter.level(result.round_taps[r]), power))
    nominal = meter.nominal["signal"]

    # the directions sum to zero, so the tap sum of a state changes only where a tap saturates
    total = sum(combiner.nominal_taps(NTAPS))
    saturated = sum(sum(taps) != total for (cycle, taps, slip) in result.commits)
    base = [level for (r, level, power) in late] + [meter.level(result.base_taps)]
    states = [10.0 * np.log10(power / nominal) for (r, level, power) in late]
    worst = max(late, key=lambda item: item[1])
    span = np.array(directions, dtype=np.float64).T
    change = np.asarray(result.round_taps[worst[0]]) - np.asarray(combiner.nominal_taps(NTAPS))
    coefficients = np.linalg.lstsq(span, change, rcond=None)[0]
    return dict(rounds=result.rounds_done, base=max(base), states=max(states),
                worst_coefficients=list(coefficients), saturated=saturated,
                mean=10.0 * np.log10(np.mean([power for (r, level, power) in late]) / nominal),
                end=meter.level(result.base_taps), worst_round=worst[0])


def study_job(job):
    name, seed, words, first, settings = job
    s1, s2, u, e1, e2, noise1 = study_stream(name, seed, words)
    meter = Leakage(e1, noise1)
    signal = np.abs(calibration.frame_spectra(2048.0 / 8.0 * u[:4 * FORM_WORDS])) ** 2
    nominal = 10.0 * np.log10(meter.nominal["signal"] / signal[:, list(SIGNAL_BANDS)].sum())
    out = {}
    for index, chosen in enumerate(settings):
        began = time.time()
        result = basis.run(s1, s2, study_registers(chosen), list(chosen["directions"]))
        levels = state_levels(result, meter, words, chosen["directions"])
        levels["seconds"] = time.time() - began
        out[(name, seed, first + index)] = levels
    return name, seed, nominal, out


def run_study(names, seeds, settings, words, jobs, chunk=3):
    work = [(name, seed, words, i, settings[i:i + chunk])
            for name in names for seed in seeds for i in range(0, len(settings), chunk)]
    results = {}
    nominal = {}
    with Pool(jobs) as pool:
        for name, seed, level, out in pool.imap_unordered(study_job, work):
            results.update(out)
            nominal[(name, seed)] = level
    return results, nominal


def coupling_table(seed=3, words=FORM_WORDS):
    """How far the pole coefficient of least E moves while the gain coefficient is still short."""
    print("least E along the pole and a gain direction, bands 6 and 7, seed %d" % seed)
    print("  %-11s %-16s %14s %14s %16s" % ("case", "gain direction", "E coupling",
                                            "pole at least E", "in-band there"))
    nominal = np.asarray(combiner.nominal_taps(NTAPS), dtype=np.float64)
    for name in ("gain 0.10", "gain -0.10"):
        s1, s2, u, e1, e2, noise1 = study_stream(name, seed, words)
        meter = Leakage(e1, noise1, words=words)
        form = energy_form(s1, s2, study_registers(setting(8, 32)).weights, words=words)
        for title, gain in (("0,-2,5,-4,1", GAIN), ("0,-3,7,-5,1", GAIN_WIDE)):
            span = np.array([POLE, gain], dtype=np.float64).T
            quadratic = span.T @ form[0] @ span
            coefficients = np.linalg.solve(quadratic, span.T @ (form[1] - form[0] @ nominal))
            print("  %-11s %-16s %+14.3f %+14.1f %+13.1f dB"
                  % (name, title, quadratic[0, 1] / quadratic[0, 0], coefficients[0],
                     meter.level(nominal + span @ coefficients)))


def margin(levels):
    return max(levels["base"], levels["states"])


def choose_table(results, names, seeds, settings):
    print("worst in-band level after 25%% of the run over seeds %s, base taps / mean of a round's"
          " states, dB against the nominal taps" % ", ".join(str(s) for s in seeds))
    print("  %-44s %6s  %s" % ("setting", "rounds", "  ".join("%-13s" % n[:13] for n in names)))
    worst = []
    for index, chosen in enumerate(settings):
        cells = []
        for name in names:
            rows = [results[(name, seed, index)] for seed in seeds]
            cells.append("%+5.1f / %+5.1f" % (max(r["base"] for r in rows),
                                              max(r["states"] for r in rows)))
        rounds = min(results[(name, seed, index)]["rounds"] for name in names for seed in seeds)
        worst.append(max(margin(results[(name, seed, index)]) for name in names for seed in seeds))
        print("  %-44s %6d  %s   worst %+5.1f" % (setting_name(chosen), rounds, "  ".join(cells),
                                                   worst[-1]))
    best = int(np.argmin(worst))
    print("least worst level: %s, %+.1f dB" % (setting_name(settings[best]), worst[best]))
    return best, worst[best]


def judge_table(results, nominal, names, seeds, chosen, words):
    print("judged setting: %s, directions %s, %d words a run (%.0f us of stream at 1.2 GHz)"
          % (setting_name(chosen), "; ".join(",".join(str(c) for c in d)
                                             for d in chosen["directions"]),
             words, words / 1200.0))
    print("  %-22s %4s %6s %9s %8s %8s %8s %8s  %-22s  %s"
          % ("case", "seed", "rounds", "nominal", "base", "states", "mean", "end",
             "worst round", "target"))
    missed = []
    for name in names:
        inside = within(name, chosen["directions"])
        for seed in seeds:
            levels = results[(name, seed, 0)]
            met = margin(levels) < 0.0
            if inside and not met:
                missed.append((name, seed))
            print("  %-22s %4d %6d %+9.1f %+8.1f %+8.1f %+8.1f %+8.1f  %3d (%s)  %s"
                  % (name, seed, levels["rounds"], nominal[(name, seed)], levels["base"],
                     levels["states"], levels["mean"], levels["end"], levels["worst_round"],
                     ", ".join("%+4.0f" % c for c in levels["worst_coefficients"]),
                     ("met" if met else "MISSED") if inside else
                     ("below" if met else "above") + " (outside the directions)"))
    seconds = sum(levels["seconds"] for levels in results.values())
    print("search time %.0f s over %d runs" % (seconds, len(results)))
    print("committed states whose tap sum differs from the nominal taps': %d"
          % sum(levels["saturated"] for levels in results.values()))
    if missed:
        print("target MISSED in %d runs: %s" % (len(missed), ", ".join(
            "%s seed %d" % item for item in missed)))
    else:
        print("target met: every run within the directions stays below the nominal taps"
              " after 25% of the run")
    return not missed


def seed_list(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Calibration study on the model.")
    parser.add_argument("parts", nargs="*", metavar="part",
                        help="diagnose, candidates or compare (default: all three),"
                             " or choose and judge for the second and third studies")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2, 3, 4])
    parser.add_argument("--attempt", choices=list(ATTEMPTS),
                        help="settings that choose runs (default: step and dwell), and with"
                             " third, the setting that judge runs")
    parser.add_argument("--words", type=int, default=STUDY_WORDS,
                        help="stream length of choose and judge")
    parser.add_argument("--cases", nargs="+", choices=list(STUDY_CASES),
                        help="cases of choose or judge")
    parser.add_argument("--step", type=int, help="judge this STEP in place of the reset value")
    parser.add_argument("--dwell", type=int, help="judge this DWELL in place of the reset value")
    parser.add_argument("--rounds", type=int, default=120,
                        help="run length, in rounds of the search as built (DWELL 8)")
    parser.add_argument("--seeds", type=seed_list, nargs="+",
                        help="seeds in place of each part's own, each a number or a range"
                             " such as 31-36")
    args = parser.parse_args(argv)
    if args.seeds:
        args.seeds = [seed for group in args.seeds for seed in group]
    parts = args.parts or ["diagnose", "candidates", "compare"]
    for part in parts:
        if part not in ("diagnose", "candidates", "compare", "choose", "judge"):
            parser.error("unknown part %s" % part)
    second = [part for part in parts if part in ("choose", "judge")]
    if second and len(second) != len(parts):
        parser.error("choose and judge run apart from the first study's parts")
    began = time.time()
    filter_bank = "exact" if system.exact_filter_bank() else "floating-point stand-in"
    print("filter bank: %s" % filter_bank)
    words = calibration.words_for(args.rounds, 8)

    if not same_as_built():
        return 1

    if second:
        seeds = args.seeds
        third = (args.attempt or "").startswith("third")
        status = 0
        if "choose" in parts:
            if third:
                direction_table()
            else:
                coupling_table()
            names = args.cases or list(THIRD_CHOOSE_CASES if third else CHOOSE_CASES)
            settings = ATTEMPTS[args.attempt or "step and dwell"]
            results, nominal = run_study(names, seeds or CHOOSE_SEEDS, settings, args.words,
                                         args.jobs)
            best, worst = choose_table(results, names, seeds or CHOOSE_SEEDS, settings)
            status = int(worst >= 0.0)
        if "judge" in parts:
            names = args.cases or list(STUDY_CASES)
            chosen = dict(THIRD_CHOSEN if third else reset_setting())
            if args.step is not None:
                chosen["step"] = args.step
            if args.dwell is not None:
                chosen["dwell"] = args.dwell
            seeds = seeds or (THIRD_SEEDS if third else JUDGE_SEEDS)
            results, nominal = run_study(names, seeds, [chosen], args.words, args.jobs)
            print("judged on seeds %s" % ", ".join(str(seed) for seed in seeds))
            if not judge_table(results, nominal, names, seeds, chosen, args.words):
                status = 1
        print("%.0f s" % (time.time() - began))
        return status

    args.seeds = args.seeds or list(SEEDS)

    if "diagnose" in parts:
        eigen_table(("pole", 0.1))
        eigen_table(("gain", 0.1))
        sum_table(("pole", 0.1), 11)
        sum_table(("gain", 0.1), 11)
        scatter_table(("pole", 0.1))
        least_energy_table(CASES)
        bias_table()
        tolerance_table()

    # the comparison reuses the runs of the candidates where their seeds overlap
    results = {}
    candidate_seeds = [s for s in args.seeds if s in CANDIDATE_SEEDS] or args.seeds[:3]
    if "candidates" in parts:
        titles = list(SEARCHES)
        results = run_searches(CASES, candidate_seeds, titles, words, args.jobs)
        candidate_table(results, CASES, candidate_seeds, titles)

    if "compare" in parts:
        titles = ["as built", "fix"]
        seeds = [s for s in args.seeds if (CASES[0], s) not in results]
        results.update(run_searches(CASES, seeds, titles, words, args.jobs))
        for case in CASES:
            compare_table(results, case, args.seeds, titles, words)
        key = max(results, key=lambda k: results[k]["fix"]["worst"][0])
        where, taps = results[key]["fix"]["peak"]
        change = np.asarray(taps) - np.asarray(combiner.nominal_taps(NTAPS))
        coefficients = np.linalg.lstsq(np.array(basis.matched(NTAPS)).T, change, rcond=None)[0]
        print("worst point of the fix after 25%% of the run: %s, seed %d, at %.0f%% of the run,"
              " pole coefficient %+.0f, gain coefficient %+.0f"
              % (case_name(key[0]), key[1], 100 * where, coefficients[0], coefficients[1]))
        for index, fraction in enumerate(AFTER):
            worst = max(results[(case, seed)]["fix"]["worst"][index]
                        for case in CASES for seed in args.seeds)
            print("worst in-band leakage with the fix after %.0f%% of the run: %+.1f dB, %s"
                  % (100 * fraction, worst,
                     "below the nominal taps" if worst < 0 else "NOT below the nominal taps"))
    print("%.0f s" % (time.time() - began))
    return 0


if __name__ == "__main__":
    sys.exit(main())
