import numpy as np

SUM_BITS = 48
COUNT_BITS = 16
STATES = 8
BANDS = 32


class Accumulator:
    """Live copy of the four banks, as sums and counts by state and band."""

    def __init__(self, sum_bits=SUM_BITS, count_bits=COUNT_BITS):
        self.sum_max = (1 << sum_bits) - 1
        self.count_max = (1 << count_bits) - 1
        self.sum = np.zeros((STATES, BANDS), dtype=object)
        self.count = [0] * STATES

    def add(self, state, powers):
        for frame in np.atleast_2d(powers):
            frame = [int(p) for p in frame]

            # the first counted frame of a state is written without a read
            if self.count[state] == 0:
                self.sum[state] = np.array(frame, dtype=object)
            else:
                self.sum[state] = np.array([min(a + p, self.sum_max)
                                            for a, p in zip(self.sum[state], frame)],
                                           dtype=object)
            self.count[state] = min(self.count[state] + 1, self.count_max)


def weighted_energy(accumulator, state, weights):
    return sum(int(w) * int(s) for w, s in zip(weights, accumulator.sum[state]))
