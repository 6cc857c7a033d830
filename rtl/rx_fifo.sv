module rx_fifo (
    input  logic        wclk,
    input  logic        wrst_n,
    input  logic [15:0] wdata,
    input  logic        rclk,
    input  logic        rrst_n,
    input  logic        stage_rst,
    input  logic        start,
    input  logic        restart,
    output logic        ready,
    output logic        running,
    output logic        underflow,
    output logic        overflow,
    output logic [15:0] rdata
);

    logic [15:0] mem [8];
    logic [3:0]  wptr;
    logic [3:0]  wptr_next;
    logic [3:0]  wptr_gray;

    logic [3:0]  wsync_gray;
    logic [3:0]  wsync;
    logic [3:0]  wsync_last;
    logic [1:0]  changes;
    logic [3:0]  rptr;
    logic [3:0]  read_base;
    logic [3:0]  level;
    logic        read_now;
    logic        level_low;
    logic        level_high;

    // write side
    assign wptr_next = wptr + 4'd1;

    always_ff @(posedge wclk) begin
        if (!wrst_n) begin
            wptr <= '0;
            wptr_gray <= '0;
        end else begin
            wptr <= wptr_next;
            wptr_gray <= wptr_next ^ (wptr_next >> 1);
        end
    end

    always_ff @(posedge wclk) begin
        if (wrst_n) begin
            mem[wptr[2:0]] <= wdata;
        end
    end

    // write pointer into rclk
    sync_2ff #(
        .WIDTH(4)
    ) u_wptr_sync (
        .clk(rclk),
        .d(wptr_gray),
        .q(wsync_gray)
    );

    for (genvar i = 0; i < 4; i++) begin : g_binary
        assign wsync[i] = ^wsync_gray[3:i];
    end

    // readiness
    always_ff @(posedge rclk) begin
        wsync_last <= wsync;
    end

    always_ff @(posedge rclk) begin
        if (!rrst_n || running || stage_rst) begin
            changes <= '0;
        end else if (wsync != wsync_last && changes != 2'd2) begin
            changes <= changes + 2'd1;
        end
    end

    assign ready = !running && !stage_rst && changes == 2'd2;

    // read side
    // In idle the read address follows wsync - 2 in the same cycle, so the
    // read on the start edge takes the word two behind the synchronised
    // write pointer and every later read judges the level from there.
    assign read_base = running ? rptr : wsync - 4'd2;
    assign level = wsync - read_base;
    assign read_now = running ? !restart : start;
    assign level_low = level == 4'd0 || level >= 4'd12;
    assign level_high = level >= 4'd5 && level <= 4'd11;

    always_ff @(posedge rclk) begin
        rptr <= read_base + 4'd1;
    end

    always_ff @(posedge rclk) begin
        if (!rrst_n) begin
            running <= 1'b0;
            underflow <= 1'b0;
            overflow <= 1'b0;
            rdata <= '0;
        end else begin
            running <= read_now;
            underflow <= read_now && level_low;
            overflow <= read_now && level_high;
            rdata <= read_now ? mem[read_base[2:0]] : '0;
        end
    end

endmodule
