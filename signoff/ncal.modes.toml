# Modes and the port budgets that follow the fast clocks' period, for releases 1.0 to 1.2. The
# 1.3 GHz grade gives its own, since an included file cannot be overridden.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chain ends in functional mode, half a core period outside
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.416667]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.416667]

# the adc buses keep their functional window during shift
[[timing.port]]
name = ["stg1_data*", "stg2_data*"]
modes = ["shift"]
input_ns = [0.300, 0.533333]
