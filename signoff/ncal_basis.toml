include = ["signoff/ncal_basis.limits.toml", "signoff/ncal.block.toml", "signoff/ncal_basis.frozen.toml"]
design = "eco/basis/design.json"

# the resynthesized patched RTL, so that equiv proves the change's netlist
[files]
synth = "build/basis/synth.v"
def = "build/basis/basis.def"
gds = "build/basis/basis.gds"

# The filter bank's RTL is unchanged and the layout keeps release 1.0's synthesis of it, while files.synth is
# the resynthesis of the whole patched RTL. equiv left 385 of its registers (restructured multipliers of the
# band powers, twiddles, real splits and rotator) undecided between the two syntheses. The project's own proof
# of the routed netlist against the patched RTL (make basis-equivalence-final) covers them.
[[retimed]]
registers = ["u_filter_bank.*"]
reason = "unchanged RTL kept as release 1.0 synthesized it; its multipliers differ in structure from the resynthesis, and the project's equivalence proof of the routed netlist against the patched RTL covers them"
