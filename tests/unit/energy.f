rtl/clock_gate.sv
rtl/sram_64x64.sv
rtl/energy.sv
models/fakeregfile_64x64.v
tests/unit/wrappers_clock_gate_model.sv
tests/unit/energy_tb.sv
