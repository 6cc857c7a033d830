rtl/ncal_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reg_port.sv
rtl/regbank.sv
tests/unit/wrappers_reset_flop_model.sv
tests/unit/entry_reset_tb.sv
