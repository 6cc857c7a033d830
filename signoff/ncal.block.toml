[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched in the layout flow; the RTL ties scan_out low"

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

# crossings between the four asynchronous clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_stg1_fifo.wptr_gray", "u_stg2_fifo.wptr_gray"]
reason = "Gray write pointers of the receive FIFOs, two stages into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_toggle", "u_regbank.ack_toggle"]
reason = "request and acknowledge toggles of the register handshake, two stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_stg1_fifo.mem", "u_stg2_fifo.mem"]
to = ["u_stg1_fifo.rdata", "u_stg2_fifo.rdata"]
reason = "FIFO words are read only behind the synchronised write pointer, two or more cycles after their write"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_address", "u_reg_port.req_wdata", "u_reg_port.req_write"]
reason = "held by the register port from before the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.ack_rdata"]
to = ["u_reg_port.rdata_q"]
reason = "read data held by the core half from before the acknowledge toggle until the next request"

# resets, asserted asynchronously and released through each domain's own synchroniser
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second", "u_core_reg_reset.u_first", "u_core_reg_reset.u_second"]
reason = "core reset into core_clk, and into reg_clk for the register half of the handshake"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset.u_first", "u_reg_reset.u_second", "u_reg_core_reset.u_first", "u_reg_core_reset.u_second"]
reason = "register-port reset into reg_clk, and into core_clk for the core half of the handshake"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["stg1_rst_n"]
to = ["u_stg1_reset.u_first", "u_stg1_reset.u_second", "u_stg1_core_reset.u_first", "u_stg1_core_reset.u_second"]
reason = "stage-1 reset into its forwarded clock, and into core_clk to restart the read sides"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["stg2_rst_n"]
to = ["u_stg2_reset.u_first", "u_stg2_reset.u_second", "u_stg2_core_reset.u_first", "u_stg2_core_reset.u_second"]
reason = "stage-2 reset into its forwarded clock, and into core_clk to restart the read sides"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode belongs to the block's test interface and is held by case analysis in both modes; the chains are selected by scan_en alone, so no cell reads it"
