include = ["signoff/ncal_basis.limits.toml", "signoff/ncal.block.toml", "signoff/ncal_basis.frozen.toml"]
design = "eco/basis/design.json"

# The change's own synthesis: release 1.0's synthesis of the unchanged units with the changed units'
# logic from the resynthesized patched RTL, as the change stage takes it (make basis proves it against
# the patched RTL). A fresh synthesis of the whole patched RTL draws the unchanged units anew, which
# the layout does not implement.
[files]
synth = "build/basis/synth_change.v"
def = "build/basis/basis.def"
gds = "build/basis/basis.gds"

