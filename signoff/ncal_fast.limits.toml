# the limits of ncal for its 1.3 GHz grade (5.2 GS/s ADC)
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# 2.5 mW at 1.2 GHz, scaled to 1.3 GHz
[power]
macro_mw.fakeregfile_64x64 = 2.71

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
period_ns = 0.769231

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

# adc buses, window at the pins; the modulator's 233.3 ps transition region is kept
[[timing.port]]
name = ["stg1_data*", "stg2_data*"]
modes = ["func"]
input_ns = [0.2679, 0.5013]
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

# the outline frozen at the grade's RTL freeze, 187.380 x 126.360 um (23,677.3 um2)
[[goal]]
figure = "die_area_um2"
max = 23678
