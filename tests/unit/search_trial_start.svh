// A write's pulse on the edge on which a waiting trial leaves IDLE meets no trial yet, and one on a
// later edge up to the trial's first commit meets it preparing. The bound is the trial-end case's.

// reset, the reset set, and from reset or from an abandoned trial a trial waiting for rx_enabled
task automatic trial_start_wait(input bit after_abandon, input string what);
    commit_t entry;
    bit found;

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
    stream_running = 1'b1;
    if (after_abandon) begin
        rx_enabled = 1'b1;
        trial_end_next(entry, found);
        check(found && entry.is_state && entry.address == 3'd0 && entry.slip == 2'd0
              && entry.taps == trial_end_set(-1, 0), {what, ": trial state 0 commits"});
        rx_enabled = 1'b0;
        trial_end_next(entry, found);
        check(found && !entry.is_state && entry.taps == trial_end_set(-1, 0) && entry.slip == 2'd1,
              {what, ": the abandoned trial commits the base set"});
    end
    repeat (6) trial_end_step();
    check(log.size() == 0 && !active, {what, ": the trial waits"});
endtask

function automatic string trial_start_from(input bit after_abandon);
    return after_abandon ? "after an abandon" : "after reset";
endfunction

// a trial without a write gives the edge of its first commit
task automatic trial_start_window(input bit after_abandon, output int last_offset);
    commit_t entry;
    bit found;
    string what;
    int load_edge;
    int leave_edge;

    what = {"trial without a write ", trial_start_from(after_abandon)};
    trial_start_wait(after_abandon, what);
    rx_enabled = 1'b1;
    load_edge = cycle;
    trial_end_step();
    leave_edge = cycle;
    check(trial, {what, ": the trial leaves IDLE"});

    trial_end_next(entry, found);
    check(found && entry.is_state && entry.address == 3'd0 && entry.slip == 2'd0
          && entry.taps == trial_end_set(-1, 0), {what, ": trial state 0 commits"});
    check(found && entry.at == load_edge + 3,
          $sformatf("%s: state 0 commits %0d edges after rx_enabled rises, expected 3", what, entry.at - load_edge));
    last_offset = found ? entry.at - leave_edge : 0;

    for (int s = 1; s < 3; s++) begin
        trial_end_next(entry, found);
        check(found && entry.is_state && entry.address == 3'(s) && entry.slip == 2'(s)
              && entry.taps == trial_end_set(-1, 0), $sformatf("%s: trial state %0d commits", what, s));
    end
    trial_end_next(entry, found);
    check(found && !entry.is_state && entry.taps == trial_end_set(-1, 0) && entry.slip == 2'd2,
          {what, ": the base set commits with slip 2"});
    check(trial_end_completions == 1, {what, ": the trial completes"});
endtask

task automatic trial_start_write(input bit after_abandon, input bit slip_write, input int offset,
                                 input int first_commit, output bit failed);
    commit_t entry;
    bit found;
    string what;
    int first_errors;
    int leave_edge;
    int pulse_edge;
    int value;
    logic [12*NTAPS-1:0] written_set;
    logic [1:0] written_slip;

    what = $sformatf("%s write %0d edges after the trial leaves IDLE %s", slip_write ? "SLIP" : "TAP", offset,
                     trial_start_from(after_abandon));
    first_errors = errors;
    value = 300 + offset;
    written_set = trial_end_set(slip_write ? -1 : 3, value);
    written_slip = slip_write ? 2'd0 : 2'd1;
    trial_start_wait(after_abandon, what);

    rx_enabled = 1'b1;
    leave_edge = cycle + 1;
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

    // The order of the write and a commit on the pulse's own edge is free, as at a state_done, so
    // the trial's first state may commit there with the old set.
    while (log.size() > 0 && log[0].at <= pulse_edge) begin
        entry = log.pop_front();
        check(entry.is_state && entry.address == 3'd0 && entry.at == pulse_edge
              && pulse_edge == leave_edge + first_commit && entry.taps == trial_end_set(-1, 0) && entry.slip == 2'd0,
              $sformatf("%s: only the trial's first state commits by the pulse's edge (commit at %0d, pulse at %0d)",
                        what, entry.at, pulse_edge));
    end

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

    // the trial again from state 0, three edges after the written set
    for (int s = 0; s < 3 && found; s++) begin
        int previous;
        previous = entry.at;
        trial_end_next(entry, found);
        check(found && entry.is_state && entry.address == 3'(s),
              $sformatf("%s: restarted trial state %0d commits", what, s));
        if (found) begin
            check(entry.taps == written_set && entry.slip == 2'(s),
                  $sformatf("%s: restarted trial state %0d taps %h slip %0d", what, s, entry.taps, entry.slip));
            if (s == 0) begin
                check(entry.at == previous + 3,
                      $sformatf("%s: state 0 commits %0d edges after the written set, expected 3", what,
                                entry.at - previous));
            end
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

task automatic trial_start_case(input string bench);
    int first_errors;
    int first_compared;
    int saved_cycles;
    int last_offset [2];
    bit failed;
    string failures [2];

    first_errors = errors;
    first_compared = compared;
    saved_cycles = state_cycles;
    trial_end_tables();

    failures = '{"", ""};
    for (int from = 0; from < 2; from++) begin
        trial_start_window(from == 1, last_offset[from]);
        for (int kind = 0; kind < 2; kind++) begin
            for (int offset = 0; offset <= last_offset[from]; offset++) begin
                trial_start_write(from == 1, kind == 1, offset, last_offset[from], failed);
                if (failed) begin
                    failures[kind] = {failures[kind], failures[kind] == "" ? " " : ", ",
                                      $sformatf("%0d %s", offset, trial_start_from(from == 1))};
                end
            end
        end
    end
    check(last_offset[1] == last_offset[0], "the first commit comes as late after an abandon as after reset");
    state_cycles = saved_cycles;

    if (errors == first_errors) begin
        $display("%s: trial start PASS, %0d checks, writes 0 to %0d edges after the trial leaves IDLE", bench,
                 compared - first_compared, last_offset[0]);
    end else begin
        $display("%s: trial start FAIL, %0d errors, TAP write fails at edges%s, SLIP write at edges%s (0 to %0d tried)",
                 bench, errors - first_errors, failures[0] == "" ? " none" : failures[0],
                 failures[1] == "" ? " none" : failures[1], last_offset[0]);
    end
endtask
