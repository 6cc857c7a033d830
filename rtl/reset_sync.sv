module reset_sync (
    input  logic clk,
    input  logic arst_n,
    output logic rst_n
);

    logic first_qn;
    logic second_qn;
    logic [1:0] release_q;

    // asynchronous assertion
    DFFASRHQNx1_ASAP7_75t_L u_first (
        .CLK(clk),
        .D(1'b1),
        .RESETN(arst_n),
        .SETN(1'b1),
        .QN(first_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_second (
        .CLK(clk),
        .D(first_qn),
        .RESETN(1'b1),
        .SETN(arst_n),
        .QN(second_qn)
    );

    // The two plain stages delay assertion as well as release, so that every
    // register of the domain enters reset on the same edge.
    always_ff @(posedge clk) begin
        release_q <= {release_q[0], second_qn};
    end

    assign rst_n = release_q[1];

endmodule
