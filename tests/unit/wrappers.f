rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_64x64.sv
rtl/rx_capture.sv
models/fakeregfile_64x64.v
tests/unit/wrappers_reset_flop_model.sv
tests/unit/wrappers_clock_gate_model.sv
tests/unit/wrappers_tb.sv
