diff -ruN a/rtl/ncal.sv b/rtl/ncal.sv
--- a/rtl/ncal.sv	2026-12-23 22:55:35.011265487 +0000
+++ b/rtl/ncal.sv	2026-12-23 22:55:35.022436103 +0000
@@ -253,6 +253,10 @@
     logic [7:0]          mu;
     logic [127:0]        weights;
     logic [7:0]          entry_select;
+    logic                basis_enable;
+    logic [1:0]          direction_count;
+    logic [16*NTAPS-1:0] directions;
+    logic                basis_write;
     logic                search_active;
     logic                search_trial;
     logic [2:0]          search_state;
@@ -291,6 +295,10 @@
         .mu(mu),
         .weights(weights),
         .entry_select(entry_select),
+        .basis_enable(basis_enable),
+        .direction_count(direction_count),
+        .directions(directions),
+        .basis_write(basis_write),
         .stream_running(stream_running),
         .rx_enabled(rx_en_q),
         .trial_pending(trial_pending),
@@ -420,6 +428,10 @@
         .mu(mu),
         .slip(slip),
         .weights(weights),
+        .basis_enable(basis_enable),
+        .direction_count(direction_count),
+        .directions(directions),
+        .basis_write(basis_write),
         .tap_write(tap_write),
         .tap_index(tap_index),
         .tap_value(tap_value),
diff -ruN a/rtl/ncal_pkg.sv b/rtl/ncal_pkg.sv
--- a/rtl/ncal_pkg.sv	2026-12-23 22:55:35.011327303 +0000
+++ b/rtl/ncal_pkg.sv	2026-12-23 22:55:35.022797251 +0000
@@ -18,22 +18,36 @@
     localparam logic [7:0] ADDR_ENTRY2 = 8'h0E;
     localparam logic [7:0] ADDR_ENTRY3 = 8'h0F;
     localparam logic [7:0] ADDR_WEIGHT0 = 8'h10;
+    localparam logic [7:0] ADDR_BASIS = 8'h18;
     localparam logic [7:0] ADDR_TAP0 = 8'h20;
+    localparam logic [7:0] ADDR_DIR = 8'h30;
 
     // reset values
     localparam logic [15:0] BLOCK_ID = 16'h4E43;
     localparam logic [1:0] CTRL_RESET = 2'b11;
     localparam logic [2:0] DELAY_RESET = 3'd4;
     localparam logic [1:0] SLIP_RESET = 2'd1;
-    localparam logic [7:0] DWELL_RESET = 8'd8;
-    localparam logic [7:0] STEP_RESET = 8'd16;
-    localparam logic [7:0] MU_RESET = 8'd2;
+    localparam logic [7:0] DWELL_RESET = 8'd64;
+    localparam logic [7:0] STEP_RESET = 8'd8;
+    localparam logic [7:0] MU_RESET = 8'd1;
     // Leaked stage-1 noise is strongest against the other terms in bands 6
-    // to 9. Lower bands hold the signal's window sidelobes and higher ones
-    // the shaped stage-2 noise, which would pull every tap low.
+    // and 7. Lower bands hold the signal's window sidelobes, and the shaped
+    // stage-2 noise from band 8 up offsets the pole direction.
     localparam logic [127:0] WEIGHT_RESET = {
         16'h0000, 16'h0000, 16'h0000, 16'h0000,
-        16'h0000, 16'h0011, 16'h1100, 16'h0000
+        16'h0000, 16'h0000, 16'h1100, 16'h0000
+    };
+
+    // search along the directions, NDIR 2
+    localparam logic [2:0] BASIS_RESET = 3'b101;
+
+    // pole error z^-1 (1 - z^-1) and loop-filter gain error
+    // -z^-1 (1 - z^-1)^2 (2 - z^-1), as DIR0_0 to DIR3_3
+    localparam logic [255:0] DIRECTION_RESET = {
+        16'h0000, 16'h0000, 16'h0000, 16'h0000,
+        16'h0000, 16'h0000, 16'h0000, 16'h0000,
+        16'h0000, 16'h0000, 16'h0001, 16'hC5E0,
+        16'h0000, 16'h0000, 16'h0000, 16'h0F10
     };
 
     // nominal cancellation filter, (1 - z^-1)^2 / 4
@@ -49,6 +63,7 @@
     localparam int ERR_STG1_RESET = 4;
     localparam int ERR_STG2_RESET = 5;
     localparam int ERR_TAP_IGNORED = 6;
+    localparam int ERR_BASIS_IGNORED = 7;
 
     localparam int DRAIN = 64;
 
diff -ruN a/rtl/regbank.sv b/rtl/regbank.sv
--- a/rtl/regbank.sv	2026-12-23 22:55:35.011596207 +0000
+++ b/rtl/regbank.sv	2026-12-23 22:55:37.829527481 +0000
@@ -21,6 +21,10 @@
     output logic [7:0]          mu,
     output logic [127:0]        weights,
     output logic [7:0]          entry_select,
+    output logic                basis_enable,
+    output logic [1:0]          direction_count,
+    output logic [16*NTAPS-1:0] directions,
+    output logic                basis_write,
 
     input  logic                stream_running,
     input  logic                rx_enabled,
@@ -75,10 +79,11 @@
     logic       access;
 
     logic [1:0]   ctrl;
-    logic [6:0]   errors;
+    logic [7:0]   errors;
     logic [15:0]  rounds;
     logic [15:0]  weight [8];
     logic [63:16] entry_hold;
+    logic [3:0]   direction [4][NTAPS];
 
     sync_2ff #(
         .WIDTH(1)
@@ -105,6 +110,10 @@
                    || (!req_write && req_address == ADDR_ENTRY0);
     assign write_now = access && req_write && !gated;
 
+    logic basis_address;
+
+    assign basis_address = req_address == ADDR_BASIS || req_address[7:4] == ADDR_DIR[7:4];
+
     // read data
     logic [15:0] read_value;
     logic [11:0] tap_read;
@@ -118,6 +127,19 @@
         end
     end
 
+    logic [15:0] direction_read;
+
+    always_comb begin
+        direction_read = '0;
+        for (int i = 0; i < 4; i++) begin
+            for (int k = 0; k < NTAPS; k++) begin
+                if ({req_address[1:0], 2'(i)} == 4'(k)) begin
+                    direction_read[4*i+:4] = direction[req_address[3:2]][k];
+                end
+            end
+        end
+    end
+
     always_comb begin
         read_value = '0;
         case (req_address)
@@ -125,7 +147,7 @@
             ADDR_CTRL:      read_value = {14'd0, ctrl};
             ADDR_STATUS:    read_value = {6'd0, live_b, evaluating, search_trial, search_state,
                                           search_active, trial_pending, rx_enabled, stream_running};
-            ADDR_ERRORS:    read_value = {9'd0, errors};
+            ADDR_ERRORS:    read_value = {8'd0, errors};
             ADDR_DELAY:     read_value = {13'd0, delay};
             ADDR_SLIP:      read_value = {14'd0, slip};
             ADDR_DWELL:     read_value = {8'd0, dwell};
@@ -137,9 +159,12 @@
             ADDR_ENTRY1:    read_value = entry_hold[31:16];
             ADDR_ENTRY2:    read_value = entry_hold[47:32];
             ADDR_ENTRY3:    read_value = entry_hold[63:48];
+            ADDR_BASIS:     read_value = {13'd0, basis_enable, direction_count};
             default: begin
                 if (req_address[7:3] == ADDR_WEIGHT0[7:3]) begin
                     read_value = weight[req_address[2:0]];
+                end else if (req_address[7:4] == ADDR_DIR[7:4]) begin
+                    read_value = direction_read;
                 end else if (tap_exists) begin
                     read_value = {{4{tap_read[11]}}, tap_read};
                 end
@@ -148,13 +173,14 @@
     end
 
     // handshake and gated accesses
+    // The reply data is left out of the reset: the port half resets up to two reg_clk cycles
+    // later and can still take an acknowledge that was on its way, with this data.
     always_ff @(posedge clk) begin
         if (!link_rst_n) begin
             phase <= IDLE;
             kind <= TAP_ACCESS;
             wait_count <= '0;
             ack_toggle <= 1'b0;
-            ack_rdata <= '0;
             tap_write <= 1'b0;
             slip_commit <= 1'b0;
             entry_read <= 1'b0;
@@ -224,7 +250,8 @@
         end
     end
 
-    assign gate_hold = phase != IDLE;
+    // the pulse opens the root gate so that the search sees it while rx_en is low
+    assign gate_hold = phase != IDLE || basis_write;
 
     always_ff @(posedge clk) begin
         if (phase == IDLE && access) begin
@@ -269,6 +296,44 @@
         assign weights[16*j+:16] = weight[j];
     end
 
+    // directions, locked while the search is enabled
+    logic basis_accept;
+
+    assign basis_accept = write_now && !search_enable && basis_address;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            basis_enable <= BASIS_RESET[2];
+            direction_count <= BASIS_RESET[1:0];
+            basis_write <= 1'b0;
+        end else begin
+            basis_write <= basis_accept;
+            if (basis_accept && req_address == ADDR_BASIS) begin
+                basis_enable <= req_wdata[2];
+                direction_count <= req_wdata[1:0];
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        for (int j = 0; j < 4; j++) begin
+            for (int k = 0; k < NTAPS; k++) begin
+                if (!rst_n) begin
+                    direction[j][k] <= DIRECTION_RESET[64*j+4*k+:4];
+                end else if (basis_accept && req_address[3:0] == 4'(4*j+k/4)
+                             && req_address[7:4] == ADDR_DIR[7:4]) begin
+                    direction[j][k] <= req_wdata[4*(k%4)+:4];
+                end
+            end
+        end
+    end
+
+    for (genvar j = 0; j < 4; j++) begin : g_directions
+        for (genvar k = 0; k < NTAPS; k++) begin : g_taps
+            assign directions[4*(NTAPS*j+k)+:4] = direction[j][k];
+        end
+    end
+
     // a trial result written in the same cycle as a register write wins
     logic [1:0] slip_written;
 
@@ -286,8 +351,8 @@
     end
 
     // status counters and sticky errors
-    logic [6:0] error_set;
-    logic [6:0] error_clear;
+    logic [7:0] error_set;
+    logic [7:0] error_clear;
 
     always_comb begin
         error_set = '0;
@@ -298,7 +363,8 @@
         error_set[ERR_STG1_RESET] = stage_rst1;
         error_set[ERR_STG2_RESET] = stage_rst2;
         error_set[ERR_TAP_IGNORED] = write_now && search_enable && tap_exists;
-        error_clear = write_now && req_address == ADDR_ERRORS ? req_wdata[6:0] : 7'd0;
+        error_set[ERR_BASIS_IGNORED] = write_now && search_enable && basis_address;
+        error_clear = write_now && req_address == ADDR_ERRORS ? req_wdata[7:0] : 8'd0;
     end
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/search.sv b/rtl/search.sv
--- a/rtl/search.sv	2026-12-23 22:55:35.011937056 +0000
+++ b/rtl/search.sv	2026-12-23 22:55:35.023644650 +0000
@@ -14,6 +14,10 @@
     input  logic [7:0]          mu,
     input  logic [1:0]          slip,
     input  logic [127:0]        weights,
+    input  logic                basis_enable,
+    input  logic [1:0]          direction_count,
+    input  logic [16*NTAPS-1:0] directions,
+    input  logic                basis_write,
 
     input  logic                tap_write,
     input  logic [3:0]          tap_index,
@@ -93,20 +97,35 @@
             if (mode == ROUND_MODE) begin
                 abandon = !round_want;
             end else if (mode == TRIAL_MODE) begin
-                abandon = !trial_want || tap_write || slip_commit;
+                // a TAP or SLIP write that meets FINISH or SWAP waits in
+                // register_request and abandons the trial once the copies swap
+                abandon = !trial_want || tap_write || slip_commit || register_request;
             end
         end
     end
 
     // saturating tap arithmetic
-    function automatic logic [11:0] tap_add(input logic [11:0] tap, input logic [7:0] amount,
+    function automatic logic [11:0] tap_add(input logic [11:0] tap, input logic [11:0] amount,
                                             input logic down);
-        logic signed [13:0] sum;
-        sum = down ? $signed({{2{tap[11]}}, tap}) - $signed({6'd0, amount})
-                   : $signed({{2{tap[11]}}, tap}) + $signed({6'd0, amount});
-        if (sum > 14'sd2047) begin
+        logic signed [12:0] sum;
+        logic        [12:0] operand;
+        operand = {amount[11], amount} ^ {13{down}};
+        sum = $signed({tap[11], tap}) + $signed(operand) + $signed({12'd0, down});
+        if (sum > 13'sd2047) begin
             return 12'h7FF;
-        end else if (sum < -14'sd2048) begin
+        end else if (sum < -13'sd2048) begin
+            return 12'h800;
+        end else begin
+            return sum[11:0];
+        end
+    endfunction
+
+    function automatic logic [11:0] tap_move(input logic [11:0] tap, input logic [13:0] amount);
+        logic signed [14:0] sum;
+        sum = $signed({{3{tap[11]}}, tap}) + $signed({amount[13], amount});
+        if (sum > 15'sd2047) begin
+            return 12'h7FF;
+        end else if (sum < -15'sd2048) begin
             return 12'h800;
         end else begin
             return sum[11:0];
@@ -117,9 +136,47 @@
         return index >= 5'(NTAPS) ? 4'(index - 5'(NTAPS)) : index[3:0];
     endfunction
 
+    // index modulo NDIR (count holds NDIR - 1), for an index of at most 7
+    function automatic logic [3:0] direction_wrap(input logic [2:0] index, input logic [1:0] count);
+        case (count)
+            2'd0:    return 4'd0;
+            2'd1:    return {3'd0, index[0]};
+            2'd2:    return index >= 3'd6 ? 4'(index - 3'd6) : index >= 3'd3 ? 4'(index - 3'd3) : 4'(index);
+            default: return {2'd0, index[1:0]};
+        endcase
+    endfunction
+
+    // A target is a tap in per-tap mode and a direction in direction mode.
+    logic [3:0] target;
+    logic [3:0] pair_direction [4];
+
+    function automatic logic [3:0] pair_target(input logic [3:0] start, input logic [2:0] offset,
+                                               input logic along, input logic [1:0] count);
+        if (along) begin
+            return direction_wrap(start[2:0] + offset, count);
+        end else begin
+            return tap_wrap({1'b0, start} + {2'd0, offset});
+        end
+    endfunction
+
+    function automatic logic [3:0] coefficient(input logic [3:0] goal, input logic [3:0] k, input logic along,
+                                               input logic [16*NTAPS-1:0] all);
+        logic [3:0] value;
+        value = '0;
+        if (along) begin
+            for (int t = 0; t < NTAPS; t++) begin
+                if (k == 4'(t)) begin
+                    value = all[4*(NTAPS*goal[1:0]+t)+:4];
+                end
+            end
+        end else begin
+            value = {3'd0, k == goal};
+        end
+        return value;
+    endfunction
+
     // next set, prepared one cycle ahead of its commit
     logic [2:0]          next_state;
-    logic [3:0]          next_tap;
     logic                perturb;
     logic [12*NTAPS-1:0] prepared_taps;
     logic [1:0]          prepared_slip;
@@ -127,12 +184,82 @@
 
     assign next_state = phase == RUN ? state + 3'd1 : state;
     assign perturb = mode == ROUND_MODE && !base_commit;
-    assign next_tap = tap_wrap({1'b0, pointer} + {3'd0, next_state[2:1]});
+
+    // The pair that commits next. From the last state on it is pair 0 of the
+    // next round, four pairs on, so its products are formed during the last
+    // state. Outside a round it is pair 0 at the pointer.
+    logic [2:0] pair_offset;
+
+    always_comb begin
+        if (mode != ROUND_MODE) begin
+            pair_offset = 3'd0;
+        end else if (phase != APPLY && phase != PREPARE && state == 3'd7) begin
+            pair_offset = 3'd4;
+        end else begin
+            pair_offset = {1'b0, next_state[2:1]};
+        end
+    end
+
+    assign target = pair_target(pointer, pair_offset, basis_enable, direction_count);
+
+    // products STEP * c[k], one tap a cycle
+    logic [11:0] product [NTAPS];
+    logic [3:0]  product_tap;
+    logic [4:0]  product_count;
+    logic [3:0]  product_target;
+    logic [7:0]  product_step;
+    logic        target_change;
+    logic        product_change;
+    logic        products_ready;
+    logic        prepared_ready;
+
+    assign target_change = target != product_target || basis_write;
+    assign product_change = target_change || step != product_step;
+    assign products_ready = product_count == 5'd0 && !product_change;
+
+    logic [3:0]  product_coefficient;
+    logic [11:0] product_value;
+
+    assign product_coefficient = coefficient(product_target, product_tap, basis_enable, directions);
+    assign product_value = 12'($signed({1'b0, step}) * $signed(product_coefficient));
+
+    always_ff @(posedge clk) begin
+        product_target <= target;
+        product_step <= step;
+        for (int k = 0; k < NTAPS; k++) begin
+            if ((product_change || product_count != 5'd0) && product_tap == 4'(k)) begin
+                product[k] <= product_value;
+            end
+        end
+    end
+
+    // A change of step alone is formed from the cycle in which it is seen.
+    // After a change of the pair the first product uses the old target and is
+    // formed again.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            product_tap <= '0;
+            product_count <= 5'(NTAPS);
+            prepared_ready <= 1'b0;
+        end else begin
+            prepared_ready <= products_ready;
+            if (product_change || product_count != 5'd0) begin
+                product_tap <= tap_wrap({1'b0, product_tap} + 5'd1);
+            end
+            if (target_change) begin
+                product_count <= 5'(NTAPS);
+            end else if (product_change) begin
+                product_count <= 5'(NTAPS - 1);
+            end else if (product_count != 5'd0) begin
+                product_count <= product_count - 5'd1;
+            end
+        end
+    end
 
     always_ff @(posedge clk) begin
         for (int k = 0; k < NTAPS; k++) begin
-            if (perturb && next_tap == 4'(k)) begin
-                prepared_taps[12*k+:12] <= tap_add(base[k], step, next_state[0]);
+            if (perturb) begin
+                prepared_taps[12*k+:12] <= tap_add(base[k], product[k], next_state[0]);
             end else begin
                 prepared_taps[12*k+:12] <= base[k];
             end
@@ -154,16 +281,22 @@
     logic [3:0] eval_pointer;
     logic       moves_valid;
     logic [1:0] moves [4];
-    logic [3:0] moves_pointer;
-    logic [7:0] moves_mu;
     logic [1:0] best_slip;
+    logic       moving;
 
     // controller
     logic commit_now;
     logic state_commit;
-
-    assign commit_now = (phase == PREPARE && prepared_once && !abandon)
-                        || (phase == RUN && state_done && !abandon && state != (mode == TRIAL_MODE ? 3'd2 : 3'd7));
+    logic state_ended;
+    logic done_held;
+    logic commit_ready;
+
+    // a perturbed set waits for products formed after the last change
+    assign commit_ready = !perturb || (prepared_ready && !product_change);
+    assign state_ended = state_done || done_held;
+    assign commit_now = (phase == PREPARE && prepared_once && !abandon && commit_ready)
+                        || (phase == RUN && state_ended && !abandon && commit_ready
+                            && state != (mode == TRIAL_MODE ? 3'd2 : 3'd7));
     assign state_commit = commit_now && !base_commit;
 
     always_ff @(posedge clk) begin
@@ -183,6 +316,7 @@
             trial_done <= 1'b0;
             round_done <= 1'b0;
             chosen_slip <= SLIP_RESET;
+            done_held <= 1'b0;
         end else begin
             swap <= 1'b0;
             eval_start <= 1'b0;
@@ -190,6 +324,11 @@
             trial_done <= 1'b0;
             round_done <= 1'b0;
             prepared_once <= phase == PREPARE && !(tap_write || slip_commit);
+            // state_done is a pulse, so it is held while the commit waits
+            done_held <= phase == RUN && state_ended && !commit_now && !abandon;
+            if (basis_write) begin
+                pointer <= '0;
+            end
 
             if (abandon) begin
                 mode <= NONE;
@@ -230,18 +369,17 @@
                     end
 
                     RUN: begin
-                        if (state_done) begin
-                            if (commit_now) begin
-                                state <= state + 3'd1;
-                            end else begin
-                                phase <= FINISH;
-                            end
+                        if (commit_now) begin
+                            state <= state + 3'd1;
+                        end else if (state_done && state == (mode == TRIAL_MODE ? 3'd2 : 3'd7)) begin
+                            phase <= FINISH;
                         end
                     end
 
-                    // the copies swap only once the last evaluation has read them
+                    // the copies swap only once the last evaluation has read
+                    // them, and next_base has been formed from it
                     FINISH: begin
-                        if (!evaluating) begin
+                        if (!evaluating && !moving) begin
                             swap <= 1'b1;
                             round_done <= mode == ROUND_MODE;
                             phase <= SWAP;
@@ -256,7 +394,10 @@
                             if (mode == TRIAL_MODE) begin
                                 phase <= TRIAL_EVAL;
                             end else begin
-                                pointer <= tap_wrap({1'b0, pointer} + 5'd4);
+                                // in SWAP the target is pair 0 of the next round
+                                if (!basis_write) begin
+                                    pointer <= target;
+                                end
                                 state <= '0;
                                 phase <= APPLY;
                             end
@@ -295,17 +436,16 @@
         end
     end
 
+    logic [11:0] next_base [NTAPS];
+
     always_ff @(posedge clk) begin
         for (int k = 0; k < NTAPS; k++) begin
-            logic [3:0] offset;
-            offset = tap_wrap(5'(k) + 5'(NTAPS) - {1'b0, moves_pointer});
             if (!rst_n) begin
                 base[k] <= k == 0 ? TAP0_RESET : k == 1 ? TAP1_RESET : k == 2 ? TAP2_RESET : 12'd0;
             end else if (tap_write && tap_index == 4'(k)) begin
                 base[k] <= tap_value;
-            end else if (phase == APPLY && !abandon && moves_valid && offset < 4'd4
-                         && moves[offset[1:0]] != MOVE_NONE) begin
-                base[k] <= tap_add(base[k], moves_mu, moves[offset[1:0]] == MOVE_DOWN);
+            end else if (phase == APPLY && !abandon && moves_valid) begin
+                base[k] <= next_base[k];
             end
         end
     end
@@ -493,12 +633,107 @@
             end
             if (final_done) begin
                 moves_valid <= 1'b1;
-                moves_pointer <= eval_pointer;
-                moves_mu <= eval_mu;
             end
         end
     end
 
+    // next base taps from the round's net moves, one tap a cycle
+    logic              move_run;
+    logic [3:0]        move_tap;
+    logic              net_valid;
+    logic [3:0]        net_tap;
+    logic signed [6:0] net_move;
+    logic              step_valid;
+    logic [3:0]        step_tap;
+    logic [13:0]       step_move;
+    logic signed [6:0] net_sum;
+
+    for (genvar i = 0; i < 4; i++) begin : g_pairs
+        assign pair_direction[i] = direction_wrap(eval_pointer[2:0] + 3'(i), direction_count);
+    end
+
+    // one tap of every direction, then the pair's direction
+    logic [3:0] move_column [4];
+
+    always_comb begin
+        for (int j = 0; j < 4; j++) begin
+            move_column[j] = '0;
+            for (int t = 0; t < NTAPS; t++) begin
+                if (move_tap == 4'(t)) begin
+                    move_column[j] = directions[4*(NTAPS*j+t)+:4];
+                end
+            end
+        end
+    end
+
+    // in per-tap mode the tap is in pair (k - P) mod NTAPS, if that is below 4
+    logic [3:0] move_offset;
+
+    assign move_offset = tap_wrap({1'b0, move_tap} + 5'(NTAPS) - {1'b0, eval_pointer});
+
+    logic signed [6:0] direction_sum;
+
+    always_comb begin
+        direction_sum = '0;
+        for (int i = 0; i < 4; i++) begin
+            logic [3:0] c;
+            c = move_column[pair_direction[i][1:0]];
+            if (moves[i] == MOVE_UP) begin
+                direction_sum = direction_sum + $signed({{3{c[3]}}, c});
+            end else if (moves[i] == MOVE_DOWN) begin
+                direction_sum = direction_sum - $signed({{3{c[3]}}, c});
+            end
+        end
+    end
+
+    always_comb begin
+        net_sum = '0;
+        if (basis_enable) begin
+            net_sum = direction_sum;
+        end else if (move_offset < 4'd4) begin
+            if (moves[move_offset[1:0]] == MOVE_UP) begin
+                net_sum = 7'sd1;
+            end else if (moves[move_offset[1:0]] == MOVE_DOWN) begin
+                net_sum = -7'sd1;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || eval_stop) begin
+            move_run <= 1'b0;
+            move_tap <= '0;
+            net_valid <= 1'b0;
+            step_valid <= 1'b0;
+        end else begin
+            if (final_done && !eval_trial) begin
+                move_run <= 1'b1;
+                move_tap <= '0;
+            end else if (move_run) begin
+                move_tap <= move_tap + 4'd1;
+                if (move_tap == 4'(NTAPS - 1)) begin
+                    move_run <= 1'b0;
+                end
+            end
+            net_valid <= move_run;
+            step_valid <= net_valid;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        net_tap <= move_tap;
+        net_move <= net_sum;
+        step_tap <= net_tap;
+        step_move <= 14'($signed({1'b0, eval_mu}) * net_move);
+        for (int k = 0; k < NTAPS; k++) begin
+            if (step_valid && step_tap == 4'(k)) begin
+                next_base[k] <= tap_move(base[k], step_move);
+            end
+        end
+    end
+
+    assign moving = move_run || net_valid || step_valid;
+
     // ties go to slip 1, then to the lower slip
     always_ff @(posedge clk) begin
         if (a_done && eval_trial) begin
