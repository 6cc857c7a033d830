+incdir+tests/unit
build/basis/src/rtl/ncal_pkg.sv
build/basis/src/rtl/search.sv
tests/unit/basis_search_tb.sv
