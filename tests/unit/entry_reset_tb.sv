`timescale 1ps / 1ps

module entry_reset_bench #(
    parameter int CORE_PERIOD = 833,
    parameter int REG_PERIOD = 4000,

    // release 1.0 clears ack_rdata in the link reset
    parameter bit RESET_CLEARS_REPLY = 1'b1
) (
    output bit finished,
    output int errors,
    output int compared
);

    import ncal_pkg::*;

    localparam logic [7:0] KEPT = 8'h00;
    localparam logic [7:0] SELECTED = 8'h5B;

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    initial begin
        finished = 1'b0;
        errors = 0;
        compared = 0;
    end

    always #(CORE_PERIOD / 2) core_clk = !core_clk;

    initial begin
        #1300;
        forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
    end

    task automatic check(input logic condition, input string what);
        compared++;
        if (!condition) begin
            errors++;
            $error("periods %0d and %0d ps: %s at %0t", CORE_PERIOD, REG_PERIOD, what, $time);
        end
    endtask

    // resets as in the top
    logic core_sync_n;
    logic reg_sync_n;
    logic reg_in_core_n;
    logic core_in_reg_n;
    logic link_core_n;

    reset_sync u_core_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_sync_n));
    reset_sync u_reg_reset (.clk(reg_clk), .arst_n(reg_rst_n), .rst_n(reg_sync_n));
    reset_sync u_reg_core_reset (.clk(core_clk), .arst_n(reg_rst_n), .rst_n(reg_in_core_n));
    reset_sync u_core_reg_reset (.clk(reg_clk), .arst_n(core_rst_n), .rst_n(core_in_reg_n));

    assign link_core_n = core_sync_n && reg_in_core_n;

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

    logic         search_enable;
    logic         trial_enable;
    logic [2:0]   delay;
    logic [1:0]   slip;
    logic [7:0]   dwell;
    logic [7:0]   step;
    logic [7:0]   mu;
    logic [127:0] weights;
    logic [7:0]   entry_select;
    logic         gate_hold;
    logic         tap_write;
    logic [3:0]   tap_index;
    logic [11:0]  tap_value;
    logic         slip_commit;
    logic         entry_read;
    logic         entry_busy;
    logic         entry_valid;
    logic [63:0]  entry_data;

    // Only the ports of release 1.0 are connected, so that both releases build. The outputs that
    // release 1.1 adds are left open.
    regbank #(
        .NTAPS(8)
    ) u_regbank (
        .clk(core_clk),
        .rst_n(core_sync_n),
        .link_rst_n(link_core_n),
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
        .stream_running(1'b0),
        .rx_enabled(1'b0),
        .trial_pending(1'b0),
        .search_active(1'b0),
        .search_trial(1'b0),
        .search_state(3'd0),
        .evaluating(1'b0),
        .live_b(1'b0),
        .underflow1(1'b0),
        .overflow1(1'b0),
        .underflow2(1'b0),
        .overflow2(1'b0),
        .stage_rst1(1'b0),
        .stage_rst2(1'b0),
        .round_done(1'b0),
        .trial_done(1'b0),
        .trial_slip(2'd0),
        .base_taps(96'd0),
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

    function automatic logic [63:0] entry_of(input logic [7:0] select);
        return {16'hC000 | 16'(select), 16'hB000 | 16'(select), 16'hA000 | 16'(select), 16'h9000 | 16'(select)};
    endfunction

    // Stand-in frozen read port. Like the energy unit it is cleared by the core reset alone, and a latency
    // of 2 gives the energy unit's three edges from entry_read to entry_valid when no evaluation holds the port.
    int          latency = 2;
    int          countdown = 0;
    logic [63:0] fetched = '0;

    always_ff @(posedge core_clk) begin
        if (!core_sync_n) begin
            countdown <= 0;
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= countdown == 1;
            if (entry_read) begin
                countdown <= latency;
                fetched <= entry_of(entry_select);
            end else if (countdown != 0) begin
                countdown <= countdown - 1;
            end
        end
    end

    assign entry_busy = countdown != 0;
    assign entry_data = fetched;

    // edges of one cut read, as the core half sees them
    longint valid_edge = 0;
    longint reset_edge = 0;
    longint ack_edge = 0;
    longint pin_edge = 0;
    bit     read_issued = 1'b0;
    int     edges_after_pin = 0;
    int     reset_edge_count = 0;

    always @(negedge reg_rst_n) begin
        pin_edge = $time;
        edges_after_pin = 0;
    end

    always @(posedge core_clk) begin
        edges_after_pin++;
        if (entry_read) begin
            read_issued = 1'b1;
        end
        if (entry_valid && valid_edge == 0) begin
            valid_edge = $time;
        end
        if (!link_core_n && reset_edge == 0) begin
            reset_edge = $time;
            reset_edge_count = edges_after_pin;
        end
    end

    always @(posedge reg_ack) begin
        ack_edge = $time;
    end

    // controller side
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
        check(reg_ack, $sformatf("reg_ack for 0x%02h", address));
        rdata = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack) @(negedge reg_clk);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] ignored;
        access(1'b1, address, data, ignored);
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        access(1'b0, address, '0, value);
        check(value === expected, $sformatf("%s: 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
    endtask

    task automatic expect_upper(input logic [63:0] entry, input string what);
        for (int i = 1; i < 4; i++) begin
            expect_read(ADDR_ENTRY0 + 8'(i), entry[16*i+:16], what);
        end
    endtask

    // an ENTRY0 read of entry SELECTED into a holding register that holds entry KEPT
    task automatic load_kept();
        write_register(ADDR_ENTRY_SEL, 16'(KEPT));
        expect_read(ADDR_ENTRY0, entry_of(KEPT)[15:0], "ENTRY0 of the kept entry");
        write_register(ADDR_ENTRY_SEL, 16'(SELECTED));
    endtask

    int not_issued = 0;
    int not_loaded = 0;
    int loaded = 0;
    int completed = 0;
    int late_acks = 0;
    int zero_replies = 0;

    // reg_rst_n falls offset core_clk cycles into the read, and the request is dropped with it
    task automatic cut_read(input int offset);
        logic [15:0] reply;
        bit acked;
        bit expect_loaded;
        string what;
        load_kept();
        read_issued = 1'b0;
        valid_edge = 0;
        reset_edge = 0;
        ack_edge = 0;
        acked = 1'b0;
        reply = '0;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_ENTRY0;
        fork
            // the pin falls between core_clk edges, so that the edge that clears the core half is defined
            begin
                @(posedge core_clk);
                #(offset * CORE_PERIOD + CORE_PERIOD / 4);
                reg_rst_n = 1'b0;
                reg_req = 1'b0;
                #(6 * REG_PERIOD + 1);
                reg_rst_n = 1'b1;
            end

            // the acknowledge can still rise until the reset takes effect at the register-port half
            forever begin
                @(negedge reg_clk);
                if (reg_ack) begin
                    acked = 1'b1;
                    reply = reg_rdata;
                    reg_req = 1'b0;
                    break;
                end
                if (!reg_sync_n) begin
                    break;
                end
            end
        join
        wait (reg_sync_n && core_in_reg_n && link_core_n);

        // The holding register takes the entry if the frozen copy returns it no later than the edge at which
        // the core half enters reset.
        expect_loaded = valid_edge != 0 && valid_edge <= reset_edge;
        what = $sformatf("reg_rst_n %0d cycles into the read", offset);
        check(reset_edge_count == 3, $sformatf("%s: the core half is cleared on core_clk edge %0d after the pin",
                                               what, reset_edge_count));
        if (acked) begin
            completed++;
            check(expect_loaded, {what, ": acknowledged but not loaded"});
            if (ack_edge > pin_edge) begin
                late_acks++;
            end

            // Release 1.0 clears ack_rdata while the register-port half can still take the acknowledge.
            if (RESET_CLEARS_REPLY && reset_edge < ack_edge) begin
                zero_replies++;
                check(reply === 16'h0000, $sformatf("%s: reply 0x%04h after the core half cleared it", what, reply));
            end else begin
                check(reply === entry_of(SELECTED)[15:0],
                      $sformatf("%s: reply 0x%04h acknowledged %s the pin fell", what, reply,
                                ack_edge > pin_edge ? "after" : "before"));
            end
        end else if (expect_loaded) begin
            loaded++;
        end else if (read_issued) begin
            not_loaded++;
        end else begin
            not_issued++;
        end
        if ($test$plusargs("verbose")) begin
            $display("%0d ps, %s: issued %0b, returned %0d, core half reset %0d, acknowledged %0d, reply 0x%04h",
                     CORE_PERIOD, what, read_issued, valid_edge, reset_edge, acked ? ack_edge : 0, reply);
        end
        expect_upper(expect_loaded ? entry_of(SELECTED) : entry_of(KEPT), what);
        expect_read(ADDR_ENTRY_SEL, 16'(SELECTED), what);

        // a new ENTRY0 read makes the four words agree
        expect_read(ADDR_ENTRY0, entry_of(SELECTED)[15:0], {what, ", read again"});
        expect_upper(entry_of(SELECTED), {what, ", read again"});
    endtask

    initial begin
        #(8 * REG_PERIOD);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait (reg_sync_n && core_in_reg_n && link_core_n);

        // holding register out of reset
        expect_upper(64'd0, "after core_rst_n");

        // reads that meet no evaluation, then reads that wait for one
        for (int pass = 0; pass < 2; pass++) begin
            latency = pass == 0 ? 2 : 30;
            for (int offset = 0; offset < 24 + latency; offset++) begin
                cut_read(offset);
            end
        end
        $display("%0d ps: %0d cut before entry_read, %0d before the entry returned, %0d after it, %0d acknowledged",
                 CORE_PERIOD, not_issued, not_loaded, loaded, completed);
        $display("%0d ps: %0d reads acknowledged after the pin fell", CORE_PERIOD, late_acks);
        if (RESET_CLEARS_REPLY) begin
            $display("%0d ps: %0d acknowledged reads replied 0", CORE_PERIOD, zero_replies);
        end
        check(not_issued > 0 && not_loaded > 0 && loaded > 0 && completed > 0 && late_acks > 0,
              "the sweep reached every outcome");
        check(!RESET_CLEARS_REPLY || zero_replies > 0, "the sweep reached a cleared reply");

        // reg_rst_n with no read in flight changes nothing
        load_kept();
        reg_rst_n = 1'b0;
        #(6 * REG_PERIOD + 1);
        reg_rst_n = 1'b1;
        wait (reg_sync_n && core_in_reg_n && link_core_n);
        expect_upper(entry_of(KEPT), "reg_rst_n alone");

        // core_rst_n clears the holding register and ENTRY_SEL
        core_rst_n = 1'b0;
        #(6 * REG_PERIOD + 1);
        core_rst_n = 1'b1;
        wait (reg_sync_n && core_in_reg_n && link_core_n);
        expect_upper(64'd0, "core_rst_n with an entry held");
        expect_read(ADDR_ENTRY_SEL, 16'h0000, "core_rst_n");

        repeat (4) @(negedge reg_clk);
        finished = 1'b1;
    end

endmodule

module entry_reset_tb #(
    parameter string NAME = "entry_reset_tb",
    parameter bit RESET_CLEARS_REPLY = 1'b1
);

    bit finished_first;
    bit finished_second;
    int errors_first;
    int errors_second;
    int compared_first;
    int compared_second;

    entry_reset_bench #(.RESET_CLEARS_REPLY(RESET_CLEARS_REPLY)) u_first (
        .finished(finished_first),
        .errors(errors_first),
        .compared(compared_first)
    );
    entry_reset_bench #(.CORE_PERIOD(829), .REG_PERIOD(4010), .RESET_CLEARS_REPLY(RESET_CLEARS_REPLY)) u_second (
        .finished(finished_second),
        .errors(errors_second),
        .compared(compared_second)
    );

    initial begin
        fork
            wait (finished_first && finished_second);
            begin
                #200_000_000;
                $error("%s: watchdog", NAME);
            end
        join_any
        if (finished_first && finished_second && errors_first + errors_second == 0) begin
            $display("%s: PASS, %0d checks", NAME, compared_first + compared_second);
        end else begin
            $display("%s: FAIL, %0d errors", NAME, errors_first + errors_second);
        end
        $finish;
    end

endmodule
