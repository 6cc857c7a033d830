// The register bank raises ack_toggle 11 core_clk edges after the tap_write or slip_commit pulse
// (HOLD counts 12 from the edge that raises the pulse), and reg_port raises reg_ack on the third
// reg_clk edge after that, at least 8 ns (9.6 core_clk periods) later. The written set must
// therefore commit by the 20th edge after the pulse to land inside its own access.
localparam int TRIAL_END_BOUND = 20;

int trial_end_completions = 0;
bit trial_end_done_seen = 1'b0;

function automatic logic [12*NTAPS-1:0] trial_end_set(input int tap, input int value);
    logic [12*NTAPS-1:0] taps;
    for (int k = 0; k < NTAPS; k++) begin
        taps[12*k+:12] = k == tap ? 12'(value) : k == 0 ? 12'd512 : k == 1 ? 12'(-1024) : k == 2 ? 12'd512 : 12'd0;
    end
    return taps;
endfunction

// Every wait of the case goes through this step, because it stands in for the register bank and
// the always-on branch, which take trial_done on the edge after it rises.
task automatic trial_end_step();
    @(negedge clk);
    #1;
    if (trial_end_done_seen) begin
        slip = trial_slip;
        trial_pending = 1'b0;
    end
    trial_end_done_seen = trial_done;
    if (trial_done) begin
        trial_end_completions++;
    end
endtask

task automatic trial_end_next(output commit_t entry, output bit found);
    int limit;
    limit = cycle + 200;
    while (log.size() == 0 && cycle < limit) trial_end_step();
    found = log.size() > 0;
    if (found) begin
        entry = log.pop_front();
    end
endtask

// reset, the reset set, then a trial up to the cycle before its last state_done edge
task automatic trial_end_start(input string what);
    commit_t entry;
    bit found;
    int limit;

    rst_n = 1'b0;
    rx_enabled = 1'b0;
    stream_running = 1'b0;
    restart = 1'b0;
    trial_pending = 1'b0;
    search_enable = 1'b0;
    trial_enable = 1'b1;
    tap_write = 1'b0;
    slip_commit = 1'b0;
    slip = 2'd1;
    repeat (4) trial_end_step();
    log.delete();
    last_tag = '0;
    trial_end_done_seen = 1'b0;
    trial_end_completions = 0;
    rst_n = 1'b1;

    trial_end_next(entry, found);
    check(found && !entry.is_state && entry.taps == trial_end_set(-1, 0) && entry.slip == 2'd1,
          {what, ": the reset set commits"});

    trial_pending = 1'b1;
    rx_enabled = 1'b1;
    stream_running = 1'b1;
    for (int s = 0; s < 3; s++) begin
        trial_end_next(entry, found);
        check(found && entry.is_state && entry.address == 3'(s) && entry.slip == 2'(s)
              && entry.taps == trial_end_set(-1, 0), $sformatf("%s: trial state %0d commits", what, s));
    end

    limit = cycle + 200;
    while (!(state_done && trial && state_address == 3'd2) && cycle < limit) trial_end_step();
    check(state_done, {what, ": the last state ends"});
endtask

// a trial without a write gives the edge at which its evaluation starts
task automatic trial_end_window(output int last_offset);
    commit_t entry;
    bit found;
    int done_edge;

    trial_end_start("trial without a write");
    done_edge = cycle + 1;
    while (!evaluating && cycle < done_edge + 50) trial_end_step();
    check(evaluating, "trial without a write: the evaluation starts");
    last_offset = cycle - done_edge;

    trial_end_next(entry, found);
    check(found && !entry.is_state && entry.taps == trial_end_set(-1, 0) && entry.slip == 2'd2,
          "trial without a write: the base set commits with slip 2");
    check(trial_end_completions == 1, "trial without a write: the trial completes");
endtask

task automatic trial_end_write(input bit slip_write, input int offset, output bit failed);
    commit_t entry;
    bit found;
    string what;
    int first_errors;
    int pulse_edge;
    int value;
    logic [12*NTAPS-1:0] written_set;
    logic [1:0] written_slip;

    what = $sformatf("%s write %0d edges after the last state_done", slip_write ? "SLIP" : "TAP", offset);
    first_errors = errors;
    value = 200 + offset;
    written_set = trial_end_set(slip_write ? -1 : 3, value);
    written_slip = slip_write ? 2'd0 : 2'd1;
    trial_end_start(what);

    repeat (offset) trial_end_step();
    pulse_edge = cycle + 1;
    if (slip_write) begin
        slip = written_slip;
        slip_commit = 1'b1;
    end else begin
        tap_index = 4'd3;
        tap_value = 12'(value);
        tap_write = 1'b1;
    end
    trial_end_step();
    tap_write = 1'b0;
    slip_commit = 1'b0;

    // the written set, inside the access
    trial_end_next(entry, found);
    check(found && !entry.is_state, {what, ": the written set commits"});
    if (found) begin
        check(entry.taps == written_set, $sformatf("%s: taps %h, expected %h", what, entry.taps, written_set));
        check(entry.slip == written_slip, $sformatf("%s: slip %0d, expected %0d", what, entry.slip, written_slip));
        check(entry.at - pulse_edge <= TRIAL_END_BOUND,
              $sformatf("%s: the set commits %0d edges after the pulse, at most %0d", what, entry.at - pulse_edge,
                        TRIAL_END_BOUND));
    end

    // the trial again from state 0
    for (int s = 0; s < 3 && found; s++) begin
        trial_end_next(entry, found);
        check(found && entry.is_state && entry.address == 3'(s),
              $sformatf("%s: restarted trial state %0d commits", what, s));
        if (found) begin
            check(entry.taps == written_set && entry.slip == 2'(s),
                  $sformatf("%s: restarted trial state %0d taps %h slip %0d", what, s, entry.taps, entry.slip));
        end
    end
    check(trial_end_completions == 0, {what, ": no trial completes before the restarted trial's states"});
    check(slip == written_slip, $sformatf("%s: the stored slip is %0d, written %0d", what, slip, written_slip));

    if (found) begin
        trial_end_next(entry, found);
        check(found && !entry.is_state && entry.taps == written_set && entry.slip == 2'd2,
              {what, ": the restarted trial commits the base set with slip 2"});
        check(trial_end_completions == 1, {what, ": the restarted trial completes"});
    end
    failed = errors != first_errors;
endtask

// short states, and slip 2 of least energy
task automatic trial_end_tables();
    state_cycles = 8;
    weights = '0;
    for (int b = 0; b < 32; b++) begin
        weights[4*b+:4] = 4'd1;
    end
    for (int s = 0; s < 3; s++) begin
        table_count[s] = 16'd4;
        for (int b = 0; b < 32; b++) begin
            table_sum[s][b] = 48'(30000 - 10000 * s);
        end
    end
endtask

task automatic trial_end_case(input string bench);
    int first_errors;
    int first_compared;
    int saved_cycles;
    int last_offset;
    bit failed;
    string failures [2];

    first_errors = errors;
    first_compared = compared;
    saved_cycles = state_cycles;
    trial_end_tables();

    trial_end_window(last_offset);
    failures = '{"", ""};
    for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 0; offset <= last_offset; offset++) begin
            trial_end_write(kind == 1, offset, failed);
            if (failed) begin
                failures[kind] = {failures[kind], $sformatf(" %0d", offset)};
            end
        end
    end
    state_cycles = saved_cycles;

    if (errors == first_errors) begin
        $display("%s: trial end PASS, %0d checks, writes 0 to %0d edges after the last state_done", bench,
                 compared - first_compared, last_offset);
    end else begin
        $display("%s: trial end FAIL, %0d errors, TAP write fails at edges%s, SLIP write at edges%s (0 to %0d tried)",
                 bench, errors - first_errors, failures[0] == "" ? " none" : failures[0],
                 failures[1] == "" ? " none" : failures[1], last_offset);
    end
endtask
