module fft_butterfly #(
    parameter int DATA_WIDTH = 20,
    parameter int SPAN = 2
) (
    input  logic [1:0]                   rotate,
    input  logic [3:0][2*DATA_WIDTH-1:0] in_points,
    output logic [3:0][2*DATA_WIDTH-1:0] out_points
);

    localparam int WIDE = DATA_WIDTH + 1;

    function automatic logic [DATA_WIDTH-1:0] halve(logic signed [WIDE-1:0] value);
        return DATA_WIDTH'((value + WIDE'(1)) >>> 1);
    endfunction

    logic signed [WIDE-1:0] top_re [2];
    logic signed [WIDE-1:0] top_im [2];
    logic signed [WIDE-1:0] bottom_re [2];
    logic signed [WIDE-1:0] bottom_im [2];

    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            top_re[pair] = WIDE'($signed(in_points[pair*(3-SPAN)][DATA_WIDTH-1:0]));
            top_im[pair] = WIDE'($signed(in_points[pair*(3-SPAN)][2*DATA_WIDTH-1:DATA_WIDTH]));
            bottom_re[pair] = WIDE'($signed(in_points[pair*(3-SPAN)+SPAN][DATA_WIDTH-1:0]));
            bottom_im[pair] = WIDE'($signed(in_points[pair*(3-SPAN)+SPAN][2*DATA_WIDTH-1:DATA_WIDTH]));
        end
    end

    // the difference is turned by -j before it is rounded
    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            out_points[pair*(3-SPAN)] = {halve(top_im[pair] + bottom_im[pair]),
                                         halve(top_re[pair] + bottom_re[pair])};
            if (rotate[pair]) begin
                out_points[pair*(3-SPAN)+SPAN] = {halve(bottom_re[pair] - top_re[pair]),
                                                  halve(top_im[pair] - bottom_im[pair])};
            end else begin
                out_points[pair*(3-SPAN)+SPAN] = {halve(top_im[pair] - bottom_im[pair]),
                                                  halve(top_re[pair] - bottom_re[pair])};
            end
        end
    end

endmodule
