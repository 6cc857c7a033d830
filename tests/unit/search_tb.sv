`timescale 1ps / 1ps

module search_tb;

    localparam int PERIOD = 833;
    localparam int NTAPS = 12;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   errors = 0;
    int   compared = 0;
    int   cycle = 0;
    int   state_cycles = 40;

    always #(PERIOD / 2) clk = !clk;

    always @(posedge clk) cycle++;

    task automatic check(input logic condition, input string what);
        compared++;
        if (!condition) begin
            errors++;
            $error("%s at cycle %0d", what, cycle);
        end
    endtask

    logic                rx_enabled = 1'b0;
    logic                stream_running = 1'b0;
    logic                restart = 1'b0;
    logic                trial_pending = 1'b0;
    logic                search_enable = 1'b0;
    logic                trial_enable = 1'b1;
    logic [7:0]          step = 8'd8;
    logic [7:0]          mu = 8'd2;
    logic [1:0]          slip = 2'd1;
    logic [127:0]        weights;
    logic                tap_write = 1'b0;
    logic [3:0]          tap_index = '0;
    logic [11:0]         tap_value = '0;
    logic                slip_commit = 1'b0;
    logic [12*NTAPS-1:0] base_taps;
    logic                state_start;
    logic                state_active;
    logic [2:0]          state_address;
    logic [2:0]          state_tag;
    logic                state_done = 1'b0;
    logic                swap;
    logic                swap_pending = 1'b0;
    logic                eval_read;
    logic [5:0]          eval_address;
    logic [255:0]        eval_data = '0;
    logic                commit;
    logic [12*NTAPS-1:0] commit_taps;
    logic [1:0]          commit_slip;
    logic [2:0]          commit_tag;
    logic                trial_done;
    logic [1:0]          trial_slip;
    logic                round_done;
    logic                active;
    logic                trial;
    logic                evaluating;
    logic [2:0]          state;

    search #(
        .NTAPS(NTAPS)
    ) u_search (
        .clk(clk),
        .rst_n(rst_n),
        .rx_enabled(rx_enabled),
        .stream_running(stream_running),
        .restart(restart),
        .trial_pending(trial_pending),
        .search_enable(search_enable),
        .trial_enable(trial_enable),
        .step(step),
        .mu(mu),
        .slip(slip),
        .weights(weights),
        .tap_write(tap_write),
        .tap_index(tap_index),
        .tap_value(tap_value),
        .slip_commit(slip_commit),
        .base_taps(base_taps),
        .state_start(state_start),
        .state_active(state_active),
        .state_address(state_address),
        .state_tag(state_tag),
        .state_done(state_done),
        .swap(swap),
        .swap_pending(swap_pending),
        .eval_read(eval_read),
        .eval_address(eval_address),
        .eval_data(eval_data),
        .commit(commit),
        .commit_taps(commit_taps),
        .commit_slip(commit_slip),
        .commit_tag(commit_tag),
        .trial_done(trial_done),
        .trial_slip(trial_slip),
        .round_done(round_done),
        .active(active),
        .trial(trial),
        .evaluating(evaluating),
        .state(state)
    );

    // stand-in energy unit: a state ends a fixed time after its commit
    logic [47:0] table_sum [8][32];
    logic [15:0] table_count [8];
    int          done_timer = 0;
    int          done_cycle = -100;
    int          swaps = 0;
    int          rounds = 0;
    int          reads = 0;

    always @(posedge clk) begin
        state_done <= 1'b0;
        if (state_start) begin
            done_timer <= state_cycles;
        end else if (done_timer > 0) begin
            done_timer <= done_timer - 1;
            if (done_timer == 1 && state_active) begin
                state_done <= 1'b1;
            end
        end
        swap_pending <= swap;
        if (swap) begin
            swaps <= swaps + 1;
        end
        if (round_done) begin
            rounds <= rounds + 1;
        end
        if (eval_read) begin
            reads <= reads + 1;
            for (int q = 0; q < 4; q++) begin
                eval_data[64*q+:48] <= table_sum[eval_address[5:3]][8*q+int'(eval_address[2:0])];
                eval_data[64*q+48+:16] <= q == 0 ? table_count[eval_address[5:3]] : 16'hDEAD;
            end
        end
    end

    always @(negedge clk) begin
        if (state_done) begin
            done_cycle = cycle;
        end
    end

    // commit log
    typedef struct {
        int                  at;
        logic [12*NTAPS-1:0] taps;
        logic [1:0]          slip;
        logic [2:0]          tag;
        bit                  is_state;
        logic [2:0]          address;
    } commit_t;

    commit_t log [$];
    logic [2:0] last_tag = '0;

    always @(negedge clk) begin
        if (commit) begin
            commit_t entry;
            entry.at = cycle;
            entry.taps = commit_taps;
            entry.slip = commit_slip;
            entry.tag = commit_tag;
            entry.is_state = state_start;
            entry.address = state_address;
            log.push_back(entry);
            check(commit_tag == last_tag + 3'd1, "tag increments at every commit");
            check(state_tag == commit_tag, "state tag is the commit tag");
            last_tag = commit_tag;
        end
    end

    // bench copy of the base taps
    logic signed [11:0] base [NTAPS];

    function automatic logic [11:0] saturate(input int value);
        if (value > 2047) return 12'h7FF;
        if (value < -2048) return 12'h800;
        return 12'(value);
    endfunction

    function automatic logic [12*NTAPS-1:0] expected_set(input int tap, input int delta);
        logic [12*NTAPS-1:0] taps;
        for (int k = 0; k < NTAPS; k++) begin
            taps[12*k+:12] = k == tap ? saturate(int'(base[k]) + delta) : base[k];
        end
        return taps;
    endfunction

    task automatic wait_commits(input int count);
        int limit;
        limit = cycle + 4000;
        while (log.size() < count && cycle < limit) @(negedge clk);
        check(log.size() >= count, $sformatf("%0d commits arrive", count));
    endtask

    task automatic expect_base_commit(input int slip_value, input string what);
        commit_t entry;
        wait_commits(1);
        if (log.size() == 0) return;
        entry = log.pop_front();
        check(!entry.is_state, {what, ": a base commit"});
        check(entry.taps == expected_set(-1, 0), $sformatf("%s: base taps %h", what, entry.taps));
        check(entry.slip == 2'(slip_value), $sformatf("%s: slip %0d", what, entry.slip));
    endtask

    task automatic expect_state(input int address, input int tap, input int delta, input int slip_value,
                                input bit after_done, input string what);
        commit_t entry;
        wait_commits(1);
        if (log.size() == 0) return;
        entry = log.pop_front();
        check(entry.is_state && entry.address == 3'(address),
              $sformatf("%s: state %0d commits (state %0d)", what, address, entry.address));
        check(entry.taps == expected_set(tap, delta),
              $sformatf("%s: taps %h, expected %h", what, entry.taps, expected_set(tap, delta)));
        check(entry.slip == 2'(slip_value), $sformatf("%s: slip %0d", what, entry.slip));
        if (after_done) begin
            check(entry.at == done_cycle + 1,
                  $sformatf("%s: commit at %0d, state_done at %0d", what, entry.at, done_cycle));
        end
    endtask

    // round states of round pointer p
    task automatic expect_round(input int pointer, input string what);
        for (int s = 0; s < 8; s++) begin
            expect_state(s, (pointer + s / 2) % NTAPS, s % 2 == 0 ? int'(step) : -int'(step),
                         slip, s != 0, $sformatf("%s state %0d", what, s));
        end
    endtask

    function automatic logic [56:0] weighted(input int s);
        logic [56:0] total;
        total = '0;
        for (int b = 0; b < 32; b++) begin
            total += 57'(table_sum[s][b]) * 57'(weights[4*b+:4]);
        end
        return total;
    endfunction

    `include "search_trial_end.svh"
    `include "search_trial_start.svh"
    `include "search_trial_eval.svh"

    initial begin
        int moves [4];
        int round_pointer;

        weights = '0;
        for (int b = 0; b < 32; b++) begin
            weights[4*b+:4] = 4'($urandom_range(0, 15));
        end
        for (int k = 0; k < NTAPS; k++) begin
            base[k] = k == 0 ? 12'sd512 : k == 1 ? -12'sd1024 : k == 2 ? 12'sd512 : 12'sd0;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // reset set
        expect_base_commit(1, "after reset");
        repeat (10) @(negedge clk);
        check(log.size() == 0 && !active, "idle after the reset commit");

        // register writes with SEARCH_EN clear commit new sets
        tap_write = 1'b1;
        tap_index = 4'd3;
        tap_value = 12'd2045;
        @(negedge clk);
        tap_write = 1'b0;
        base[3] = 12'sd2045;
        expect_base_commit(1, "tap write");
        check(base_taps[36+:12] == 12'd2045, "base tap 3 reads back");
        slip = 2'd0;
        slip_commit = 1'b1;
        @(negedge clk);
        slip_commit = 1'b0;
        expect_base_commit(0, "slip write");
        slip = 2'd1;

        // alignment trial, slip 2 has least energy
        for (int s = 0; s < 8; s++) begin
            table_count[s] = 16'd4;
            for (int b = 0; b < 32; b++) begin
                table_sum[s][b] = 48'($urandom_range(1000, 100000));
            end
        end
        for (int b = 0; b < 32; b++) begin
            table_sum[2][b] = table_sum[1][b] / 2;
        end
        check(weighted(2) < weighted(1) && weighted(2) < weighted(0), "bench trial table");
        trial_pending = 1'b1;
        rx_enabled = 1'b1;
        stream_running = 1'b1;
        for (int s = 0; s < 3; s++) begin
            expect_state(s, -1, 0, s, s != 0, $sformatf("trial state %0d", s));
        end
        wait (trial_done);
        @(negedge clk);
        check(trial_slip == 2'd2, $sformatf("trial keeps slip %0d", trial_slip));
        check(reads == 24, $sformatf("trial evaluation reads %0d entries", reads));
        check(swaps == 1, "trial swaps the copies");
        slip = trial_slip;
        trial_pending = 1'b0;
        expect_base_commit(2, "trial end");

        // rounds: moves of round 0 land at the start of round 2
        // pair 0 falls, pair 1 rises, pair 2 ties, pair 3 has unequal counts
        for (int b = 0; b < 32; b++) begin
            table_sum[0][b] = 48'd50000;
            table_sum[1][b] = 48'd40000;
            table_sum[2][b] = 48'd30000;
            table_sum[3][b] = 48'd60000;
            table_sum[4][b] = 48'd70000;
            table_sum[5][b] = 48'd70000;
            table_sum[6][b] = 48'd10000;
            table_sum[7][b] = 48'd90000;
        end
        table_count[7] = 16'd3;
        weights[3:0] = 4'd1;
        search_enable = 1'b1;
        reads = 0;
        expect_round(0, "round 0");
        wait (evaluating);
        expect_round(4, "round 1");
        check(reads == 64, $sformatf("round evaluation reads %0d entries", reads));

        // round 1 table: every pair ties
        for (int s = 0; s < 8; s++) begin
            table_count[s] = 16'd4;
            for (int b = 0; b < 32; b++) begin
                table_sum[s][b] = 48'd1234;
            end
        end
        base[0] = base[0] - 12'sd2;
        base[1] = base[1] + 12'sd2;
        expect_round(8, "round 2");
        check(rounds == 2, $sformatf("%0d rounds counted", rounds));

        // abandon in mid-round: base set again, same pointer, no moves
        wait (state == 3'd3);
        @(negedge clk);
        rx_enabled = 1'b0;
        repeat (2) @(negedge clk);
        log.delete();
        expect_base_commit(2, "abandon");
        repeat (4) @(negedge clk);
        check(!active && !evaluating, "idle after the abandon");
        rx_enabled = 1'b1;
        expect_round(0, "round 3");
        check(base_taps == expected_set(-1, 0), "no moves after the abandon");

        // clearing SEARCH_EN abandons and commits the base set
        wait (state == 3'd5);
        @(negedge clk);
        search_enable = 1'b0;
        repeat (2) @(negedge clk);
        log.delete();
        expect_base_commit(2, "SEARCH_EN cleared");
        repeat (state_cycles * 2) @(negedge clk);
        check(log.size() == 0 && !active, "no rounds with SEARCH_EN clear");

        repeat (4) @(negedge clk);
        if (errors == 0) begin
            $display("search_tb: PASS, %0d checks", compared);
        end else begin
            $display("search_tb: FAIL, %0d errors", errors);
        end

        // Release 1.0 keeps the lost writes at a trial's end and start, so the trial cases have their
        // own verdict lines and the one above covers the other cases.
        trial_end_case("search_tb");
        trial_start_case("search_tb");
        trial_eval_case("search_tb");
        $finish;
    end

endmodule
