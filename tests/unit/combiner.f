rtl/tap_bank.sv
rtl/combiner.sv
tests/unit/combiner_tb.sv
