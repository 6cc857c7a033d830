rtl/ncal_pkg.sv
rtl/align.sv
rtl/band_power.sv
rtl/clock_gate.sv
rtl/combiner.sv
rtl/energy.sv
rtl/fft_butterfly.sv
rtl/fft_commutator.sv
rtl/fft_rotator.sv
rtl/fft_twiddle.sv
rtl/filter_bank.sv
rtl/frame_control.sv
rtl/frame_window.sv
rtl/ncal.sv
rtl/real_split.sv
rtl/reg_port.sv
rtl/regbank.sv
rtl/reset_sync.sv
rtl/rx_capture.sv
rtl/rx_fifo.sv
rtl/search.sv
rtl/spectrum_reorder.sv
rtl/sram_64x64.sv
rtl/sync_2ff.sv
rtl/tap_bank.sv
models/fakeregfile_64x64.v
tests/unit/wrappers_reset_flop_model.sv
tests/unit/wrappers_clock_gate_model.sv
tests/unit/ncal_smoke_tb.sv
