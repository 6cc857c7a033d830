# Release 1.4: release 1.0 with the register reply left out of the link reset, made by moving pins of cells
# that release 1.0's routed database already holds (make metal). Cells, taps, fill and decap keep their
# masters, places and orientations, so the base layers are release 1.0's.
include = ["signoff/ncal_metal.limits.toml", "signoff/ncal.block.toml", "signoff/ncal.modes.toml"]
design = "eco/metal/design.json"

# Release 1.0's synthesis with the same rewiring (make metal-synthesis-equivalence proves it against
# the patched RTL).
[files]
synth = "build/metal/synth_metal.v"
def = "build/metal/metal.def"
gds = "build/metal/metal.gds"

# The rewired nets, and one neighbour that the router moved, lie on M1 to M4 (runs record, Metal-only
# change of the register reply).
[frozen]
start = "build/ncal/eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only change: nine pins of three gates move to other nets, and only wires and vias on M1 to M5 change, since the write net that leaves the abandon gate reached M5 and is routed again"

# Each rail is fed at the points of the worst landing that release 1.2's rule allows on this layout, in
# either orientation and under either workload window (make metal-grid-rule writes them, make
# metal-grid-sources compares them with these).
[power]
sources.VDD = [["M9", 6.16, 36.749], ["M9", 6.16, 86.749], ["M9", 54.16, 36.749], ["M9", 54.16, 86.749], ["M9", 108.16, 36.749], ["M9", 108.16, 86.749], ["M9", 156.16, 36.749], ["M9", 156.16, 86.749]]
sources.VSS = [["M9", 33.16, 11.803], ["M9", 33.16, 61.803], ["M9", 33.16, 111.803], ["M9", 81.16, 11.803], ["M9", 81.16, 61.803], ["M9", 81.16, 111.803], ["M9", 129.16, 11.803], ["M9", 129.16, 61.803], ["M9", 129.16, 111.803], ["M9", 177.16, 11.803], ["M9", 177.16, 61.803], ["M9", 177.16, 111.803]]

# The block's share of the 3% per rail is 2.0% (specification, section Power grid and drop share).
[[goal]]
figure = "ir_drop_pct"
max = 2.0
