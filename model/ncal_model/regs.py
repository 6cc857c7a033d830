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


# release 1.1: the search along mismatch directions
address.BASIS = 0x18
address.DIR = 0x30

DIRECTIONS = 4
BASIS_RESET = 0x0005
DIRECTION_RESET = {0x30: 0x0F10, 0x34: 0xC5E0, 0x35: 0x0001}
BASIS_DWELL_RESET = 64
BASIS_STEP_RESET = 8
BASIS_MU_RESET = 1
BASIS_WEIGHT_RESET = (0x0000, 0x1100, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000)


def signed4(value):
    value &= 0xF
    return value - 0x10 if value & 0x8 else value


class BasisRegisters(Registers):
    """Register map of release 1.1, with the direction registers and their reset values."""

    def __init__(self, ntaps=8):
        super().__init__(ntaps)
        self.dwell = BASIS_DWELL_RESET
        self.step = BASIS_STEP_RESET
        self.mu = BASIS_MU_RESET
        self.weights = []
        for value in BASIS_WEIGHT_RESET:
            self.weights += [(value >> (4 * i)) & 0xF for i in range(4)]
        self.basis_ignored = False
        self.pointer_restarts = 0
        self.basis_en = False
        self.ndir = 1
        self.direction_words = [0] * 16
        self._write_basis(BASIS_RESET)
        for addr, data in DIRECTION_RESET.items():
            self._write_direction(addr, data)
        self.pointer_restarts = 0

    def _write_basis(self, data):
        self.ndir = (data & 3) + 1
        self.basis_en = bool(data & 4)
        self.pointer_restarts += 1

    def _write_direction(self, addr, data):
        j, m = divmod(addr - address.DIR, 4)
        mask = 0
        for i in range(4):
            if 4 * m + i < self.ntaps:
                mask |= 0xF << (4 * i)
        self.direction_words[4 * j + m] = data & mask
        self.pointer_restarts += 1

    @property
    def directions(self):
        """The NDIR directions in use, NTAPS signed coefficients each."""
        out = []
        for j in range(self.ndir):
            taps = []
            for k in range(self.ntaps):
                word = self.direction_words[4 * j + k // 4]
                taps.append(signed4(word >> (4 * (k % 4))))
            out.append(tuple(taps))
        return out

    def read(self, addr):
        if addr == address.BASIS:
            return (self.ndir - 1) | (int(self.basis_en) << 2)
        if address.DIR <= addr < address.DIR + 16:
            return self.direction_words[addr - address.DIR]
        raise KeyError("register 0x%02x is not modelled for reads" % addr)

    def write(self, addr, data):
        data &= 0xFFFF
        if addr == address.BASIS or address.DIR <= addr < address.DIR + 16:
            if self.search_en:
                self.basis_ignored = True
            elif addr == address.BASIS:
                self._write_basis(data)
            else:
                self._write_direction(addr, data)
            return
        super().write(addr, data)
