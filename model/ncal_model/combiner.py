import numpy as np

SAMPLES_PER_WORD = 4
SAMPLE_BITS = 4
TAP_BITS = 12
TAP_MIN = -(1 << (TAP_BITS - 1))
TAP_MAX = (1 << (TAP_BITS - 1)) - 1
OUT_BITS = 15
OUT_MIN = -(1 << (OUT_BITS - 1))
OUT_MAX = (1 << (OUT_BITS - 1)) - 1
MAX_TAPS = 16
NOMINAL_TAPS = (512, -1024, 512)


def saturate_tap(value):
    return int(min(TAP_MAX, max(TAP_MIN, value)))


def nominal_taps(ntaps):
    return list(NOMINAL_TAPS) + [0] * (ntaps - len(NOMINAL_TAPS))


def history(samples, first, count):
    """samples[first : first + count], with zeros for indices below 0."""
    out = np.zeros(count, dtype=np.int64)
    lo = max(first, 0)
    hi = first + count
    if hi > lo:
        out[lo - first:] = samples[lo:hi]
    return out


def combine(s1, s2, taps, delay, slip, first_word, last_word):
    """Output samples of words first_word to last_word - 1 for one tap set.

    Bit-exact to y[n] = sat15(floor((2^11 s1[n-D] - sum h_k s2[n-4S-k] + 4) / 8)),
    with samples before word 0 taken as 0.
    """
    first = first_word * SAMPLES_PER_WORD
    count = (last_word - first_word) * SAMPLES_PER_WORD
    ntaps = len(taps)
    wanted = history(s1, first - delay, count) << 11
    shift = SAMPLES_PER_WORD * slip
    span = history(s2, first - shift - (ntaps - 1), count + ntaps - 1)
    fir = np.zeros(count, dtype=np.int64)
    for k, h in enumerate(taps):
        if h:
            start = ntaps - 1 - k
            fir += int(h) * span[start:start + count]
    y = (wanted - fir + 4) >> 3
    return np.clip(y, OUT_MIN, OUT_MAX)


def pack_words(y):
    """Pack output samples into 60-bit dec_data words, sample i at [15i+14:15i]."""
    y = np.asarray(y, dtype=np.int64).reshape(-1, SAMPLES_PER_WORD)
    mask = (1 << OUT_BITS) - 1
    words = []
    for row in y:
        word = 0
        for i, value in enumerate(row):
            word |= (int(value) & mask) << (OUT_BITS * i)
        words.append(word)
    return words


def pack_input(samples):
    """Pack 4-bit samples into 16-bit bus words, sample i at [4i+3:4i]."""
    s = np.asarray(samples, dtype=np.int64).reshape(-1, SAMPLES_PER_WORD)
    words = np.zeros(len(s), dtype=np.int64)
    for i in range(SAMPLES_PER_WORD):
        words |= (s[:, i] & 0xF) << (SAMPLE_BITS * i)
    return words


def unpack_input(words):
    words = np.asarray(words, dtype=np.int64)
    out = np.zeros((len(words), SAMPLES_PER_WORD), dtype=np.int64)
    for i in range(SAMPLES_PER_WORD):
        nibble = (words >> (SAMPLE_BITS * i)) & 0xF
        out[:, i] = np.where(nibble >= 8, nibble - 16, nibble)
    return out.reshape(-1)
