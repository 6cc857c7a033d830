# Release 1.3: the 1.3 GHz grade, release 1.1's function from its own synthesis and layout
# (specification, section The 1.3 GHz grade).
include = ["signoff/ncal_fast.limits.toml", "signoff/ncal.block.toml"]
design = "eco/fast/design.json"

[files]
synth = "build/fast/synth.v"
def = "build/fast/eco.def"
gds = "build/fast/eco.gds"

# Supply points: release 1.2's landing offset on the grade's outline, R0 (VDD bumps at x, y = 6.5,
# 36.965 um + 50k from the copy's corner, VSS 25 um further in x and y, each moved in x onto the
# nearest M9 strap of its rail; integration notes, section Landing rule). The grade gets its own
# rule from a sweep of its layout.
[power]
sources.VDD = [["M9", 6.16, 36.965], ["M9", 6.16, 86.965], ["M9", 54.16, 36.965], ["M9", 54.16, 86.965], ["M9", 108.16, 36.965], ["M9", 108.16, 86.965], ["M9", 156.16, 36.965], ["M9", 156.16, 86.965]]
sources.VSS = [["M9", 33.16, 11.965], ["M9", 33.16, 61.965], ["M9", 33.16, 111.965], ["M9", 81.16, 11.965], ["M9", 81.16, 61.965], ["M9", 81.16, 111.965], ["M9", 129.16, 11.965], ["M9", 129.16, 61.965], ["M9", 129.16, 111.965], ["M9", 183.16, 11.965], ["M9", 183.16, 61.965], ["M9", 183.16, 111.965]]

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# scan chain ends in functional mode, half a core period outside
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3846]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3846]

# the adc buses keep the grade's functional window during shift
[[timing.port]]
name = ["stg1_data*", "stg2_data*"]
modes = ["shift"]
input_ns = [0.2679, 0.5013]

# The block's share of the 3% per rail is 2.0% (specification, section Power grid and drop share).
# The locked limit stays 3%, and an included limit cannot be set twice, so a goal holds the share.
[[goal]]
figure = "ir_drop_pct"
max = 2.0
