"""Bit-exact model of the filter bank.

The arithmetic is that of the RTL:

* Window. ``xw[n] = (y[n] w[n] + 2^6) >> 7`` in 20 bits.
* FFT. Decimation in frequency on ``z[m] = xw[2m] + j xw[2m+1]``, radix 2^3
  for the first three stages and radix 2^2 for the last two. Each of the five
  butterfly stages halves its sum and difference, rounding half up (add 1,
  shift by 1), so ``Z = DFT32(z) / 32``. The rotations by ``-j`` in stages 1,
  2 and 4 are exact and are applied to the difference before its stage
  rounds it. W8 follows stage 1 and W32 follows stage 3.
* Twiddles. ``W_N^k = c - j s`` with ``c = round(2^11 cos(2 pi k / N))`` and
  ``s = round(2^11 sin(2 pi k / N))``, 13 bits signed. A product is rounded
  half up by adding 2^10 before the arithmetic shift by 11.
* Real split. ``S = Z[k] + Z*[32-k]``, ``D = Z[k] - Z*[32-k]`` (21 bits) and
  ``Q = -j W64^k D`` in units of 2^-11. Per part,
  ``U = (S 2^11 + Q + 2^11) >> 12`` and ``V = (S 2^11 - Q + 2^11) >> 12``,
  so ``U = X[k]`` and ``V = X*[32-k]`` with ``X = DFT64(xw) / 32``. The pair
  (0, 16) uses ``S = (Zr[0] + Zi[0] + Zr[16], Zi[16])`` and
  ``D = (Zi[16], Zr[0] + Zi[0] - Zr[16])`` with ``W64^0``, which gives
  ``U = X[0]`` and ``V = Z[16] = X*[16]``.
* Band power. ``P = (Ur^2 + Ui^2) >> 6``, bits 37 to 6 of the sum of squares.
  The sum stays below 2^38 for every input, so bits 39 and 38 are zero.

Every word is checked against its width, so a value that the RTL would wrap
raises ``OverflowError``.
"""

import math
from collections import namedtuple

import numpy as np

SAMPLE_BITS = 15
WINDOW_BITS = 12
WINDOW_SHIFT = 7
DATA_BITS = 20
TWIDDLE_BITS = 13
TWIDDLE_FRACTION = TWIDDLE_BITS - 2
POWER_SHIFT = 6
POWER_BITS = 32

FRAME = 64
POINTS = 32
BANDS = 32
LANES = 4
WORDS_PER_HOP = 8
WORDS_PER_FRAME = 16

# cycles from the frame's first word on y_word to fb_first
LATENCY = 33

# unit A takes (k, 32-k), unit B (8+k, 24-k), in this order of k
OUTPUT_ORDER = (0, 4, 2, 6, 3, 5, 1, 7)

Frame = namedtuple("Frame", "first_word output_cycle clean tag power")


def round_half_up(x):
    return int(math.floor(x + 0.5))


WINDOW = tuple(round_half_up(((1 << WINDOW_BITS) - 1) * math.sin(math.pi * (n + 0.5) / FRAME) ** 2)
               for n in range(FRAME))


def twiddle(k, n):
    """(c, s) of W_n^k = c - j s on the twiddle grid."""
    angle = 2 * math.pi * k / n
    scale = 1 << TWIDDLE_FRACTION
    return round_half_up(scale * math.cos(angle)), round_half_up(scale * math.sin(angle))


def check(value, bits, where):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise OverflowError("%s: %d does not fit %d bits" % (where, value, bits))
    return value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rotate(value, c, s):
    """(x + j y)(c - j s), rounded to the data grid."""
    x, y = value
    re = round_shift(x * c + y * s, TWIDDLE_FRACTION)
    im = round_shift(y * c - x * s, TWIDDLE_FRACTION)
    return re, im


def minus_j(value):
    x, y = value
    return y, -x


def windowed(y, position):
    return (y * WINDOW[position] + (1 << (WINDOW_SHIFT - 1))) >> WINDOW_SHIFT


def fft(z):
    """32-point FFT of the packed frame, Z in natural order."""
    v = [tuple(p) for p in z]

    def stage(bit, shift, rotate_difference=None):
        span = 1 << bit
        for index in range(POINTS):
            if index & span:
                continue
            a = v[index]
            b = v[index + span]
            total = (a[0] + b[0], a[1] + b[1])
            difference = (a[0] - b[0], a[1] - b[1])
            if rotate_difference is not None and rotate_difference(index):
                difference = minus_j(difference)
            if shift:
                total = (round_shift(total[0], shift), round_shift(total[1], shift))
                difference = (round_shift(difference[0], shift), round_shift(difference[1], shift))
            v[index] = total
            v[index + span] = difference
        for index in range(POINTS):
            for part in v[index]:
                check(part, DATA_BITS, "fft stage %d" % (5 - bit))

    def twiddle_stage(exponent, where):
        for index in range(POINTS):
            c, s = twiddle(exponent(index), POINTS)
            v[index] = rotate(v[index], c, s)
            for part in v[index]:
                check(part, DATA_BITS, where)

    def bit(index, position):
        return (index >> position) & 1

    # stage 1 on b4, -j on the difference where b3, then W8^(b2 k0)
    stage(4, 1, lambda i: bit(i, 3))
    twiddle_stage(lambda i: 4 * bit(i, 4) * bit(i, 2), "rotation")

    # stage 2 on b3, -j on the difference where b2
    stage(3, 1, lambda i: bit(i, 2))

    # stage 3 on b2, then W32^((2 b1 + b0)(k0 + 2 k1 + 4 k2))
    stage(2, 1)
    twiddle_stage(lambda i: ((i & 3) * (bit(i, 4) + 2 * bit(i, 3) + 4 * bit(i, 2))) % POINTS, "twiddle")

    # stage 4 on b1, -j on the difference where b0, and stage 5 on b0
    stage(1, 1, lambda i: bit(i, 0))
    stage(0, 1)

    spectrum = [None] * POINTS
    for index in range(POINTS):
        k = int(format(index, "05b")[::-1], 2)
        spectrum[k] = v[index]
    return spectrum


def split_inputs(spectrum, k, first):
    """S and D of one split unit; the first cycle of unit A is special."""
    a = spectrum[k]
    if first:
        b = spectrum[16]
        total = a[0] + a[1]
        s = (total + b[0], b[1])
        d = (b[1], total - b[0])
    else:
        b = spectrum[(POINTS - k) % POINTS]
        s = (a[0] + b[0], a[1] - b[1])
        d = (a[0] - b[0], a[1] + b[1])
    for part in s + d:
        check(part, DATA_BITS + 1, "split input")
    return s, d


def split(s, d, k):
    """U and V of one split unit for twiddle W64^k."""
    c, sn = twiddle(k, 2 * POINTS)
    qr = c * d[1] - sn * d[0]
    qi = -(c * d[0] + sn * d[1])
    shift = TWIDDLE_FRACTION + 1
    u = (round_shift((s[0] << TWIDDLE_FRACTION) + qr, shift),
         round_shift((s[1] << TWIDDLE_FRACTION) + qi, shift))
    v = (round_shift((s[0] << TWIDDLE_FRACTION) - qr, shift),
         round_shift((s[1] << TWIDDLE_FRACTION) - qi, shift))
    for part in u + v:
        check(part, DATA_BITS, "split output")
    return u, v


def power(value):
    total = value[0] * value[0] + value[1] * value[1]
    if total >> (POWER_SHIFT + POWER_BITS):
        raise OverflowError("band power %d does not fit" % total)
    return total >> POWER_SHIFT


def frame_powers(y):
    """32 band powers of one frame of 64 samples."""
    y = [check(int(sample), SAMPLE_BITS, "sample") for sample in y]
    xw = [windowed(y[n], n) for n in range(FRAME)]
    z = [(xw[2 * m], xw[2 * m + 1]) for m in range(POINTS)]
    spectrum = fft(z)
    powers = [0] * BANDS
    for k in OUTPUT_ORDER:
        for unit in (0, 1):
            low = k + 8 * unit
            s, d = split_inputs(spectrum, low, unit == 0 and k == 0)
            u, v = split(s, d, low)
            high = 16 if (unit == 0 and k == 0) else POINTS - low
            powers[low] = power(u)
            if high < BANDS:
                powers[high] = power(v)
    return powers


def band_powers(frames):
    """Band powers of frames of 64 samples, one row of 32 a frame."""
    frames = np.atleast_2d(np.asarray(frames, dtype=np.int64))
    return np.array([frame_powers(row) for row in frames], dtype=np.int64)


def bank_order(powers):
    """Slots and powers of the four banks in each of the frame's 8 cycles."""
    cycles = []
    for k in OUTPUT_ORDER:
        bands = (k, 8 + k, 16 + (8 - k) % 8, 24 + (8 - k) % 8)
        cycles.append(([b % 8 for b in bands], [powers[b] for b in bands]))
    return cycles


def filter_bank(samples, valid, tag):
    """Frames that the filter bank emits for a stream of output words.

    samples holds four samples a word, sample 0 earliest. Word t is on y_word
    in cycle t, and the stream starts out of reset. Each frame gives its first
    word, the cycle in which fb_first is high, the clean flag, the tag of its
    last word and its 32 band powers.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, LANES)
    valid = [bool(v) for v in valid]
    tag = [int(t) for t in tag]
    frames = []
    phase = WORDS_PER_HOP - 1
    previous_valid = False
    previous_tag = 0
    run = 0
    seen_half = False
    for t in range(len(valid)):
        if valid[t] and not previous_valid:
            phase = 0
            seen_half = False
        else:
            phase = (phase + 1) % WORDS_PER_HOP
        if not valid[t]:
            run = 0
        elif previous_valid and tag[t] == previous_tag:
            run = min(run + 1, WORDS_PER_FRAME)
        else:
            run = 1
        previous_valid = valid[t]
        previous_tag = tag[t]
        if phase != WORDS_PER_HOP - 1:
            continue
        if seen_half:
            first = t - WORDS_PER_FRAME + 1
            y = samples[first:t + 1].reshape(-1)
            frames.append(Frame(first, first + LATENCY, run == WORDS_PER_FRAME,
                                tag[t], frame_powers(y)))
        seen_half = True
    return frames, LATENCY
