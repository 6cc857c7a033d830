# A placed design goes no further while it has an unconstrained endpoint, an
# unclocked register or a supply shape that the grid does not reach.
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "unconstrained endpoints or unclocked registers"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply net $net is not connected throughout"
    }
}
