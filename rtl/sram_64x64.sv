module sram_64x64 (
    input  logic        clk,
    input  logic        test_en,
    input  logic        ren,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata,
    input  logic        wen,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata
);

    logic rclk;
    logic wclk;

    // port clocks run only in cycles that use them
    clock_gate u_rclk_gate (
        .clk(clk),
        .en(ren),
        .test_en(test_en),
        .gclk(rclk)
    );

    clock_gate u_wclk_gate (
        .clk(clk),
        .en(wen),
        .test_en(test_en),
        .gclk(wclk)
    );

    fakeregfile_64x64 u_macro (
        .rclk(rclk),
        .ren_in(ren),
        .raddr_in(raddr),
        .rdata_out(rdata),
        .wclk(wclk),
        .wen_in(wen),
        .waddr_in(waddr),
        .wdata_in(wdata),
        .wmask_in({64{1'b1}})
    );

endmodule
