include = ["signoff/ncal_basis.limits.toml", "signoff/ncal.block.toml", "signoff/ncal.modes.toml", "signoff/ncal_basis.frozen.toml"]
design = "eco/basis/design.json"

# The change's own synthesis: release 1.0's synthesis of the unchanged units with the changed units'
# logic from the resynthesized patched RTL, as the change stage takes it (make basis proves it against
# the patched RTL). A fresh synthesis of the whole patched RTL draws the unchanged units anew, which
# the layout does not implement.
[files]
synth = "build/basis/synth_change.v"
def = "build/basis/basis.def"
gds = "build/basis/basis.gds"

# Supply points: the chip's bump grid at the landing that releases 1.0 and 1.1 were signed off with
# (VDD points at x, y = 25 + 50k um, VSS at 50k um, each moved in x onto the nearest M9 strap of its
# rail; integration notes, section Power and IR drop). They stand in each configuration, since an
# included file cannot be overridden.
[power]
sources.VDD = [["M9", 24.16, 25.0], ["M9", 72.16, 25.0], ["M9", 126.16, 25.0], ["M9", 174.16, 25.0], ["M9", 24.16, 75.0], ["M9", 72.16, 75.0], ["M9", 126.16, 75.0], ["M9", 174.16, 75.0]]
sources.VSS = [["M9", 3.16, 50.0], ["M9", 51.16, 50.0], ["M9", 99.16, 50.0], ["M9", 147.16, 50.0], ["M9", 3.16, 100.0], ["M9", 51.16, 100.0], ["M9", 99.16, 100.0], ["M9", 147.16, 100.0]]
