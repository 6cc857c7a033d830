module regbank #(
    parameter int NTAPS = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                link_rst_n,

    input  logic                req_toggle,
    input  logic                req_write,
    input  logic [7:0]          req_address,
    input  logic [15:0]         req_wdata,
    output logic                ack_toggle,
    output logic [15:0]         ack_rdata,

    output logic                search_enable,
    output logic                trial_enable,
    output logic [2:0]          delay,
    output logic [1:0]          slip,
    output logic [7:0]          dwell,
    output logic [7:0]          step,
    output logic [7:0]          mu,
    output logic [127:0]        weights,
    output logic [7:0]          entry_select,

    input  logic                stream_running,
    input  logic                rx_enabled,
    input  logic                trial_pending,
    input  logic                search_active,
    input  logic                search_trial,
    input  logic [2:0]          search_state,
    input  logic                evaluating,
    input  logic                live_b,
    input  logic                underflow1,
    input  logic                overflow1,
    input  logic                underflow2,
    input  logic                overflow2,
    input  logic                stage_rst1,
    input  logic                stage_rst2,
    input  logic                round_done,
    input  logic                trial_done,
    input  logic [1:0]          trial_slip,
    input  logic [12*NTAPS-1:0] base_taps,

    output logic                gate_hold,
    output logic                tap_write,
    output logic [3:0]          tap_index,
    output logic [11:0]         tap_value,
    output logic                slip_commit,
    output logic                entry_read,
    input  logic                entry_busy,
    input  logic                entry_valid,
    input  logic [63:0]         entry_data
);

    import ncal_pkg::*;

    typedef enum logic [2:0] {
        IDLE,
        OPEN,
        SEND,
        HOLD,
        ENTRY_WAIT
    } phase_t;

    typedef enum logic [1:0] {
        TAP_ACCESS,
        SLIP_ACCESS,
        ENTRY_ACCESS
    } kind_t;

    phase_t     phase;
    kind_t      kind;
    logic [3:0] wait_count;
    logic       req_seen;
    logic       access;

    logic [1:0]   ctrl;
    logic [6:0]   errors;
    logic [15:0]  rounds;
    logic [15:0]  weight [8];
    logic [63:16] entry_hold;

    sync_2ff #(
        .WIDTH(1)
    ) u_req_sync (
        .clk(clk),
        .d(req_toggle),
        .q(req_seen)
    );

    assign access = link_rst_n && phase == IDLE && req_seen != ack_toggle;

    // address decode
    logic       tap_address;
    logic [3:0] tap_number;
    logic       tap_exists;
    logic       gated;
    logic       write_now;

    assign tap_address = req_address[7:4] == ADDR_TAP0[7:4];
    assign tap_number = req_address[3:0];
    assign tap_exists = tap_address && 5'(tap_number) < 5'(NTAPS);
    assign gated = (req_write && !search_enable && tap_exists)
                   || (req_write && !search_enable && req_address == ADDR_SLIP)
                   || (!req_write && req_address == ADDR_ENTRY0);
    assign write_now = access && req_write && !gated;

    // read data
    logic [15:0] read_value;
    logic [11:0] tap_read;

    always_comb begin
        tap_read = '0;
        for (int k = 0; k < NTAPS; k++) begin
            if (tap_number == 4'(k)) begin
                tap_read = base_taps[12*k+:12];
            end
        end
    end

    always_comb begin
        read_value = '0;
        case (req_address)
            ADDR_ID:        read_value = BLOCK_ID;
            ADDR_CTRL:      read_value = {14'd0, ctrl};
            ADDR_STATUS:    read_value = {6'd0, live_b, evaluating, search_trial, search_state,
                                          search_active, trial_pending, rx_enabled, stream_running};
            ADDR_ERRORS:    read_value = {9'd0, errors};
            ADDR_DELAY:     read_value = {13'd0, delay};
            ADDR_SLIP:      read_value = {14'd0, slip};
            ADDR_DWELL:     read_value = {8'd0, dwell};
            ADDR_STEP:      read_value = {8'd0, step};
            ADDR_MU:        read_value = {8'd0, mu};
            ADDR_ROUNDS:    read_value = rounds;
            ADDR_CONFIG:    read_value = 16'(NTAPS);
            ADDR_ENTRY_SEL: read_value = {8'd0, entry_select};
            ADDR_ENTRY1:    read_value = entry_hold[31:16];
            ADDR_ENTRY2:    read_value = entry_hold[47:32];
            ADDR_ENTRY3:    read_value = entry_hold[63:48];
            default: begin
                if (req_address[7:3] == ADDR_WEIGHT0[7:3]) begin
                    read_value = weight[req_address[2:0]];
                end else if (tap_exists) begin
                    read_value = {{4{tap_read[11]}}, tap_read};
                end
            end
        endcase
    end

    // handshake and gated accesses
    always_ff @(posedge clk) begin
        if (!link_rst_n) begin
            phase <= IDLE;
            kind <= TAP_ACCESS;
            wait_count <= '0;
            ack_toggle <= 1'b0;
            ack_rdata <= '0;
            tap_write <= 1'b0;
            slip_commit <= 1'b0;
            entry_read <= 1'b0;
        end else begin
            tap_write <= 1'b0;
            slip_commit <= 1'b0;
            entry_read <= 1'b0;
            case (phase)
                IDLE: begin
                    if (access) begin
                        if (gated) begin
                            phase <= OPEN;
                            wait_count <= 4'd2;
                            kind <= !req_write ? ENTRY_ACCESS
                                    : req_address == ADDR_SLIP ? SLIP_ACCESS : TAP_ACCESS;
                        end else begin
                            ack_rdata <= req_write ? 16'd0 : read_value;
                            ack_toggle <= req_seen;
                        end
                    end
                end

                // the root gate opens a cycle after gate_hold rises
                OPEN: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == 4'd1) begin
                        phase <= SEND;
                    end
                end

                SEND: begin
                    if (kind == ENTRY_ACCESS) begin
                        if (!entry_busy) begin
                            entry_read <= 1'b1;
                            phase <= ENTRY_WAIT;
                        end
                    end else begin
                        tap_write <= kind == TAP_ACCESS;
                        slip_commit <= kind == SLIP_ACCESS;
                        wait_count <= 4'd12;
                        phase <= HOLD;
                    end
                end

                // the commit reaches the lane copies before the gate may close
                HOLD: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == 4'd1) begin
                        ack_rdata <= '0;
                        ack_toggle <= req_seen;
                        phase <= IDLE;
                    end
                end

                ENTRY_WAIT: begin
                    if (entry_valid) begin
                        ack_rdata <= entry_data[15:0];
                        ack_toggle <= req_seen;
                        phase <= IDLE;
                    end
                end

                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    assign gate_hold = phase != IDLE;

    always_ff @(posedge clk) begin
        if (phase == IDLE && access) begin
            tap_index <= tap_number;
            tap_value <= req_wdata[11:0];
        end
    end

    // configuration
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctrl <= CTRL_RESET;
            delay <= DELAY_RESET;
            dwell <= DWELL_RESET;
            step <= STEP_RESET;
            mu <= MU_RESET;
            entry_select <= '0;
            for (int j = 0; j < 8; j++) begin
                weight[j] <= WEIGHT_RESET[16*j +: 16];
            end
        end else if (write_now) begin
            case (req_address)
                ADDR_CTRL:      ctrl <= req_wdata[1:0];
                ADDR_DELAY:     delay <= req_wdata[2:0];
                ADDR_DWELL:     dwell <= req_wdata[7:0] == 8'd0 ? 8'd1 : req_wdata[7:0];
                ADDR_STEP:      step <= req_wdata[7:0];
                ADDR_MU:        mu <= req_wdata[7:0];
                ADDR_ENTRY_SEL: entry_select <= req_wdata[7:0];
                default: begin
                    if (req_address[7:3] == ADDR_WEIGHT0[7:3]) begin
                        weight[req_address[2:0]] <= req_wdata;
                    end
                end
            endcase
        end
    end

    assign search_enable = ctrl[0];
    assign trial_enable = ctrl[1];

    for (genvar j = 0; j < 8; j++) begin : g_weights
        assign weights[16*j+:16] = weight[j];
    end

    // a trial result written in the same cycle as a register write wins
    logic [1:0] slip_written;

    assign slip_written = req_wdata[1:0] == 2'd3 ? 2'd2 : req_wdata[1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slip <= SLIP_RESET;
        end else if (trial_done) begin
            slip <= trial_slip;
        end else if ((write_now || (phase == SEND && kind == SLIP_ACCESS))
                     && req_address == ADDR_SLIP) begin
            slip <= slip_written;
        end
    end

    // status counters and sticky errors
    logic [6:0] error_set;
    logic [6:0] error_clear;

    always_comb begin
        error_set = '0;
        error_set[ERR_FIFO1_UNDER] = underflow1;
        error_set[ERR_FIFO1_OVER] = overflow1;
        error_set[ERR_FIFO2_UNDER] = underflow2;
        error_set[ERR_FIFO2_OVER] = overflow2;
        error_set[ERR_STG1_RESET] = stage_rst1;
        error_set[ERR_STG2_RESET] = stage_rst2;
        error_set[ERR_TAP_IGNORED] = write_now && search_enable && tap_exists;
        error_clear = write_now && req_address == ADDR_ERRORS ? req_wdata[6:0] : 7'd0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            errors <= '0;
            rounds <= '0;
        end else begin
            errors <= (errors & ~error_clear) | error_set;
            if (round_done) begin
                rounds <= rounds + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_hold <= '0;
        end else if (phase == ENTRY_WAIT && entry_valid) begin
            entry_hold <= entry_data[63:16];
        end
    end

endmodule
