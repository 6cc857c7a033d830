module combiner #(
    parameter int NTAPS = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [15:0]         s1_word,
    input  logic [15:0]         s2_word,
    input  logic                word_valid,
    input  logic [2:0]          delay,
    input  logic                commit,
    input  logic [12*NTAPS-1:0] commit_taps,
    input  logic [1:0]          commit_slip,
    input  logic [2:0]          commit_tag,
    output logic [59:0]         dec_data,
    output logic                dec_valid,
    output logic [2:0]          dec_tag
);

    localparam int LANES = 4;
    localparam int WORDS2 = (NTAPS + 10) / 4 + 1;
    localparam int SPAN = NTAPS + 3;
    localparam int OLDEST = 4 * (WORDS2 - 1) - (NTAPS - 1);
    localparam int GROUPS = (NTAPS + 3) / 4;

    // broadcast stage
    logic [12*NTAPS-1:0] set_taps;
    logic [1:0]          set_slip;
    logic [2:0]          set_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            set_taps <= '0;
            set_slip <= 2'd1;
            set_tag <= '0;
        end else if (commit) begin
            set_taps <= commit_taps;
            set_slip <= commit_slip;
            set_tag <= commit_tag;
        end
    end

    // lane copies
    // The copies follow the broadcast register on every edge, without a
    // strobe or reset of their own. A set committed at edge c is therefore in
    // all of them after edge c + 2, and the reset value after the second
    // edge of reset.
    logic [12*NTAPS-1:0] lane_taps [LANES];
    logic [1:0]          slip;
    logic [2:0]          tag;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
        tap_bank #(
            .NTAPS(NTAPS)
        ) u_taps (
            .clk(clk),
            .taps_in(set_taps),
            .taps(lane_taps[lane])
        );
    end

    always_ff @(posedge clk) begin
        slip <= set_slip;
        tag <= set_tag;
    end

    // word history, edge t+1
    logic [15:0]          history2 [WORDS2];
    logic [15:0]          history1 [3];
    logic [16*WORDS2-1:0] flat2;
    logic [47:0]          flat1;
    logic                 valid1;

    always_ff @(posedge clk) begin
        history2[0] <= s2_word;
        history1[0] <= s1_word;
        for (int j = 1; j < WORDS2; j++) begin
            history2[j] <= history2[j-1];
        end
        for (int j = 1; j < 3; j++) begin
            history1[j] <= history1[j-1];
        end
    end

    always_comb begin
        for (int j = 0; j < WORDS2; j++) begin
            flat2[16*(WORDS2-1-j) +: 16] = history2[j];
        end
        for (int j = 0; j < 3; j++) begin
            flat1[16*(2-j) +: 16] = history1[j];
        end
    end

    // slipped stage-2 window
    logic [3:0] window [SPAN];

    always_comb begin
        for (int w = 0; w < SPAN; w++) begin
            case (slip)
                2'd0: window[w] = flat2[4*(OLDEST+w) +: 4];
                2'd1: window[w] = flat2[4*(OLDEST+w-4) +: 4];
                default: window[w] = flat2[4*(OLDEST+w-8) +: 4];
            endcase
        end
    end

    // products, edge t+2
    logic [15:0] product_next [LANES][NTAPS];
    logic [15:0] product [LANES][NTAPS];
    logic [3:0]  sample1_2 [LANES];
    logic        valid2;
    logic [2:0]  tag2;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        for (genvar k = 0; k < NTAPS; k++) begin : g_tap
            assign product_next[i][k] = 16'($signed(lane_taps[i][12*k +: 12]) * $signed(window[NTAPS-1+i-k]));
        end
    end

    always_ff @(posedge clk) begin
        product <= product_next;
        for (int i = 0; i < LANES; i++) begin
            sample1_2[i] <= flat1[4*(8+i-int'(delay)) +: 4];
        end
    end

    // partial sums, edge t+3
    logic [17:0] partial_next [LANES][GROUPS];
    logic [17:0] partial [LANES][GROUPS];
    logic [3:0]  sample1_3 [LANES];
    logic        valid3;
    logic [2:0]  tag3;

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            for (int g = 0; g < GROUPS; g++) begin
                partial_next[i][g] = '0;
                for (int k = 4 * g; k < 4 * g + 4 && k < NTAPS; k++) begin
                    partial_next[i][g] = partial_next[i][g] + {{2{product[i][k][15]}}, product[i][k]};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        partial <= partial_next;
        sample1_3 <= sample1_2;
    end

    // tap sum, edge t+4
    logic [19:0] tap_sum_next [LANES];
    logic [19:0] tap_sum [LANES];
    logic [3:0]  sample1_4 [LANES];
    logic        valid4;
    logic [2:0]  tag4;

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            tap_sum_next[i] = '0;
            for (int g = 0; g < GROUPS; g++) begin
                tap_sum_next[i] = tap_sum_next[i] + {{2{partial[i][g][17]}}, partial[i][g]};
            end
        end
    end

    always_ff @(posedge clk) begin
        tap_sum <= tap_sum_next;
        sample1_4 <= sample1_3;
    end

    // difference with the rounding constant, edge t+5
    logic [19:0] difference [LANES];
    logic        valid5;
    logic [2:0]  tag5;

    always_ff @(posedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            difference[i] <= {{5{sample1_4[i][3]}}, sample1_4[i], 11'd4} - tap_sum[i];
        end
    end

    // saturated output, edge t+6
    logic [14:0] rounded [LANES];

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            if (difference[i][19:17] == 3'b000 || difference[i][19:17] == 3'b111) begin
                rounded[i] = difference[i][17:3];
            end else begin
                rounded[i] = difference[i][19] ? 15'h4000 : 15'h3fff;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dec_data <= '0;
        end else begin
            for (int i = 0; i < LANES; i++) begin
                dec_data[15*i +: 15] <= valid5 ? rounded[i] : 15'd0;
            end
        end
    end

    // valid and tag pipelines
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            dec_valid <= 1'b0;
            tag2 <= '0;
            tag3 <= '0;
            tag4 <= '0;
            tag5 <= '0;
            dec_tag <= '0;
        end else begin
            valid1 <= word_valid;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
            dec_valid <= valid5;
            tag2 <= tag;
            tag3 <= tag2;
            tag4 <= tag3;
            tag5 <= tag4;
            dec_tag <= tag5;
        end
    end

endmodule
