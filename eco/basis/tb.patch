--- a/tb/case_data.sv
+++ b/tb/case_data.sv
@@ -2,7 +2,7 @@ package case_data;
   timeunit 1ps;
   timeprecision 1ps;
 
-  localparam int MAX_WORDS = 32768;
+  localparam int MAX_WORDS = 131072;
   localparam int MAX_REGS = 256;
 
   string name;
@@ -14,6 +14,8 @@ package case_data;
   int rounds;
   int start_word;
   real oob_ratio;
+  int basis_en;
+  int ndir;
   int taps[16];
   bit has_dec;
 
@@ -30,6 +32,12 @@ package case_data;
   int regs_slip;
   int regs_ctrl;
   int regs_taps[16];
+  int regs_basis;
+  int regs_dir[16];
+
+  // reset value of every read-write register, as the model gives it
+  bit resets_loaded = 0;
+  int reset_value[256];
 
   int unsigned random_state = 32'h1234_5678;
 
@@ -90,6 +98,8 @@ package case_data;
     rounds = 0;
     start_word = -1;
     oob_ratio = 0.0;
+    basis_en = 0;
+    ndir = 1;
     tap_count = 0;
     while (!$feof(file)) begin
       line = "";
@@ -115,6 +125,8 @@ package case_data;
         "rounds": rounds = value.atoi();
         "start_word": start_word = value.atoi();
         "oob_ratio": oob_ratio = value.atoreal();
+        "basis_en": basis_en = value.atoi();
+        "ndir": ndir = value.atoi();
         "taps": tap_count = parse_taps(value);
         default: ;
       endcase
@@ -150,6 +162,40 @@ package case_data;
     return int'(signed'(data[11:0]));
   endfunction
 
+  function automatic bit load_resets();
+    int file;
+    int count;
+    logic [31:0] address;
+    logic [31:0] data;
+    if (resets_loaded)
+      return 1;
+    file = $fopen("tests/cases/basis_reset/resets.hex", "r");
+    if (file == 0)
+      return 0;
+    for (int i = 0; i < 256; i++)
+      reset_value[i] = 0;
+    count = 0;
+    while (!$feof(file)) begin
+      if ($fscanf(file, "%h %h", address, data) != 2)
+        break;
+      reset_value[address[7:0]] = int'(data[15:0]);
+      count++;
+    end
+    $fclose(file);
+    resets_loaded = count > 0;
+    return resets_loaded;
+  endfunction
+
+  // fields of taps at and above NTAPS read 0
+  function automatic int direction_word(int index, logic [15:0] data, int tap_count);
+    logic [15:0] mask;
+    mask = '0;
+    for (int i = 0; i < 4; i++)
+      if (4 * (index % 4) + i < tap_count)
+        mask[4 * i +: 4] = 4'hF;
+    return int'(data & mask);
+  endfunction
+
   // registers as regs.hex leaves them, from the reset values
   function automatic void settle_regs();
     int search_on;
@@ -161,10 +207,20 @@ package case_data;
     regs_taps[0] = 512;
     regs_taps[1] = -1024;
     regs_taps[2] = 512;
+    void'(load_resets());
+    regs_basis = reset_value[8'h18];
+    for (int i = 0; i < 16; i++)
+      regs_dir[i] = reset_value[8'h30 + i];
     for (int i = 0; i < reg_count; i++) begin
       search_on = regs_ctrl & 1;
       case (reg_addr[i]) inside
         8'h01: regs_ctrl = int'(reg_data[i][1:0]);
+        8'h18:
+          if (search_on == 0)
+            regs_basis = int'(reg_data[i][2:0]);
+        [8'h30:8'h3F]:
+          if (search_on == 0)
+            regs_dir[reg_addr[i] - 8'h30] = direction_word(int'(reg_addr[i] - 8'h30), reg_data[i], ntaps);
         8'h04: regs_delay = int'(reg_data[i][2:0]);
         8'h05: regs_slip = reg_data[i][1:0] == 2'd3 ? 2 : int'(reg_data[i][1:0]);
         [8'h20:8'h2F]:
@@ -192,6 +248,10 @@ package case_data;
     if (has_dec)
       $readmemh(path("dec.hex"), dec, 0, words - 1);
     settle_regs();
+
+    // the mode that meta.txt states must be the one that regs.hex leaves
+    if (search != 0 && (((regs_basis >> 2) & 1) != basis_en || (basis_en != 0 && (regs_basis & 3) + 1 != ndir)))
+      return 0;
     return 1;
   endfunction
 
--- a/tb/ncal_tb.sv
+++ b/tb/ncal_tb.sv
@@ -20,6 +20,8 @@ module ncal_tb;
   localparam logic [7:0] ENTRY3 = 8'h0F;
   localparam logic [7:0] WEIGHT0 = 8'h10;
   localparam logic [7:0] TAP0 = 8'h20;
+  localparam logic [7:0] BASIS = 8'h18;
+  localparam logic [7:0] DIR0 = 8'h30;
 
   localparam int STG1 = 1;
   localparam int STG2 = 2;
@@ -28,6 +30,7 @@ module ncal_tb;
   localparam int ALL = 15;
 
   localparam logic [15:0] FIFO_ERRORS = 16'h000F;
+  localparam logic [15:0] BASIS_IGNORED = 16'h0080;
 
   // ports
   logic        core_clk;
@@ -350,30 +353,36 @@ module ncal_tb;
   endtask
 
   // register shadow, for read-write registers
-  function automatic void shadow_reset();
-    for (int i = 0; i < 256; i++)
-      shadow[i] = 0;
-    shadow[ID] = 16'h4E43;
-    shadow[CTRL] = 3;
-    shadow[DELAY] = 4;
-    shadow[SLIP] = 1;
-    shadow[DWELL] = 8;
-    shadow[STEP] = 16;
-    shadow[MU] = 2;
-    shadow[CONFIG] = ntaps_dut;
-    shadow[WEIGHT0 + 1] = 16'h1100;
-    shadow[WEIGHT0 + 2] = 16'h0011;
-    shadow[TAP0] = 512;
-    shadow[TAP0 + 1] = -1024;
-    shadow[TAP0 + 2] = 512;
-  endfunction
-
   function automatic bit tap_address(logic [7:0] address);
     return address[7:4] == 4'h2;
   endfunction
 
+  function automatic bit direction_address(logic [7:0] address);
+    return address[7:4] == 4'h3;
+  endfunction
+
   function automatic bit known_register(logic [7:0] address);
-    return address <= 8'h17 || tap_address(address);
+    return address <= BASIS || tap_address(address) || direction_address(address);
+  endfunction
+
+  function automatic bit read_only(logic [7:0] address);
+    return address == ID || address == STATUS || address == ERRORS || address == ROUNDS || address == CONFIG
+        || (address >= ENTRY0 && address <= ENTRY3);
+  endfunction
+
+  // read-write registers take their reset values from the model
+  function automatic void shadow_reset();
+    for (int i = 0; i < 256; i++)
+      shadow[i] = 0;
+    shadow[ID] = 16'h4E43;
+    shadow[CONFIG] = ntaps_dut;
+    for (int i = 0; i < 256; i++)
+      if (known_register(8'(i)) && !read_only(8'(i)))
+        shadow[i] = case_data::reset_value[i];
+    for (int k = 0; k < 16; k++)
+      shadow[TAP0 + k] = k < ntaps_dut ? case_data::tap_value(16'(case_data::reset_value[TAP0 + k])) : 0;
+    for (int i = 0; i < 16; i++)
+      shadow[DIR0 + i] = case_data::direction_word(i, 16'(shadow[DIR0 + i]), ntaps_dut);
   endfunction
 
   function automatic void shadow_write(logic [7:0] address, logic [15:0] data);
@@ -387,10 +396,31 @@ module ncal_tb;
       [8'h20:8'h2F]:
         if ((shadow[CTRL] & 1) == 0 && int'(address[3:0]) < ntaps_dut)
           shadow[address] = case_data::tap_value(data);
+      BASIS:
+        if ((shadow[CTRL] & 1) == 0)
+          shadow[BASIS] = int'(data[2:0]);
+      [8'h30:8'h3F]:
+        if ((shadow[CTRL] & 1) == 0)
+          shadow[address] = case_data::direction_word(int'(address[3:0]), data, ntaps_dut);
       default: ;
     endcase
   endfunction
 
+  // coefficient of tap k in direction j, as the shadow holds it
+  function automatic int coefficient(int j, int k);
+    logic [15:0] word;
+    word = 16'(shadow[DIR0 + 4 * j + k / 4]);
+    return int'(signed'(word[4 * (k % 4) +: 4]));
+  endfunction
+
+  function automatic int direction_count();
+    return (shadow[BASIS] & 3) + 1;
+  endfunction
+
+  function automatic bit basis_mode();
+    return (shadow[BASIS] & 4) != 0;
+  endfunction
+
   function automatic logic [15:0] shadow_read(logic [7:0] address);
     if (tap_address(address))
       return 16'(shadow[address]);
@@ -552,6 +582,8 @@ module ncal_tb;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     case_data::seed(seed);
+    if (!case_data::load_resets())
+      fail("the register reset values (tests/cases/basis_reset/resets.hex) cannot be read");
     origin = 2000 + case_data::random_range(0, int'(period) - 1);
     reg_origin = 1000 + case_data::random_range(0, int'(reg_period) - 1);
     phase1 = case_data::random_range(3, int'(period) - 3);
@@ -609,7 +641,7 @@ module ncal_tb;
     if (data[15:5] != '0 || data[4:0] < 5'd8 || data[4:0] > 5'd16)
       fail($sformatf("CONFIG reads 0x%04h", data));
     ntaps_dut = int'(data[4:0]);
-    shadow[CONFIG] = ntaps_dut;
+    shadow_reset();
     if (case_data::words > 0 && case_data::ntaps == 0)
       case_data::ntaps = ntaps_dut;
     if (case_data::words > 0 && ntaps_dut != case_data::ntaps)
@@ -717,6 +749,14 @@ module ncal_tb;
       if (verify)
         check_reg(address);
     end
+
+    // The cases with fixed taps were made for an alignment trial at DWELL 8. A trial at a longer reset DWELL
+    // runs past their words, so DWELL 8 is written for them.
+    if (case_data::has_dec && shadow[DWELL] != 8) begin
+      write_reg(DWELL, 16'd8);
+      if (verify)
+        check_reg(DWELL);
+    end
     trial_on = (shadow[CTRL] & 2) != 0;
     settings_from_shadow();
   endtask
@@ -825,7 +865,7 @@ module ncal_tb;
   endtask
 
   task automatic clear_errors();
-    write_reg(ERRORS, 16'h007F);
+    write_reg(ERRORS, 16'h00FF);
     expect_errors(16'h0000, 16'hFFFF);
   endtask
 
@@ -930,6 +970,10 @@ module ncal_tb;
     start_case("fixed_zero", 2, 0, 0);
     run_checked(300);
     expect_errors(16'h0000, 16'hFFFF);
+
+    // the spectrum run too, because the bench has at most twelve runs
+    reset_all();
+    test_spectrum();
   endtask
 
   task automatic test_idle();
@@ -972,7 +1016,7 @@ module ncal_tb;
     release_core_side();
 
     // reset values
-    for (int a = 0; a < 8'h30; a++)
+    for (int a = 0; a < 8'h40; a++)
       if (known_register(8'(a)) && a != STATUS && a != ERRORS && a != ROUNDS && (a < ENTRY0 || a > ENTRY3))
         check_reg(8'(a));
     expect_reg(ERRORS, 16'h0000);
@@ -983,7 +1027,7 @@ module ncal_tb;
       fail($sformatf("STATUS reads 0x%04h with the stream running and rx_en low", status));
 
     // unlisted addresses
-    unlisted = '{8'h18, 8'h1B, 8'h1F, 8'h30, 8'h3F, 8'h40, 8'h7E, 8'h80, 8'hA5, 8'hFF};
+    unlisted = '{8'h19, 8'h1B, 8'h1F, 8'h40, 8'h4F, 8'h7E, 8'h80, 8'hA5, 8'hB0, 8'hFF};
     foreach (unlisted[i]) begin
       write_reg(unlisted[i], 16'hFFFF);
       expect_reg(unlisted[i], 16'h0000);
@@ -1028,6 +1072,9 @@ module ncal_tb;
       writable.push_back(WEIGHT0 + 8'(j));
     for (int k = 0; k < 16; k++)
       writable.push_back(TAP0 + 8'(k));
+    writable.push_back(BASIS);
+    for (int i = 0; i < 16; i++)
+      writable.push_back(DIR0 + 8'(i));
     foreach (patterns[p])
       foreach (writable[i]) begin
         write_reg(writable[i], patterns[p] ^ 16'(i * 16'h0101));
@@ -1046,7 +1093,9 @@ module ncal_tb;
     foreach (patterns[p]) begin
       write_reg(CTRL, patterns[p]);
       check_reg(CTRL);
+      check_reg(BASIS);
     end
+    directions_at_ports();
 
     // tap writes during calibration are dropped and flagged
     write_reg(CTRL, 16'h0001);
@@ -1056,7 +1105,7 @@ module ncal_tb;
     write_reg(TAP0 + 1, 16'h0123);
     check_reg(TAP0 + 1);
     expect_reg(ERRORS, 16'h0040);
-    write_reg(ERRORS, 16'h003F);
+    write_reg(ERRORS, 16'h00BF);
     expect_reg(ERRORS, 16'h0040);
     write_reg(ERRORS, 16'h0040);
     expect_reg(ERRORS, 16'h0000);
@@ -1130,25 +1179,32 @@ module ncal_tb;
     stop_search_and_compare(0);
   endtask
 
-  // the moves that one round's evaluation applies, recomputed from its frozen entries
-  task automatic check_moves();
+  // core_clk cycles of a round, with some room for the evaluation and the swap
+  function automatic int round_cycles(int dwell);
+    return 8 * (8 * (dwell - 1) + 80) + 200;
+  endfunction
+
+  // the moves that one round's evaluation applies, recomputed from its frozen entries. pointer_origin is
+  // the ROUNDS count at the last restart of the pointer
+  task automatic check_moves(int pointer_origin = 0);
     logic [15:0] data;
     int rounds_now;
     int reached;
-    int tap;
-    int step;
+    int pair;
+    int sign;
     int dwell;
     int base[16];
     int moved[16];
+    int net[16];
     int frames[8];
     longint energy[8];
     longint sum;
     int weight;
     read_reg(ROUNDS, data);
-    wait_rounds(int'(data) + 1, 4000, rounds_now);
+    dwell = shadow[DWELL];
+    wait_rounds(int'(data) + 1, 2 * round_cycles(dwell), rounds_now);
 
     // long states keep the frozen copy in place while it is read
-    dwell = shadow[DWELL];
     write_reg(DWELL, 16'd255);
     for (int k = 0; k < ntaps_dut; k++) begin
       read_reg(TAP0 + 8'(k), data);
@@ -1175,22 +1231,32 @@ module ncal_tb;
     end
     write_reg(DWELL, 16'(dwell));
 
-    // moves of round rounds_now - 1 take effect at the start of round rounds_now + 1
-    moved = base;
+    // moves of round rounds_now - 1 take effect at the start of round rounds_now + 1, summed over the pairs
+    // before one saturation
+    for (int k = 0; k < 16; k++)
+      net[k] = 0;
     for (int i = 0; i < 4; i++) begin
-      tap = (4 * (rounds_now - 1) + i) % ntaps_dut;
-      step = 0;
+      sign = 0;
       if (frames[2 * i] == frames[2 * i + 1] && energy[2 * i] > energy[2 * i + 1])
-        step = -shadow[MU];
+        sign = -1;
       if (frames[2 * i] == frames[2 * i + 1] && energy[2 * i] < energy[2 * i + 1])
-        step = shadow[MU];
-      moved[tap] += step;
-      if (moved[tap] > 2047)
-        moved[tap] = 2047;
-      if (moved[tap] < -2048)
-        moved[tap] = -2048;
+        sign = 1;
+      pair = 4 * (rounds_now - 1 - pointer_origin) + i;
+      for (int k = 0; k < ntaps_dut; k++)
+        if (basis_mode())
+          net[k] += sign * coefficient(pair % direction_count(), k);
+        else if (k == pair % ntaps_dut)
+          net[k] += sign;
+    end
+    moved = base;
+    for (int k = 0; k < ntaps_dut; k++) begin
+      moved[k] = base[k] + shadow[MU] * net[k];
+      if (moved[k] > 2047)
+        moved[k] = 2047;
+      if (moved[k] < -2048)
+        moved[k] = -2048;
     end
-    wait_rounds(rounds_now + 1, 20000, reached);
+    wait_rounds(rounds_now + 1, 20000 + 2 * round_cycles(dwell), reached);
     for (int k = 0; k < ntaps_dut; k++)
       expect_reg(TAP0 + 8'(k), 16'(moved[k]), $sformatf(" (TAP%0d after the moves of round %0d)", k, rounds_now - 1));
   endtask
@@ -1303,6 +1369,8 @@ module ncal_tb;
     write_reg(ENTRY_SEL, 16'h00C5);
     write_reg(WEIGHT0 + 3, 16'hABCD);
     write_reg(WEIGHT0, 16'h0F0F);
+    write_reg(BASIS, 16'h0002);
+    write_reg(DIR0 + 9, 16'h7A5C);
   endtask
 
   task automatic check_settings_body();
@@ -1317,6 +1385,9 @@ module ncal_tb;
       check_reg(WEIGHT0 + 8'(j));
     for (int k = 0; k < 16; k++)
       check_reg(TAP0 + 8'(k));
+    check_reg(BASIS);
+    for (int i = 0; i < 16; i++)
+      check_reg(DIR0 + 8'(i));
   endtask
 
   // after a core reset: settings back to reset values, stream restarted with a trial
@@ -1431,6 +1502,7 @@ module ncal_tb;
     trial_interrupted(1);
     run_checked(100);
     entry_cut_sweep();
+    entry_load_cut_sweep();
   endtask
 
   // a restart, then TRIAL_EN cleared or a tap written while the trial runs
@@ -1593,6 +1665,7 @@ module ncal_tb;
     for (int offset = 0; offset <= span; offset++)
       cut_transfer(CORE, offset, offset % 2 == 1);
     $display("swept reset assertion over %0d core_clk cycles of a transfer", span + 1);
+    new_registers_after_resets();
   endtask
 
   task automatic test_phases();
@@ -1812,6 +1885,7 @@ module ncal_tb;
 
     // band 0 alone is weighted, so that +STEP and -STEP states differ in energy
     write_reg(CTRL, 16'h0000);
+    write_reg(BASIS, 16'h0000);
     write_reg(TAP0 + 3, 16'd160);
     write_reg(WEIGHT0, 16'h0001);
     write_reg(WEIGHT0 + 1, 16'h0000);
@@ -2002,6 +2076,7 @@ module ncal_tb;
 
     // moves of zero keep the base set, so that every round of the constant stream is alike
     write_reg(CTRL, 16'h0000);
+    write_reg(BASIS, 16'h0000);
     write_reg(TAP0 + 3, 16'd160);
     write_reg(MU, 16'h0000);
     write_reg(DWELL, 16'h0001);
@@ -2070,6 +2145,128 @@ module ncal_tb;
     check_settings();
   endtask
 
+  longint ack_rise = 0;
+
+  always @(posedge reg_ack)
+    ack_rise = $time;
+
+  function automatic bit same_upper(logic [15:0] first[4], logic [15:0] second[4]);
+    return first[1] === second[1] && first[2] === second[2] && first[3] === second[3];
+  endfunction
+
+  // reg_rst_n swept over an ENTRY0 read that meets no evaluation, one core_clk cycle apart, with the request dropped
+  task automatic entry_load_cut_sweep();
+    logic [15:0] data;
+    logic [15:0] kept[4];
+    logic [15:0] selected[4];
+    logic [15:0] words[4];
+    bit acked;
+    longint asserted;
+    longint acknowledged;
+    int span;
+    int completed;
+    int late;
+    int loaded;
+    int unloaded;
+    out.stop();
+    set_rx_en(0);
+    cycles(100);
+
+    // entry 1 is read by the cut reads, entry 0 stands in the holding register before each
+    read_entry(8'h01, selected);
+    read_entry(8'h00, kept);
+    if (same_upper(kept, selected))
+      fail("frozen entries 0 and 1 read alike, so the holding register's source would not show");
+    if (selected[0] === 16'h0000)
+      fail("entry 1 reads 0 in ENTRY0, so a cleared reply would not show");
+    write_reg(ENTRY_SEL, 16'h0001);
+    read_reg(ENTRY0, data);
+    span = int'((regs.last_cycles + 2) * reg_period / period);
+    write_reg(ENTRY_SEL, 16'h0000);
+    read_reg(ENTRY0, data);
+    write_reg(ENTRY_SEL, 16'h0001);
+
+    completed = 0;
+    late = 0;
+    loaded = 0;
+    unloaded = 0;
+    for (int offset = 0; offset <= span; offset++) begin
+      fork
+        regs.attempt(0, ENTRY0, '0, acked, data);
+        begin
+          wait (reg_req);
+          #(offset * period + 137);
+          assert_resets(REG);
+          asserted = $time;
+          if (reg_req)
+            regs.drop();
+          #(minimum_release(REG, $time, 0) - $time);
+          release_resets(REG);
+        end
+      join
+      acknowledged = ack_rise;
+
+      // the holding register holds one whole entry, that of the cut read or the one before it
+      @(negedge reg_clk);
+      regs.raise(0, ENTRY1, '0);
+      regs.finish(regs.limit_for(ENTRY1), words[1]);
+      read_reg(ENTRY2, words[2]);
+      read_reg(ENTRY3, words[3]);
+      if (acked) begin
+        completed++;
+        if (!same_upper(words, selected))
+          fail($sformatf("ENTRY1 to ENTRY3 read 0x%04h 0x%04h 0x%04h after an acknowledged ENTRY0 read, expected %s",
+                         words[1], words[2], words[3], $sformatf("0x%04h 0x%04h 0x%04h", selected[1], selected[2],
+                         selected[3])));
+
+        if (acknowledged > asserted)
+          late++;
+        if (data !== selected[0])
+          fail($sformatf("ENTRY0 reads 0x%04h in an access acknowledged %s reg_rst_n fell, expected 0x%04h", data,
+                         acknowledged > asserted ? "after" : "before", selected[0]));
+      end else if (same_upper(words, selected)) begin
+        loaded++;
+      end else if (same_upper(words, kept)) begin
+        unloaded++;
+      end else begin
+        fail($sformatf("ENTRY1 to ENTRY3 read 0x%04h 0x%04h 0x%04h after reg_rst_n cut an ENTRY0 read, expected %s",
+                       words[1], words[2], words[3], $sformatf("0x%04h 0x%04h 0x%04h or 0x%04h 0x%04h 0x%04h",
+                       selected[1], selected[2], selected[3], kept[1], kept[2], kept[3])));
+      end
+      if ($test$plusargs("verbose"))
+        $display("reg_rst_n %0d core_clk cycles into an ENTRY0 read: %s, reply 0x%04h", offset,
+                 acked ? "acknowledged" : same_upper(words, selected) ? "loaded without reg_ack" : "not loaded", data);
+
+      // a new ENTRY0 read makes the four words agree again
+      read_reg(ENTRY0, data);
+      if (data !== selected[0])
+        fail($sformatf("ENTRY0 reads 0x%04h after a read of it was cut by reg_rst_n, expected 0x%04h", data,
+                       selected[0]));
+      for (int i = 1; i < 4; i++)
+        expect_reg(ENTRY0 + 8'(i), selected[i], " (after ENTRY0 was read again)");
+
+      // entry 0 back in the holding register
+      write_reg(ENTRY_SEL, 16'h0000);
+      read_reg(ENTRY0, data);
+      write_reg(ENTRY_SEL, 16'h0001);
+    end
+    $display("reg_rst_n swept over %0d core_clk cycles of an ENTRY0 read: %s, %s", span + 1,
+             $sformatf("%0d acknowledged (%0d after the pin fell)", completed, late),
+             $sformatf("%0d loaded without reg_ack, %0d not loaded", loaded, unloaded));
+    if (completed == 0 || loaded == 0 || unloaded == 0)
+      fail("the sweep missed one of the three outcomes of an ENTRY0 read cut by reg_rst_n");
+    if (late == 0)
+      fail("the sweep acknowledged no ENTRY0 read after reg_rst_n fell");
+
+    // core_rst_n clears the holding register
+    if (kept[1] == '0 && kept[2] == '0 && kept[3] == '0)
+      fail("entry 0 reads 0 in ENTRY1 to ENTRY3, so a clear by core_rst_n would not show");
+    pulse_resets(CORE, 0);
+    shadow_reset();
+    for (int i = 1; i < 4; i++)
+      expect_reg(ENTRY0 + 8'(i), 16'h0000, " (holding register after core_rst_n)");
+  endtask
+
   // weighted energy per frame of one state of the frozen copy
   task automatic frozen_energy(int state, output real energy, output int frames);
     longint sum;
@@ -2162,6 +2359,346 @@ module ncal_tb;
     end
   endtask
 
+  // writes of the mode and the directions during a search, and the present-form CTRL write
+  task automatic directions_at_ports();
+    write_reg(CTRL, 16'h0000);
+    write_reg(BASIS, 16'h0005);
+    write_reg(DIR0 + 2, 16'h8F71);
+    check_reg(BASIS);
+    check_reg(DIR0 + 2);
+    expect_errors(16'h0000, 16'hFFFF);
+
+    // ignored and acknowledged while SEARCH_EN is set, and flagged in ERRORS
+    write_reg(CTRL, 16'h0001);
+    write_reg(BASIS, 16'h0002);
+    check_reg(BASIS);
+    expect_errors(BASIS_IGNORED, 16'hFFFF);
+    for (int i = 0; i < 16; i++) begin
+      write_reg(DIR0 + 8'(i), 16'(16'h1357 * (i + 1)));
+      check_reg(DIR0 + 8'(i));
+    end
+    expect_errors(BASIS_IGNORED, 16'hFFFF);
+    write_reg(ERRORS, 16'h007F);
+    expect_errors(BASIS_IGNORED, 16'hFFFF);
+    write_reg(TAP0, 16'h0100);
+    expect_errors(BASIS_IGNORED | 16'h0040, 16'hFFFF);
+    write_reg(ERRORS, BASIS_IGNORED);
+    expect_errors(16'h0040, 16'hFFFF);
+    write_reg(ERRORS, 16'h0040);
+    expect_errors(16'h0000, 16'hFFFF);
+
+    // CTRL holds no mode bit, and the present-form write leaves the mode and the directions as they are
+    write_reg(CTRL, 16'h0004);
+    check_reg(CTRL);
+    check_reg(BASIS);
+    write_reg(CTRL, 16'h0000);
+    write_reg(TAP0 + 3, 16'h0123);
+    write_reg(TAP0 + 4, 16'h0FED);
+    write_reg(CTRL, 16'h0003);
+    check_reg(CTRL);
+    check_reg(BASIS);
+    for (int i = 0; i < 16; i++)
+      check_reg(DIR0 + 8'(i));
+    write_reg(CTRL, 16'h0007);
+    check_reg(CTRL);
+    check_reg(BASIS);
+    expect_errors(16'h0000, 16'hFFFF);
+    write_reg(CTRL, 16'h0000);
+  endtask
+
+  // A write to BASIS and to every direction register in the first access after core_rst_n alone and after
+  // reg_rst_n alone, each at its minimum length. core_rst_n sets SEARCH_EN, so those writes are ignored.
+  task automatic new_registers_after_resets();
+    logic [15:0] data;
+    logic [15:0] value;
+    logic [7:0] address;
+    for (int side = 0; side < 2; side++)
+      for (int r = 0; r < 17; r++) begin
+        address = r == 0 ? BASIS : DIR0 + 8'(r - 1);
+        value = 16'(case_data::random());
+        if (side == 0) begin
+          pulse_resets(CORE, 0);
+          shadow_reset();
+        end else begin
+          if ((shadow[CTRL] & 1) != 0)
+            write_reg(CTRL, 16'h0002);
+          pulse_resets(REG, 0);
+        end
+        @(negedge reg_clk);
+        regs.raise(1, address, value);
+        regs.finish(regs.limit_for(address), data);
+        shadow_write(address, value);
+        check_reg(address);
+        expect_errors(side == 0 ? BASIS_IGNORED : 16'h0000, 16'hFFFF);
+        if (side == 0) begin
+          write_reg(ERRORS, BASIS_IGNORED);
+          write_reg(CTRL, 16'h0002);
+          write_reg(address, value);
+          check_reg(address);
+          expect_errors(16'h0000, 16'hFFFF);
+        end
+      end
+    $display("wrote BASIS and DIR0_0 to DIR3_3 in the first access after core_rst_n and after reg_rst_n");
+  endtask
+
+  // States of a constant stream in direction mode, told apart by the tap sums of their sets. The search moves
+  // nothing (MU 0), so a state's set is the base set with its direction times +STEP or -STEP added. STEP may
+  // change: a set committed before the write's request uses the old value, one committed after its reg_ack
+  // the new one, and one committed in between either.
+  bit dirs_on = 0;
+  bit dirs_restart = 0;
+  int dirs_count = 1;
+  int dirs_sum[4];
+  int dirs_base_sum = 0;
+  int dirs_pointer = 0;
+  int dirs_state = 0;
+  int dirs_states = 0;
+  int dirs_rounds = 0;
+  int dirs_bases = 0;
+  int dirs_last = 0;
+  bit dirs_valid_before = 0;
+  int step_old = 0;
+  int step_new = 0;
+  longint step_request = -1;
+  longint step_ack = -1;
+  int step_either = 0;
+
+  function automatic bit step_allowed(longint committed, int step);
+    if (step_request < 0 || committed < step_request)
+      return step == (step_request < 0 ? step_new : step_old);
+    if (step_ack >= 0 && committed > step_ack)
+      return step == step_new;
+    return step == step_old || step == step_new;
+  endfunction
+
+  function automatic void judge_direction_state(int value, longint committed);
+    int j;
+    int sign;
+    int expected_old;
+    int expected_new;
+    j = (dirs_pointer + dirs_state / 2) % dirs_count;
+    sign = dirs_state % 2 == 0 ? 1 : -1;
+    expected_old = constant_output(0, 7, dirs_base_sum + sign * step_old * dirs_sum[j]);
+    expected_new = constant_output(0, 7, dirs_base_sum + sign * step_new * dirs_sum[j]);
+    if (!((value == expected_new && step_allowed(committed, step_new))
+          || (value == expected_old && step_allowed(committed, step_old))))
+      fail($sformatf("dec_data sample %0d in state %0d of a round at pointer %0d (direction %0d), expected %0d for STEP %0d%s",
+                     value, dirs_state, dirs_pointer, j, step_allowed(committed, step_new) ? expected_new : expected_old,
+                     step_allowed(committed, step_new) ? step_new : step_old,
+                     step_allowed(committed, step_new) && step_allowed(committed, step_old) ?
+                       $sformatf(" or %0d for STEP %0d", expected_old, step_old) : ""));
+    if (step_request >= 0 && committed >= step_request && (step_ack < 0 || committed <= step_ack))
+      step_either++;
+    dirs_states++;
+    dirs_state++;
+    if (dirs_state == 8) begin
+      dirs_state = 0;
+      dirs_pointer = (dirs_pointer + 4) % dirs_count;
+      dirs_rounds++;
+    end
+  endfunction
+
+  always @(negedge core_clk) begin
+    int value;
+    longint committed;
+    if (dirs_on && dec_valid) begin
+      value = int'(signed'(dec_data[14:0]));
+      for (int i = 1; i < 4; i++)
+        if (int'(signed'(dec_data[15 * i +: 15])) != value)
+          fail($sformatf("dec_data 0x%015h holds unequal samples of a constant stream", dec_data));
+
+      // a set committed at edge c is used from the word loaded at c + 1, which leaves six edges later
+      committed = edge_time(edge_now() - 7);
+      if (!dirs_valid_before && dirs_restart) begin
+        dirs_state = 0;
+        dirs_restart = 0;
+      end
+      if (!dirs_valid_before || value != dirs_last) begin
+        if (value == constant_output(0, 7, dirs_base_sum)) begin
+          dirs_state = 0;
+          dirs_bases++;
+        end else if (dirs_valid_before || value != dirs_last) begin
+          judge_direction_state(value, committed);
+        end
+        dirs_last = value;
+      end
+    end
+    dirs_valid_before = dirs_on && dec_valid;
+  end
+
+  task automatic wait_direction_rounds(int count);
+    int target;
+    longint start;
+    target = dirs_rounds + count;
+    start = edge_now();
+    while (dirs_rounds < target) begin
+      cycles(1);
+      if (edge_now() - start > 1000 * count)
+        fail($sformatf("only %0d of %0d rounds seen on dec_data", dirs_rounds - target + count, count));
+    end
+  endtask
+
+  // waits until the round pointer is not 0, so that its restart shows
+  task automatic wait_pointer_moved();
+    longint start;
+    start = edge_now();
+    while (dirs_pointer == 0) begin
+      cycles(1);
+      if (edge_now() - start > 4000)
+        fail("the direction pointer stayed at 0 for 4000 core_clk cycles");
+    end
+  endtask
+
+  // the search is stopped, a register of the directions is written again with the value it holds, and the next
+  // round must start at direction 0
+  task automatic restart_pointer(logic [7:0] address);
+    wait_pointer_moved();
+    write_reg(CTRL, 16'h0002);
+    write_reg(address, 16'(shadow[address]));
+    dirs_pointer = 0;
+    dirs_state = 0;
+    write_reg(CTRL, 16'h0003);
+    wait_direction_rounds(2);
+  endtask
+
+  // direction sequence, pointer and STEP at the ports, on a constant stream
+  task automatic directions_on_constant_stream();
+    logic [15:0] status;
+    logic [15:0] data;
+    int steps[2];
+    int gap;
+    reset_all();
+    case_data::make_constant(0, 7);
+    release_core_side();
+
+    // three directions whose coefficient sums are 1, 2 and 3, one with a negative coefficient
+    write_reg(CTRL, 16'h0000);
+    write_reg(TAP0 + 3, 16'd160);
+    write_reg(DWELL, 16'h0001);
+    write_reg(MU, 16'h0000);
+    write_reg(STEP, 16'd16);
+    write_reg(BASIS, 16'h0006);
+    for (int i = 0; i < 16; i++)
+      write_reg(DIR0 + 8'(i), 16'h0000);
+    write_reg(DIR0, 16'h1000);
+    write_reg(DIR0 + 5, 16'h0002);
+    write_reg(DIR0 + 9, 16'h0F40);
+    write_reg(CTRL, 16'h0003);
+    trial_on = 1;
+    settings_from_shadow();
+    dirs_count = direction_count();
+    for (int j = 0; j < dirs_count; j++) begin
+      dirs_sum[j] = 0;
+      for (int k = 0; k < ntaps_dut; k++)
+        dirs_sum[j] += coefficient(j, k);
+    end
+    if (dirs_sum[0] != 1 || dirs_sum[1] != 2 || dirs_sum[2] != 3)
+      fail("the bench's directions for the constant stream are not the ones intended");
+    dirs_base_sum = 0;
+    for (int k = 0; k < ntaps_dut; k++)
+      dirs_base_sum += shadow[TAP0 + k];
+    step_new = shadow[STEP];
+    step_old = step_new;
+    step_request = -1;
+    dirs_pointer = 0;
+    dirs_state = 0;
+    set_rx_en(1);
+    release_stages(0, 0);
+    first_valid_within(20, "the stage resets' release");
+
+    // the samples are equal once the taps hold only the constant stream, well inside the trial
+    cycles(30);
+    dirs_on = 1;
+    expect_errors(16'h0030, 16'hFFFF);
+    clear_errors();
+    wait_trial(4000);
+    out.steady = 1;
+    wait_direction_rounds(3);
+
+    // STEP written at random points of the states
+    steps = '{40, 16};
+    for (int w = 0; w < 16; w++) begin
+      cycles(case_data::random_range(5, 90));
+      step_old = step_new;
+      step_new = steps[w % 2];
+      step_ack = -1;
+      step_request = $time;
+      write_reg(STEP, 16'(step_new));
+      step_ack = regs.ack_time;
+      cycles(20);
+    end
+    wait_direction_rounds(1);
+    step_request = -1;
+    $display("STEP written 16 times during rounds, %0d states committed between a request and its reg_ack",
+             step_either);
+
+    // rx_en falls in mid-round: the abandoned round repeats its directions. States 2 to 5 only, because the
+    // bench moves its pointer at state 7's commit and the round ends later, at its swap.
+    for (int a = 0; a < 3; a++) begin
+      forever begin
+        read_status(status);
+        if (status[3] && !status[7] && status[6:4] >= 3'd2 && status[6:4] <= 3'd5)
+          break;
+      end
+      gap = case_data::random_range(8, 40);
+      dirs_restart = 1;
+      set_rx_en(0);
+      cycles(gap);
+      set_rx_en(1);
+      wait_direction_rounds(1);
+    end
+
+    // accepted writes of BASIS and of a direction register restart the pointer, and a write during a search does not
+    restart_pointer(BASIS);
+    restart_pointer(DIR0 + 15);
+    restart_pointer(DIR0 + 5);
+    wait_pointer_moved();
+    write_reg(BASIS, 16'h0002);
+    write_reg(DIR0, 16'h0000);
+    wait_direction_rounds(2);
+    expect_errors(BASIS_IGNORED, 16'hFFFF);
+    write_reg(ERRORS, BASIS_IGNORED);
+    read_reg(ROUNDS, data);
+    dirs_on = 0;
+    $display("%0d direction states in %0d rounds on a constant stream, %0d base sets, ROUNDS %0d", dirs_states,
+             dirs_rounds, dirs_bases, data);
+    expect_errors(16'h0000, 16'hFFFF);
+  endtask
+
+  // search cases in direction mode: base taps against the model after R rounds
+  task automatic basis_case(string name);
+    int reached;
+    begin_case(name, -1);
+    if (!basis_mode() || direction_count() != case_data::ndir)
+      fail($sformatf("case %s leaves BASIS 0x%04h, meta.txt gives direction mode with %0d directions", name,
+                     shadow[BASIS], case_data::ndir));
+    begin_search_stream();
+    wait_rounds(case_data::rounds, case_data::words, reached);
+    stop_search_and_compare(1);
+  endtask
+
+  task automatic test_basis();
+    logic [15:0] data;
+    string names[3];
+    names = '{"basis_ndir1", "basis_ndir3", "basis_ndir4"};
+    foreach (names[i]) begin
+      if (i > 0)
+        reset_all();
+      basis_case(names[i]);
+    end
+
+    // the reset directions, then the moves of one round recomputed from the frozen copy
+    reset_all();
+    basis_case("basis_calibrate");
+    restart_words();
+    wait_trial(4000);
+    out.steady = 1;
+    write_reg(CTRL, 16'h0003);
+    check_moves();
+    expect_errors(16'h0000, 16'hFFFF);
+    directions_on_constant_stream();
+  endtask
+
   task automatic test_calibrate();
     real reference;
     real last;
@@ -2261,6 +2798,7 @@ module ncal_tb;
       "workload": run_limit = 20_000_000;
       "registers": run_limit = 40_000_000;
       "calibrate": run_limit = 100_000_000;
+      "basis": run_limit = 300_000_000;
       default: run_limit = 40_000_000;
     endcase
     fork
@@ -2282,6 +2820,7 @@ module ncal_tb;
       "calibrate": test_calibrate();
       "dwell": test_dwell();
       "spectrum": test_spectrum();
+      "basis": test_basis();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("accesses %0d, longest local %0d and waiting %0d reg_clk cycles", regs.accesses, regs.longest_local,
