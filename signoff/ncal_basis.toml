include = ["signoff/ncal_basis.limits.toml", "signoff/ncal.block.toml", "signoff/ncal_basis.frozen.toml"]
design = "eco/basis/design.json"

# the resynthesized patched RTL, so that equiv proves the change's netlist
[files]
synth = "build/basis/synth.v"
def = "build/basis/basis.def"
gds = "build/basis/basis.gds"

