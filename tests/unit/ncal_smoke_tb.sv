`timescale 1ps / 1ps

module ncal_smoke_tb;

    import ncal_pkg::*;

    localparam int PERIOD = 833;
    localparam int REG_PERIOD = 4000;

    logic stg1_fclk = 1'b0;
    logic stg2_fclk = 1'b0;
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    int   errors = 0;
    int   compared = 0;

    // unknown phases between the three fast clocks
    initial begin
        #(PERIOD / 2);
        forever #(PERIOD / 2) core_clk = !core_clk;
    end

    initial begin
        #(37);
        forever #(PERIOD / 2) stg1_fclk = !stg1_fclk;
    end

    initial begin
        #(611);
        forever #(PERIOD / 2) stg2_fclk = !stg2_fclk;
    end

    initial begin
        #(1900);
        forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
    end

    task automatic check(input logic condition, input string what);
        compared++;
        if (!condition) begin
            errors++;
            $error("%s at %0t", what, $time);
        end
    endtask

    logic [15:0] stg1_data = '0;
    logic [15:0] stg2_data = '0;
    logic        stg1_rst_n = 1'b0;
    logic        stg2_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        rx_en = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic [59:0] dec_data;
    logic        dec_valid;
    logic [11:0] scan_out;

    ncal u_ncal (
        .stg1_fclk(stg1_fclk),
        .stg1_data(stg1_data),
        .stg1_rst_n(stg1_rst_n),
        .stg2_fclk(stg2_fclk),
        .stg2_data(stg2_data),
        .stg2_rst_n(stg2_rst_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .rx_en(rx_en),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .dec_data(dec_data),
        .dec_valid(dec_valid),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in('0),
        .scan_out(scan_out)
    );

    // modulator stand-in: stage 2 is random, stage 1 carries a slow tone
    int phase1 = 0;

    always @(posedge stg1_fclk) begin
        for (int i = 0; i < 4; i++) begin
            stg1_data[4*i+:4] <= 4'($rtoi(5.0 * $sin(0.01 * (phase1 + i))));
        end
        phase1 <= phase1 + 4;
    end

    always @(posedge stg2_fclk) begin
        stg2_data <= 16'($urandom());
    end

    // outputs stay known once the core reset has been released
    int valid_words = 0;
    int dp_edges = 0;

    always @(posedge core_clk) begin
        if (u_ncal.core_rst_sync_n) begin
            check(!$isunknown(dec_valid), "dec_valid known");
            check(!$isunknown(dec_data), "dec_data known");
            check(!$isunknown(u_ncal.commit), "commit known");
            if (!dec_valid) begin
                check(dec_data == '0, "dec_data is 0 while dec_valid is low");
            end
            if (dec_valid) begin
                valid_words++;
            end
        end
    end

    always @(posedge reg_clk) begin
        if (u_ncal.link_reg_rst_n) begin
            check(!$isunknown(reg_ack), "reg_ack known");
        end
    end

    always @(posedge u_ncal.dp_clk) dp_edges++;

    task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] rdata);
        int cycles;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        cycles = 0;
        while (!reg_ack && cycles < 100) begin
            @(negedge reg_clk);
            cycles++;
        end
        check(reg_ack && cycles <= 40, $sformatf("access to 0x%02h acknowledged after %0d cycles", address, cycles));
        rdata = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack) @(negedge reg_clk);
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask = '1);
        logic [15:0] value;
        access(1'b0, address, '0, value);
        check((value & mask) == (expected & mask),
              $sformatf("read 0x%02h gives 0x%04h, expected 0x%04h", address, value, expected));
    endtask

    initial begin
        logic [15:0] value;
        int first_valid;
        int edges_idle;

        #(10 * REG_PERIOD);
        reg_rst_n = 1'b1;
        core_rst_n = 1'b1;
        #(2 * REG_PERIOD);
        stg1_rst_n = 1'b1;
        stg2_rst_n = 1'b1;

        // register reads before the stream runs
        expect_read(ADDR_ID, BLOCK_ID);
        expect_read(ADDR_CONFIG, 16'd12);
        expect_read(ADDR_TAP0 + 8'd1, 16'hFC00);
        access(1'b1, ADDR_DWELL, 16'd1, value);
        expect_read(ADDR_STATUS, 16'h0005, 16'h0007);

        // stream start
        @(negedge core_clk);
        rx_en = 1'b1;
        first_valid = 0;
        for (int c = 0; c < 100 && first_valid == 0; c++) begin
            @(negedge core_clk);
            if (dec_valid) begin
                first_valid = c + 1;
            end
        end
        check(first_valid > 0 && first_valid <= 20, $sformatf("first valid word after %0d cycles", first_valid));

        // a few hundred words, the trial and the first rounds
        repeat (2500) @(negedge core_clk);
        check(valid_words > 2000, $sformatf("%0d valid words", valid_words));
        // the stage resets outlasted the core reset, so both are recorded
        expect_read(ADDR_ERRORS, 16'h0030);
        access(1'b1, ADDR_ERRORS, 16'h0030, value);
        expect_read(ADDR_ERRORS, 16'h0000);
        expect_read(ADDR_STATUS, 16'h0003, 16'h0007);
        access(1'b0, ADDR_ROUNDS, '0, value);
        check(value > 0, $sformatf("%0d rounds completed", value));
        access(1'b0, ADDR_SLIP, '0, value);
        $display("ncal_smoke_tb: slip %0d after the trial", value);
        access(1'b1, ADDR_ENTRY_SEL, 16'h0000, value);
        access(1'b0, ADDR_ENTRY0, '0, value);
        access(1'b0, ADDR_ENTRY3, '0, value);
        check(value == 16'd1, $sformatf("frozen entry counts %0d frames", value));

        // idle: the root gate closes after the drain count
        @(negedge core_clk);
        rx_en = 1'b0;
        repeat (80) @(negedge core_clk);
        check(!dec_valid && dec_data == '0, "output cleared in idle");
        edges_idle = dp_edges;
        repeat (100) @(negedge core_clk);
        check(dp_edges == edges_idle, "dp_clk stopped in idle");
        expect_read(ADDR_STATUS, 16'h0001, 16'h000B);

        // a tap write in idle opens the gate and commits
        access(1'b1, ADDR_CTRL, 16'h0002, value);
        access(1'b1, ADDR_TAP0 + 8'd4, 16'h0123, value);
        expect_read(ADDR_TAP0 + 8'd4, 16'h0123);
        check(u_ncal.u_combiner.g_copy[0].u_taps.taps[48+:12] == 12'h123, "tap reaches the lane copies");

        repeat (10) @(negedge core_clk);
        if (errors == 0) begin
            $display("ncal_smoke_tb: PASS, %0d checks", compared);
        end else begin
            $display("ncal_smoke_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
