`timescale 1ps / 1ps

module regbank_tb;

    import ncal_pkg::*;

    localparam int NTAPS = 12;
    localparam int CORE_PERIOD = 833;
    localparam int REG_PERIOD = 4000;

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    int   errors = 0;
    int   compared = 0;

    always #(CORE_PERIOD / 2) core_clk = !core_clk;

    initial begin
        #1300;
        forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
    end

    task automatic check(input logic condition, input string what);
        compared++;
        if (!condition) begin
            errors++;
            $error("%s at %0t", what, $time);
        end
    endtask

    // resets as in the top
    logic core_sync_n;
    logic reg_sync_n;
    logic reg_in_core_n;
    logic core_in_reg_n;

    reset_sync u_core_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_sync_n));
    reset_sync u_reg_reset (.clk(reg_clk), .arst_n(reg_rst_n), .rst_n(reg_sync_n));
    reset_sync u_reg_core_reset (.clk(core_clk), .arst_n(reg_rst_n), .rst_n(reg_in_core_n));
    reset_sync u_core_reg_reset (.clk(reg_clk), .arst_n(core_rst_n), .rst_n(core_in_reg_n));

    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic        req_toggle;
    logic        req_write;
    logic [7:0]  req_address;
    logic [15:0] req_wdata;
    logic        ack_toggle;
    logic [15:0] ack_rdata;

    reg_port u_reg_port (
        .clk(reg_clk),
        .rst_n(reg_sync_n && core_in_reg_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_address(req_address),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .ack_rdata(ack_rdata)
    );

    logic                search_enable;
    logic                trial_enable;
    logic [2:0]          delay;
    logic [1:0]          slip;
    logic [7:0]          dwell;
    logic [7:0]          step;
    logic [7:0]          mu;
    logic [127:0]        weights;
    logic [7:0]          entry_select;
    logic [9:0]          status_in = '0;
    logic [5:0]          error_in = '0;
    logic                round_done = 1'b0;
    logic                trial_done = 1'b0;
    logic [1:0]          trial_slip = '0;
    logic [11:0]         base [NTAPS];
    logic [12*NTAPS-1:0] base_taps;
    logic                gate_hold;
    logic                tap_write;
    logic [3:0]          tap_index;
    logic [11:0]         tap_value;
    logic                slip_commit;
    logic                entry_read;
    logic                entry_busy = 1'b0;
    logic                entry_valid = 1'b0;
    logic [63:0]         entry_data = '0;

    for (genvar k = 0; k < NTAPS; k++) begin : g_base
        assign base_taps[12*k+:12] = base[k];
    end

    regbank #(
        .NTAPS(NTAPS)
    ) u_regbank (
        .clk(core_clk),
        .rst_n(core_sync_n),
        .link_rst_n(core_sync_n && reg_in_core_n),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_address(req_address),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .ack_rdata(ack_rdata),
        .search_enable(search_enable),
        .trial_enable(trial_enable),
        .delay(delay),
        .slip(slip),
        .dwell(dwell),
        .step(step),
        .mu(mu),
        .weights(weights),
        .entry_select(entry_select),
        .stream_running(status_in[0]),
        .rx_enabled(status_in[1]),
        .trial_pending(status_in[2]),
        .search_active(status_in[3]),
        .search_state(status_in[6:4]),
        .search_trial(status_in[7]),
        .evaluating(status_in[8]),
        .live_b(status_in[9]),
        .underflow1(error_in[0]),
        .overflow1(error_in[1]),
        .underflow2(error_in[2]),
        .overflow2(error_in[3]),
        .stage_rst1(error_in[4]),
        .stage_rst2(error_in[5]),
        .round_done(round_done),
        .trial_done(trial_done),
        .trial_slip(trial_slip),
        .base_taps(base_taps),
        .gate_hold(gate_hold),
        .tap_write(tap_write),
        .tap_index(tap_index),
        .tap_value(tap_value),
        .slip_commit(slip_commit),
        .entry_read(entry_read),
        .entry_busy(entry_busy),
        .entry_valid(entry_valid),
        .entry_data(entry_data)
    );

    // stand-in search and energy on the gated clock
    logic gate_open = 1'b0;
    int   gate_open_cycles = 0;
    int   commits = 0;
    int   slip_commits = 0;
    int   entry_reads = 0;
    int   entry_delay = 3;

    always @(posedge core_clk) begin
        gate_open <= gate_hold;
        if (tap_write) begin
            check(gate_open, "tap write only with the gate open");
            if (tap_index < NTAPS) begin
                base[tap_index] <= tap_value;
            end
            commits <= commits + 1;
        end
        if (slip_commit) begin
            check(gate_open, "slip commit only with the gate open");
            slip_commits <= slip_commits + 1;
        end
    end

    initial begin
        forever begin
            @(posedge core_clk);
            if (entry_read) begin
                logic [7:0] select;
                check(gate_open, "entry read only with the gate open");
                select = entry_select;
                entry_reads++;
                entry_busy <= 1'b1;
                repeat (entry_delay) @(posedge core_clk);
                entry_valid <= 1'b1;
                entry_data <= {16'hC000 | 16'(select), 16'hB000 | 16'(select), 16'hA000 | 16'(select), 16'h9000 | 16'(select)};
                entry_busy <= 1'b0;
                @(posedge core_clk);
                entry_valid <= 1'b0;
            end
        end
    end

    // accesses performed by the core half, and acknowledges seen at the port
    int performed = 0;
    int acks = 0;
    int req_high_cycles = 0;

    always @(posedge core_clk) begin
        if (u_regbank.access) begin
            performed++;
        end
    end

    logic ack_last = 1'b0;

    always @(negedge reg_clk) begin
        if (reg_ack && !ack_last) begin
            acks++;
        end
        ack_last = reg_ack;
    end

    // reg_ack is never seen while either half is in reset
    always @(negedge reg_clk) begin
        if (!(reg_sync_n && core_in_reg_n)) begin
            check(!reg_ack, $sformatf("no reg_ack while the reg half is in reset (req %0b)", reg_req));
        end
    end

    // controller side
    task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] rdata, input int limit = 12);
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
        check(reg_ack, $sformatf("reg_ack for 0x%02h", address));
        check(cycles <= limit, $sformatf("access to 0x%02h took %0d reg_clk cycles", address, cycles));
        rdata = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack) @(negedge reg_clk);
        check(reg_rdata == 16'd0, "reg_rdata is 0 without reg_ack");
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data, input int limit = 12);
        logic [15:0] ignored;
        access(1'b1, address, data, ignored, limit);
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [15:0] expected, input int limit = 12);
        logic [15:0] value;
        access(1'b0, address, '0, value, limit);
        check(value == expected, $sformatf("read 0x%02h gives 0x%04h, expected 0x%04h", address, value, expected));
    endtask

    task automatic reset_both();
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(8 * REG_PERIOD);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait (reg_sync_n && core_in_reg_n && core_sync_n && reg_in_core_n);
    endtask

    // one reset pulse of minimum length: 6 cycles of each clock it must clear
    task automatic pulse_reset(input bit core);
        if (core) begin
            core_rst_n = 1'b0;
        end else begin
            reg_rst_n = 1'b0;
        end
        #(6 * REG_PERIOD + 1);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
    endtask

    // a held request across a reset of one side, the reset starting after delay_ps
    task automatic reset_in_access(input bit core, input int delay_ps);
        int acks_before;
        int acks_seen;
        int performed_before;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDR_STEP;
        reg_wdata = 16'h0055;
        #(delay_ps);
        performed_before = performed;
        acks_before = acks;
        fork
            pulse_reset(core);
            begin
                wait (!(reg_sync_n && core_in_reg_n));
                acks_seen = acks;
            end
        join
        wait (reg_sync_n && core_in_reg_n);
        while (!reg_ack) @(negedge reg_clk);
        @(negedge reg_clk);
        // an acknowledge already on its way may show before the reset reaches the reg half
        check(acks_seen - acks_before <= 1,
              $sformatf("%s reset after %0d ps: %0d acknowledges before the reset took effect",
                        core ? "core" : "reg", delay_ps, acks_seen - acks_before));
        check(acks - acks_seen == 1,
              $sformatf("%s reset after %0d ps: %0d acknowledges", core ? "core" : "reg", delay_ps, acks - acks_seen));
        check(performed - performed_before == 1 || performed - performed_before == 2,
              $sformatf("%s reset after %0d ps: performed %0d times", core ? "core" : "reg", delay_ps,
                        performed - performed_before));
        reg_req = 1'b0;
        while (reg_ack) @(negedge reg_clk);
        expect_read(ADDR_STEP, 16'h0055);
        write_register(ADDR_STEP, 16'h0008);
        repeat (3) @(negedge reg_clk);
        check(acks - acks_seen == 3, "no acknowledge is invented after the reset");
        check(performed - performed_before <= 4, "no access is invented after the reset");
    endtask

    initial begin
        logic [15:0] value;

        for (int k = 0; k < NTAPS; k++) begin
            base[k] = k == 0 ? TAP0_RESET : k == 1 ? TAP1_RESET : k == 2 ? TAP2_RESET : 12'd0;
        end
        reset_both();

        // reset values
        expect_read(ADDR_ID, 16'h4E43);
        expect_read(ADDR_CTRL, 16'h0003);
        expect_read(ADDR_ERRORS, 16'h0000);
        expect_read(ADDR_DELAY, 16'h0004);
        expect_read(ADDR_SLIP, 16'h0001);
        expect_read(ADDR_DWELL, 16'h0008);
        expect_read(ADDR_STEP, 16'h0010);
        expect_read(ADDR_MU, 16'h0002);
        expect_read(ADDR_ROUNDS, 16'h0000);
        expect_read(ADDR_CONFIG, 16'(NTAPS));
        expect_read(ADDR_ENTRY_SEL, 16'h0000);
        for (int j = 0; j < 8; j++) begin
            expect_read(ADDR_WEIGHT0 + 8'(j), j == 1 ? 16'h1100 : j == 2 ? 16'h0011 : 16'h0000);
        end
        expect_read(ADDR_TAP0, 16'd512);
        expect_read(ADDR_TAP0 + 8'd1, 16'hFC00);
        expect_read(ADDR_TAP0 + 8'd2, 16'd512);
        for (int k = 3; k < 16; k++) begin
            expect_read(ADDR_TAP0 + 8'(k), 16'h0000);
        end
        expect_read(8'h11 + 8'h70, 16'h0000);
        expect_read(8'h30, 16'h0000);
        expect_read(8'hFF, 16'h0000);

        // read-write registers
        write_register(ADDR_CTRL, 16'hFFFE);
        expect_read(ADDR_CTRL, 16'h0002);
        check(!search_enable && trial_enable, "CTRL fields drive the controller");
        write_register(ADDR_DELAY, 16'hFFF3);
        expect_read(ADDR_DELAY, 16'h0003);
        check(delay == 3'd3, "DELAY drives the combiner");
        write_register(ADDR_DWELL, 16'h0000);
        expect_read(ADDR_DWELL, 16'h0001);
        write_register(ADDR_DWELL, 16'h01FF);
        expect_read(ADDR_DWELL, 16'h00FF);
        write_register(ADDR_STEP, 16'h1234);
        expect_read(ADDR_STEP, 16'h0034);
        write_register(ADDR_MU, 16'h5678);
        expect_read(ADDR_MU, 16'h0078);
        write_register(ADDR_ENTRY_SEL, 16'hABCD);
        expect_read(ADDR_ENTRY_SEL, 16'h00CD);
        for (int j = 0; j < 8; j++) begin
            write_register(ADDR_WEIGHT0 + 8'(j), 16'(16'h2468 * (j + 1)));
        end
        for (int j = 0; j < 8; j++) begin
            expect_read(ADDR_WEIGHT0 + 8'(j), 16'(16'h2468 * (j + 1)));
            check(weights[16*j+:16] == 16'(16'h2468 * (j + 1)), "WEIGHT drives the controller");
        end
        write_register(ADDR_ID, 16'h0000);
        expect_read(ADDR_ID, 16'h4E43);
        write_register(8'h30, 16'hFFFF);
        expect_read(8'h30, 16'h0000);

        // status
        status_in = 10'b10_1101_0110;
        expect_read(ADDR_STATUS, 16'h02D6);
        status_in = '0;
        expect_read(ADDR_STATUS, 16'h0000);

        // rounds counter
        repeat (5) begin
            @(negedge core_clk);
            round_done = 1'b1;
            @(negedge core_clk);
            round_done = 1'b0;
        end
        expect_read(ADDR_ROUNDS, 16'd5);

        // sticky errors, write one to clear
        for (int i = 0; i < 6; i++) begin
            @(negedge core_clk);
            error_in = 6'(1 << i);
            @(negedge core_clk);
            error_in = '0;
        end
        expect_read(ADDR_ERRORS, 16'h003F);
        write_register(ADDR_ERRORS, 16'h0005);
        expect_read(ADDR_ERRORS, 16'h003A);
        error_in[4] = 1'b1;
        write_register(ADDR_ERRORS, 16'h00FF);
        expect_read(ADDR_ERRORS, 16'h0010);
        error_in[4] = 1'b0;
        write_register(ADDR_ERRORS, 16'h00FF);
        expect_read(ADDR_ERRORS, 16'h0000);

        // slip clamps, and with SEARCH_EN clear a write commits
        write_register(ADDR_SLIP, 16'h0003, 40);
        expect_read(ADDR_SLIP, 16'h0002);
        check(slip_commits == 1, "slip write commits with SEARCH_EN clear");
        write_register(ADDR_SLIP, 16'h0000, 40);
        expect_read(ADDR_SLIP, 16'h0000);

        // taps with SEARCH_EN clear
        write_register(ADDR_TAP0 + 8'd5, 16'h0FFF, 40);
        expect_read(ADDR_TAP0 + 8'd5, 16'hFFFF);
        check(commits == 1, "tap write commits with SEARCH_EN clear");
        write_register(ADDR_TAP0 + 8'd12, 16'h0123);
        expect_read(ADDR_TAP0 + 8'd12, 16'h0000);
        check(commits == 1, "a tap above NTAPS ignores writes");
        expect_read(ADDR_ERRORS, 16'h0000);

        // taps with SEARCH_EN set are ignored and flagged
        write_register(ADDR_CTRL, 16'h0003);
        write_register(ADDR_TAP0 + 8'd5, 16'h0001);
        expect_read(ADDR_TAP0 + 8'd5, 16'hFFFF);
        check(commits == 1, "tap write ignored with SEARCH_EN set");
        expect_read(ADDR_ERRORS, 16'h0040);
        write_register(ADDR_ERRORS, 16'h0040);
        write_register(ADDR_SLIP, 16'h0002);
        expect_read(ADDR_SLIP, 16'h0002);
        check(slip_commits == 2, "slip write stored without a commit while SEARCH_EN is set");

        // a trial result overwrites SLIP
        @(negedge core_clk);
        trial_slip = 2'd0;
        trial_done = 1'b1;
        @(negedge core_clk);
        trial_done = 1'b0;
        expect_read(ADDR_SLIP, 16'h0000);

        // frozen entry through the holding register, also after a long wait
        write_register(ADDR_ENTRY_SEL, 16'h006B);
        expect_read(ADDR_ENTRY0, 16'h906B, 40);
        write_register(ADDR_ENTRY_SEL, 16'h0011);
        expect_read(ADDR_ENTRY1, 16'hA06B);
        expect_read(ADDR_ENTRY2, 16'hB06B);
        expect_read(ADDR_ENTRY3, 16'hC06B);
        entry_delay = 80;
        expect_read(ADDR_ENTRY0, 16'h9011, 40);
        entry_delay = 3;
        check(entry_reads == 2, "one frozen read per ENTRY0 read");
        repeat (2) @(negedge core_clk);
        check(!gate_hold, "the gate is released after the access");

        // reg_rst_n alone changes no register
        pulse_reset(1'b0);
        wait (reg_sync_n && core_in_reg_n);
        expect_read(ADDR_DWELL, 16'h00FF);
        expect_read(ADDR_ROUNDS, 16'd5);

        // core_rst_n restores the reset values
        pulse_reset(1'b1);
        wait (reg_sync_n && core_in_reg_n && core_sync_n);
        expect_read(ADDR_DWELL, 16'h0008);
        expect_read(ADDR_ROUNDS, 16'd0);

        // each reset alone in every phase of an access
        for (int delay_ps = 0; delay_ps < 12 * REG_PERIOD; delay_ps += 1100) begin
            reset_in_access(1'b0, delay_ps);
            reset_in_access(1'b1, delay_ps);
        end

        // an access in the first cycle after each reset ends
        for (int side = 0; side < 2; side++) begin
            int acks_before;
            acks_before = acks;
            pulse_reset(side == 1);
            @(posedge reg_sync_n && core_in_reg_n);
            @(negedge reg_clk);
            reg_req = 1'b1;
            reg_write = 1'b1;
            reg_addr = ADDR_MU;
            reg_wdata = 16'h0033;
            while (!reg_ack) @(negedge reg_clk);
            reg_req = 1'b0;
            while (reg_ack) @(negedge reg_clk);
            expect_read(ADDR_MU, 16'h0033);
            check(acks - acks_before == 2, "first access after the reset is acknowledged once");
        end

        // both resets together during an entry read
        fork
            begin
                @(negedge reg_clk);
                reg_req = 1'b1;
                reg_write = 1'b0;
                reg_addr = ADDR_ENTRY0;
            end
            begin
                entry_delay = 40;
                #(3 * REG_PERIOD);
                reset_both();
                entry_delay = 3;
            end
        join
        while (!reg_ack) @(negedge reg_clk);
        check(reg_rdata == 16'h9000, $sformatf("entry read after both resets gives 0x%04h", reg_rdata));
        reg_req = 1'b0;
        while (reg_ack) @(negedge reg_clk);

        repeat (4) @(negedge reg_clk);
        if (errors == 0) begin
            $display("regbank_tb: PASS, %0d checks", compared);
        end else begin
            $display("regbank_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
