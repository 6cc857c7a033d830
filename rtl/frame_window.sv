module frame_window #(
    parameter int SAMPLE_WIDTH = 15,
    parameter int WINDOW_WIDTH = 12,
    parameter int DATA_WIDTH = 20
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic [4*SAMPLE_WIDTH-1:0]      word,
    input  logic [2:0]                     phase,
    input  logic                           restart,
    input  logic                           rotate,
    output logic [3:0][2*DATA_WIDTH-1:0]   points
);

    localparam int LANES = 4;
    localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + WINDOW_WIDTH;
    localparam int SHIFT = PRODUCT_WIDTH - DATA_WIDTH;
    localparam int WIDE = PRODUCT_WIDTH + 2;
    localparam int FULL_SCALE = (1 << WINDOW_WIDTH) - 1;
    localparam int ROUND_SUM = 3 << (SHIFT - 1);
    localparam int ROUND_DIFFERENCE = ROUND_SUM - 1;

    typedef logic [31:0][WINDOW_WIDTH-1:0] coefficients_t;

    function automatic coefficients_t second_half();
        coefficients_t result;
        real angle;
        real sine;
        for (int n = 0; n < 32; n++) begin
            angle = 3.14159265358979323846 * (n + 32 + 0.5) / 64.0;
            sine = $sin(angle);
            result[n] = WINDOW_WIDTH'($rtoi($floor(FULL_SCALE * (sine * sine) + 0.5)));
        end
        return result;
    endfunction

    localparam coefficients_t SECOND_HALF = second_half();

    // Coefficients are looked up a word ahead for the next phase, and a
    // restart takes those of phase 0 instead, to keep the table off the
    // multiplier's path.
    logic [WINDOW_WIDTH-1:0] next_coefficient [LANES];
    logic [WINDOW_WIDTH-1:0] coefficient [LANES];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (!rst_n) begin
                next_coefficient[lane] <= SECOND_HALF[lane];
            end else begin
                next_coefficient[lane] <= SECOND_HALF[4*3'(phase+3'd1) + lane];
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            coefficient[lane] = restart ? SECOND_HALF[lane] : next_coefficient[lane];
        end
    end

    // second-half products
    logic signed [SAMPLE_WIDTH-1:0]  sample [LANES];
    logic signed [PRODUCT_WIDTH-1:0] product [LANES];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            sample[lane] <= word[SAMPLE_WIDTH*lane +: SAMPLE_WIDTH];
            product[lane] <= PRODUCT_WIDTH'($signed(word[SAMPLE_WIDTH*lane +: SAMPLE_WIDTH]))
                * PRODUCT_WIDTH'($signed({1'b0, coefficient[lane]}));
        end
    end

    // The window is symmetric, w[n] + w[n+32] = 2^WINDOW_WIDTH - 1, so the
    // first-half product comes from the second-half one by a subtraction
    // instead of a second multiplier.
    logic signed [DATA_WIDTH-1:0] first_half [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            first_half[lane] = DATA_WIDTH'((WIDE'(sample[lane]) * WIDE'(FULL_SCALE)
                - WIDE'(product[lane]) + WIDE'(1 << (SHIFT - 1))) >>> SHIFT);
        end
    end

    // eight-word delay line for the first half of the frame
    logic [LANES-1:0][DATA_WIDTH-1:0] delay_line [8];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            delay_line[0][lane] <= first_half[lane];
        end
        for (int entry = 1; entry < 8; entry++) begin
            delay_line[entry] <= delay_line[entry-1];
        end
    end

    // First butterfly, halved. The rounding of the second-half sample is
    // folded into the butterfly's own, which is exact for floor division:
    // (a + ((p + 64) >> 7) + 1) >> 1 equals (128 a + p + 192) >> 8.
    logic signed [WIDE-1:0] old_part [LANES];
    logic signed [WIDE-1:0] new_part [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            old_part[lane] = WIDE'($signed(delay_line[7][lane])) <<< SHIFT;
            new_part[lane] = WIDE'(product[lane]);
        end
    end

    function automatic logic [DATA_WIDTH-1:0] total(logic signed [WIDE-1:0] a, logic signed [WIDE-1:0] b);
        return DATA_WIDTH'((a + b + WIDE'(ROUND_SUM)) >>> (SHIFT + 1));
    endfunction

    function automatic logic [DATA_WIDTH-1:0] difference(logic signed [WIDE-1:0] a, logic signed [WIDE-1:0] b);
        return DATA_WIDTH'((a - b + WIDE'(ROUND_DIFFERENCE)) >>> (SHIFT + 1));
    endfunction

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 2; pair++) begin
            points[pair] <= {total(old_part[2*pair+1], new_part[2*pair+1]),
                             total(old_part[2*pair], new_part[2*pair])};
            if (rotate) begin
                points[pair+2] <= {total(new_part[2*pair], -old_part[2*pair]),
                                   difference(old_part[2*pair+1], new_part[2*pair+1])};
            end else begin
                points[pair+2] <= {difference(old_part[2*pair+1], new_part[2*pair+1]),
                                   difference(old_part[2*pair], new_part[2*pair])};
            end
        end
    end

endmodule
