"""Reference model of ncal."""
from . import combiner, energy, latency, mash, spectrum, system
from .combiner import combine, pack_input, pack_words, unpack_input
from .mash import modulate
from .regs import Registers, address
from .system import Timing, run

__all__ = [
    "Registers", "Timing", "address", "combine", "combiner", "energy",
    "latency", "mash", "modulate", "pack_input", "pack_words", "run",
    "spectrum", "system", "unpack_input",
]
