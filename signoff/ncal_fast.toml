# Release 1.3: the 1.3 GHz grade, release 1.1's function from its own synthesis and layout
# (specification, section The 1.3 GHz grade).
include = ["signoff/ncal_fast.limits.toml", "signoff/ncal.block.toml"]
design = "eco/fast/design.json"

[files]
synth = "build/fast/synth.v"
def = "build/fast/eco.def"
gds = "build/fast/eco.gds"

# Each rail is fed at the points of its worst landing under the grade's landing rule, R0 and MX alike
# (integration notes, section Release 1.3; make fast-grid-rule writes them, make fast-grid-sources
# compares them with these).
[power]
sources.VDD = [["M9", 12.16, 29.15], ["M9", 12.16, 79.15], ["M9", 60.16, 29.15], ["M9", 60.16, 79.15], ["M9", 114.16, 29.15], ["M9", 114.16, 79.15], ["M9", 162.16, 29.15], ["M9", 162.16, 79.15]]
sources.VSS = [["M9", 39.16, 4.19], ["M9", 39.16, 54.19], ["M9", 39.16, 104.19], ["M9", 87.16, 4.19], ["M9", 87.16, 54.19], ["M9", 87.16, 104.19], ["M9", 135.16, 4.19], ["M9", 135.16, 54.19], ["M9", 135.16, 104.19], ["M9", 183.16, 4.19], ["M9", 183.16, 54.19], ["M9", 183.16, 104.19]]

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
