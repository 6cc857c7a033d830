build/basis/src/rtl/ncal_pkg.sv
build/basis/src/rtl/sync_2ff.sv
build/basis/src/rtl/reset_sync.sv
build/basis/src/rtl/reg_port.sv
build/basis/src/rtl/regbank.sv
tests/unit/wrappers_reset_flop_model.sv
tests/unit/entry_reset_tb.sv
tests/unit/basis_entry_reset_tb.sv
