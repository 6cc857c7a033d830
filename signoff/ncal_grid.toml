# Release 1.2: release 1.1's layout under the landing rule of the chip's bump grid (integration notes,
# section Landing rule). The layout, its synthesis and its design are release 1.1's.
# It changes no metal, so its files are release 1.1's own, and the frozen table is release 1.1's (against
# release 1.0's database); a table against release 1.1's database would compare the layout with itself.
include = ["signoff/ncal_grid.limits.toml", "signoff/ncal.block.toml", "signoff/ncal.modes.toml", "signoff/ncal_basis.frozen.toml"]
design = "eco/basis/design.json"

[files]
synth = "build/basis/synth_change.v"
def = "build/basis/basis.def"
gds = "build/basis/basis.gds"

# Each rail is fed at the points of its worst landing under the rule, in either orientation
# (make grid-rule writes them, make grid-sources compares them with these).
[power]
sources.VDD = [["M9", 6.16, 36.749], ["M9", 6.16, 86.749], ["M9", 54.16, 36.749], ["M9", 54.16, 86.749], ["M9", 108.16, 36.749], ["M9", 108.16, 86.749], ["M9", 156.16, 36.749], ["M9", 156.16, 86.749]]
sources.VSS = [["M9", 33.16, 11.803], ["M9", 33.16, 61.803], ["M9", 33.16, 111.803], ["M9", 81.16, 11.803], ["M9", 81.16, 61.803], ["M9", 81.16, 111.803], ["M9", 129.16, 11.803], ["M9", 129.16, 61.803], ["M9", 129.16, 111.803], ["M9", 177.16, 11.803], ["M9", 177.16, 61.803], ["M9", 177.16, 111.803]]

# The block's share of the 3% per rail is 2.0% (specification, section Power grid and drop share).
# The locked limit stays 3%, and an included limit cannot be set twice, so a goal holds the share.
[[goal]]
figure = "ir_drop_pct"
max = 2.0
