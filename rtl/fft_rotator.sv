module fft_rotator #(
    parameter int DATA_WIDTH = 20,
    parameter int TWIDDLE_WIDTH = 13
) (
    input  logic                         clk,
    input  logic                         rotate,
    input  logic [3:0][2*DATA_WIDTH-1:0] in_points,
    output logic [3:0][2*DATA_WIDTH-1:0] out_points
);

    localparam int FRACTION = TWIDDLE_WIDTH - 2;
    localparam int WIDE = DATA_WIDTH + 1;
    localparam int FULL = DATA_WIDTH + TWIDDLE_WIDTH + 2;
    localparam int ROOT_HALF = $rtoi($floor((1 << FRACTION) * $cos(3.14159265358979323846 / 4.0) + 0.5));

    function automatic logic [DATA_WIDTH-1:0] scale(logic signed [WIDE-1:0] value);
        return DATA_WIDTH'((FULL'(value) * FULL'(ROOT_HALF) + FULL'(1 << (FRACTION - 1))) >>> FRACTION);
    endfunction

    logic signed [WIDE-1:0] sum [2:3];
    logic signed [WIDE-1:0] difference [2:3];

    always_comb begin
        for (int lane = 2; lane < 4; lane++) begin
            sum[lane] = WIDE'($signed(in_points[lane][DATA_WIDTH-1:0]))
                + WIDE'($signed(in_points[lane][2*DATA_WIDTH-1:DATA_WIDTH]));
            difference[lane] = WIDE'($signed(in_points[lane][2*DATA_WIDTH-1:DATA_WIDTH]))
                - WIDE'($signed(in_points[lane][DATA_WIDTH-1:0]));
        end
    end

    // lanes 2 and 3 take W8 when rotate is set, lanes 0 and 1 pass
    always_ff @(posedge clk) begin
        out_points[0] <= in_points[0];
        out_points[1] <= in_points[1];
        for (int lane = 2; lane < 4; lane++) begin
            if (rotate) begin
                out_points[lane] <= {scale(difference[lane]), scale(sum[lane])};
            end else begin
                out_points[lane] <= in_points[lane];
            end
        end
    end

endmodule
