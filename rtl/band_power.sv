module band_power #(
    parameter int DATA_WIDTH = 20,
    parameter int POWER_WIDTH = 32
) (
    input  logic                    clk,
    input  logic [2*DATA_WIDTH-1:0] value,
    output logic [POWER_WIDTH-1:0]  power
);

    localparam int HALF = DATA_WIDTH / 2;
    localparam int SUM = 2 * DATA_WIDTH - 2;
    localparam int SHIFT = SUM - POWER_WIDTH;
    localparam int HIGH = SUM - 2 * HALF;
    localparam int TERM = DATA_WIDTH + 1;

    // The sum of squares stays below 2^SUM for every input, so it is formed
    // modulo 2^SUM and its top POWER_WIDTH bits are the band power.
    // x = h 2^HALF + l, so x^2 = h^2 2^(2 HALF) + h l 2^(HALF+1) + l^2
    logic [HIGH-1:0]        high_term;
    logic signed [TERM-1:0] cross_term;
    logic [TERM-1:0]        low_term;

    always_ff @(posedge clk) begin
        automatic logic signed [HALF-1:0] re_high = value[DATA_WIDTH-1:HALF];
        automatic logic signed [HALF-1:0] im_high = value[2*DATA_WIDTH-1:DATA_WIDTH+HALF];
        automatic logic [HALF-1:0] re_low = value[HALF-1:0];
        automatic logic [HALF-1:0] im_low = value[DATA_WIDTH+HALF-1:DATA_WIDTH];
        high_term <= HIGH'(HIGH'(re_high) * HIGH'(re_high) + HIGH'(im_high) * HIGH'(im_high));
        cross_term <= TERM'(re_high) * $signed(TERM'(re_low)) + TERM'(im_high) * $signed(TERM'(im_low));
        low_term <= TERM'(re_low) * TERM'(re_low) + TERM'(im_low) * TERM'(im_low);
    end

    logic [SUM-1:0] total;

    assign total = (SUM'(high_term) << (2 * HALF)) + (SUM'(cross_term) << (HALF + 1)) + SUM'(low_term);
    assign power = POWER_WIDTH'(total >> SHIFT);

endmodule
