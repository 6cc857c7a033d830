import numpy as np

FRAME = 64
HOP = 32
BANDS = 32
WINDOW_BITS = 12
WINDOW_SHIFT = 7
POWER_BITS = 32


def window(bits=WINDOW_BITS):
    n = np.arange(FRAME)
    top = (1 << bits) - 1
    return np.floor(top * np.sin(np.pi * (n + 0.5) / FRAME) ** 2 + 0.5).astype(np.int64)


def windowed(y, bits=WINDOW_BITS):
    """xw[n] = round(y[n] w[n] / 2^7), rounding half up, as the spec fixes it."""
    shift = WINDOW_SHIFT + bits - WINDOW_BITS
    y = np.asarray(y, dtype=np.int64)
    return (y * window(bits) + (1 << (shift - 1))) >> shift


def band_powers(frames):
    """Floating-point stand-in for the filter bank, one row of 32 powers a frame.

    The FFT is taken as exact and scaled by 1/32 (one half in each of its five
    stages), and the power is truncated to an integer and clamped to 32 bits.
    """
    frames = np.atleast_2d(np.asarray(frames, dtype=np.int64))
    x = windowed(frames).astype(np.float64)
    spectrum = np.fft.rfft(x, axis=1)[:, :BANDS] / 32.0
    power = np.floor(spectrum.real ** 2 + spectrum.imag ** 2)
    return np.minimum(power, float((1 << POWER_BITS) - 1)).astype(np.int64)
