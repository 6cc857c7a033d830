# Cycles of core_clk. Cycle t is the edge that loads word t of the running
# stream into the FIFO read register, and word 0 is the first valid word, so
# model time counts words. The figures were measured on the RTL of the top.

# combiner
COMBINER = 6
COMMIT_TO_WORD = 1

# filter bank, from the frame's first word on y_word to fb_first
try:
    from .filter_bank import LATENCY as FILTER_BANK
except ImportError:
    FILTER_BANK = 32
FRAME_CYCLES = 8

# energy: input register, then read, capture, add and write
ENTRY = 1
READ_TO_WRITE = 3
WRITE_TO_DONE = 1

# search
START_TO_COMMIT = 3
DONE_TO_COMMIT = 1

# state 7's state_done to the commit of the next round's state 0: swap
# pulse, swap, start of the evaluation, moves applied, two cycles to prepare
ROUND_TO_COMMIT = 7

# state 2's state_done to the commit of round 0's state 0: swap, start of
# the evaluation, 31 cycles of evaluation, trial done, the base set with the
# chosen slip two edges later, then the round's apply and prepare
TRIAL_TO_COMMIT = 2 + 2 + 31 + 1 + 2 + 4

# a round's evaluation, from its start to the cycle after it clears
ROUND_EVALUATION = 71
