import numpy as np

LEVEL_MIN = -8
LEVEL_MAX = 7
INTERSTAGE_GAIN = 4
BANDS = 32
SAMPLES_PER_BAND = 64


def quantize(x):
    return min(LEVEL_MAX, max(LEVEL_MIN, int(np.floor(x + 0.5))))


def tone(count, amplitude, band, rng):
    n = np.arange(count)
    phase = rng.uniform(0.0, 2.0 * np.pi)
    return amplitude * np.sin(2.0 * np.pi * band / SAMPLES_PER_BAND * n + phase)


def lowband_noise(count, rms, top_band, rng):
    # Shape white noise in the frequency domain so that nothing lies above
    # the top band's upper edge.
    spectrum = np.fft.rfft(rng.standard_normal(count))
    frequency = np.fft.rfftfreq(count)
    spectrum[frequency > (top_band + 0.5) / SAMPLES_PER_BAND] = 0.0
    x = np.fft.irfft(spectrum, count)
    return x * (rms / max(np.std(x), 1e-12))


def signal(count, kind, amplitude, rng):
    if kind == "tone":
        return tone(count, amplitude, 2.3, rng)
    if kind == "noise":
        return lowband_noise(count, amplitude / 3.0, 3, rng)
    if kind == "band":
        return lowband_noise(count, amplitude, 2, rng)
    if kind == "mixed":
        return (tone(count, 0.6 * amplitude, 1.7, rng)
                + lowband_noise(count, 0.4 * amplitude / 3.0, 3, rng))
    if kind == "zero":
        return np.zeros(count)
    raise ValueError(kind)


def modulate(count, mismatch=0.0, kind="tone", amplitude=4.0,
             stage2_order=1, thermal=0.02, seed=0, parts=False):
    """Two-stage MASH with 4-bit quantizers, returning sample arrays s1, s2.

    Stage 1 is an error-feedback modulator whose noise transfer function is
    (1 - p z^-1)^2 with p = 1 - mismatch, so a nonzero mismatch moves both
    zeros off DC as integrator leakage in the loop filter does. Stage 2
    digitizes 4 (v1 - x1), the stage-1 quantizer output minus its input,
    with shaping of its own, so that the nominal taps (1 - z^-1)^2 / 4
    cancel the stage-1 noise. Sample n of both outputs belongs to the same
    sampling instant. With parts set, the input and both quantization
    errors are returned as well.
    """
    rng = np.random.default_rng(seed)
    u = signal(count, kind, amplitude, rng) + thermal * rng.standard_normal(count)
    pole = 1.0 - mismatch
    c1 = 2.0 * pole
    c2 = -pole * pole
    if stage2_order == 1:
        d1, d2 = 1.0, 0.0
    elif stage2_order == 2:
        d1, d2 = 2.0, -1.0
    else:
        raise ValueError(stage2_order)

    s1 = np.zeros(count, dtype=np.int64)
    s2 = np.zeros(count, dtype=np.int64)
    errors1 = np.zeros(count)
    errors2 = np.zeros(count)
    e1 = [0.0, 0.0]
    e2 = [0.0, 0.0]
    for n in range(count):
        x1 = u[n] - c1 * e1[0] - c2 * e1[1]
        v1 = quantize(x1)
        error1 = v1 - x1
        x2 = INTERSTAGE_GAIN * error1 - d1 * e2[0] - d2 * e2[1]
        v2 = quantize(x2)
        error2 = v2 - x2
        s1[n] = v1
        s2[n] = v2
        errors1[n] = error1
        errors2[n] = error2
        e1 = [error1, e1[0]]
        e2 = [error2, e2[0]]
    if parts:
        return s1, s2, u, errors1, errors2
    return s1, s2


def ideal_taps(mismatch, scale=2048):
    """Cancellation taps (1 - p z^-1)^2 / 4 in 11 fraction bits."""
    pole = 1.0 - mismatch
    return [round(scale / 4), round(-scale / 2 * pole), round(scale / 4 * pole * pole)]
