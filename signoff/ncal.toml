include = "signoff/ncal.limits.toml"
design = "design.json"

[files]
synth = "build/ncal/synth.v"
def = "build/ncal/final.def"
gds = "build/ncal/final.gds"

# assumed bump points on the M9 straps, 50 um apart per rail (integration notes)
[power]
sources.VDD = [["M9", 30.36, 25.0], ["M9", 73.56, 25.0], ["M9", 116.76, 25.0], ["M9", 159.96, 25.0], ["M9", 30.36, 75.0], ["M9", 73.56, 75.0], ["M9", 116.76, 75.0], ["M9", 159.96, 75.0]]
sources.VSS = [["M9", 6.16, 50.0], ["M9", 49.36, 50.0], ["M9", 92.56, 50.0], ["M9", 135.76, 50.0], ["M9", 178.96, 50.0], ["M9", 6.16, 100.0], ["M9", 49.36, 100.0], ["M9", 92.56, 100.0], ["M9", 135.76, 100.0], ["M9", 178.96, 100.0]]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched in the layout flow; the RTL ties scan_out low"

# scan chain ends in functional mode, half a core period outside
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.416667]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.416667]

# scan shift from a 200 MHz tester, 1.5 ns of each cycle outside the block
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 1.5]

# functional ports keep their budgets during shift
[[timing.port]]
name = ["stg1_data*", "stg2_data*"]
modes = ["shift"]
input_ns = [0.300, 0.533333]

[[timing.port]]
name = ["rx_en"]
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["dec_data*", "dec_valid"]
modes = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 2.0]
