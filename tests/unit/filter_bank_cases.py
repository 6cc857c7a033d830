#!/usr/bin/env python3
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ncal_model import filter_bank as fb  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "filter_bank")
GENERATOR = "tests/unit/filter_bank_cases.py"
LOW = -(1 << (fb.SAMPLE_BITS - 1))
HIGH = (1 << (fb.SAMPLE_BITS - 1)) - 1
TRAILER = fb.LATENCY + 16


class Stream:
    def __init__(self):
        self.samples = []
        self.valid = []
        self.tag = []

    def add(self, samples, valid, tag):
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, fb.LANES)
        for word in samples:
            self.samples.append([int(s) for s in word])
            self.valid.append(bool(valid))
            self.tag.append(int(tag))


def tone(words, bin_, amplitude, offset):
    n = np.arange(words * fb.LANES)
    return np.floor(amplitude * np.sin(2 * math.pi * bin_ * n / fb.FRAME + offset) + 0.5)


def mixed(rng):
    s = Stream()
    noise = lambda words, level: rng.integers(-level, level + 1, size=(words, fb.LANES))

    # idle words after reset, then full-scale noise
    s.add(noise(5, 9000), False, 0)
    s.add(rng.integers(LOW, HIGH + 1, size=(40, fb.LANES)), True, 1)

    # one invalid word restarts the frame phase
    s.add(noise(1, 100), False, 1)
    s.add(rng.integers(LOW, HIGH + 1, size=(30, fb.LANES)), True, 2)

    # tag change without a gap
    s.add(noise(10, 12000), True, 3)
    s.add(noise(30, 12000), True, 4)

    # long gap, then tones
    s.add(np.zeros((20, fb.LANES)), False, 4)
    for bin_, offset, tag in ((3, 0.3, 5), (16, 1.1, 6), (29.5, 2.0, 7), (0.5, 0.0, 0)):
        s.add(tone(26, bin_, HIGH, offset), True, tag)

    # restarts at every phase
    for length in (3, 9, 17, 5, 24):
        s.add(noise(1, 50), False, 1)
        s.add(noise(length, 16000), True, 1)

    # full scale, both signs, and a small signal
    s.add(np.full((24, fb.LANES), LOW), True, 2)
    s.add(np.full((24, fb.LANES), HIGH), True, 2)
    s.add(noise(40, 3), True, 3)

    # data of invalid words still reaches the unclean frames
    s.add(noise(16, 16000), False, 3)
    s.add(np.zeros((TRAILER, fb.LANES)), False, 0)
    return s


def worst():
    """Frames that drive every FFT output to its largest value."""
    s = Stream()
    w = np.array(fb.WINDOW, dtype=float)
    coefficients = []
    points = np.arange(fb.POINTS)
    z = np.zeros((fb.POINTS, fb.FRAME), dtype=complex)
    z[points, 2 * points] = 1
    z[points, 2 * points + 1] = 1j
    spectrum = np.fft.fft(z, axis=0)
    for k in range(fb.POINTS):
        for part in (spectrum[k].real, spectrum[k].imag):
            coefficients.append(part * w)
    patterns = [np.full(fb.FRAME, LOW), np.full(fb.FRAME, HIGH)]
    for c in coefficients:
        if np.any(np.abs(c) > 1e-9):
            patterns.append(np.where(c >= 0, HIGH, LOW))
    seen = set()
    s.add(np.zeros((1, fb.LANES)), False, 0)
    for p in patterns:
        key = tuple(p)
        if key in seen:
            continue
        seen.add(key)
        s.add(p, True, 6)
    s.add(np.zeros((TRAILER, fb.LANES)), False, 0)
    return s


def expected(stream):
    cycles = len(stream.valid)
    rows = [0] * cycles
    frames, latency = fb.filter_bank(stream.samples, stream.valid, stream.tag)
    for frame in frames:
        for index, (slots, powers) in enumerate(fb.bank_order(frame.power)):
            cycle = frame.output_cycle + index
            if cycle >= cycles:
                break
            slot = sum(v << (3 * q) for q, v in enumerate(slots))
            power = sum(v << (32 * q) for q, v in enumerate(powers))
            rows[cycle] = (1 << 145 | int(index == 0) << 144 | int(frame.clean) << 143
                           | frame.tag << 140 | slot << 128 | power)
    return rows, frames


def write(name, stream):
    mask = (1 << fb.SAMPLE_BITS) - 1
    with open(os.path.join(OUTPUT, name + ".in.hex"), "w") as f:
        f.write("// written by %s\n" % GENERATOR)
        f.write("%016x\n" % len(stream.valid))
        for samples, valid, tag in zip(stream.samples, stream.valid, stream.tag):
            word = sum((s & mask) << (fb.SAMPLE_BITS * i) for i, s in enumerate(samples))
            f.write("%016x\n" % (int(valid) << 63 | tag << 60 | word))
    rows, frames = expected(stream)
    with open(os.path.join(OUTPUT, name + ".out.hex"), "w") as f:
        f.write("// written by %s\n" % GENERATOR)
        for row in rows:
            f.write("%037x\n" % row)
    clean = sum(frame.clean for frame in frames)
    print("%s: %d words, %d frames, %d clean" % (name, len(stream.valid), len(frames), clean))


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    rng = np.random.default_rng(20261223)
    write("mixed", mixed(rng))
    write("worst", worst())


if __name__ == "__main__":
    main()
