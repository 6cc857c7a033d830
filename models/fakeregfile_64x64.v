module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:63];

    // A read and a write of one address on the same edge return the old
    // word, because both blocks sample mem before the nonblocking update.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

`ifdef MACRO_CLOCK_CHECK
    // The bench judges the clock gates in front of the macro. A port clock
    // edge without its enable changes nothing here, but costs power.
    always @(posedge rclk) begin
        if (ren_in === 1'b0) begin
            verdict::stray_clock($sformatf("%m"), "rclk", "ren_in");
        end
    end

    always @(posedge wclk) begin
        if (wen_in === 1'b0) begin
            verdict::stray_clock($sformatf("%m"), "wclk", "wen_in");
        end
    end
`endif

endmodule
