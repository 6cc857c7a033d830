rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/rx_capture.sv
rtl/rx_fifo.sv
rtl/align.sv
tests/unit/wrappers_reset_flop_model.sv
tests/unit/rx_path_tb.sv
