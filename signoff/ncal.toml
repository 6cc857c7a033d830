include = ["signoff/ncal.limits.toml", "signoff/ncal.block.toml"]
design = "design.json"

[files]
synth = "build/ncal/synth.v"
def = "build/ncal/eco.def"
gds = "build/ncal/eco.gds"
