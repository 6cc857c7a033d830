# the limits of ncal, for the metal-only change of its register reply

kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.5

# uncertainty, every clock and mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# functional periods
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["stg1_fclk", "stg2_fclk", "core_clk"]
modes = ["func"]
period_ns = 0.833333

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# adc buses, window at the pins
[[timing.port]]
name = ["stg1_data*", "stg2_data*"]
modes = ["func"]
input_ns = [0.300, 0.533333]
against = "pin"

# receive sequencer
[[timing.port]]
name = ["rx_en"]
modes = ["func"]
input_ns = [0.0, 0.375]

# decimator
[[timing.port]]
name = ["dec_data*", "dec_valid"]
modes = ["func"]
output_ns = [0.0, 0.330]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# sustained stream, four samples a core cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# outline at rtl freeze, 1.5:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22761

# metal-only change: every cell keeps its master and place
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
