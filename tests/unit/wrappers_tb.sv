`timescale 1ps / 1ps

module wrappers_tb;

    localparam int PERIOD = 833;

    logic clk = 1'b0;
    int   errors = 0;

    always #(PERIOD / 2) clk = !clk;

    task automatic check(input logic condition, input string what);
        if (!condition) begin
            errors++;
            $error("%s at %0t", what, $time);
        end
    endtask

    // reset synchroniser
    logic arst_n = 1'b0;
    logic rst_n;

    reset_sync u_reset_sync (
        .clk(clk),
        .arst_n(arst_n),
        .rst_n(rst_n)
    );

    // data synchroniser
    logic [7:0] sync_d = '0;
    logic [7:0] sync_q;

    sync_2ff #(
        .WIDTH(8)
    ) u_sync (
        .clk(clk),
        .d(sync_d),
        .q(sync_q)
    );

    // clock gate
    logic gate_en = 1'b0;
    logic test_en = 1'b0;
    logic gclk;
    int   gated_edges = 0;

    clock_gate u_gate (
        .clk(clk),
        .en(gate_en),
        .test_en(test_en),
        .gclk(gclk)
    );

    always @(posedge gclk) gated_edges++;

    // memory wrapper
    logic        ren = 1'b0;
    logic [5:0]  raddr = '0;
    logic [63:0] rdata;
    logic        wen = 1'b0;
    logic [5:0]  waddr = '0;
    logic [63:0] wdata = '0;
    int          read_edges = 0;
    int          write_edges = 0;

    sram_64x64 u_sram (
        .clk(clk),
        .test_en(test_en),
        .ren(ren),
        .raddr(raddr),
        .rdata(rdata),
        .wen(wen),
        .waddr(waddr),
        .wdata(wdata)
    );

    always @(posedge u_sram.rclk) read_edges++;
    always @(posedge u_sram.wclk) write_edges++;

    // capture register
    logic [15:0] capture_d = '0;
    logic [15:0] capture_q;

    rx_capture u_capture (
        .clk(clk),
        .d(capture_d),
        .q(capture_q)
    );

    function automatic logic [63:0] pattern(input int address, input int round);
        return {address[15:0], 16'(round), ~address[15:0], 16'h5a00 + 16'(address)};
    endfunction

    initial begin
        // reset assertion takes two plain stages, release four
        repeat (3) @(posedge clk);
        #100;
        arst_n = 1'b1;
        for (int edge_count = 1; edge_count <= 5; edge_count++) begin
            @(posedge clk);
            #1;
            check(rst_n === (edge_count >= 4), $sformatf("reset release after %0d edges", edge_count));
        end
        #200;
        arst_n = 1'b0;
        #1;
        check(u_reset_sync.second_qn === 1'b0, "asynchronous assertion of the second stage");
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
            @(posedge clk);
            #1;
            check(rst_n === (edge_count < 2), $sformatf("reset assertion after %0d edges", edge_count));
        end
        #150;
        arst_n = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        check(rst_n === 1'b1, "reset released again");

        // synchroniser delay of two edges
        @(negedge clk);
        sync_d = 8'ha5;
        @(posedge clk);
        #1;
        check(sync_q !== 8'ha5, "synchroniser after one edge");
        @(posedge clk);
        #1;
        check(sync_q === 8'ha5, "synchroniser after two edges");

        // capture register delay of one edge
        @(negedge clk);
        capture_d = 16'hbeef;
        @(posedge clk);
        #1;
        check(capture_q === 16'hbeef, "capture register");

        // gate passes exactly the enabled cycles
        @(negedge clk);
        gated_edges = 0;
        gate_en = 1'b1;
        repeat (3) @(negedge clk);
        gate_en = 1'b0;
        repeat (3) @(negedge clk);
        check(gated_edges == 3, $sformatf("gated edges %0d, expected 3", gated_edges));

        // enable changing in the high phase does not glitch
        gated_edges = 0;
        @(posedge clk);
        #100;
        gate_en = 1'b1;
        #100;
        gate_en = 1'b0;
        repeat (2) @(negedge clk);
        check(gated_edges == 0, "gate glitch in the high phase");

        // test enable opens the gate
        test_en = 1'b1;
        repeat (4) @(negedge clk);
        test_en = 1'b0;
        repeat (2) @(negedge clk);
        check(gated_edges == 4, $sformatf("test enable edges %0d, expected 4", gated_edges));

        // memory writes, then reads of every address
        read_edges = 0;
        write_edges = 0;
        for (int address = 0; address < 64; address++) begin
            @(negedge clk);
            wen = 1'b1;
            waddr = 6'(address);
            wdata = pattern(address, 1);
        end
        @(negedge clk);
        wen = 1'b0;
        check(write_edges == 64, $sformatf("write clock edges %0d, expected 64", write_edges));
        check(read_edges == 0, "read clock ran without a read");
        for (int address = 0; address < 64; address++) begin
            @(negedge clk);
            ren = 1'b1;
            raddr = 6'(63 - address);
            @(posedge clk);
            #1;
            check(rdata === pattern(63 - address, 1), $sformatf("read of address %0d", 63 - address));
        end
        @(negedge clk);
        ren = 1'b0;
        raddr = 6'd0;

        // read data holds without a read
        repeat (3) @(posedge clk);
        #1;
        check(rdata === pattern(0, 1), "read data held");

        // read and write of one address on one edge return the old word
        @(negedge clk);
        ren = 1'b1;
        wen = 1'b1;
        raddr = 6'd17;
        waddr = 6'd17;
        wdata = pattern(17, 2);
        @(posedge clk);
        #1;
        check(rdata === pattern(17, 1), "read during write returned the new word");
        @(negedge clk);
        wen = 1'b0;
        @(posedge clk);
        #1;
        check(rdata === pattern(17, 2), "word after read during write");
        @(negedge clk);
        ren = 1'b0;

        if (errors == 0) begin
            $display("wrappers_tb: PASS");
        end else begin
            $fatal(1, "wrappers_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
