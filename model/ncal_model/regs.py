from types import SimpleNamespace

from . import combiner

address = SimpleNamespace(
    ID=0x00, CTRL=0x01, STATUS=0x02, ERRORS=0x03, DELAY=0x04, SLIP=0x05,
    DWELL=0x06, STEP=0x07, MU=0x08, ROUNDS=0x09, CONFIG=0x0A,
    ENTRY_SEL=0x0B, WEIGHT=0x10, TAP=0x20)

BANDS = 32

# bands 6 to 9, where leaked stage-1 noise is largest against the signal's
# window leakage and the stage-2 noise
DWELL_RESET = 8
STEP_RESET = 16
MU_RESET = 2
WEIGHT_RESET = (0x0000, 0x1100, 0x0011, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000)


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


class Registers:
    """Configuration as the register map leaves it after a sequence of writes."""

    def __init__(self, ntaps=12):
        self.ntaps = ntaps
        self.search_en = True
        self.trial_en = True
        self.delay = 4
        self.slip = 1
        self.dwell = DWELL_RESET
        self.step = STEP_RESET
        self.mu = MU_RESET
        self.weights = []
        for value in WEIGHT_RESET:
            self.weights += [(value >> (4 * i)) & 0xF for i in range(4)]
        self.taps = combiner.nominal_taps(ntaps)
        self.tap_ignored = False

    def write(self, addr, data):
        data &= 0xFFFF
        if addr == address.CTRL:
            self.search_en = bool(data & 1)
            self.trial_en = bool(data & 2)
        elif addr == address.DELAY:
            self.delay = data & 7
        elif addr == address.SLIP:
            self.slip = min(data & 3, 2)
        elif addr == address.DWELL:
            self.dwell = max(data & 0xFF, 1)
        elif addr == address.STEP:
            self.step = data & 0xFF
        elif addr == address.MU:
            self.mu = data & 0xFF
        elif address.WEIGHT <= addr < address.WEIGHT + 8:
            j = addr - address.WEIGHT
            for i in range(4):
                self.weights[4 * j + i] = (data >> (4 * i)) & 0xF
        elif address.TAP <= addr < address.TAP + combiner.MAX_TAPS:
            k = addr - address.TAP
            if k >= self.ntaps:
                return
            if self.search_en:
                self.tap_ignored = True
                return
            self.taps[k] = signed12(data)
