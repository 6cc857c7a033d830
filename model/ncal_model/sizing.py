import argparse
import sys
import time

import numpy as np

from . import combiner, mash

FRAME = 64
POINTS = 32
BANDS = 32
XW_BITS = 20
START = {"window": 12, "data": 20, "twiddle": 16, "power": 32}
SWEEP = {"window": range(8, 19), "data": range(16, 29),
         "twiddle": range(8, 21), "power": range(24, 41)}
FULL_SCALE_POWER_BITS = 38
WEIGHTS = np.r_[np.zeros(4), np.ones(BANDS - 4)]
PLATEAU = 1.1


def round_shift(x, shift):
    if shift <= 0:
        return x << -shift
    return (x + (1 << (shift - 1))) >> shift


def clamp(x, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(x, -top - 1, top)


def twiddles(count, bits):
    k = np.arange(count)
    angle = -2.0 * np.pi * k / count
    scale = 1 << (bits - 2)
    return (np.floor(np.cos(angle) * scale + 0.5).astype(np.int64),
            np.floor(np.sin(angle) * scale + 0.5).astype(np.int64))


def multiply(re, im, wr, wi, bits):
    shift = bits - 2
    return (round_shift(re * wr - im * wi, shift),
            round_shift(re * wi + im * wr, shift))


def fixed_fft(re, im, data_bits, twiddle_bits):
    """Radix-2 decimation in frequency, halving after every butterfly.

    It rounds after every butterfly and every nontrivial twiddle, which is
    at least as many rounding points as the radix-2^2 pipeline has, so its
    error bounds that of the RTL from above.
    """
    re = re.copy()
    im = im.copy()
    wr_all, wi_all = twiddles(POINTS, twiddle_bits)
    span = POINTS // 2
    while span >= 1:
        step = POINTS // (2 * span)
        for start in range(0, POINTS, 2 * span):
            a = slice(start, start + span)
            b = slice(start + span, start + 2 * span)
            sr = round_shift(re[:, a] + re[:, b], 1)
            si = round_shift(im[:, a] + im[:, b], 1)
            dr = round_shift(re[:, a] - re[:, b], 1)
            di = round_shift(im[:, a] - im[:, b], 1)
            for j in range(span):
                e = (j * step) % POINTS
                if e == 0:
                    continue
                if e == POINTS // 4:
                    dr[:, j], di[:, j] = di[:, j].copy(), -dr[:, j]
                    continue
                dr[:, j], di[:, j] = multiply(dr[:, j], di[:, j],
                                              wr_all[e], wi_all[e], twiddle_bits)
            re[:, a], im[:, a] = clamp(sr, data_bits), clamp(si, data_bits)
            re[:, b], im[:, b] = clamp(dr, data_bits), clamp(di, data_bits)
        span //= 2
    order = [int(format(k, "05b")[::-1], 2) for k in range(POINTS)]
    return re[:, order], im[:, order]


def fixed_band_powers(y, window_bits, data_bits, twiddle_bits, power_bits):
    """Band powers of frames y, in units of (xw / 32)^2 shifted to power_bits."""
    fraction = data_bits - XW_BITS
    n = np.arange(FRAME)
    w = np.floor(((1 << window_bits) - 1) * np.sin(np.pi * (n + 0.5) / FRAME) ** 2 + 0.5)
    xw = round_shift(y * w.astype(np.int64), window_bits - 5 - fraction)
    xw = clamp(xw, data_bits)
    zr, zi = fixed_fft(xw[:, 0::2], xw[:, 1::2], data_bits, twiddle_bits)

    # real split, X[k] = (A - j W64^k B) / 2 with A = Z[k] + Z*[32-k], B = Z[k] - Z*[32-k]
    mirror = (-np.arange(POINTS)) % POINTS
    ar = zr + zr[:, mirror]
    ai = zi - zi[:, mirror]
    br = zr - zr[:, mirror]
    bi = zi + zi[:, mirror]
    wr, wi = twiddles(2 * POINTS, twiddle_bits)
    tr, ti = multiply(br, bi, wr[:POINTS], wi[:POINTS], twiddle_bits)
    xr = round_shift(ar + ti, 1)
    xi = round_shift(ai - tr, 1)

    power = xr * xr + xi * xi
    shift = 2 * fraction + FULL_SCALE_POWER_BITS - power_bits
    power = power >> shift if shift > 0 else power << -shift
    return np.minimum(power, (1 << power_bits) - 1), shift - 2 * fraction


def reference_band_powers(y):
    n = np.arange(FRAME)
    w = 4095.0 * np.sin(np.pi * (n + 0.5) / FRAME) ** 2 / 128.0
    x = np.fft.rfft(y * w, axis=1)[:, :BANDS] / POINTS
    return x.real ** 2 + x.imag ** 2


def stimulus(seed, frames):
    """Random output frames in the worst conditions the stream can present.

    Every fourth seed is a full-scale tone at the output limits, the others
    run the modulator at a random mismatch and input level, with taps that
    are either calibrated (the smallest output) or zero (the largest).
    """
    rng = np.random.default_rng(seed)
    count = FRAME * frames
    if seed % 4 == 3:
        n = np.arange(count)
        band = rng.uniform(0.5, 31.5)
        y = np.round(16383 * np.sin(2 * np.pi * band / FRAME * n + rng.uniform(0, 6.3)))
        y = y.astype(np.int64)
    else:
        words = count // 4 + 8
        s1, s2 = mash.modulate(4 * words, mismatch=rng.uniform(0.0, 0.2),
                               kind=rng.choice(["tone", "noise", "zero"]),
                               amplitude=rng.uniform(0.0, 6.0), seed=seed)
        taps = combiner.nominal_taps(12) if seed % 4 != 2 else [0] * 12
        y = combiner.combine(s1, s2, taps, 4, 1, 8, words)[:count]
    return y.reshape(frames, FRAME)


def noise_floor(frames=256):
    """Mean band power of the calibrated output with no input, stage-2 noise alone."""
    words = FRAME * frames // 4
    s1, s2 = mash.modulate(4 * words + 32, mismatch=0.0, kind="zero", thermal=0.3, seed=1)
    y = combiner.combine(s1, s2, combiner.nominal_taps(12), 4, 1, 8, words + 8)
    y = y[:FRAME * frames].reshape(frames, FRAME).astype(np.float64)
    return reference_band_powers(y).mean()


def errors(y, reference, widths, floor):
    power, shift = fixed_band_powers(y, widths["window"], widths["data"],
                                     widths["twiddle"], widths["power"])
    scaled = power.astype(np.float64) * 2.0 ** shift

    # Errors count against the frame's mean band power, or against the
    # noise floor of a calibrated modulator where the frame lies below it.
    # A frame whose energy lies in bands 0 to 3 has almost no weighted energy
    # of its own, and an idle quantizer can give frames of zeros.
    level = np.maximum(reference.mean(axis=1, keepdims=True), floor)
    band_error = np.sqrt(np.mean(((scaled - reference) / level)[:, 4:] ** 2))
    e_fixed = scaled @ WEIGHTS
    e_ref = reference @ WEIGHTS
    e_error = np.sqrt(np.mean(((e_fixed - e_ref) / (BANDS * level[:, 0])) ** 2))
    return band_error, e_error


def sweep(seeds, frames, floor):
    data = []
    for seed in range(seeds):
        y = stimulus(seed, frames)
        data.append((y, reference_band_powers(y.astype(np.float64))))
    out = {}
    for word, widths in SWEEP.items():
        rows = []
        for bits in widths:
            setting = dict(START)
            setting[word] = bits
            worst = np.max([errors(y, ref, setting, floor) for y, ref in data], axis=0)
            rows.append((bits, worst[0], worst[1]))
        out[word] = rows
    return out, data


def settled(rows):
    floor_band = rows[-1][1]
    floor_e = rows[-1][2]
    for bits, band, e in rows:
        if band <= PLATEAU * floor_band and e <= PLATEAU * floor_e:
            return bits
    return rows[-1][0]


def accumulator_bits(dwell_max=255, power_bits=32):
    """Sum and count widths that never saturate at full scale and DWELL at its limit."""
    largest = dwell_max * ((1 << power_bits) - 1)
    return largest.bit_length(), dwell_max.bit_length()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Filter-bank word-length sizing.")
    parser.add_argument("--seeds", type=int, default=200)
    parser.add_argument("--frames", type=int, default=16)
    args = parser.parse_args(argv)
    began = time.time()
    floor = noise_floor()
    print("noise floor %.4g per band, in (xw / 32)^2" % floor)
    result, data = sweep(args.seeds, args.frames, floor)
    for word, rows in result.items():
        print("%s (start %d bits)" % (word, START[word]))
        print("  bits  band error  E error")
        for bits, band, e in rows:
            mark = " *" if bits == START[word] else ""
            print("  %4d  %10.3e  %8.3e%s" % (bits, band, e, mark))
        print("  settles at %d bits" % settled(rows))
    baseline = np.max([errors(y, ref, START, floor) for y, ref in data], axis=0)
    print("all words at start widths: band error %.3e, E error %.3e" % tuple(baseline))
    sum_bits, count_bits = accumulator_bits()
    print("energy sum needs %d bits and count %d bits at DWELL 255" % (sum_bits, count_bits))
    print("%d seeds of %d frames in %.0f s" % (args.seeds, args.frames, time.time() - began))
    return 0


if __name__ == "__main__":
    sys.exit(main())
