`timescale 1ps / 1ps

module basis_regbank_bench #(
    parameter int NTAPS = 8,
    parameter int CORE_PERIOD = 833,
    parameter int REG_PERIOD = 4000
) (
    output bit finished,
    output int errors,
    output int compared
);

    import ncal_pkg::*;

    localparam logic [7:0] BASIS = 8'h18;
    localparam logic [7:0] DIR0 = 8'h30;
    localparam logic [15:0] BASIS_IGNORED = 16'h0080;
    localparam logic [15:0] TAP_IGNORED = 16'h0040;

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
            $error("NTAPS %0d: %s at %0t", NTAPS, what, $time);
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
    logic [11:0]         base [NTAPS];
    logic [12*NTAPS-1:0] base_taps;
    logic                gate_hold;
    logic                tap_write;
    logic [3:0]          tap_index;
    logic [11:0]         tap_value;
    logic                slip_commit;
    logic                entry_read;
    logic [16*NTAPS-1:0] directions;
    logic                basis_enable;
    logic [1:0]          direction_count;
    logic                basis_write;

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
        .base_taps(base_taps),
        .gate_hold(gate_hold),
        .tap_write(tap_write),
        .tap_index(tap_index),
        .tap_value(tap_value),
        .slip_commit(slip_commit),
        .entry_read(entry_read),
        .entry_busy(1'b0),
        .entry_valid(1'b0),
        .entry_data(64'd0),
        .directions(directions),
        .basis_enable(basis_enable),
        .direction_count(direction_count),
        .basis_write(basis_write)
    );

    // stand-in tap bank
    always @(posedge core_clk) begin
        if (tap_write && tap_index < NTAPS) begin
            base[tap_index] <= tap_value;
        end
    end

    // restart pulses: one core_clk cycle each
    int  restarts = 0;
    bit  write_last = 1'b0;

    always @(posedge core_clk) begin
        if (basis_write) begin
            restarts++;
            check(!write_last, "basis_write lasts one core_clk cycle");
        end
        write_last = basis_write;
    end

    // bench copy of BASIS and the direction registers
    logic [15:0] reset_value [256];
    logic [15:0] basis_shadow;
    logic [15:0] direction_shadow [16];

    function automatic logic [15:0] field_mask(input int index);
        logic [15:0] mask;
        mask = '0;
        for (int i = 0; i < 4; i++) begin
            if (4 * (index % 4) + i < NTAPS) begin
                mask[4*i+:4] = 4'hF;
            end
        end
        return mask;
    endfunction

    task automatic load_resets();
        int file;
        logic [31:0] address;
        logic [31:0] data;
        for (int a = 0; a < 256; a++) begin
            reset_value[a] = '0;
        end
        file = $fopen("tests/cases/basis_reset/resets.hex", "r");
        check(file != 0, "tests/cases/basis_reset/resets.hex opens");
        if (file == 0) begin
            return;
        end
        while ($fscanf(file, "%h %h", address, data) == 2) begin
            reset_value[address[7:0]] = data[15:0];
        end
        $fclose(file);
    endtask

    function automatic void shadow_reset();
        basis_shadow = reset_value[BASIS] & 16'h0007;
        for (int r = 0; r < 16; r++) begin
            direction_shadow[r] = reset_value[DIR0 + r] & field_mask(r);
        end
    endfunction

    // directions bus against the shadow, coefficient by coefficient
    task automatic check_outputs(input string what);
        logic [3:0] expected;
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < NTAPS; k++) begin
                expected = direction_shadow[4 * j + k / 4][4*(k%4)+:4];
                check(directions[4*(NTAPS*j+k)+:4] == expected,
                      $sformatf("%s: coefficient of tap %0d in direction %0d is %0d, expected %0d", what, k, j,
                                $signed(directions[4*(NTAPS*j+k)+:4]), $signed(expected)));
            end
        end
        check(basis_enable == basis_shadow[2], $sformatf("%s: basis_enable %0b", what, basis_enable));
        check(direction_count == basis_shadow[1:0], $sformatf("%s: direction_count %0d", what, direction_count));
    endtask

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
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] ignored;
        access(1'b1, address, data, ignored);
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [15:0] expected);
        logic [15:0] value;
        access(1'b0, address, '0, value);
        check(value == expected, $sformatf("read 0x%02h gives 0x%04h, expected 0x%04h", address, value, expected));
    endtask

    // an accepted write of BASIS or a direction register, with its one restart pulse
    task automatic write_accepted(input logic [7:0] address, input logic [15:0] data);
        int pulses_before;
        pulses_before = restarts;
        write_register(address, data);
        repeat (2) @(negedge core_clk);
        check(restarts == pulses_before + 1,
              $sformatf("accepted write of 0x%02h gives %0d restart pulses", address, restarts - pulses_before));
        if (address == BASIS) begin
            basis_shadow = data & 16'h0007;
        end else begin
            direction_shadow[address - DIR0] = data & field_mask(int'(address - DIR0));
        end
    endtask

    task automatic expect_all(input string what);
        expect_read(BASIS, basis_shadow);
        for (int r = 0; r < 16; r++) begin
            expect_read(DIR0 + 8'(r), direction_shadow[r]);
        end
        check_outputs(what);
    endtask

    task automatic pulse_reset(input bit core);
        if (core) begin
            core_rst_n = 1'b0;
        end else begin
            reg_rst_n = 1'b0;
        end
        #(6 * REG_PERIOD + 1);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait (reg_sync_n && core_in_reg_n && core_sync_n && reg_in_core_n);
    endtask

    initial begin
        logic [15:0] patterns [6];
        logic [15:0] value;
        int pulses_before;

        patterns = '{16'hFFFF, 16'h8888, 16'h7777, 16'h1234, 16'hEDCB, 16'h0000};
        for (int k = 0; k < NTAPS; k++) begin
            base[k] = '0;
        end
        load_resets();
        shadow_reset();
        #(8 * REG_PERIOD);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait (reg_sync_n && core_in_reg_n && core_sync_n && reg_in_core_n);
        repeat (2) @(negedge core_clk);

        // reset values
        check(restarts == 0, "no restart pulse out of reset");
        expect_read(ADDR_CTRL, reset_value[ADDR_CTRL]);
        expect_read(ADDR_ERRORS, 16'h0000);
        expect_read(ADDR_DWELL, reset_value[ADDR_DWELL]);
        expect_read(ADDR_STEP, reset_value[ADDR_STEP]);
        expect_read(ADDR_MU, reset_value[ADDR_MU]);
        for (int j = 0; j < 8; j++) begin
            expect_read(ADDR_WEIGHT0 + 8'(j), reset_value[ADDR_WEIGHT0 + j]);
            check(weights[16*j+:16] == reset_value[ADDR_WEIGHT0 + j], $sformatf("WEIGHT%0d output at reset", j));
        end
        check(dwell == reset_value[ADDR_DWELL][7:0] && step == reset_value[ADDR_STEP][7:0]
              && mu == reset_value[ADDR_MU][7:0], "DWELL, STEP and MU outputs at reset");
        expect_all("reset");

        // every field, with SEARCH_EN clear
        write_register(ADDR_CTRL, 16'h0002);
        for (int v = 0; v < 8; v++) begin
            write_accepted(BASIS, 16'(16'hFFF8 * (v % 2)) | 16'(v));
            expect_read(BASIS, 16'(v));
            check_outputs($sformatf("BASIS 0x%04h", v));
        end
        foreach (patterns[p]) begin
            for (int r = 0; r < 16; r++) begin
                write_accepted(DIR0 + 8'(r), patterns[p] ^ 16'(r * 16'h1111 * (p % 2)));
            end
            expect_all($sformatf("pattern %0d", p));
        end

        // one field at a time, the others zero
        for (int r = 0; r < 16; r++) begin
            for (int i = 0; i < 4; i++) begin
                write_accepted(DIR0 + 8'(r), 16'h8 << (4 * i));
                expect_read(DIR0 + 8'(r), direction_shadow[r]);
                check_outputs($sformatf("DIR 0x%02h field %0d at -8", DIR0 + r, i));
                write_accepted(DIR0 + 8'(r), 16'h7 << (4 * i));
                expect_read(DIR0 + 8'(r), direction_shadow[r]);
                check_outputs($sformatf("DIR 0x%02h field %0d at 7", DIR0 + r, i));
            end
            write_accepted(DIR0 + 8'(r), 16'h0000);
        end

        // a write of the value already held is still accepted
        write_accepted(BASIS, basis_shadow);
        write_accepted(DIR0 + 8'd5, direction_shadow[5]);

        // known directions for the checks below
        write_accepted(BASIS, 16'h0006);
        for (int r = 0; r < 16; r++) begin
            write_accepted(DIR0 + 8'(r), 16'(16'h9E5A + 16'h3737 * r));
        end
        expect_all("known directions");

        // ignored and acknowledged while SEARCH_EN is set, and flagged
        write_register(ADDR_CTRL, 16'h0001);
        pulses_before = restarts;
        write_register(BASIS, 16'h0001);
        expect_read(ADDR_ERRORS, BASIS_IGNORED);
        for (int r = 0; r < 16; r++) begin
            write_register(DIR0 + 8'(r), ~direction_shadow[r]);
        end
        repeat (2) @(negedge core_clk);
        check(restarts == pulses_before, "no restart pulse for an ignored write");
        expect_all("writes with SEARCH_EN set");
        expect_read(ADDR_ERRORS, BASIS_IGNORED);

        // ERRORS[7] is write-one-to-clear, apart from the other flags
        write_register(ADDR_ERRORS, 16'hFF7F);
        expect_read(ADDR_ERRORS, BASIS_IGNORED);
        write_register(ADDR_TAP0, 16'h0123);
        expect_read(ADDR_ERRORS, BASIS_IGNORED | TAP_IGNORED);
        write_register(ADDR_ERRORS, BASIS_IGNORED);
        expect_read(ADDR_ERRORS, TAP_IGNORED);
        write_register(ADDR_ERRORS, TAP_IGNORED);
        expect_read(ADDR_ERRORS, 16'h0000);

        // the flag follows SEARCH_EN as stored when the write arrives
        write_register(ADDR_CTRL, 16'h0003);
        write_register(DIR0, 16'h1111);
        write_register(ADDR_CTRL, 16'h0002);
        expect_read(ADDR_ERRORS, BASIS_IGNORED);
        write_accepted(DIR0, 16'h2222);
        expect_read(ADDR_ERRORS, BASIS_IGNORED);
        write_register(ADDR_ERRORS, 16'h0080);
        expect_read(ADDR_ERRORS, 16'h0000);
        expect_all("after the flag is cleared");

        // the present-form CTRL write leaves the mode and the directions as they are
        pulses_before = restarts;
        write_register(ADDR_CTRL, 16'h0000);
        for (int k = 0; k < 3; k++) begin
            write_register(ADDR_TAP0 + 8'(k), 16'(100 * k + 7));
        end
        write_register(ADDR_CTRL, 16'h0003);
        expect_read(ADDR_CTRL, 16'h0003);
        write_register(ADDR_CTRL, 16'hFFFC);
        expect_read(ADDR_CTRL, 16'h0000);
        write_register(ADDR_CTRL, 16'hFFFF);
        expect_read(ADDR_CTRL, 16'h0003);
        repeat (2) @(negedge core_clk);
        check(restarts == pulses_before, "no restart pulse for CTRL and tap writes");
        expect_all("present-form CTRL write");
        expect_read(ADDR_ERRORS, 16'h0000);

        // no restart pulse for the other registers
        write_register(ADDR_CTRL, 16'h0000);
        pulses_before = restarts;
        write_register(ADDR_STEP, 16'h0021);
        write_register(ADDR_MU, 16'h0003);
        write_register(ADDR_DWELL, 16'h0004);
        write_register(ADDR_WEIGHT0, 16'h1234);
        write_register(ADDR_SLIP, 16'h0002);
        write_register(8'h19, 16'hFFFF);
        write_register(8'h2F, 16'hFFFF);
        write_register(8'h40, 16'hFFFF);
        expect_read(8'h19, 16'h0000);
        expect_read(8'h40, 16'h0000);
        repeat (2) @(negedge core_clk);
        check(restarts == pulses_before, "no restart pulse for writes to other addresses");

        // reg_rst_n alone changes no register
        pulse_reset(1'b0);
        expect_all("after reg_rst_n");
        expect_read(ADDR_STEP, 16'h0021);

        // core_rst_n restores the reset values
        pulse_reset(1'b1);
        shadow_reset();
        expect_all("after core_rst_n");
        expect_read(ADDR_STEP, reset_value[ADDR_STEP]);
        expect_read(ADDR_ERRORS, 16'h0000);

        // a write in the first cycle after each reset ends
        for (int side = 0; side < 2; side++) begin
            if (side == 0) begin
                write_register(ADDR_CTRL, 16'h0002);
            end
            pulses_before = restarts;
            if (side == 0) begin
                reg_rst_n = 1'b0;
            end else begin
                core_rst_n = 1'b0;
            end
            #(6 * REG_PERIOD + 1);
            core_rst_n = 1'b1;
            reg_rst_n = 1'b1;
            @(posedge reg_sync_n && core_in_reg_n);
            @(negedge reg_clk);
            reg_req = 1'b1;
            reg_write = 1'b1;
            reg_addr = BASIS;
            reg_wdata = 16'h0003;
            while (!reg_ack) @(negedge reg_clk);
            reg_req = 1'b0;
            while (reg_ack) @(negedge reg_clk);
            if (side == 0) begin
                basis_shadow = 16'h0003;
                check(restarts == pulses_before + 1, "the write after reg_rst_n restarts the pointer");
                expect_read(ADDR_ERRORS, 16'h0000);
            end else begin
                shadow_reset();
                check(restarts == pulses_before, "the write after core_rst_n is ignored, because SEARCH_EN is set");
                expect_read(ADDR_ERRORS, BASIS_IGNORED);
                write_register(ADDR_ERRORS, BASIS_IGNORED);
            end
            expect_all(side == 0 ? "write after reg_rst_n" : "write after core_rst_n");
        end

        repeat (4) @(negedge reg_clk);
        finished = 1'b1;
    end

endmodule

module basis_regbank_tb;

    bit finished8;
    bit finished16;
    int errors8;
    int errors16;
    int compared8;
    int compared16;

    basis_regbank_bench #(.NTAPS(8)) u_ntaps8 (.finished(finished8), .errors(errors8), .compared(compared8));
    basis_regbank_bench #(.NTAPS(16), .CORE_PERIOD(829), .REG_PERIOD(4010)) u_ntaps16 (
        .finished(finished16),
        .errors(errors16),
        .compared(compared16)
    );

    initial begin
        fork
            wait (finished8 && finished16);
            begin
                #200_000_000;
                $error("basis_regbank_tb: watchdog");
            end
        join_any
        if (finished8 && finished16 && errors8 + errors16 == 0) begin
            $display("basis_regbank_tb: PASS, %0d checks", compared8 + compared16);
        end else begin
            $display("basis_regbank_tb: FAIL, %0d errors", errors8 + errors16);
        end
        $finish;
    end

endmodule
