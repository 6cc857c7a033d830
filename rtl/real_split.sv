module real_split #(
    parameter int DATA_WIDTH = 20,
    parameter int TWIDDLE_WIDTH = 13,
    parameter int UNIT = 0
) (
    input  logic                    clk,
    input  logic [2:0]              slot,
    input  logic                    first,
    input  logic [2*DATA_WIDTH-1:0] low,
    input  logic [2*DATA_WIDTH-1:0] high,
    output logic [2*DATA_WIDTH-1:0] lower_band,
    output logic [2*DATA_WIDTH-1:0] upper_band
);

    localparam int FRACTION = TWIDDLE_WIDTH - 2;
    localparam int DIGITS = TWIDDLE_WIDTH / 2 + 1;
    localparam int LOW_DIGITS = TWIDDLE_WIDTH / 4;
    localparam int HALF = 2 * LOW_DIGITS;
    localparam int WIDE = DATA_WIDTH + 1;
    localparam int PARTIAL = WIDE + TWIDDLE_WIDTH - HALF + 1;
    localparam int FULL = DATA_WIDTH + TWIDDLE_WIDTH + 4;

    typedef logic [7:0][2*TWIDDLE_WIDTH-1:0] table_t;

    // W64^k for k = 8 UNIT + 0, 4, 2, 6, 3, 5, 1, 7
    function automatic table_t twiddles();
        table_t result;
        int order [8] = '{0, 4, 2, 6, 3, 5, 1, 7};
        real angle;
        for (int slot_index = 0; slot_index < 8; slot_index++) begin
            angle = 2.0 * 3.14159265358979323846 * (8 * UNIT + order[slot_index]) / 64.0;
            result[slot_index] = {TWIDDLE_WIDTH'($rtoi($floor((1 << FRACTION) * $sin(angle) + 0.5))),
                                  TWIDDLE_WIDTH'($rtoi($floor((1 << FRACTION) * $cos(angle) + 0.5)))};
        end
        return result;
    endfunction

    localparam table_t TWIDDLES = twiddles();

    // S = Z[k] + Z*[32-k] and D = Z[k] - Z*[32-k]
    logic signed [WIDE-1:0] a_re;
    logic signed [WIDE-1:0] a_im;
    logic signed [WIDE-1:0] b_re;
    logic signed [WIDE-1:0] b_im;
    logic signed [WIDE-1:0] s_re;
    logic signed [WIDE-1:0] s_im;
    logic signed [WIDE-1:0] d_re;
    logic signed [WIDE-1:0] d_im;

    assign a_re = WIDE'($signed(low[DATA_WIDTH-1:0]));
    assign a_im = WIDE'($signed(low[2*DATA_WIDTH-1:DATA_WIDTH]));
    assign b_re = WIDE'($signed(high[DATA_WIDTH-1:0]));
    assign b_im = WIDE'($signed(high[2*DATA_WIDTH-1:DATA_WIDTH]));

    // The pair (0, 16) gets X[0] = Zr[0] + Zi[0] on the lower band and
    // Z[16] on the upper band through the same arithmetic at W64^0.
    always_ff @(posedge clk) begin
        if (first) begin
            s_re <= a_re + a_im + b_re;
            s_im <= b_im;
            d_re <= b_im;
            d_im <= a_re + a_im - b_re;
        end else begin
            s_re <= a_re + b_re;
            s_im <= a_im - b_im;
            d_re <= a_re - b_re;
            d_im <= a_im + b_im;
        end
    end

    // Q = -j W64^k D by low and high digits, with the twiddle looked up a
    // cycle ahead and stored as radix-4 digits
    logic [DIGITS-1:0][2:0]    cosine_next;
    logic [DIGITS-1:0][2:0]    sine_next;
    logic [DIGITS-1:0][2:0]    cosine;
    logic [DIGITS-1:0][2:0]    sine;
    logic [DIGITS-1:0][2:0]    minus_cosine;
    logic [DIGITS-1:0][2:0]    minus_sine;
    logic signed [PARTIAL-1:0] q_re_low_sum;
    logic signed [PARTIAL-1:0] q_re_high_sum;
    logic signed [PARTIAL-1:0] q_im_low_sum;
    logic signed [PARTIAL-1:0] q_im_high_sum;
    logic signed [PARTIAL-1:0] q_re_low;
    logic signed [PARTIAL-1:0] q_re_high;
    logic signed [PARTIAL-1:0] q_im_low;
    logic signed [PARTIAL-1:0] q_im_high;
    logic signed [WIDE-1:0]    sum_re;
    logic signed [WIDE-1:0]    sum_im;

    booth_digits #(
        .WIDTH(TWIDDLE_WIDTH),
        .DIGITS(DIGITS)
    ) u_cosine_digits (
        .value(TWIDDLES[slot][TWIDDLE_WIDTH-1:0]),
        .digits(cosine_next)
    );

    booth_digits #(
        .WIDTH(TWIDDLE_WIDTH),
        .DIGITS(DIGITS)
    ) u_sine_digits (
        .value(TWIDDLES[slot][2*TWIDDLE_WIDTH-1:TWIDDLE_WIDTH]),
        .digits(sine_next)
    );

    always_ff @(posedge clk) begin
        cosine <= cosine_next;
        sine <= sine_next;
    end

    // a digit negates by its sign alone
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        assign minus_cosine[digit] = {~cosine[digit][2], cosine[digit][1:0]};
        assign minus_sine[digit] = {~sine[digit][2], sine[digit][1:0]};
    end

    // Qr = cos Di - sin Dr, Qi = -cos Dr - sin Di
    booth_product_sum #(
        .WIDTH(WIDE),
        .DIGITS(LOW_DIGITS),
        .SUM_WIDTH(PARTIAL)
    ) u_re_low (
        .x(d_im),
        .x_digits(cosine[LOW_DIGITS-1:0]),
        .y(d_re),
        .y_digits(minus_sine[LOW_DIGITS-1:0]),
        .sum(q_re_low_sum)
    );

    booth_product_sum #(
        .WIDTH(WIDE),
        .DIGITS(DIGITS-LOW_DIGITS),
        .SUM_WIDTH(PARTIAL)
    ) u_re_high (
        .x(d_im),
        .x_digits(cosine[DIGITS-1:LOW_DIGITS]),
        .y(d_re),
        .y_digits(minus_sine[DIGITS-1:LOW_DIGITS]),
        .sum(q_re_high_sum)
    );

    booth_product_sum #(
        .WIDTH(WIDE),
        .DIGITS(LOW_DIGITS),
        .SUM_WIDTH(PARTIAL)
    ) u_im_low (
        .x(d_re),
        .x_digits(minus_cosine[LOW_DIGITS-1:0]),
        .y(d_im),
        .y_digits(minus_sine[LOW_DIGITS-1:0]),
        .sum(q_im_low_sum)
    );

    booth_product_sum #(
        .WIDTH(WIDE),
        .DIGITS(DIGITS-LOW_DIGITS),
        .SUM_WIDTH(PARTIAL)
    ) u_im_high (
        .x(d_re),
        .x_digits(minus_cosine[DIGITS-1:LOW_DIGITS]),
        .y(d_im),
        .y_digits(minus_sine[DIGITS-1:LOW_DIGITS]),
        .sum(q_im_high_sum)
    );

    always_ff @(posedge clk) begin
        q_re_low <= q_re_low_sum;
        q_re_high <= q_re_high_sum;
        q_im_low <= q_im_low_sum;
        q_im_high <= q_im_high_sum;
        sum_re <= s_re;
        sum_im <= s_im;
    end

    // U = (S + Q) / 2 and V = (S - Q) / 2, rounded half up
    function automatic logic [DATA_WIDTH-1:0] band(logic signed [WIDE-1:0] total, logic signed [PARTIAL-1:0] high_part,
                                                   logic signed [PARTIAL-1:0] low_part, logic negate);
        automatic logic signed [FULL-1:0] rotated = (FULL'(high_part) <<< HALF) + FULL'(low_part);
        automatic logic signed [FULL-1:0] base = (FULL'(total) <<< FRACTION) + FULL'(1 << FRACTION);
        return DATA_WIDTH'((negate ? base - rotated : base + rotated) >>> (FRACTION + 1));
    endfunction

    always_ff @(posedge clk) begin
        lower_band <= {band(sum_im, q_im_high, q_im_low, 1'b0), band(sum_re, q_re_high, q_re_low, 1'b0)};
        upper_band <= {band(sum_im, q_im_high, q_im_low, 1'b1), band(sum_re, q_re_high, q_re_low, 1'b1)};
    end

endmodule
