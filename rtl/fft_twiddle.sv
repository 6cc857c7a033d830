module fft_twiddle #(
    parameter int DATA_WIDTH = 20,
    parameter int TWIDDLE_WIDTH = 13
) (
    input  logic                         clk,
    input  logic [2:0]                   phase,
    input  logic [3:0][2*DATA_WIDTH-1:0] in_points,
    output logic [3:0][2*DATA_WIDTH-1:0] out_points
);

    localparam int LANES = 4;
    localparam int FRACTION = TWIDDLE_WIDTH - 2;
    localparam int DIGITS = TWIDDLE_WIDTH / 2 + 1;
    localparam int LOW_DIGITS = TWIDDLE_WIDTH / 4;
    localparam int HALF = 2 * LOW_DIGITS;
    localparam int PARTIAL = DATA_WIDTH + TWIDDLE_WIDTH - HALF + 1;
    localparam int FULL = DATA_WIDTH + TWIDDLE_WIDTH + 2;

    typedef logic [LANES-1:0][7:0][2*TWIDDLE_WIDTH-1:0] table_t;

    // lane {b1, b0} at phase {k0, k1, k2} takes W32^((2 b1 + b0)(k0 + 2 k1 + 4 k2))
    function automatic table_t twiddles();
        table_t result;
        int exponent;
        real angle;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int position = 0; position < 8; position++) begin
                exponent = (lane * (position / 4 + 2 * ((position / 2) % 2) + 4 * (position % 2))) % 32;
                angle = 2.0 * 3.14159265358979323846 * exponent / 32.0;
                result[lane][position] = {TWIDDLE_WIDTH'($rtoi($floor((1 << FRACTION) * $sin(angle) + 0.5))),
                                       TWIDDLE_WIDTH'($rtoi($floor((1 << FRACTION) * $cos(angle) + 0.5)))};
            end
        end
        return result;
    endfunction

    localparam table_t TWIDDLES = twiddles();

    // The twiddles are looked up a cycle ahead and stored as radix-4 digits,
    // so phase belongs to the points one cycle before in_points.
    logic [DIGITS-1:0][2:0] cosine_next [1:LANES-1];
    logic [DIGITS-1:0][2:0] sine_next [1:LANES-1];
    logic [DIGITS-1:0][2:0] cosine [1:LANES-1];
    logic [DIGITS-1:0][2:0] sine [1:LANES-1];
    logic [DIGITS-1:0][2:0] minus_sine [1:LANES-1];

    for (genvar lane = 1; lane < LANES; lane++) begin : g_lane
        booth_digits #(
            .WIDTH(TWIDDLE_WIDTH),
            .DIGITS(DIGITS)
        ) u_cosine_digits (
            .value(TWIDDLES[lane][phase][TWIDDLE_WIDTH-1:0]),
            .digits(cosine_next[lane])
        );

        booth_digits #(
            .WIDTH(TWIDDLE_WIDTH),
            .DIGITS(DIGITS)
        ) u_sine_digits (
            .value(TWIDDLES[lane][phase][2*TWIDDLE_WIDTH-1:TWIDDLE_WIDTH]),
            .digits(sine_next[lane])
        );

        always_ff @(posedge clk) begin
            cosine[lane] <= cosine_next[lane];
            sine[lane] <= sine_next[lane];
        end

        // a digit negates by its sign alone
        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
            assign minus_sine[lane][digit] = {~sine[lane][digit][2], sine[lane][digit][1:0]};
        end
    end

    // partial products by low and high digits, (x + j y)(cos - j sin)
    logic signed [PARTIAL-1:0] re_low_sum [1:LANES-1];
    logic signed [PARTIAL-1:0] re_high_sum [1:LANES-1];
    logic signed [PARTIAL-1:0] im_low_sum [1:LANES-1];
    logic signed [PARTIAL-1:0] im_high_sum [1:LANES-1];
    logic signed [PARTIAL-1:0] re_low [1:LANES-1];
    logic signed [PARTIAL-1:0] re_high [1:LANES-1];
    logic signed [PARTIAL-1:0] im_low [1:LANES-1];
    logic signed [PARTIAL-1:0] im_high [1:LANES-1];

    for (genvar lane = 1; lane < LANES; lane++) begin : g_product
        logic signed [DATA_WIDTH-1:0] x;
        logic signed [DATA_WIDTH-1:0] y;

        assign x = in_points[lane][DATA_WIDTH-1:0];
        assign y = in_points[lane][2*DATA_WIDTH-1:DATA_WIDTH];

        booth_product_sum #(
            .WIDTH(DATA_WIDTH),
            .DIGITS(LOW_DIGITS),
            .SUM_WIDTH(PARTIAL)
        ) u_re_low (
            .x(x),
            .x_digits(cosine[lane][LOW_DIGITS-1:0]),
            .y(y),
            .y_digits(sine[lane][LOW_DIGITS-1:0]),
            .sum(re_low_sum[lane])
        );

        booth_product_sum #(
            .WIDTH(DATA_WIDTH),
            .DIGITS(DIGITS-LOW_DIGITS),
            .SUM_WIDTH(PARTIAL)
        ) u_re_high (
            .x(x),
            .x_digits(cosine[lane][DIGITS-1:LOW_DIGITS]),
            .y(y),
            .y_digits(sine[lane][DIGITS-1:LOW_DIGITS]),
            .sum(re_high_sum[lane])
        );

        booth_product_sum #(
            .WIDTH(DATA_WIDTH),
            .DIGITS(LOW_DIGITS),
            .SUM_WIDTH(PARTIAL)
        ) u_im_low (
            .x(y),
            .x_digits(cosine[lane][LOW_DIGITS-1:0]),
            .y(x),
            .y_digits(minus_sine[lane][LOW_DIGITS-1:0]),
            .sum(im_low_sum[lane])
        );

        booth_product_sum #(
            .WIDTH(DATA_WIDTH),
            .DIGITS(DIGITS-LOW_DIGITS),
            .SUM_WIDTH(PARTIAL)
        ) u_im_high (
            .x(y),
            .x_digits(cosine[lane][DIGITS-1:LOW_DIGITS]),
            .y(x),
            .y_digits(minus_sine[lane][DIGITS-1:LOW_DIGITS]),
            .sum(im_high_sum[lane])
        );

        always_ff @(posedge clk) begin
            re_low[lane] <= re_low_sum[lane];
            re_high[lane] <= re_high_sum[lane];
            im_low[lane] <= im_low_sum[lane];
            im_high[lane] <= im_high_sum[lane];
        end
    end

    function automatic logic [DATA_WIDTH-1:0] combine(logic signed [PARTIAL-1:0] high, logic signed [PARTIAL-1:0] low);
        return DATA_WIDTH'(((FULL'(high) <<< HALF) + FULL'(low) + FULL'(1 << (FRACTION - 1))) >>> FRACTION);
    endfunction

    // lane 0 has no twiddle and is only delayed
    logic [2*DATA_WIDTH-1:0] lane_zero_delay;

    always_ff @(posedge clk) begin
        lane_zero_delay <= in_points[0];
        out_points[0] <= lane_zero_delay;
        for (int lane = 1; lane < LANES; lane++) begin
            out_points[lane] <= {combine(im_high[lane], im_low[lane]), combine(re_high[lane], re_low[lane])};
        end
    end

endmodule
