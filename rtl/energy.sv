module energy (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_en,

    input  logic         fb_valid,
    input  logic         fb_first,
    input  logic         fb_clean,
    input  logic [2:0]   fb_tag,
    input  logic [11:0]  fb_slot,
    input  logic [127:0] fb_power,

    input  logic         state_start,
    input  logic         state_active,
    input  logic [2:0]   state_address,
    input  logic [2:0]   state_tag,
    input  logic [7:0]   dwell,
    output logic         state_done,

    input  logic         swap,
    output logic         swap_pending,
    output logic         live_b,

    input  logic         eval_read,
    input  logic [5:0]   eval_address,
    output logic [255:0] eval_data,

    input  logic         entry_read,
    input  logic [7:0]   entry_select,
    output logic         entry_busy,
    output logic         entry_valid,
    output logic [63:0]  entry_data
);

    localparam int BANKS = 4;

    // frame selection
    logic [7:0] dwell_q;
    logic [7:0] counted;
    logic       frame_on;
    logic       frame_first;
    logic       frame_final;
    logic [2:0] frame_phase;
    logic       count_now;
    logic       continue_now;
    logic       take;
    logic       keep;

    assign keep = state_active && !state_start;

    assign count_now = fb_valid && fb_first && fb_clean && fb_tag == state_tag
                       && keep && counted < dwell_q;
    assign continue_now = fb_valid && !fb_first && frame_on && keep;
    assign take = count_now || continue_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dwell_q <= 8'd1;
            counted <= '0;
        end else if (state_start) begin
            dwell_q <= dwell;
            counted <= '0;
        end else if (count_now) begin
            counted <= counted + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !keep) begin
            frame_on <= 1'b0;
        end else if (fb_valid && fb_first) begin
            frame_on <= count_now;
        end else if (continue_now && frame_phase == 3'd7) begin
            frame_on <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (count_now) begin
            frame_first <= counted == 8'd0;
            frame_final <= counted + 8'd1 == dwell_q;
            frame_phase <= 3'd1;
        end else if (continue_now) begin
            frame_phase <= frame_phase + 3'd1;
        end
    end

    // input stage
    logic         s0_valid;
    logic         s0_first;
    logic         s0_done;
    logic [2:0]   s0_state;
    logic [11:0]  s0_slot;
    logic [127:0] s0_power;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s0_done <= 1'b0;
        end else begin
            s0_valid <= take;
            s0_done <= continue_now && frame_phase == 3'd7 && frame_final;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            s0_first <= count_now ? counted == 8'd0 : frame_first;
            s0_state <= state_address;
            s0_slot <= fb_slot;
            s0_power <= fb_power;
        end
    end

    // read-add-write pipeline, read at e
    logic         live_read;
    logic [5:0]   live_address [BANKS];
    logic [63:0]  live_rdata [BANKS];

    logic         p1_valid;
    logic         p1_first;
    logic         p1_done;
    logic [5:0]   p1_address [BANKS];
    logic [127:0] p1_power;

    logic         p2_valid;
    logic         p2_first;
    logic         p2_done;
    logic [5:0]   p2_address [BANKS];
    logic [127:0] p2_power;
    logic [63:0]  p2_entry [BANKS];

    logic         p3_valid;
    logic         p3_done;
    logic [5:0]   p3_address [BANKS];
    logic [63:0]  p3_entry [BANKS];

    assign live_read = s0_valid && !s0_first;

    for (genvar q = 0; q < BANKS; q++) begin : g_live_address
        assign live_address[q] = {s0_state, s0_slot[3*q+:3]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_done <= 1'b0;
            p2_valid <= 1'b0;
            p2_done <= 1'b0;
            p3_valid <= 1'b0;
            p3_done <= 1'b0;
            state_done <= 1'b0;
        end else begin
            p1_valid <= s0_valid;
            p1_done <= s0_done && keep;
            p2_valid <= p1_valid;
            p2_done <= p1_done && keep;
            p3_valid <= p2_valid;
            p3_done <= p2_done && keep;
            state_done <= p3_valid && p3_done && keep;
        end
    end

    // capture at e+1
    always_ff @(posedge clk) begin
        p1_first <= s0_first;
        p1_address <= live_address;
        p1_power <= s0_power;
        p2_first <= p1_first;
        p2_address <= p1_address;
        p2_power <= p1_power;
        p2_entry <= live_rdata;
    end

    // saturating add at e+2
    for (genvar q = 0; q < BANKS; q++) begin : g_add
        logic [48:0] sum;
        logic [15:0] count;

        assign sum = {1'b0, p2_entry[q][47:0]} + {17'd0, p2_power[32*q+:32]};
        assign count = &p2_entry[q][63:48] ? 16'hFFFF : p2_entry[q][63:48] + 16'd1;

        always_ff @(posedge clk) begin
            p3_address[q] <= p2_address[q];
            if (p2_first) begin
                p3_entry[q] <= {16'd1, 16'd0, p2_power[32*q+:32]};
            end else begin
                p3_entry[q] <= {count, sum[48] ? {48{1'b1}} : sum[47:0]};
            end
        end
    end

    // copy swap, only with no frame or write in flight
    logic swap_wait;
    logic pipe_empty;
    logic swap_go;
    logic entry_pending;
    logic entry_issue;
    logic entry_capture;
    logic eval_read_q;

    assign pipe_empty = !frame_on && !take && !s0_valid && !p1_valid && !p2_valid && !p3_valid;
    assign entry_issue = entry_pending && !eval_read;
    assign swap_pending = swap || swap_wait;
    assign swap_go = swap_pending && pipe_empty && !entry_issue && !entry_capture && !eval_read_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            swap_wait <= 1'b0;
            live_b <= 1'b0;
        end else begin
            swap_wait <= swap_pending && !swap_go;
            if (swap_go) begin
                live_b <= !live_b;
            end
        end
    end

    // frozen reads, evaluation first
    logic [1:0]  entry_bank;
    logic [5:0]  entry_address;
    logic        frozen_read [BANKS];
    logic [5:0]  frozen_address [BANKS];
    logic [63:0] frozen_rdata [BANKS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_pending <= 1'b0;
            entry_capture <= 1'b0;
            entry_valid <= 1'b0;
            eval_read_q <= 1'b0;
        end else begin
            entry_pending <= (entry_pending && !entry_issue) || entry_read;
            entry_capture <= entry_issue;
            entry_valid <= entry_capture;
            eval_read_q <= eval_read;
        end
    end

    always_ff @(posedge clk) begin
        if (entry_read) begin
            entry_bank <= entry_select[7:6];
            entry_address <= {entry_select[2:0], entry_select[5:3]};
        end
    end

    always_ff @(posedge clk) begin
        if (entry_capture) begin
            entry_data <= frozen_rdata[entry_bank];
        end
    end

    assign entry_busy = entry_pending || entry_capture;

    for (genvar q = 0; q < BANKS; q++) begin : g_frozen
        assign frozen_read[q] = eval_read || (entry_issue && entry_bank == q);
        assign frozen_address[q] = eval_read ? eval_address : entry_address;
        assign eval_data[64*q+:64] = frozen_rdata[q];
    end

    // macros, copy A and copy B of each bank
    for (genvar q = 0; q < BANKS; q++) begin : g_bank
        logic        ren_a;
        logic        ren_b;
        logic [5:0]  raddr_a;
        logic [5:0]  raddr_b;
        logic [63:0] rdata_a;
        logic [63:0] rdata_b;

        assign ren_a = live_b ? frozen_read[q] : live_read;
        assign ren_b = live_b ? live_read : frozen_read[q];
        assign raddr_a = live_b ? frozen_address[q] : live_address[q];
        assign raddr_b = live_b ? live_address[q] : frozen_address[q];
        assign live_rdata[q] = live_b ? rdata_b : rdata_a;
        assign frozen_rdata[q] = live_b ? rdata_a : rdata_b;

        sram_64x64 u_copy_a (
            .clk(clk),
            .test_en(test_en),
            .ren(ren_a),
            .raddr(raddr_a),
            .rdata(rdata_a),
            .wen(p3_valid && !live_b),
            .waddr(p3_address[q]),
            .wdata(p3_entry[q])
        );

        sram_64x64 u_copy_b (
            .clk(clk),
            .test_en(test_en),
            .ren(ren_b),
            .raddr(raddr_b),
            .rdata(rdata_b),
            .wen(p3_valid && live_b),
            .waddr(p3_address[q]),
            .wdata(p3_entry[q])
        );
    end

`ifndef SYNTHESIS
    // checks start once reset has been seen, since the start state is arbitrary
    logic checking;
    initial checking = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    // A live read of an entry whose write is still in flight would return a
    // stale sum, so each read is checked against the three pending writes.
    always_ff @(posedge clk) begin
        if (checking && rst_n && live_read) begin
            for (int q = 0; q < BANKS; q++) begin
                assert (!(p1_valid && p1_address[q] == live_address[q]))
                    else $error("energy: bank %0d read of 0x%02h meets its write at e+1", q, live_address[q]);
                assert (!(p2_valid && p2_address[q] == live_address[q]))
                    else $error("energy: bank %0d read of 0x%02h meets its write at e+2", q, live_address[q]);
                assert (!(p3_valid && p3_address[q] == live_address[q]))
                    else $error("energy: bank %0d read of 0x%02h meets its write at e+3", q, live_address[q]);
            end
        end
    end

    // each bank takes its eight slots once per frame
    logic [7:0] slots_seen [BANKS];

    always_ff @(posedge clk) begin
        for (int q = 0; q < BANKS; q++) begin
            if (count_now) begin
                slots_seen[q] <= 8'd1 << fb_slot[3*q+:3];
            end else if (continue_now) begin
                slots_seen[q] <= slots_seen[q] | (8'd1 << fb_slot[3*q+:3]);
                assert (!checking || !slots_seen[q][fb_slot[3*q+:3]])
                    else $error("energy: bank %0d takes slot %0d twice in a frame", q, fb_slot[3*q+:3]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (checking && rst_n) begin
            assert (!(swap_go && (frame_on || p3_valid)))
                else $error("energy: swap with a write in flight");
        end
    end

    // every counted cycle carries the tag of the state
    always_ff @(posedge clk) begin
        if (checking && rst_n && take) begin
            assert (fb_clean && fb_tag == state_tag)
                else $error("energy: counted frame with tag %0d in state of tag %0d", fb_tag, state_tag);
        end
    end
`endif

endmodule
