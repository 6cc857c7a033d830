module filter_bank #(
    parameter int SAMPLE_WIDTH = 15,
    parameter int WINDOW_WIDTH = 12,
    parameter int DATA_WIDTH = 20,
    parameter int TWIDDLE_WIDTH = 13,
    parameter int POWER_WIDTH = 32,
    parameter int TAG_WIDTH = 3
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic [4*SAMPLE_WIDTH-1:0] y_word,
    input  logic                      y_valid,
    input  logic [TAG_WIDTH-1:0]      y_tag,
    output logic                      fb_valid,
    output logic                      fb_first,
    output logic                      fb_clean,
    output logic [TAG_WIDTH-1:0]      fb_tag,
    output logic [11:0]               fb_slot,
    output logic [4*POWER_WIDTH-1:0]  fb_power
);

    localparam int POINT = 2 * DATA_WIDTH;

    // input cycle of each stage, from second-half word 0 at the window
    localparam int FIRST_CYCLE = 1;
    localparam int ROTATOR_CYCLE = FIRST_CYCLE + 1;
    localparam int COMMUTATOR1_CYCLE = ROTATOR_CYCLE + 1;
    localparam int BUTTERFLY2_CYCLE = COMMUTATOR1_CYCLE + 4;
    localparam int COMMUTATOR2_CYCLE = BUTTERFLY2_CYCLE + 1;
    localparam int COMMUTATOR3_CYCLE = COMMUTATOR2_CYCLE + 3;
    localparam int TWIDDLE_CYCLE = COMMUTATOR3_CYCLE + 1;
    localparam int REORDER_CYCLE = TWIDDLE_CYCLE + 6;
    localparam int SPLIT_CYCLE = REORDER_CYCLE + 1;
    localparam int SLOT_CYCLE = SPLIT_CYCLE + 4;
    localparam int PHASE_STAGES = SLOT_CYCLE;
    localparam int MARK_STAGES = SLOT_CYCLE - 7;

    // Register the word beside the combiner's output register, which sits
    // at the decimator pins away from the window.
    logic [4*SAMPLE_WIDTH-1:0] word;
    logic                      word_valid;
    logic                      word_restart;
    logic [TAG_WIDTH-1:0]      word_tag;

    always_ff @(posedge clk) begin
        word <= y_word;
        word_tag <= y_tag;
    end

    // the frame phase restarts at the first valid word after an invalid one
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_restart <= 1'b0;
        end else begin
            word_valid <= y_valid;
            word_restart <= y_valid && !word_valid;
        end
    end

    // framing
    logic [2:0]           phase;
    logic                 frame_end;
    logic                 frame_clean;
    logic [TAG_WIDTH-1:0] frame_tag;

    frame_control #(
        .TAG_WIDTH(TAG_WIDTH)
    ) u_frame_control (
        .clk(clk),
        .rst_n(rst_n),
        .word_valid(word_valid),
        .word_tag(word_tag),
        .restart(word_restart),
        .phase(phase),
        .frame_end(frame_end),
        .frame_clean(frame_clean),
        .frame_tag(frame_tag)
    );

    // Every stage takes its frame phase from this chain, so a restart does
    // not disturb the frames already in the pipeline.
    logic [2:0] phase_pipe [1:PHASE_STAGES];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= PHASE_STAGES; stage++) begin
                phase_pipe[stage] <= 3'd0;
            end
        end else begin
            phase_pipe[1] <= phase;
            for (int stage = 2; stage <= PHASE_STAGES; stage++) begin
                phase_pipe[stage] <= phase_pipe[stage-1];
            end
        end
    end

    // window, packing and first butterfly
    logic [3:0][POINT-1:0] stage1;

    frame_window #(
        .SAMPLE_WIDTH(SAMPLE_WIDTH),
        .WINDOW_WIDTH(WINDOW_WIDTH),
        .DATA_WIDTH(DATA_WIDTH)
    ) u_frame_window (
        .clk(clk),
        .rst_n(rst_n),
        .word(word),
        .phase(phase),
        .restart(word_restart),
        .rotate(phase_pipe[FIRST_CYCLE][2]),
        .points(stage1)
    );

    // FFT, radix 2^3 then radix 2^2
    logic [3:0][POINT-1:0] rotated;
    logic [3:0][POINT-1:0] commuted1;
    logic [3:0][POINT-1:0] butterfly2;
    logic [3:0][POINT-1:0] stage2;
    logic [3:0][POINT-1:0] commuted2;
    logic [3:0][POINT-1:0] butterfly3;
    logic [3:0][POINT-1:0] commuted3;
    logic [3:0][POINT-1:0] turned;
    logic [3:0][POINT-1:0] butterfly4;
    logic [3:0][POINT-1:0] stage4;
    logic [3:0][POINT-1:0] butterfly5;
    logic [3:0][POINT-1:0] spectrum;

    fft_rotator #(
        .DATA_WIDTH(DATA_WIDTH),
        .TWIDDLE_WIDTH(TWIDDLE_WIDTH)
    ) u_rotator (
        .clk(clk),
        .rotate(phase_pipe[ROTATOR_CYCLE][1]),
        .in_points(stage1),
        .out_points(rotated)
    );

    fft_commutator #(
        .WIDTH(POINT),
        .DELAY(4)
    ) u_commutator1 (
        .clk(clk),
        .swap(phase_pipe[COMMUTATOR1_CYCLE][2]),
        .in_points(rotated),
        .out_points(commuted1)
    );

    fft_butterfly #(
        .DATA_WIDTH(DATA_WIDTH),
        .SPAN(2)
    ) u_butterfly2 (
        .rotate({2{phase_pipe[BUTTERFLY2_CYCLE][1]}}),
        .in_points(commuted1),
        .out_points(butterfly2)
    );

    always_ff @(posedge clk) begin
        stage2 <= butterfly2;
    end

    fft_commutator #(
        .WIDTH(POINT),
        .DELAY(2)
    ) u_commutator2 (
        .clk(clk),
        .swap(phase_pipe[COMMUTATOR2_CYCLE][1]),
        .in_points(stage2),
        .out_points(commuted2)
    );

    fft_butterfly #(
        .DATA_WIDTH(DATA_WIDTH),
        .SPAN(2)
    ) u_butterfly3 (
        .rotate(2'b00),
        .in_points(commuted2),
        .out_points(butterfly3)
    );

    // stage 3 is registered inside the third commutator, ahead of the twiddle
    fft_commutator #(
        .WIDTH(POINT),
        .DELAY(1),
        .REGISTER_INPUT(1'b1)
    ) u_commutator3 (
        .clk(clk),
        .swap(phase_pipe[COMMUTATOR3_CYCLE-1][0]),
        .in_points(butterfly3),
        .out_points(commuted3)
    );

    fft_twiddle #(
        .DATA_WIDTH(DATA_WIDTH),
        .TWIDDLE_WIDTH(TWIDDLE_WIDTH)
    ) u_twiddle (
        .clk(clk),
        .phase(phase_pipe[TWIDDLE_CYCLE-1]),
        .in_points(commuted3),
        .out_points(turned)
    );

    // -j where b0 and k3, that is on the difference of lanes 1 and 3
    fft_butterfly #(
        .DATA_WIDTH(DATA_WIDTH),
        .SPAN(2)
    ) u_butterfly4 (
        .rotate(2'b10),
        .in_points(turned),
        .out_points(butterfly4)
    );

    fft_butterfly #(
        .DATA_WIDTH(DATA_WIDTH),
        .SPAN(1)
    ) u_butterfly5 (
        .rotate(2'b00),
        .in_points(stage4),
        .out_points(butterfly5)
    );

    always_ff @(posedge clk) begin
        stage4 <= butterfly4;
        spectrum <= butterfly5;
    end

    // reorder and real split
    logic [POINT-1:0] low_a;
    logic [POINT-1:0] high_a;
    logic [POINT-1:0] low_b;
    logic [POINT-1:0] high_b;
    logic             pair_zero;

    spectrum_reorder #(
        .WIDTH(POINT)
    ) u_spectrum_reorder (
        .clk(clk),
        .next_slot(phase_pipe[REORDER_CYCLE-1]),
        .in_points(spectrum),
        .low_a(low_a),
        .high_a(high_a),
        .low_b(low_b),
        .high_b(high_b),
        .pair_zero(pair_zero)
    );

    logic [POINT-1:0] lower_a;
    logic [POINT-1:0] upper_a;
    logic [POINT-1:0] lower_b;
    logic [POINT-1:0] upper_b;

    real_split #(
        .DATA_WIDTH(DATA_WIDTH),
        .TWIDDLE_WIDTH(TWIDDLE_WIDTH),
        .UNIT(0)
    ) u_split_a (
        .clk(clk),
        .slot(phase_pipe[SPLIT_CYCLE]),
        .first(pair_zero),
        .low(low_a),
        .high(high_a),
        .lower_band(lower_a),
        .upper_band(upper_a)
    );

    real_split #(
        .DATA_WIDTH(DATA_WIDTH),
        .TWIDDLE_WIDTH(TWIDDLE_WIDTH),
        .UNIT(1)
    ) u_split_b (
        .clk(clk),
        .slot(phase_pipe[SPLIT_CYCLE]),
        .first(1'b0),
        .low(low_b),
        .high(high_b),
        .lower_band(lower_b),
        .upper_band(upper_b)
    );

    // band powers, registered with the output
    logic [POINT-1:0]       band_value [4];
    logic [POWER_WIDTH-1:0] power [4];

    assign band_value[0] = lower_a;
    assign band_value[1] = lower_b;
    assign band_value[2] = upper_a;
    assign band_value[3] = upper_b;

    for (genvar unit = 0; unit < 4; unit++) begin : g_power
        band_power #(
            .DATA_WIDTH(DATA_WIDTH),
            .POWER_WIDTH(POWER_WIDTH)
        ) u_band_power (
            .clk(clk),
            .value(band_value[unit]),
            .power(power[unit])
        );
    end

    // frame flags, from the frame's last word to its first output cycle
    logic                 mark_pipe [MARK_STAGES];
    logic                 clean_pipe [MARK_STAGES];
    logic [TAG_WIDTH-1:0] tag_pipe [MARK_STAGES];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 0; stage < MARK_STAGES; stage++) begin
                mark_pipe[stage] <= 1'b0;
            end
        end else begin
            mark_pipe[0] <= frame_end;
            for (int stage = 1; stage < MARK_STAGES; stage++) begin
                mark_pipe[stage] <= mark_pipe[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        clean_pipe[0] <= frame_clean;
        tag_pipe[0] <= frame_tag;
        for (int stage = 1; stage < MARK_STAGES; stage++) begin
            clean_pipe[stage] <= clean_pipe[stage-1];
            tag_pipe[stage] <= tag_pipe[stage-1];
        end
    end

    // output
    logic [2:0] remaining;
    logic [2:0] band_low;

    always_comb begin
        case (phase_pipe[SLOT_CYCLE])
            3'd0: band_low = 3'd0;
            3'd1: band_low = 3'd4;
            3'd2: band_low = 3'd2;
            3'd3: band_low = 3'd6;
            3'd4: band_low = 3'd3;
            3'd5: band_low = 3'd5;
            3'd6: band_low = 3'd1;
            default: band_low = 3'd7;
        endcase
    end

    // upper bands of (0, 16) and (8, 24) go to banks 2 and 3, the others to 3 and 2
    always_ff @(posedge clk) begin
        fb_power[POWER_WIDTH-1:0] <= power[0];
        fb_power[2*POWER_WIDTH-1:POWER_WIDTH] <= power[1];
        if (band_low == 3'd0) begin
            fb_power[4*POWER_WIDTH-1:2*POWER_WIDTH] <= {power[3], power[2]};
        end else begin
            fb_power[4*POWER_WIDTH-1:2*POWER_WIDTH] <= {power[2], power[3]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fb_valid <= 1'b0;
            fb_first <= 1'b0;
            fb_clean <= 1'b0;
            fb_tag <= '0;
            fb_slot <= '0;
            remaining <= 3'd0;
        end else begin
            fb_first <= mark_pipe[MARK_STAGES-1];
            fb_slot <= {-band_low, -band_low, band_low, band_low};
            if (mark_pipe[MARK_STAGES-1]) begin
                fb_valid <= 1'b1;
                fb_clean <= clean_pipe[MARK_STAGES-1];
                fb_tag <= tag_pipe[MARK_STAGES-1];
                remaining <= 3'd7;
            end else begin
                fb_valid <= remaining != 3'd0;
                if (remaining != 3'd0) begin
                    remaining <= remaining - 3'd1;
                end
            end
        end
    end

`ifndef SYNTHESIS
    // checks start once reset has been seen, since the start state is arbitrary
    logic checking;
    initial checking = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    // every bank gets each of its eight slots once a frame
    logic [3:0][7:0] slots_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slots_seen <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                automatic logic [7:0] seen = fb_first ? 8'd0 : slots_seen[bank];
                if (fb_first || !fb_valid) begin
                    assert (!checking || slots_seen[bank] == 8'd0 || slots_seen[bank] == 8'hFF)
                        else $error("bank %0d: frame ended with slots %b", bank, slots_seen[bank]);
                end
                if (fb_valid) begin
                    assert (!checking || !seen[fb_slot[3*bank +: 3]])
                        else $error("bank %0d: slot %0d repeated in a frame", bank, fb_slot[3*bank +: 3]);
                    slots_seen[bank] <= seen | (8'd1 << fb_slot[3*bank +: 3]);
                end else begin
                    slots_seen[bank] <= 8'd0;
                end
            end
        end
    end
`endif

endmodule
