module search #(
    parameter int NTAPS = 8
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                rx_enabled,
    input  logic                stream_running,
    input  logic                restart,
    input  logic                trial_pending,
    input  logic                search_enable,
    input  logic                trial_enable,
    input  logic [7:0]          step,
    input  logic [7:0]          mu,
    input  logic [1:0]          slip,
    input  logic [127:0]        weights,

    input  logic                tap_write,
    input  logic [3:0]          tap_index,
    input  logic [11:0]         tap_value,
    input  logic                slip_commit,
    output logic [12*NTAPS-1:0] base_taps,

    output logic                state_start,
    output logic                state_active,
    output logic [2:0]          state_address,
    output logic [2:0]          state_tag,
    input  logic                state_done,
    output logic                swap,
    input  logic                swap_pending,
    output logic                eval_read,
    output logic [5:0]          eval_address,
    input  logic [255:0]        eval_data,

    output logic                commit,
    output logic [12*NTAPS-1:0] commit_taps,
    output logic [1:0]          commit_slip,
    output logic [2:0]          commit_tag,

    output logic                trial_done,
    output logic [1:0]          trial_slip,
    output logic                round_done,
    output logic                active,
    output logic                trial,
    output logic                evaluating,
    output logic [2:0]          state
);

    import ncal_pkg::*;

    typedef enum logic [2:0] {
        IDLE,
        PREPARE,
        RUN,
        FINISH,
        SWAP,
        TRIAL_EVAL,
        APPLY
    } phase_t;

    typedef enum logic [1:0] {
        NONE,
        TRIAL_MODE,
        ROUND_MODE
    } mode_t;

    localparam logic [1:0] MOVE_NONE = 2'b00;
    localparam logic [1:0] MOVE_UP = 2'b01;
    localparam logic [1:0] MOVE_DOWN = 2'b10;

    phase_t phase;
    mode_t  mode;
    logic   base_commit;
    logic   use_chosen;
    logic   prepared_once;
    logic   register_request;
    logic [3:0] pointer;
    logic [11:0] base [NTAPS];

    // when a trial or round may run
    logic run_ok;
    logic trial_want;
    logic round_want;
    logic abandon;

    assign run_ok = rx_enabled && stream_running && !restart;
    assign trial_want = trial_enable && trial_pending && run_ok;
    assign round_want = search_enable && run_ok && !trial_want;

    always_comb begin
        abandon = 1'b0;
        if (phase != FINISH && phase != SWAP) begin
            if (mode == ROUND_MODE) begin
                abandon = !round_want;
            end else if (mode == TRIAL_MODE) begin
                abandon = !trial_want || tap_write || slip_commit;
            end
        end
    end

    // saturating tap arithmetic
    function automatic logic [11:0] tap_add(input logic [11:0] tap, input logic [7:0] amount,
                                            input logic down);
        logic signed [13:0] sum;
        sum = down ? $signed({{2{tap[11]}}, tap}) - $signed({6'd0, amount})
                   : $signed({{2{tap[11]}}, tap}) + $signed({6'd0, amount});
        if (sum > 14'sd2047) begin
            return 12'h7FF;
        end else if (sum < -14'sd2048) begin
            return 12'h800;
        end else begin
            return sum[11:0];
        end
    endfunction

    function automatic logic [3:0] tap_wrap(input logic [4:0] index);
        return index >= 5'(NTAPS) ? 4'(index - 5'(NTAPS)) : index[3:0];
    endfunction

    // next set, prepared one cycle ahead of its commit
    logic [2:0]          next_state;
    logic [3:0]          next_tap;
    logic                perturb;
    logic [12*NTAPS-1:0] prepared_taps;
    logic [1:0]          prepared_slip;
    logic [1:0]          chosen_slip;

    assign next_state = phase == RUN ? state + 3'd1 : state;
    assign perturb = mode == ROUND_MODE && !base_commit;
    assign next_tap = tap_wrap({1'b0, pointer} + {3'd0, next_state[2:1]});

    always_ff @(posedge clk) begin
        for (int k = 0; k < NTAPS; k++) begin
            if (perturb && next_tap == 4'(k)) begin
                prepared_taps[12*k+:12] <= tap_add(base[k], step, next_state[0]);
            end else begin
                prepared_taps[12*k+:12] <= base[k];
            end
        end
        if (base_commit) begin
            prepared_slip <= use_chosen ? chosen_slip : slip;
        end else if (mode == TRIAL_MODE) begin
            prepared_slip <= next_state[1:0];
        end else begin
            prepared_slip <= slip;
        end
    end

    // evaluation results
    logic       eval_start;
    logic       eval_trial;
    logic       eval_stop;
    logic       eval_finished;
    logic [3:0] eval_pointer;
    logic       moves_valid;
    logic [1:0] moves [4];
    logic [3:0] moves_pointer;
    logic [7:0] moves_mu;
    logic [1:0] best_slip;

    // controller
    logic commit_now;
    logic state_commit;

    assign commit_now = (phase == PREPARE && prepared_once && !abandon)
                        || (phase == RUN && state_done && !abandon && state != (mode == TRIAL_MODE ? 3'd2 : 3'd7));
    assign state_commit = commit_now && !base_commit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= PREPARE;
            mode <= NONE;
            base_commit <= 1'b1;
            use_chosen <= 1'b0;
            prepared_once <= 1'b0;
            state <= '0;
            pointer <= '0;
            swap <= 1'b0;
            eval_start <= 1'b0;
            eval_trial <= 1'b0;
            eval_pointer <= '0;
            eval_stop <= 1'b0;
            trial_done <= 1'b0;
            round_done <= 1'b0;
            chosen_slip <= SLIP_RESET;
        end else begin
            swap <= 1'b0;
            eval_start <= 1'b0;
            eval_stop <= 1'b0;
            trial_done <= 1'b0;
            round_done <= 1'b0;
            prepared_once <= phase == PREPARE && !(tap_write || slip_commit);

            if (abandon) begin
                mode <= NONE;
                phase <= PREPARE;
                base_commit <= 1'b1;
                use_chosen <= 1'b0;
                prepared_once <= 1'b0;
                eval_stop <= 1'b1;
            end else begin
                case (phase)
                    IDLE: begin
                        if (register_request) begin
                            phase <= PREPARE;
                            base_commit <= 1'b1;
                            use_chosen <= 1'b0;
                        end else if (trial_want) begin
                            mode <= TRIAL_MODE;
                            phase <= PREPARE;
                            base_commit <= 1'b0;
                            state <= '0;
                            eval_stop <= 1'b1;
                        end else if (round_want) begin
                            mode <= ROUND_MODE;
                            phase <= APPLY;
                            base_commit <= 1'b0;
                            state <= '0;
                        end
                    end

                    APPLY: begin
                        phase <= PREPARE;
                    end

                    PREPARE: begin
                        if (commit_now) begin
                            phase <= base_commit ? IDLE : RUN;
                        end
                    end

                    RUN: begin
                        if (state_done) begin
                            if (commit_now) begin
                                state <= state + 3'd1;
                            end else begin
                                phase <= FINISH;
                            end
                        end
                    end

                    // the copies swap only once the last evaluation has read them
                    FINISH: begin
                        if (!evaluating) begin
                            swap <= 1'b1;
                            round_done <= mode == ROUND_MODE;
                            phase <= SWAP;
                        end
                    end

                    SWAP: begin
                        if (!swap_pending && !swap) begin
                            eval_start <= 1'b1;
                            eval_trial <= mode == TRIAL_MODE;
                            eval_pointer <= pointer;
                            if (mode == TRIAL_MODE) begin
                                phase <= TRIAL_EVAL;
                            end else begin
                                pointer <= tap_wrap({1'b0, pointer} + 5'd4);
                                state <= '0;
                                phase <= APPLY;
                            end
                        end
                    end

                    TRIAL_EVAL: begin
                        if (eval_finished) begin
                            chosen_slip <= best_slip;
                            trial_done <= 1'b1;
                            mode <= NONE;
                            phase <= PREPARE;
                            base_commit <= 1'b1;
                            use_chosen <= 1'b1;
                        end
                    end

                    default: begin
                        phase <= IDLE;
                    end
                endcase
            end
        end
    end

    assign trial_slip = chosen_slip;

    // base taps, register writes and moves
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            register_request <= 1'b0;
        end else if (tap_write || slip_commit) begin
            register_request <= 1'b1;
        end else if (commit_now) begin
            register_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < NTAPS; k++) begin
            logic [3:0] offset;
            offset = tap_wrap(5'(k) + 5'(NTAPS) - {1'b0, moves_pointer});
            if (!rst_n) begin
                base[k] <= k == 0 ? TAP0_RESET : k == 1 ? TAP1_RESET : k == 2 ? TAP2_RESET : 12'd0;
            end else if (tap_write && tap_index == 4'(k)) begin
                base[k] <= tap_value;
            end else if (phase == APPLY && !abandon && moves_valid && offset < 4'd4
                         && moves[offset[1:0]] != MOVE_NONE) begin
                base[k] <= tap_add(base[k], moves_mu, moves[offset[1:0]] == MOVE_DOWN);
            end
        end
    end

    for (genvar k = 0; k < NTAPS; k++) begin : g_base
        assign base_taps[12*k+:12] = base[k];
    end

    // commit register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit <= 1'b0;
            state_start <= 1'b0;
            commit_tag <= '0;
            commit_slip <= SLIP_RESET;
            commit_taps <= '0;
        end else begin
            commit <= commit_now;
            state_start <= state_commit;
            if (commit_now) begin
                commit_tag <= commit_tag + 3'd1;
                commit_slip <= prepared_slip;
                commit_taps <= prepared_taps;
            end
        end
    end

    assign state_active = phase == RUN;
    assign state_address = state;
    assign state_tag = commit_tag;
    assign active = mode != NONE;
    assign trial = mode == TRIAL_MODE;

    // evaluation of the frozen copy: read, capture, weight, two adds, accumulate
    logic [5:0]   last_address;
    logic [127:0] eval_weights;
    logic [7:0]   eval_mu;

    logic         m1_valid;
    logic [5:0]   m1_address;

    logic         c_valid;
    logic [5:0]   c_address;
    logic [47:0]  c_sum [4];
    logic [3:0]   c_weight [4];
    logic [15:0]  c_count;

    logic         x_valid;
    logic [5:0]   x_address;
    logic [51:0]  x_product [4];
    logic [15:0]  x_count;

    logic         y_valid;
    logic [5:0]   y_address;
    logic [52:0]  y_sum [2];
    logic [15:0]  y_count;

    logic         z_valid;
    logic [5:0]   z_address;
    logic [53:0]  z_sum;
    logic [15:0]  z_count;

    logic         a_done;
    logic [2:0]   a_state;
    logic [56:0]  a_energy;
    logic [15:0]  a_count;

    logic [56:0]  even_energy;
    logic [15:0]  even_count;
    logic [56:0]  best_energy;

    always_ff @(posedge clk) begin
        if (!rst_n || eval_stop) begin
            evaluating <= 1'b0;
            eval_read <= 1'b0;
            eval_address <= '0;
        end else if (eval_start) begin
            evaluating <= 1'b1;
            eval_read <= 1'b1;
            eval_address <= '0;
        end else begin
            if (eval_read) begin
                eval_address <= eval_address + 6'd1;
                if (eval_address == last_address) begin
                    eval_read <= 1'b0;
                end
            end
            if (eval_finished) begin
                evaluating <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (eval_start) begin
            last_address <= eval_trial ? 6'd23 : 6'd63;
            eval_weights <= weights;
            eval_mu <= mu;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || eval_stop) begin
            m1_valid <= 1'b0;
            c_valid <= 1'b0;
            x_valid <= 1'b0;
            y_valid <= 1'b0;
            z_valid <= 1'b0;
            a_done <= 1'b0;
        end else begin
            m1_valid <= eval_read;
            c_valid <= m1_valid;
            x_valid <= c_valid;
            y_valid <= x_valid;
            z_valid <= y_valid;
            a_done <= z_valid && z_address[2:0] == 3'd7;
        end
    end

    always_ff @(posedge clk) begin
        m1_address <= eval_address;
        c_address <= m1_address;
        x_address <= c_address;
        y_address <= x_address;
        z_address <= y_address;
        for (int q = 0; q < 4; q++) begin
            c_sum[q] <= eval_data[64*q+:48];
            c_weight[q] <= eval_weights[32*q+4*m1_address[2:0]+:4];
        end
        c_count <= eval_data[63:48];
        for (int q = 0; q < 4; q++) begin
            x_product[q] <= c_sum[q] * c_weight[q];
        end
        x_count <= c_count;
        y_sum[0] <= {1'b0, x_product[0]} + {1'b0, x_product[1]};
        y_sum[1] <= {1'b0, x_product[2]} + {1'b0, x_product[3]};
        y_count <= x_count;
        z_sum <= {1'b0, y_sum[0]} + {1'b0, y_sum[1]};
        z_count <= y_count;
    end

    always_ff @(posedge clk) begin
        if (z_valid) begin
            a_state <= z_address[5:3];
            if (z_address[2:0] == 3'd0) begin
                a_energy <= {3'd0, z_sum};
                a_count <= z_count;
            end else begin
                a_energy <= a_energy + {3'd0, z_sum};
            end
        end
    end

    // pair decisions and trial choice
    logic final_done;

    assign final_done = a_done && a_state == (eval_trial ? 3'd2 : 3'd7);

    always_ff @(posedge clk) begin
        if (!rst_n || eval_stop) begin
            eval_finished <= 1'b0;
        end else begin
            eval_finished <= final_done;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            moves_valid <= 1'b0;
            for (int i = 0; i < 4; i++) begin
                moves[i] <= MOVE_NONE;
            end
        end else if (eval_stop || (phase == APPLY && !abandon)) begin
            moves_valid <= 1'b0;
        end else if (a_done && !eval_trial) begin
            if (!a_state[0]) begin
                even_energy <= a_energy;
                even_count <= a_count;
            end else if (even_count != a_count || even_energy == a_energy) begin
                moves[a_state[2:1]] <= MOVE_NONE;
            end else if (even_energy > a_energy) begin
                moves[a_state[2:1]] <= MOVE_DOWN;
            end else begin
                moves[a_state[2:1]] <= MOVE_UP;
            end
            if (final_done) begin
                moves_valid <= 1'b1;
                moves_pointer <= eval_pointer;
                moves_mu <= eval_mu;
            end
        end
    end

    // ties go to slip 1, then to the lower slip
    always_ff @(posedge clk) begin
        if (a_done && eval_trial) begin
            if (a_state == 3'd0) begin
                best_energy <= a_energy;
                best_slip <= 2'd0;
            end else if (a_state == 3'd1 ? a_energy <= best_energy : a_energy < best_energy) begin
                best_energy <= a_energy;
                best_slip <= a_state[1:0];
            end
        end
    end

endmodule
