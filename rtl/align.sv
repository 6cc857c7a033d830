module align (
    input  logic clk,
    input  logic rst_n,
    input  logic ready1,
    input  logic ready2,
    input  logic error1,
    input  logic error2,
    input  logic stage_rst1,
    input  logic stage_rst2,
    output logic start,
    output logic restart,
    output logic running
);

    assign start = rst_n && ready1 && ready2 && !running;
    assign restart = running && (error1 || error2 || stage_rst1 || stage_rst2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (restart) begin
            running <= 1'b0;
        end
    end

endmodule
