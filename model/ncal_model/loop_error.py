import numpy as np

from .mash import INTERSTAGE_GAIN, quantize, signal

TAP_SCALE = 512


def modulate(count, pole_error=0.0, gain_error=0.0, kind="band", amplitude=1.5,
             thermal=0.02, seed=0, excess_delay=0.0, first_gain_error=0.0):
    """Two-stage MASH whose stage-1 loop filter differs from its digital replica.

    With A = (1 - p z^-1)^2 and p = 1 - pole_error, the loop filter is
    (1 + gain_error)(1 - A) / A, so the stage-1 noise transfer function is
    A / (1 + gain_error (1 - A)). A pole error moves both zeros off DC, as
    integrator leakage does. A gain error, as of an RC time constant, keeps
    the zeros at DC and moves the poles. At a gain error of zero this is
    mash.modulate, sample for sample, with the same seed.

    An excess loop delay of t samples (0 <= t < 1) splits the feedback into
    (1 - t) + t z^-1, which gives A / (A + (1 + g)(1 - A)(1 - t + t z^-1)).
    It keeps both zeros at DC and is not a combination of the pole and gain
    errors.

    A gain error e of the first integrator alone scales only the path through
    both integrators, the z^-2 term of the loop filter's numerator, which
    divides the noise transfer function by 1 + e z^-2 at zero gain error.

    Returns s1, s2, the input, the stage-1 error, the stage-2 error and the
    stage-1 noise as it appears in s1.
    """
    rng = np.random.default_rng(seed)
    u = signal(count, kind, amplitude, rng) + thermal * rng.standard_normal(count)
    pole = 1.0 - pole_error
    c1 = 2.0 * pole
    c2 = -pole * pole
    g = gain_error
    t = excess_delay * (1.0 + g)

    s1 = np.zeros(count, dtype=np.int64)
    s2 = np.zeros(count, dtype=np.int64)
    errors1 = np.zeros(count)
    errors2 = np.zeros(count)
    noise1 = np.zeros(count)
    e1 = [0.0, 0.0]
    w1 = [0.0, 0.0, 0.0]
    e2 = 0.0
    for n in range(count):
        x1 = u[n] - c1 * e1[0] - c2 * e1[1] - g * (c1 * w1[0] + c2 * w1[1])

        # adds exactly zero without a delay, so the samples stay those of mash.modulate
        x1 += t * (c1 * w1[0] + (c2 - c1) * w1[1] - c2 * w1[2])
        x1 -= first_gain_error * w1[1]
        v1 = quantize(x1)
        error1 = v1 - x1
        x2 = INTERSTAGE_GAIN * error1 - e2
        v2 = quantize(x2)
        e2 = v2 - x2
        s1[n] = v1
        s2[n] = v2
        errors1[n] = error1
        errors2[n] = e2
        noise1[n] = v1 - u[n]
        e1 = [error1, e1[0]]
        w1 = [noise1[n], w1[0], w1[1]]
    return s1, s2, u, errors1, errors2, noise1


def ntf_response(pole_error, gain_error, count, excess_delay=0.0):
    """First count samples of the stage-1 noise transfer function's impulse response."""
    pole = 1.0 - pole_error
    a = np.array([1.0, -2.0 * pole, pole * pole])
    loop = np.r_[0.0, -a[1:]]
    feedback = [1.0 - excess_delay, excess_delay]
    denominator = np.r_[a, 0.0] + (1.0 + gain_error) * np.convolve(loop, feedback)
    h = np.zeros(count)
    for n in range(count):
        value = a[n] if n < 3 else 0.0
        for k in (1, 2, 3):
            if n >= k:
                value -= denominator[k] * h[n - k]
        h[n] = value
    return h


def ideal_taps(pole_error, gain_error, ntaps):
    """Cancelling taps, the scaled noise transfer function cut to ntaps, rounded."""
    return [int(round(TAP_SCALE * h)) for h in ntf_response(pole_error, gain_error, ntaps)]


def pole_direction(ntaps):
    """Change of the cancelling taps per unit pole error at zero error, in tap LSBs."""
    d = np.zeros(ntaps)
    d[1:3] = [2.0 * TAP_SCALE, -2.0 * TAP_SCALE]
    return d


def gain_direction(ntaps):
    """Change of the cancelling taps per unit gain error at zero error: -A (1 - A) at p = 1."""
    d = np.zeros(ntaps)
    d[1:5] = [-2.0 * TAP_SCALE, 5.0 * TAP_SCALE, -4.0 * TAP_SCALE, 1.0 * TAP_SCALE]
    return d


def delay_direction(ntaps):
    """Change of the cancelling taps per sample of excess loop delay: z^-1 (1 - z^-1)^3 (2 - z^-1)."""
    d = np.zeros(ntaps)
    d[1:6] = [2.0 * TAP_SCALE, -7.0 * TAP_SCALE, 9.0 * TAP_SCALE, -5.0 * TAP_SCALE, TAP_SCALE]
    return d


def first_gain_direction(ntaps):
    """Change of the cancelling taps per unit gain error of the first integrator: -z^-2 A."""
    d = np.zeros(ntaps)
    d[2:5] = [-TAP_SCALE, 2.0 * TAP_SCALE, -TAP_SCALE]
    return d
