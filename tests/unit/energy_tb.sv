`timescale 1ps / 1ps

module energy_tb;

    localparam int PERIOD = 833;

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

    logic         fb_valid = 1'b0;
    logic         fb_first = 1'b0;
    logic         fb_clean = 1'b0;
    logic [2:0]   fb_tag = '0;
    logic [11:0]  fb_slot = '0;
    logic [127:0] fb_power = '0;
    logic         state_start = 1'b0;
    logic         state_active = 1'b0;
    logic [2:0]   state_address = '0;
    logic [2:0]   state_tag = '0;
    logic [7:0]   dwell = 8'd1;
    logic         state_done;
    logic         swap = 1'b0;
    logic         swap_pending;
    logic         live_b;
    logic         eval_read = 1'b0;
    logic [5:0]   eval_address = '0;
    logic [255:0] eval_data;
    logic         entry_read = 1'b0;
    logic [7:0]   entry_select = '0;
    logic         entry_busy;
    logic         entry_valid;
    logic [63:0]  entry_data;

    energy u_energy (
        .clk(clk),
        .rst_n(rst_n),
        .test_en(1'b0),
        .fb_valid(fb_valid),
        .fb_first(fb_first),
        .fb_clean(fb_clean),
        .fb_tag(fb_tag),
        .fb_slot(fb_slot),
        .fb_power(fb_power),
        .state_start(state_start),
        .state_active(state_active),
        .state_address(state_address),
        .state_tag(state_tag),
        .dwell(dwell),
        .state_done(state_done),
        .swap(swap),
        .swap_pending(swap_pending),
        .live_b(live_b),
        .eval_read(eval_read),
        .eval_address(eval_address),
        .eval_data(eval_data),
        .entry_read(entry_read),
        .entry_select(entry_select),
        .entry_busy(entry_busy),
        .entry_valid(entry_valid),
        .entry_data(entry_data)
    );

    // bands of each cycle of a frame, in the filter bank's pair order
    int pair_a [8] = '{0, 4, 2, 6, 3, 5, 1, 7};
    int pair_b [8] = '{8, 12, 10, 14, 11, 13, 9, 15};

    // golden entries of the live copy, bank q at {state, slot}
    logic [63:0] golden [4][64];
    logic [63:0] frozen [4][64];
    int          counted_in_state;
    int          last_edge;
    int          done_edge;

    function automatic logic [63:0] accumulate(input logic [63:0] entry, input logic [31:0] power,
                                               input bit first);
        logic [48:0] sum;
        logic [15:0] count;
        if (first) begin
            return {16'd1, 16'd0, power};
        end
        sum = {1'b0, entry[47:0]} + {17'd0, power};
        count = entry[63:48] == 16'hFFFF ? 16'hFFFF : entry[63:48] + 16'd1;
        return {count, sum[48] ? {48{1'b1}} : sum[47:0]};
    endfunction

    task automatic start_state(input int address, input int tag, input int frames);
        @(negedge clk);
        state_start = 1'b1;
        state_active = 1'b1;
        state_address = 3'(address);
        state_tag = 3'(tag);
        dwell = 8'(frames);
        @(negedge clk);
        state_start = 1'b0;
        counted_in_state = 0;
    endtask

    // one frame of eight cycles; counted says whether the bench expects it to count
    task automatic send_frame(input int tag, input bit clean, input bit counted, input bit big);
        logic [31:0] power [32];
        for (int b = 0; b < 32; b++) begin
            power[b] = big ? $urandom() | 32'hF000_0000 : $urandom_range(0, 1 << 20);
        end
        for (int c = 0; c < 8; c++) begin
            int bands [4];
            bands[0] = pair_a[c];
            bands[1] = 32 - pair_a[c];
            bands[2] = pair_b[c];
            bands[3] = 32 - pair_b[c];
            if (c == 0) begin
                bands[1] = 16;
                bands[3] = 24;
            end
            @(negedge clk);
            fb_valid = 1'b1;
            fb_first = c == 0;
            fb_clean = clean;
            fb_tag = 3'(tag);
            for (int j = 0; j < 4; j++) begin
                int q;
                q = bands[j] / 8;
                fb_slot[3*q+:3] = 3'(bands[j] % 8);
                fb_power[32*q+:32] = power[bands[j]];
                if (counted) begin
                    int address;
                    address = {state_address, 3'(bands[j] % 8)};
                    golden[q][address] = accumulate(golden[q][address], power[bands[j]],
                                                    counted_in_state == 0);
                end
            end
        end
        if (counted) begin
            counted_in_state++;
        end
        last_edge = cycle + 1;
        @(negedge clk);
        fb_valid = 1'b0;
        fb_first = 1'b0;
    endtask

    always @(negedge clk) begin
        if (state_done) begin
            done_edge = cycle;
        end
    end

    // read the whole frozen copy through the evaluation port
    task automatic read_frozen();
        for (int a = 0; a < 65; a++) begin
            @(negedge clk);
            if (a >= 1) begin
                for (int q = 0; q < 4; q++) begin
                    frozen[q][a-1] = eval_data[64*q+:64];
                end
            end
            eval_read = a < 64;
            eval_address = 6'(a);
        end
        eval_read = 1'b0;
    endtask

    task automatic do_swap();
        @(negedge clk);
        swap = 1'b1;
        @(negedge clk);
        swap = 1'b0;
        while (swap_pending) @(negedge clk);
    endtask

    task automatic compare_frozen(input int address_limit, input string what);
        read_frozen();
        for (int q = 0; q < 4; q++) begin
            for (int a = 0; a < address_limit; a++) begin
                check(frozen[q][a] === golden[q][a],
                      $sformatf("%s: bank %0d entry 0x%02h is %h, expected %h", what, q, a, frozen[q][a], golden[q][a]));
            end
        end
    endtask

    int expected_done_edge;

    initial begin
        for (int q = 0; q < 4; q++) begin
            for (int a = 0; a < 64; a++) begin
                golden[q][a] = 'x;
            end
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // eight states of one round, some frames dropped
        for (int s = 0; s < 8; s++) begin
            int frames;
            frames = s == 3 ? 1 : 3;
            start_state(s, s + 1, frames);
            send_frame(s, 1'b1, 1'b0, 1'b0);
            send_frame(s + 1, 1'b0, 1'b0, 1'b0);
            for (int f = 0; f < frames; f++) begin
                send_frame(s + 1, 1'b1, 1'b1, s == 5);
            end
            expected_done_edge = last_edge + 4;
            send_frame(s + 1, 1'b1, 1'b0, 1'b0);
            repeat (6) @(negedge clk);
            check(done_edge == expected_done_edge,
                  $sformatf("state %0d done at edge %0d, expected %0d", s, done_edge, expected_done_edge));
        end
        state_active = 1'b0;

        do_swap();
        check(live_b == 1'b1, "copy B is live after the swap");
        compare_frozen(64, "round 1");

        // saturation of the sum and the count, by preloading copy B
        start_state(2, 4, 2);
        send_frame(4, 1'b1, 1'b1, 1'b1);
        repeat (2) @(negedge clk);
        u_energy.g_bank[1].u_copy_b.u_macro.mem[6'o25] = {16'hFFFF, 48'hFFFF_FFFF_FFFF - 48'd10};
        golden[1][6'o25] = u_energy.g_bank[1].u_copy_b.u_macro.mem[6'o25];
        send_frame(4, 1'b1, 1'b1, 1'b1);
        repeat (6) @(negedge clk);
        check(golden[1][6'o25] == {16'hFFFF, {48{1'b1}}}, "bench golden saturates");
        state_active = 1'b0;

        // entry read of the frozen copy (A) while the evaluation has the port
        fork
            read_frozen();
            begin
                @(negedge clk);
                entry_select = {5'd13, 3'd6};
                entry_read = 1'b1;
                @(negedge clk);
                entry_read = 1'b0;
                wait (entry_valid);
                check(!eval_read, "entry read waits for the evaluation");
            end
        join
        @(negedge clk);
        check(entry_data == frozen[1][{3'd6, 3'd5}],
              $sformatf("entry read gives %h, expected %h", entry_data, frozen[1][{3'd6, 3'd5}]));

        do_swap();
        check(live_b == 1'b0, "copy A is live after the second swap");
        for (int q = 0; q < 4; q++) begin
            for (int a = 0; a < 64; a++) begin
                if (a[5:3] != 3'd2) begin
                    golden[q][a] = 'x;
                end
            end
        end
        read_frozen();
        for (int q = 0; q < 4; q++) begin
            for (int a = 16; a < 24; a++) begin
                check(frozen[q][a] === golden[q][a],
                      $sformatf("round 2: bank %0d entry 0x%02h is %h, expected %h", q, a, frozen[q][a], golden[q][a]));
            end
        end

        // a state restarted in mid-frame counts from its next first frame
        start_state(7, 5, 1);
        fork
            send_frame(5, 1'b1, 1'b0, 1'b0);
            begin
                repeat (3) @(negedge clk);
                state_start = 1'b1;
                state_tag = 3'd6;
                @(negedge clk);
                state_start = 1'b0;
            end
        join
        counted_in_state = 0;
        send_frame(6, 1'b1, 1'b1, 1'b0);
        repeat (6) @(negedge clk);
        state_active = 1'b0;
        do_swap();
        read_frozen();
        for (int q = 0; q < 4; q++) begin
            for (int a = 56; a < 64; a++) begin
                check(frozen[q][a] === golden[q][a],
                      $sformatf("restart: bank %0d entry 0x%02h is %h, expected %h", q, a, frozen[q][a], golden[q][a]));
            end
        end

        repeat (4) @(negedge clk);
        if (errors == 0) begin
            $display("energy_tb: PASS, %0d checks", compared);
        end else begin
            $display("energy_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
