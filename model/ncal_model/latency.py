# Cycles of core_clk. Cycle t is the edge that loads word t of the running
# stream into the FIFO read register, so model time counts words.

# combiner
COMBINER = 6
COMMIT_TO_WORD = 1

# filter bank, from the edge that puts a frame's last word on y_word to the
# frame's first fb_valid cycle
FRAME_CYCLES = 8
try:
    from .filter_bank import LATENCY as FIRST_WORD_TO_POWER
    FILTER_BANK = FIRST_WORD_TO_POWER - 15
except ImportError:
    FILTER_BANK = 36

# energy
READ_TO_WRITE = 3
WRITE_TO_DONE = 1

# search
DONE_TO_COMMIT = 1
START_TO_COMMIT = 2
EVALUATION = 64 + 8
