`timescale 1ps / 1ps

module basis_search_tb;

    localparam int PERIOD = 833;
    localparam int NTAPS = 12;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   errors = 0;
    int   compared = 0;
    int   cycle = 0;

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
    logic                trial_enable = 1'b0;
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
    logic [16*NTAPS-1:0] directions = '0;
    logic                basis_enable = 1'b0;
    logic [1:0]          direction_count = '0;
    logic                basis_write = 1'b0;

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
        .state(state),
        .directions(directions),
        .basis_enable(basis_enable),
        .direction_count(direction_count),
        .basis_write(basis_write)
    );

    // stand-in energy unit: a state ends a set number of cycles after its commit
    logic [47:0] table_sum [8][32];
    logic [15:0] table_count [8];
    int          state_cycles = 40;
    int          done_timer = 0;
    int          done_cycle = -100;
    int          swap_cycle = -100;
    int          rounds = 0;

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
        if (round_done) begin
            rounds <= rounds + 1;
        end
        if (eval_read) begin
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
        if (swap) begin
            swap_cycle = cycle;
        end
    end

    // commit log
    typedef struct {
        int                  at;
        int                  done;
        logic [12*NTAPS-1:0] taps;
        logic [1:0]          slip;
        bit                  is_state;
        logic [2:0]          address;
    } commit_t;

    commit_t log [$];
    logic [2:0] last_tag = '0;

    always @(negedge clk) begin
        if (commit) begin
            commit_t entry;
            entry.at = cycle;
            entry.done = done_cycle;
            entry.taps = commit_taps;
            entry.slip = commit_slip;
            entry.is_state = state_start;
            entry.address = state_address;
            log.push_back(entry);
            check(commit_tag == last_tag + 3'd1, "tag increments at every commit");
            last_tag = commit_tag;
        end
    end

    // bench copy of the search: base taps, mode, directions, pointer and the moves not yet applied
    int  base [NTAPS];
    bit  basis_mode = 1'b0;
    int  direction_total = 1;
    int  coefficient [4][NTAPS];
    int  pointer = 0;
    int  pair_sign [4];
    typedef int net_t [NTAPS];
    net_t pending [$];
    int  saturations [4];

    function automatic int saturate(input int value);
        if (value > 2047) return 2047;
        if (value < -2048) return -2048;
        return value;
    endfunction

    function automatic int modulus();
        return basis_mode ? direction_total : NTAPS;
    endfunction

    function automatic int direction_tap(input int j, input int k);
        if (basis_mode) return coefficient[j][k];
        return k == j ? 1 : 0;
    endfunction

    function automatic logic [12*NTAPS-1:0] base_set();
        logic [12*NTAPS-1:0] taps;
        for (int k = 0; k < NTAPS; k++) begin
            taps[12*k+:12] = 12'(base[k]);
        end
        return taps;
    endfunction

    // saturations are counted as [coefficient > 0 and high, < 0 and high, > 0 and low, < 0 and low]
    function automatic logic [12*NTAPS-1:0] perturbed_set(input int at_pointer, input int s, input int amount);
        logic [12*NTAPS-1:0] taps;
        int j;
        int raw;
        int c;
        j = (at_pointer + s / 2) % modulus();
        for (int k = 0; k < NTAPS; k++) begin
            c = direction_tap(j, k);
            raw = base[k] + (s % 2 == 0 ? amount : -amount) * c;
            if (raw > 2047) saturations[c > 0 ? 0 : 1]++;
            if (raw < -2048) saturations[c > 0 ? 2 : 3]++;
            taps[12*k+:12] = 12'(saturate(raw));
        end
        return taps;
    endfunction

    function automatic void drive_directions();
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < NTAPS; k++) begin
                directions[4*(NTAPS*j+k)+:4] = 4'(coefficient[j][k]);
            end
        end
        basis_enable = basis_mode;
        direction_count = 2'(direction_total - 1);
    endfunction

    // pair signs through the stand-in table: +1 moves up (E(2i) < E(2i+1)), 2 gives unequal frame counts
    function automatic void set_signs(input int signs [4]);
        for (int i = 0; i < 4; i++) begin
            pair_sign[i] = signs[i] == 2 ? 0 : signs[i];
            for (int b = 0; b < 32; b++) begin
                table_sum[2*i][b] = signs[i] == 1 ? 48'd1000 : signs[i] == -1 ? 48'd2000 : 48'd1500;
                table_sum[2*i+1][b] = signs[i] == 1 ? 48'd2000 : signs[i] == -1 ? 48'd1000 : 48'd1500;
            end
            table_count[2*i] = 16'd4;
            table_count[2*i+1] = signs[i] == 2 ? 16'd3 : 16'd4;
        end
    endfunction

    function automatic void round_moves(input int at_pointer, output net_t net);
        for (int k = 0; k < NTAPS; k++) begin
            net[k] = 0;
            for (int i = 0; i < 4; i++) begin
                net[k] += pair_sign[i] * direction_tap((at_pointer + i) % modulus(), k);
            end
        end
    endfunction

    task automatic wait_commits(input int count);
        int limit;
        limit = cycle + 8000;
        while (log.size() < count && cycle < limit) @(negedge clk);
        check(log.size() >= count, $sformatf("%0d commits arrive", count));
    endtask

    task automatic expect_base_commit(input string what);
        commit_t entry;
        wait_commits(1);
        if (log.size() == 0) return;
        entry = log.pop_front();
        check(!entry.is_state, {what, ": a base commit"});
        check(entry.taps == base_set(), $sformatf("%s: base taps %h, expected %h", what, entry.taps, base_set()));
    endtask

    task automatic expect_state(input int s, input logic [12*NTAPS-1:0] expected, input bit timed, input string what,
                                output commit_t entry);
        wait_commits(1);
        if (log.size() == 0) return;
        entry = log.pop_front();
        check(entry.is_state && entry.address == 3'(s),
              $sformatf("%s: state %0d commits (state %0d)", what, s, entry.address));
        check(entry.taps == expected, $sformatf("%s: taps %h, expected %h", what, entry.taps, expected));
        check(entry.slip == slip, $sformatf("%s: slip %0d", what, entry.slip));
        if (timed && s != 0) begin
            check(entry.at == entry.done + 1,
                  $sformatf("%s: commit at %0d, state_done at %0d", what, entry.at, entry.done));
        end
    endtask

    // one round at the bench's pointer: moves of two rounds back first, then eight states
    task automatic expect_round(input string what, input bit timed = 1'b1);
        commit_t entry;
        net_t net;
        if (pending.size() == 2) begin
            net = pending.pop_front();
            for (int k = 0; k < NTAPS; k++) begin
                base[k] = saturate(base[k] + int'(mu) * net[k]);
            end
        end
        for (int s = 0; s < 8; s++) begin
            expect_state(s, perturbed_set(pointer, s, int'(step)), timed,
                         $sformatf("%s (pointer %0d) state %0d", what, pointer, s), entry);
        end
        round_moves(pointer, net);
        pending.push_back(net);
        pointer = (pointer + 4) % modulus();
    endtask

    task automatic expect_base_taps(input string what);
        check(base_taps == base_set(), $sformatf("%s: base taps %h, expected %h", what, base_taps, base_set()));
    endtask

    // states of the abandoned round may still commit before the base set
    task automatic expect_abandon(input string what);
        wait_commits(1);
        while (log.size() > 0 && log[0].is_state) begin
            void'(log.pop_front());
            wait_commits(1);
        end
        pending.delete();
        expect_base_commit(what);
        repeat (4) @(negedge clk);
        check(!active && !evaluating, {what, ": idle"});
        check(log.size() == 0, {what, ": no commit after the base set"});
        log.delete();
    endtask

    task automatic stop_search(input string what);
        @(negedge clk);
        search_enable = 1'b0;
        expect_abandon(what);
    endtask

    // the round completes at its swap, which advances the pointer
    task automatic wait_round_end();
        @(negedge clk);
        while (!swap) @(negedge clk);
    endtask

    task automatic start_search();
        @(negedge clk);
        search_enable = 1'b1;
    endtask

    task automatic pulse_basis_write();
        @(negedge clk);
        basis_write = 1'b1;
        @(negedge clk);
        basis_write = 1'b0;
        pointer = 0;
    endtask

    task automatic write_tap(input int k, input int value);
        @(negedge clk);
        tap_write = 1'b1;
        tap_index = 4'(k);
        tap_value = 12'(value);
        @(negedge clk);
        tap_write = 1'b0;
        base[k] = saturate(value);
        expect_base_commit($sformatf("tap %0d written", k));
    endtask

    function automatic void random_directions(input int zero_share);
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < NTAPS; k++) begin
                coefficient[j][k] = $urandom_range(0, 99) < zero_share ? 0 : $urandom_range(0, 15) - 8;
            end
        end
    endfunction

    // the product pass and the commits near a change of STEP
    int spacing [8];
    int after_swap;

    task automatic measure_spacing(input string what);
        commit_t entry;
        int last_at;
        wait_commits(1);
        while (log.size() > 0 && !(log[0].is_state && log[0].address == 3'd7)) begin
            void'(log.pop_front());
            wait_commits(1);
        end
        entry = log.pop_front();
        last_at = entry.at;
        for (int s = 0; s < 8; s++) begin
            wait_commits(1);
            entry = log.pop_front();
            spacing[s] = entry.at - last_at;
            last_at = entry.at;
            if (s == 0) begin
                after_swap = entry.at - swap_cycle;
            end
        end
        $display("basis_search_tb: %s, commit spacing by state %0d %0d %0d %0d %0d %0d %0d %0d, state 0 %0d cycles after the swap",
                 what, spacing[0], spacing[1], spacing[2], spacing[3], spacing[4], spacing[5], spacing[6], spacing[7],
                 after_swap);
    endtask

    int worst_wait [NTAPS+4];

    task automatic step_near_commit(input int target, input int offset, input logic [7:0] new_step);
        commit_t entry;
        int nominal;
        int written;
        int old_step;
        int previous;
        log.delete();
        previous = (target + 7) % 8;
        forever begin
            @(negedge clk);
            #1;
            if (log.size() > 0) begin
                entry = log.pop_front();
                if (entry.is_state && entry.address == 3'(previous)) break;
            end
        end
        nominal = entry.at + spacing[target];
        while (cycle < nominal - offset) @(negedge clk);
        old_step = int'(step);
        step = new_step;
        written = cycle;
        wait_commits(1);
        entry = log.pop_front();
        check(entry.is_state && entry.address == 3'(target),
              $sformatf("STEP near a commit: state %0d commits (state %0d)", target, entry.address));
        check(entry.at >= nominal, $sformatf("state %0d committed at %0d, before its nominal %0d", target, entry.at,
                                             nominal));
        if (entry.at - nominal > worst_wait[offset]) begin
            worst_wait[offset] = entry.at - nominal;
        end
        if (offset == 0) begin
            check(entry.taps == perturbed_set(0, target, old_step),
                  $sformatf("STEP written at the commit of state %0d: the old STEP applies", target));
            check(entry.at == nominal, $sformatf("STEP written at the commit of state %0d delays it", target));
        end else begin
            check(entry.taps == perturbed_set(0, target, int'(new_step)),
                  $sformatf("STEP written %0d cycles before the commit of state %0d: taps %h, expected %h", offset,
                            target, entry.taps, perturbed_set(0, target, int'(new_step))));
            if (offset > NTAPS + 1) begin
                check(entry.at == nominal,
                      $sformatf("STEP written %0d cycles before the commit of state %0d delays it by %0d", offset,
                                target, entry.at - nominal));
            end else begin
                check(entry.at <= written + NTAPS + 2,
                      $sformatf("STEP written %0d cycles before the commit of state %0d delays it to %0d after the write",
                                offset, target, entry.at - written));
            end
        end
    endtask

    `include "search_trial_end.svh"
    `include "search_trial_start.svh"
    `include "search_trial_eval.svh"

    initial begin
        int signs [4];
        int spacing_tap [8];
        int swap_tap;
        commit_t entry;

        weights = '0;
        for (int b = 0; b < 32; b++) begin
            weights[4*b+:4] = 4'd1;
        end
        for (int k = 0; k < NTAPS; k++) begin
            base[k] = k == 0 ? 512 : k == 1 ? -1024 : k == 2 ? 512 : 0;
        end
        random_directions(20);
        drive_directions();
        signs = '{-1, 1, 0, 2};
        set_signs(signs);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        expect_base_commit("after reset");
        repeat (10) @(negedge clk);
        check(log.size() == 0 && !active, "idle after the reset commit");
        rx_enabled = 1'b1;
        stream_running = 1'b1;

        // per-tap mode with nonzero directions on the bus: the search of release 1.0
        start_search();
        for (int r = 0; r < 5; r++) begin
            expect_round($sformatf("per-tap round %0d", r));
        end
        expect_base_taps("per-tap rounds");
        stop_search("per-tap search stopped");

        // every perturbed set of a round, NDIR 1 to 4
        for (int count = 1; count <= 4; count++) begin
            random_directions(15);
            basis_mode = 1'b1;
            direction_total = count;
            drive_directions();
            pulse_basis_write();
            step = 8'($urandom_range(1, 60));
            mu = 8'($urandom_range(1, 5));
            signs = '{1, -1, count % 2 == 0 ? 1 : 0, -1};
            set_signs(signs);
            start_search();
            for (int r = 0; r < 4; r++) begin
                expect_round($sformatf("NDIR %0d round %0d", count, r));
            end
            expect_base_taps($sformatf("NDIR %0d", count));
            stop_search($sformatf("NDIR %0d stopped", count));
        end

        // the pointer restarts on basis_write, in both modes, and otherwise carries on
        basis_mode = 1'b1;
        direction_total = 3;
        drive_directions();
        pulse_basis_write();
        start_search();
        expect_round("NDIR 3 from pointer 0");
        wait_round_end();
        stop_search("NDIR 3 stopped at pointer 1");
        start_search();
        expect_round("NDIR 3 carries on at pointer 1");
        wait_round_end();
        stop_search("NDIR 3 stopped at pointer 2");
        pulse_basis_write();
        start_search();
        expect_round("NDIR 3 restarted");
        stop_search("NDIR 3 stopped again");
        basis_mode = 1'b0;
        drive_directions();
        pulse_basis_write();
        start_search();
        expect_round("per-tap from pointer 0");
        wait_round_end();
        stop_search("per-tap stopped at pointer 4");
        start_search();
        expect_round("per-tap carries on at pointer 4");
        wait_round_end();
        stop_search("per-tap stopped at pointer 8");
        pulse_basis_write();
        start_search();
        expect_round("per-tap restarted");
        stop_search("per-tap stopped again");

        // coefficients -8 and 7 at STEP 255 on taps near the limits: every saturation of a perturbed set
        for (int k = 0; k < NTAPS; k++) begin
            coefficient[0][k] = k % 2 == 0 ? 7 : -8;
            coefficient[1][k] = k % 2 == 0 ? -8 : 7;
            coefficient[2][k] = 0;
            coefficient[3][k] = 0;
        end
        coefficient[2][0] = 7;
        coefficient[2][1] = -8;
        coefficient[3][0] = -8;
        coefficient[3][1] = 7;
        basis_mode = 1'b1;
        direction_total = 4;
        drive_directions();
        pulse_basis_write();
        write_tap(0, 2047);
        write_tap(1, -2048);
        write_tap(2, 2000);
        write_tap(3, -2000);
        write_tap(4, 262);
        write_tap(5, 263);
        write_tap(6, -263);
        write_tap(7, -264);
        write_tap(8, -264);
        write_tap(9, 8);
        write_tap(10, -7);
        write_tap(11, 1);
        step = 8'd255;
        mu = 8'd0;
        saturations = '{0, 0, 0, 0};
        start_search();
        expect_round("STEP 255 round 0");
        expect_round("STEP 255 round 1");
        stop_search("STEP 255 stopped");
        check(saturations[0] > 0 && saturations[1] > 0 && saturations[2] > 0 && saturations[3] > 0,
              $sformatf("perturbed sets reach every saturation (%0d %0d %0d %0d)", saturations[0], saturations[1],
                        saturations[2], saturations[3]));

        // one direction in all four pairs at MU 255: |n| reaches 32 and the move saturates
        for (int k = 0; k < NTAPS; k++) begin
            coefficient[0][k] = 0;
        end
        coefficient[0][0] = -8;
        coefficient[0][1] = 7;
        coefficient[0][2] = 1;
        coefficient[0][3] = -1;
        coefficient[0][4] = -8;
        coefficient[0][5] = 2;
        direction_total = 1;
        drive_directions();
        pulse_basis_write();
        for (int k = 0; k < NTAPS; k++) begin
            write_tap(k, k == 4 ? 2047 : k == 5 ? -1000 : 0);
        end
        step = 8'd3;
        mu = 8'd255;
        signs = '{1, 1, 1, 1};
        set_signs(signs);
        start_search();
        for (int r = 0; r < 4; r++) begin
            expect_round($sformatf("MU 255 up round %0d", r));
        end
        stop_search("MU 255 up stopped");
        expect_base_taps("MU 255 up");
        check(base[0] == -2048 && base[1] == 2047 && base[4] == -2048,
              $sformatf("moves of -32 and 28 saturate (taps %0d %0d %0d)", base[0], base[1], base[4]));
        signs = '{-1, -1, -1, -1};
        set_signs(signs);
        start_search();
        for (int r = 0; r < 3; r++) begin
            expect_round($sformatf("MU 255 down round %0d", r));
        end
        stop_search("MU 255 down stopped");
        expect_base_taps("MU 255 down");
        check(base[0] == 2047, $sformatf("a move of +32 from -2048 saturates (tap 0 %0d)", base[0]));
        signs = '{1, -1, 1, 2};
        set_signs(signs);
        start_search();
        for (int r = 0; r < 3; r++) begin
            expect_round($sformatf("MU 255 mixed round %0d", r));
        end
        stop_search("MU 255 mixed stopped");
        expect_base_taps("MU 255 mixed");

        // an abandon between the end of an evaluation and APPLY discards the moves
        random_directions(10);
        direction_total = 2;
        drive_directions();
        pulse_basis_write();
        for (int k = 0; k < NTAPS; k++) begin
            write_tap(k, $urandom_range(0, 400) - 200);
        end
        step = 8'd20;
        mu = 8'd7;
        signs = '{1, -1, 1, 1};
        set_signs(signs);
        for (int gap = 0; gap <= NTAPS + 6; gap++) begin
            int gap_cycles;
            int rounds_before;
            gap_cycles = gap <= NTAPS + 4 ? gap : 100 * (gap - NTAPS - 4);
            start_search();
            expect_round($sformatf("abandon %0d: round 0", gap));
            wait (evaluating);
            rounds_before = rounds;
            wait (!evaluating);
            repeat (gap_cycles) @(negedge clk);
            check(rounds == rounds_before, $sformatf("abandon %0d cycles after the evaluation falls before the next APPLY",
                                                     gap_cycles));
            rx_enabled = 1'b0;
            search_enable = 1'b0;
            expect_abandon($sformatf("abandon %0d cycles after the evaluation", gap_cycles));
            rx_enabled = 1'b1;
            expect_base_taps($sformatf("abandon %0d cycles after the evaluation", gap_cycles));
        end
        start_search();
        expect_round("after the abandons, the same pointer");
        expect_round("after the abandons, next round");
        expect_round("after the abandons, first moves");
        stop_search("after the abandons");
        expect_base_taps("after the abandons");

        // commit spacing in direction mode against per-tap mode, then STEP written near each kind of commit
        random_directions(0);
        direction_total = 4;
        drive_directions();
        pulse_basis_write();
        step = 8'd9;
        mu = 8'd0;
        basis_mode = 1'b0;
        drive_directions();
        start_search();
        measure_spacing("per-tap mode");
        spacing_tap = spacing;
        swap_tap = after_swap;
        stop_search("spacing per-tap");
        basis_mode = 1'b1;
        drive_directions();
        pulse_basis_write();
        start_search();
        measure_spacing("direction mode");
        check(after_swap == swap_tap, $sformatf("state 0 commits %0d cycles after the swap, %0d in per-tap mode",
                                                after_swap, swap_tap));
        for (int s = 0; s < 8; s++) begin
            check(spacing[s] == spacing_tap[s], $sformatf("state %0d commits %0d cycles after the one before, %0d in per-tap mode",
                                                          s, spacing[s], spacing_tap[s]));
        end
        for (int offset = 0; offset <= NTAPS + 3; offset++) begin
            worst_wait[offset] = 0;
            step_near_commit(1, offset, 8'(30 + offset));
            step_near_commit(2, offset, 8'(60 + offset));
            step_near_commit(0, offset, 8'(90 + offset));
        end
        for (int offset = 0; offset <= NTAPS + 3; offset++) begin
            $display("basis_search_tb: STEP written %0d cycles before a commit delays it by up to %0d", offset,
                     worst_wait[offset]);
        end
        stop_search("STEP sweep stopped");

        // shorter states, until the product pass delays a commit
        for (int length = 40; length >= 2; length -= length > 16 ? 8 : 1) begin
            int late;
            state_cycles = length;
            start_search();
            late = 0;
            for (int r = 0; r < 2; r++) begin
                for (int s = 0; s < 8; s++) begin
                    expect_state(s, perturbed_set(0, s, int'(step)), 1'b0, $sformatf("states of %0d cycles", length),
                                 entry);
                    if (s != 0 && entry.at != entry.done + 1) late++;
                end
            end
            stop_search($sformatf("states of %0d cycles", length));
            if (late > 0) begin
                $display("basis_search_tb: states of %0d cycles: %0d of 14 commits wait for the product pass", length, late);
            end
            check(length < 2 * NTAPS || late == 0,
                  $sformatf("states of %0d cycles: %0d commits wait for the product pass", length, late));
        end

        // rounds shorter than their evaluation: the swap must also wait for the next_base pass
        mu = 8'd3;
        signs = '{1, -1, 1, 1};
        set_signs(signs);
        start_search();
        for (int r = 0; r < 5; r++) begin
            expect_round($sformatf("states of 2 cycles with moves, round %0d", r), 1'b0);
        end
        stop_search("states of 2 cycles with moves");
        expect_base_taps("states of 2 cycles with moves");
        state_cycles = 40;

        // TAP and SLIP writes at a trial's end, at its start and as its evaluation ends, from a reset of the controller
        trial_end_case("basis_search_tb");
        trial_start_case("basis_search_tb");
        trial_eval_case("basis_search_tb");

        repeat (4) @(negedge clk);
        if (errors == 0) begin
            $display("basis_search_tb: PASS, %0d checks", compared);
        end else begin
            $display("basis_search_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2_000_000_000;
        $error("basis_search_tb: watchdog");
        $finish;
    end

endmodule
