module ncal #(
    parameter int NTAPS = 8
) (
    input  logic        stg1_fclk,
    input  logic [15:0] stg1_data,
    input  logic        stg1_rst_n,
    input  logic        stg2_fclk,
    input  logic [15:0] stg2_data,
    input  logic        stg2_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        rx_en,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    output logic [59:0] dec_data,
    output logic        dec_valid,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out
);

    import ncal_pkg::*;

    // resets of each domain
    logic stg1_rst_sync_n;
    logic stg2_rst_sync_n;
    logic core_rst_sync_n;
    logic reg_rst_sync_n;
    logic stg1_in_core_n;
    logic stg2_in_core_n;
    logic reg_in_core_n;
    logic core_in_reg_n;
    logic stage_rst1;
    logic stage_rst2;

    reset_sync u_stg1_reset (
        .clk(stg1_fclk),
        .arst_n(stg1_rst_n),
        .rst_n(stg1_rst_sync_n)
    );

    reset_sync u_stg2_reset (
        .clk(stg2_fclk),
        .arst_n(stg2_rst_n),
        .rst_n(stg2_rst_sync_n)
    );

    reset_sync u_core_reset (
        .clk(core_clk),
        .arst_n(core_rst_n),
        .rst_n(core_rst_sync_n)
    );

    reset_sync u_reg_reset (
        .clk(reg_clk),
        .arst_n(reg_rst_n),
        .rst_n(reg_rst_sync_n)
    );

    // stage resets seen in core_clk
    reset_sync u_stg1_core_reset (
        .clk(core_clk),
        .arst_n(stg1_rst_n),
        .rst_n(stg1_in_core_n)
    );

    reset_sync u_stg2_core_reset (
        .clk(core_clk),
        .arst_n(stg2_rst_n),
        .rst_n(stg2_in_core_n)
    );

    assign stage_rst1 = !stg1_in_core_n;
    assign stage_rst2 = !stg2_in_core_n;

    // each half of the register handshake also sees the other's reset
    reset_sync u_reg_core_reset (
        .clk(core_clk),
        .arst_n(reg_rst_n),
        .rst_n(reg_in_core_n)
    );

    reset_sync u_core_reg_reset (
        .clk(reg_clk),
        .arst_n(core_rst_n),
        .rst_n(core_in_reg_n)
    );

    logic link_core_rst_n;
    logic link_reg_rst_n;

    assign link_core_rst_n = core_rst_sync_n && reg_in_core_n;
    assign link_reg_rst_n = reg_rst_sync_n && core_in_reg_n;

    // receivers and fifos
    logic [15:0] capture1;
    logic [15:0] capture2;
    logic [15:0] s1_word;
    logic [15:0] s2_word;
    logic        ready1;
    logic        ready2;
    logic        running1;
    logic        running2;
    logic        underflow1;
    logic        underflow2;
    logic        overflow1;
    logic        overflow2;
    logic        stream_start;
    logic        stream_restart;
    logic        stream_running;

    rx_capture u_stg1_capture (
        .clk(stg1_fclk),
        .d(stg1_data),
        .q(capture1)
    );

    rx_capture u_stg2_capture (
        .clk(stg2_fclk),
        .d(stg2_data),
        .q(capture2)
    );

    rx_fifo u_stg1_fifo (
        .wclk(stg1_fclk),
        .wrst_n(stg1_rst_sync_n),
        .wdata(capture1),
        .rclk(core_clk),
        .rrst_n(core_rst_sync_n),
        .stage_rst(stage_rst1),
        .start(stream_start),
        .restart(stream_restart),
        .ready(ready1),
        .running(running1),
        .underflow(underflow1),
        .overflow(overflow1),
        .rdata(s1_word)
    );

    rx_fifo u_stg2_fifo (
        .wclk(stg2_fclk),
        .wrst_n(stg2_rst_sync_n),
        .wdata(capture2),
        .rclk(core_clk),
        .rrst_n(core_rst_sync_n),
        .stage_rst(stage_rst2),
        .start(stream_start),
        .restart(stream_restart),
        .ready(ready2),
        .running(running2),
        .underflow(underflow2),
        .overflow(overflow2),
        .rdata(s2_word)
    );

    align u_align (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .ready1(ready1),
        .ready2(ready2),
        .error1(underflow1 || overflow1),
        .error2(underflow2 || overflow2),
        .stage_rst1(stage_rst1),
        .stage_rst2(stage_rst2),
        .start(stream_start),
        .restart(stream_restart),
        .running(stream_running)
    );

    // always-on control
    logic       rx_en_q;
    logic [6:0] drain;
    logic       trial_pending;
    logic       trial_done;
    logic       gate_hold;
    logic       dp_enable;
    logic       dp_clk;

    always_ff @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            rx_en_q <= 1'b0;
        end else begin
            rx_en_q <= rx_en;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_sync_n || rx_en_q) begin
            drain <= 7'(DRAIN);
        end else if (drain != 7'd0) begin
            drain <= drain - 7'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            trial_pending <= 1'b0;
        end else if (stream_start) begin
            trial_pending <= 1'b1;
        end else if (trial_done) begin
            trial_pending <= 1'b0;
        end
    end

    // root gate of the datapath branch
    assign dp_enable = rx_en_q || drain != 7'd0 || !core_rst_sync_n || gate_hold;

    clock_gate u_dp_gate (
        .clk(core_clk),
        .en(dp_enable),
        .test_en(scan_en),
        .gclk(dp_clk)
    );

    // register port
    logic        req_toggle;
    logic        req_write;
    logic [7:0]  req_address;
    logic [15:0] req_wdata;
    logic        ack_toggle;
    logic [15:0] ack_rdata;

    reg_port u_reg_port (
        .clk(reg_clk),
        .rst_n(link_reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_address(req_address),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .ack_rdata(ack_rdata)
    );

    logic                search_enable;
    logic                trial_enable;
    logic [2:0]          delay;
    logic [1:0]          slip;
    logic [7:0]          dwell;
    logic [7:0]          step;
    logic [7:0]          mu;
    logic [127:0]        weights;
    logic [7:0]          entry_select;
    logic                search_active;
    logic                search_trial;
    logic [2:0]          search_state;
    logic                evaluating;
    logic                live_b;
    logic                round_done;
    logic [1:0]          trial_slip;
    logic [12*NTAPS-1:0] base_taps;
    logic                tap_write;
    logic [3:0]          tap_index;
    logic [11:0]         tap_value;
    logic                slip_commit;
    logic                entry_read;
    logic                entry_busy;
    logic                entry_valid;
    logic [63:0]         entry_data;

    regbank #(
        .NTAPS(NTAPS)
    ) u_regbank (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .link_rst_n(link_core_rst_n),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_address(req_address),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .ack_rdata(ack_rdata),
        .search_enable(search_enable),
        .trial_enable(trial_enable),
        .delay(delay),
        .slip(slip),
        .dwell(dwell),
        .step(step),
        .mu(mu),
        .weights(weights),
        .entry_select(entry_select),
        .stream_running(stream_running),
        .rx_enabled(rx_en_q),
        .trial_pending(trial_pending),
        .search_active(search_active),
        .search_trial(search_trial),
        .search_state(search_state),
        .evaluating(evaluating),
        .live_b(live_b),
        .underflow1(underflow1),
        .overflow1(overflow1),
        .underflow2(underflow2),
        .overflow2(overflow2),
        .stage_rst1(stage_rst1),
        .stage_rst2(stage_rst2),
        .round_done(round_done),
        .trial_done(trial_done),
        .trial_slip(trial_slip),
        .base_taps(base_taps),
        .gate_hold(gate_hold),
        .tap_write(tap_write),
        .tap_index(tap_index),
        .tap_value(tap_value),
        .slip_commit(slip_commit),
        .entry_read(entry_read),
        .entry_busy(entry_busy),
        .entry_valid(entry_valid),
        .entry_data(entry_data)
    );

    // datapath on dp_clk
    logic                commit;
    logic [12*NTAPS-1:0] commit_taps;
    logic [1:0]          commit_slip;
    logic [2:0]          commit_tag;
    logic [2:0]          dec_tag;
    logic                fb_valid;
    logic                fb_first;
    logic                fb_clean;
    logic [2:0]          fb_tag;
    logic [11:0]         fb_slot;
    logic [127:0]        fb_power;

    combiner #(
        .NTAPS(NTAPS)
    ) u_combiner (
        .clk(dp_clk),
        .rst_n(core_rst_sync_n),
        .s1_word(s1_word),
        .s2_word(s2_word),
        .word_valid(rx_en_q && stream_running),
        .delay(delay),
        .commit(commit),
        .commit_taps(commit_taps),
        .commit_slip(commit_slip),
        .commit_tag(commit_tag),
        .dec_data(dec_data),
        .dec_valid(dec_valid),
        .dec_tag(dec_tag)
    );

    filter_bank u_filter_bank (
        .clk(dp_clk),
        .rst_n(core_rst_sync_n),
        .y_word(dec_data),
        .y_valid(dec_valid),
        .y_tag(dec_tag),
        .fb_valid(fb_valid),
        .fb_first(fb_first),
        .fb_clean(fb_clean),
        .fb_tag(fb_tag),
        .fb_slot(fb_slot),
        .fb_power(fb_power)
    );

    logic         state_start;
    logic         state_active;
    logic [2:0]   state_address;
    logic [2:0]   state_tag;
    logic         state_done;
    logic         swap;
    logic         swap_pending;
    logic         eval_read;
    logic [5:0]   eval_address;
    logic [255:0] eval_data;

    energy u_energy (
        .clk(dp_clk),
        .rst_n(core_rst_sync_n),
        .test_en(scan_en),
        .fb_valid(fb_valid),
        .fb_first(fb_first),
        .fb_clean(fb_clean),
        .fb_tag(fb_tag),
        .fb_slot(fb_slot),
        .fb_power(fb_power),
        .state_start(state_start),
        .state_active(state_active),
        .state_address(state_address),
        .state_tag(state_tag),
        .dwell(dwell),
        .state_done(state_done),
        .swap(swap),
        .swap_pending(swap_pending),
        .live_b(live_b),
        .eval_read(eval_read),
        .eval_address(eval_address),
        .eval_data(eval_data),
        .entry_read(entry_read),
        .entry_select(entry_select),
        .entry_busy(entry_busy),
        .entry_valid(entry_valid),
        .entry_data(entry_data)
    );

    search #(
        .NTAPS(NTAPS)
    ) u_search (
        .clk(dp_clk),
        .rst_n(core_rst_sync_n),
        .rx_enabled(rx_en_q),
        .stream_running(stream_running),
        .restart(stream_restart),
        .trial_pending(trial_pending),
        .search_enable(search_enable),
        .trial_enable(trial_enable),
        .step(step),
        .mu(mu),
        .slip(slip),
        .weights(weights),
        .tap_write(tap_write),
        .tap_index(tap_index),
        .tap_value(tap_value),
        .slip_commit(slip_commit),
        .base_taps(base_taps),
        .state_start(state_start),
        .state_active(state_active),
        .state_address(state_address),
        .state_tag(state_tag),
        .state_done(state_done),
        .swap(swap),
        .swap_pending(swap_pending),
        .eval_read(eval_read),
        .eval_address(eval_address),
        .eval_data(eval_data),
        .commit(commit),
        .commit_taps(commit_taps),
        .commit_slip(commit_slip),
        .commit_tag(commit_tag),
        .trial_done(trial_done),
        .trial_slip(trial_slip),
        .round_done(round_done),
        .active(search_active),
        .trial(search_trial),
        .evaluating(evaluating),
        .state(search_state)
    );

    // chains are stitched in the layout flow
    assign scan_out = '0;

endmodule
