+incdir+tests/unit
rtl/ncal_pkg.sv
rtl/search.sv
tests/unit/search_tb.sv
