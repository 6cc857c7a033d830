module tap_bank #(
    parameter int NTAPS = 8
) (
    input  logic                clk,
    input  logic [12*NTAPS-1:0] taps_in,
    output logic [12*NTAPS-1:0] taps
);

    always_ff @(posedge clk) begin
        taps <= taps_in;
    end

endmodule
