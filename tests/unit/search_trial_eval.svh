// A pulse near the evaluation's end either abandons the trial (a) or finds it complete (b), and the
// written set commits in both. The bound is the trial-end case's.
localparam int TRIAL_EVAL_SPAN = 3;

int trial_eval_done_edge = -1;
logic [1:0] trial_eval_stored [int];

// The stand-in's SLIP is kept for every edge, because a commit must carry the value stored at its
// own edge, which can differ from the one at the end of the run.
task automatic trial_eval_step();
    logic [1:0] stored;
    stored = slip;
    trial_end_step();
    trial_eval_stored[cycle] = stored;
    if (trial_done && trial_eval_done_edge < 0) begin
        trial_eval_done_edge = cycle;
    end
endtask

task automatic trial_eval_next(output commit_t entry, output bit found);
    int limit;
    limit = cycle + 200;
    while (log.size() == 0 && cycle < limit) trial_eval_step();
    found = log.size() > 0;
    if (found) begin
        entry = log.pop_front();
    end
endtask

// nothing commits and no trial starts for a while
task automatic trial_eval_quiet(input string what);
    bit started;
    started = 1'b0;
    repeat (40) begin
        trial_eval_step();
        started |= active;
    end
    check(log.size() == 0 && !started, {what, ": no trial follows"});
    log.delete();
endtask

// a trial without a write gives the edge on which it completes
task automatic trial_eval_window(output int done_offset);
    commit_t entry;
    bit found;
    int done_edge;

    trial_end_start("trial without a write");
    done_edge = cycle + 1;
    trial_eval_done_edge = -1;
    while (trial_eval_done_edge < 0 && cycle < done_edge + 200) trial_eval_step();
    check(trial_eval_done_edge >= 0, "trial without a write: the trial completes");
    done_offset = trial_eval_done_edge - done_edge;

    trial_eval_next(entry, found);
    check(found && !entry.is_state && entry.taps == trial_end_set(-1, 0) && entry.slip == 2'd2,
          "trial without a write: the base set commits with slip 2");
    check(trial_end_completions == 1 && trial_slip == 2'd2, "trial without a write: slip 2 is chosen");
    trial_eval_quiet("trial without a write");
endtask

task automatic trial_eval_write(input bit slip_write, input int offset, input int done_offset,
                                output string outcome, output int delay, output bit failed);
    commit_t entry;
    bit found;
    string what;
    int first_errors;
    int pulse_edge;
    int value;
    logic [12*NTAPS-1:0] written_set;
    logic [1:0] written_slip;
    logic [1:0] stored;
    logic [1:0] expected_slip;

    what = $sformatf("%s write %0d edges from the trial's completion", slip_write ? "SLIP" : "TAP", offset);
    first_errors = errors;
    outcome = "-";
    delay = -1;
    value = 400 + offset;
    written_set = trial_end_set(slip_write ? -1 : 3, value);
    written_slip = slip_write ? 2'd0 : 2'd1;
    trial_end_start(what);

    pulse_edge = cycle + 1 + done_offset + offset;
    trial_eval_done_edge = -1;
    trial_eval_stored.delete();
    while (cycle < pulse_edge - 1) trial_eval_step();
    if (slip_write) begin
        slip = written_slip;
        slip_commit = 1'b1;
    end else begin
        tap_index = 4'd3;
        tap_value = 12'(value);
        tap_write = 1'b1;
    end
    trial_eval_step();
    tap_write = 1'b0;
    slip_commit = 1'b0;
    while (cycle < pulse_edge + TRIAL_END_BOUND) trial_eval_step();

    // The trial's own base set may commit up to the pulse's edge, once the trial has completed.
    while (log.size() > 0 && log[0].at <= pulse_edge) begin
        entry = log.pop_front();
        check(!entry.is_state && entry.taps == trial_end_set(-1, 0) && entry.slip == 2'd2
              && trial_eval_done_edge >= 0 && trial_eval_done_edge < entry.at,
              $sformatf("%s: only the completed trial's base set commits by the pulse's edge (at %0d, pulse at %0d)",
                        what, entry.at, pulse_edge));
    end

    // the written set, inside the access
    found = 1'b0;
    while (!found && log.size() > 0 && log[0].at <= pulse_edge + TRIAL_END_BOUND) begin
        entry = log.pop_front();
        found = !entry.is_state && entry.taps == written_set;
        check(found || (!entry.is_state && entry.taps == trial_end_set(-1, 0)
                        && trial_eval_done_edge >= 0 && trial_eval_done_edge < entry.at),
              $sformatf("%s: commit at %0d before the written set, state %0d, taps %h", what, entry.at,
                        entry.is_state, entry.taps));
    end
    check(found, $sformatf("%s: the written set %h commits by %0d edges after the pulse", what, written_set,
                           TRIAL_END_BOUND));
    if (!found) begin
        failed = 1'b1;
        return;
    end
    delay = entry.at - pulse_edge;
    stored = trial_eval_stored.exists(entry.at) ? trial_eval_stored[entry.at] : 2'bxx;
    check(entry.slip === stored,
          $sformatf("%s: the set commits at %0d with slip %0d, stored %0d", what, entry.at, entry.slip, stored));

    if (trial_eval_done_edge >= 0 && trial_eval_done_edge <= entry.at) begin
        // completed: the chosen slip, unless a SLIP write came after the stand-in took it
        outcome = "b";
        expected_slip = slip_write && pulse_edge > trial_eval_done_edge + 1 ? written_slip : 2'd2;
        check(stored === expected_slip && trial_slip == 2'd2,
              $sformatf("%s: the trial completes at %0d and the stored slip is %0d, expected %0d", what,
                        trial_eval_done_edge, stored, expected_slip));
        check(trial_end_completions == 1, {what, ": the trial completes once"});
        trial_eval_quiet(what);
    end else begin
        // abandoned: the written slip, then the trial again from state 0
        outcome = "a";
        check(stored === written_slip,
              $sformatf("%s: the trial is abandoned and the stored slip is %0d, written %0d", what, stored,
                        written_slip));
        for (int s = 0; s < 3 && found; s++) begin
            int previous;
            previous = entry.at;
            trial_eval_next(entry, found);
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
            trial_eval_next(entry, found);
            check(found && !entry.is_state && entry.taps == written_set && entry.slip == 2'd2,
                  {what, ": the restarted trial commits the base set with slip 2"});
            check(trial_end_completions == 1, {what, ": the restarted trial completes"});
        end
    end
    failed = errors != first_errors;
endtask

task automatic trial_eval_case(input string bench);
    int first_errors;
    int first_compared;
    int saved_cycles;
    int done_offset;
    int delay;
    bit failed;
    string outcome;
    string failures [2];
    string outcomes [2];
    string delays [2];
    string summary;

    first_errors = errors;
    first_compared = compared;
    saved_cycles = state_cycles;
    trial_end_tables();

    trial_eval_window(done_offset);
    failures = '{"", ""};
    outcomes = '{"", ""};
    delays = '{"", ""};
    for (int kind = 0; kind < 2; kind++) begin
        for (int offset = -TRIAL_EVAL_SPAN; offset <= TRIAL_EVAL_SPAN; offset++) begin
            trial_eval_write(kind == 1, offset, done_offset, outcome, delay, failed);
            outcomes[kind] = {outcomes[kind], " ", outcome};
            delays[kind] = {delays[kind], $sformatf(" %0d", delay)};

            // a pulse before the evaluation ends abandons
            if (offset < 0) begin
                check(outcome == "a", $sformatf("%s write %0d edges from the trial's completion: abandoned",
                                                kind == 1 ? "SLIP" : "TAP", offset));
                failed |= outcome != "a";
            end
            if (failed) begin
                failures[kind] = {failures[kind], $sformatf(" %0d", offset)};
            end
        end
    end
    state_cycles = saved_cycles;

    summary = $sformatf("outcomes from %0d to %0d edges: TAP%s, SLIP%s (a abandoned, b completed)", -TRIAL_EVAL_SPAN,
                        TRIAL_EVAL_SPAN, outcomes[0], outcomes[1]);
    $display("%s: trial evaluation edges, the trial completes %0d edges after the last state_done, %s",
             bench, done_offset, {"the written set commits after the pulse by TAP", delays[0], ", SLIP", delays[1]});
    if (errors == first_errors) begin
        $display("%s: trial evaluation PASS, %0d checks, %s", bench, compared - first_compared, summary);
    end else begin
        $display("%s: trial evaluation FAIL, %0d errors, TAP write fails at edges%s, SLIP write at edges%s, %s", bench,
                 errors - first_errors, failures[0] == "" ? " none" : failures[0],
                 failures[1] == "" ? " none" : failures[1], summary);
    end
endtask
