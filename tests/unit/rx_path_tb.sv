`timescale 1ps / 1ps

module rx_path_case #(
    parameter int    PHASE1 = 100,
    parameter int    PHASE2 = 500,
    parameter int    ORDER = 0,
    parameter int    DRIFT = 0,
    parameter string NAME = "case"
) (
    output int   errors,
    output logic done
);

    localparam int PERIOD = 833;

    logic stg1_fclk = 1'b0;
    logic stg2_fclk = 1'b0;
    logic core_clk = 1'b0;
    logic stg1_rst_n = 1'b0;
    logic stg2_rst_n = 1'b0;
    logic core_rst_n = 1'b0;
    logic [15:0] stg1_data = '0;
    logic [15:0] stg2_data = '0;

    // clocks of equal period and fixed phase, stage 1 optionally drifting
    always begin
        #(PERIOD / 2) core_clk = 1'b1;
        #(PERIOD - PERIOD / 2) core_clk = 1'b0;
    end

    initial begin
        #(PHASE1);
        forever begin
            stg1_fclk = 1'b1;
            #((PERIOD + DRIFT) / 2);
            stg1_fclk = 1'b0;
            #((PERIOD + DRIFT) - (PERIOD + DRIFT) / 2);
        end
    end

    initial begin
        #(PHASE2);
        forever begin
            stg2_fclk = 1'b1;
            #(PERIOD / 2);
            stg2_fclk = 1'b0;
            #(PERIOD - PERIOD / 2);
        end
    end

    // both buses carry the index of their forwarded edge, changing mid-cycle
    always @(negedge stg1_fclk) stg1_data <= stg1_data + 16'd1;
    always @(negedge stg2_fclk) stg2_data <= stg2_data + 16'd1;

    // design under test
    logic [15:0] capture1;
    logic [15:0] capture2;
    logic        wrst1_n;
    logic        wrst2_n;
    logic        stage1_n;
    logic        stage2_n;
    logic        rrst_n;
    logic        start;
    logic        restart;
    logic        running;
    logic        ready1;
    logic        ready2;
    logic        running1;
    logic        running2;
    logic        underflow1;
    logic        underflow2;
    logic        overflow1;
    logic        overflow2;
    logic [15:0] rdata1;
    logic [15:0] rdata2;

    reset_sync u_wrst1 (.clk(stg1_fclk), .arst_n(stg1_rst_n), .rst_n(wrst1_n));
    reset_sync u_wrst2 (.clk(stg2_fclk), .arst_n(stg2_rst_n), .rst_n(wrst2_n));
    reset_sync u_stage1 (.clk(core_clk), .arst_n(stg1_rst_n), .rst_n(stage1_n));
    reset_sync u_stage2 (.clk(core_clk), .arst_n(stg2_rst_n), .rst_n(stage2_n));
    reset_sync u_core (.clk(core_clk), .arst_n(core_rst_n), .rst_n(rrst_n));

    rx_capture u_capture1 (.clk(stg1_fclk), .d(stg1_data), .q(capture1));
    rx_capture u_capture2 (.clk(stg2_fclk), .d(stg2_data), .q(capture2));

    rx_fifo u_fifo1 (
        .wclk(stg1_fclk),
        .wrst_n(wrst1_n),
        .wdata(capture1),
        .rclk(core_clk),
        .rrst_n(rrst_n),
        .stage_rst(!stage1_n),
        .start(start),
        .restart(restart),
        .ready(ready1),
        .running(running1),
        .underflow(underflow1),
        .overflow(overflow1),
        .rdata(rdata1)
    );

    rx_fifo u_fifo2 (
        .wclk(stg2_fclk),
        .wrst_n(wrst2_n),
        .wdata(capture2),
        .rclk(core_clk),
        .rrst_n(rrst_n),
        .stage_rst(!stage2_n),
        .start(start),
        .restart(restart),
        .ready(ready2),
        .running(running2),
        .underflow(underflow2),
        .overflow(overflow2),
        .rdata(rdata2)
    );

    align u_align (
        .clk(core_clk),
        .rst_n(rrst_n),
        .ready1(ready1),
        .ready2(ready2),
        .error1(underflow1 || overflow1),
        .error2(underflow2 || overflow2),
        .stage_rst1(!stage1_n),
        .stage_rst2(!stage2_n),
        .start(start),
        .restart(restart),
        .running(running)
    );

    task automatic fail(input string what);
        errors++;
        $display("error: %s: %s at %0t", NAME, what, $time);
    endtask

    // monitor, sampled mid-cycle
    int          starts = 0;
    int          restarts = 0;
    int          error_pulses = 0;
    int          word_offset = 0;
    int          streak = 0;
    logic        was_running = 1'b0;
    logic        was_error = 1'b0;
    logic [15:0] last1;
    logic        check_alignment = DRIFT == 0;
    logic [3:0]  judged1 = '0;
    logic        read1 = 1'b0;

    always @(negedge core_clk) begin
        if (running1 !== running2 || running1 !== running) begin
            fail("read sides not running together");
        end
        if (start) begin
            starts++;
            if (u_fifo1.level != 4'd2 || u_fifo2.level != 4'd2) begin
                fail($sformatf("start levels %0d and %0d", u_fifo1.level, u_fifo2.level));
            end
        end
        if (restart) begin
            restarts++;
        end
        if (underflow1 || overflow1 || underflow2 || overflow2) begin
            error_pulses++;
            if (was_error) begin
                fail("error pulse longer than one cycle");
            end
            if (!restart) begin
                fail("error without restart");
            end
        end
        was_error = underflow1 || overflow1 || underflow2 || overflow2;
        if (read1) begin
            if (underflow1 !== (judged1 == 4'd0 || judged1 >= 4'd12)) begin
                fail($sformatf("underflow %0b after level %0d", underflow1, judged1));
            end
            if (overflow1 !== (judged1 >= 4'd5 && judged1 <= 4'd11)) begin
                fail($sformatf("overflow %0b after level %0d", overflow1, judged1));
            end
        end
        judged1 = u_fifo1.level;
        read1 = u_fifo1.read_now;
        if (!running1 && (rdata1 !== '0 || rdata2 !== '0)) begin
            fail("read register not zero in idle");
        end
        if (running1 && check_alignment) begin
            if (!restart && (u_fifo1.level < 4'd1 || u_fifo1.level > 4'd3 || u_fifo2.level < 4'd1 || u_fifo2.level > 4'd3)) begin
                fail($sformatf("steady levels %0d and %0d", u_fifo1.level, u_fifo2.level));
            end
            if (!was_running) begin
                word_offset = int'($signed(rdata1 - rdata2));
                if (word_offset < -1 || word_offset > 1) begin
                    fail($sformatf("streams %0d words apart at start", word_offset));
                end
            end else begin
                if (rdata1 !== last1 + 16'd1) begin
                    fail($sformatf("stage-1 word %0d after %0d", rdata1, last1));
                end
                if (int'($signed(rdata1 - rdata2)) != word_offset) begin
                    fail("stream offset changed while running");
                end
            end
            streak++;
        end
        was_running = running1;
        last1 = rdata1;
    end

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
        #(PERIOD / 4);
    endtask

    task automatic expect_running(input int limit, input string what);
        int waited = 0;
        while (!running && waited < limit) begin
            core_cycles(1);
            waited++;
        end
        if (!running) begin
            fail($sformatf("%s: no start within %0d cycles", what, limit));
        end else begin
            #(PERIOD / 2);
            $display("%s: %s, start %0d cycles after the last release, offset %0d", NAME, what, waited, word_offset);
        end
    endtask

    task automatic expect_clean(input int cycles, input string what);
        int pulses = error_pulses;
        int count = restarts;
        core_cycles(cycles);
        if (error_pulses != pulses || restarts != count || !running) begin
            fail($sformatf("%s: %0d errors and %0d restarts in steady state", what, error_pulses - pulses, restarts - count));
        end
    endtask

    // reset releases in the order of the case, the last one returning at once
    task automatic release_resets();
        for (int step = 0; step < 3; step++) begin
            case ((ORDER + step) % 3)
                0: stg1_rst_n = 1'b1;
                1: stg2_rst_n = 1'b1;
                default: core_rst_n = 1'b1;
            endcase
            if (step < 2) begin
                core_cycles(5 + 3 * step);
            end
        end
    endtask

    initial begin
        errors = 0;
        done = 1'b0;
        core_cycles(8);
        release_resets();

        if (DRIFT == 0) begin
            expect_running(30, "power-up");
            expect_clean(300, "power-up");

            // stage 1 alone in mid-traffic
            stg1_rst_n = 1'b0;
            core_cycles(6);
            if (running) fail("stage-1 reset did not restart");
            stg1_rst_n = 1'b1;
            expect_running(30, "stage-1 reset");
            expect_clean(200, "stage-1 reset");

            // stage 2 alone
            stg2_rst_n = 1'b0;
            core_cycles(6);
            if (running) fail("stage-2 reset did not restart");
            stg2_rst_n = 1'b1;
            expect_running(30, "stage-2 reset");
            expect_clean(200, "stage-2 reset");

            // core alone
            core_rst_n = 1'b0;
            core_cycles(6);
            if (running || rdata1 !== '0) fail("core reset left the read sides running");
            core_rst_n = 1'b1;
            expect_running(30, "core reset");
            expect_clean(200, "core reset");

            // all together, released in the case order
            stg1_rst_n = 1'b0;
            stg2_rst_n = 1'b0;
            core_rst_n = 1'b0;
            core_cycles(6);
            release_resets();
            expect_running(30, "all resets");
            expect_clean(200, "all resets");
        end else begin
            // a drifting stage 1 must end in errors of one kind, each restarting the stream
            core_cycles(3000);
            if (error_pulses == 0 || restarts < error_pulses) begin
                fail($sformatf("%0d errors and %0d restarts with drift", error_pulses, restarts));
            end
            $display("%s: %0d error pulses, %0d restarts, %0d starts", NAME, error_pulses, restarts, starts);
        end
        done = 1'b1;
    end

    // a drifting case sees only the error of its direction
    always @(negedge core_clk) begin
        if (DRIFT < 0 && (underflow1 || underflow2)) fail("underflow with a fast writer");
        if (DRIFT > 0 && (overflow1 || overflow2)) fail("overflow with a slow writer");
        if (DRIFT == 0 && (underflow1 || overflow1 || underflow2 || overflow2)) fail("FIFO error with equal clocks");
    end

endmodule

module rx_path_tb;

    int   errors [6];
    logic done [6];

    rx_path_case #(.PHASE1(100), .PHASE2(500), .ORDER(0), .NAME("phase 100/500, stage 1 first")) u_case0 (.errors(errors[0]), .done(done[0]));
    rx_path_case #(.PHASE1(700), .PHASE2(50), .ORDER(1), .NAME("phase 700/50, stage 2 first")) u_case1 (.errors(errors[1]), .done(done[1]));
    rx_path_case #(.PHASE1(400), .PHASE2(420), .ORDER(2), .NAME("phase 400/420, core first")) u_case2 (.errors(errors[2]), .done(done[2]));
    rx_path_case #(.PHASE1(20), .PHASE2(810), .ORDER(1), .NAME("phase 20/810, buses a word apart")) u_case3 (.errors(errors[3]), .done(done[3]));
    rx_path_case #(.PHASE1(300), .PHASE2(300), .ORDER(0), .DRIFT(-6), .NAME("fast stage 1")) u_case4 (.errors(errors[4]), .done(done[4]));
    rx_path_case #(.PHASE1(300), .PHASE2(300), .ORDER(0), .DRIFT(6), .NAME("slow stage 1")) u_case5 (.errors(errors[5]), .done(done[5]));

    initial begin
        int total;
        wait (done[0] && done[1] && done[2] && done[3] && done[4] && done[5]);
        total = 0;
        for (int i = 0; i < 6; i++) begin
            total += errors[i];
        end
        if (total == 0) begin
            $display("rx_path_tb: PASS");
        end else begin
            $fatal(1, "rx_path_tb: %0d errors", total);
        end
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "rx_path_tb: time-out");
    end

endmodule
