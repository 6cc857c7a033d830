--- a/tb/ncal_tb.sv
+++ b/tb/ncal_tb.sv
@@ -1595,6 +1595,141 @@
     $display("swept reset assertion over %0d core_clk cycles of a transfer", span + 1);
   endtask
 
+  // A read acknowledged at the first reg_clk edge after a reset pin fell returns the register's data. Release 1.0
+  // clears the reply at the third core_clk edge after the fall, and the port masks reg_ack from its second reg_clk
+  // edge, so each fall lies at least REPLY_LEAD before that first edge, where a cleared reply is certain to show.
+  // The falls are spread over the rest of that reg_clk cycle.
+  localparam longint REPLY_LEAD = 2600;
+  localparam int REPLY_POINTS = 5;
+
+  longint ack_rise = 0;
+  int reply_cuts = 0;
+
+  always @(posedge reg_ack)
+    ack_rise = $time;
+
+  function automatic longint reply_lead(int point);
+    return REPLY_LEAD + 10 + longint'(point) * (reg_period - REPLY_LEAD - 20) / (REPLY_POINTS - 1);
+  endfunction
+
+  // reg_clk edges from the edge that takes a read of the address to the edge that takes its reg_ack, with no reset
+  task automatic reply_edges(logic [7:0] address, logic [15:0] value, output int edges);
+    logic [15:0] data;
+    longint taken;
+    ack_rise = 0;
+    regs.raise(0, address, '0);
+    taken = rise_after($time, reg_origin, reg_period, 1);
+    regs.finish(regs.limit_for(address), data);
+    if (data != value)
+      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", address, data, value));
+    edges = int'((ack_rise - taken) / reg_period);
+    if (ack_rise < taken || edges < 1)
+      fail($sformatf("reg_ack of a read of 0x%02h rose at %0d ps, before the reg_clk edge at %0d ps that took it",
+                     address, ack_rise, taken));
+  endtask
+
+  // the reset pins of mask fall lead ps before the reg_clk edge that takes reg_ack of a held read of the address
+  task automatic reply_cut(int mask, longint lead, logic [7:0] address);
+    logic [15:0] value;
+    logic [15:0] data;
+    longint raised;
+    longint due;
+    longint asserted;
+    longint cleared;
+    int edges;
+    bit acked;
+    value = shadow_read(address);
+    if (value == '0)
+      fail($sformatf("register 0x%02h holds 0, so a cleared reply would not show", address));
+    reply_edges(address, value, edges);
+    ack_rise = 0;
+    acked = 0;
+    due = 0;
+    asserted = 0;
+    fork
+      regs.attempt(0, address, '0, acked, data);
+      begin
+        wait (reg_req);
+        raised = $time;
+        due = rise_after(raised, reg_origin, reg_period, edges + 1);
+        #(due - lead - $time);
+        assert_resets(mask);
+        asserted = $time;
+        #(minimum_release(mask, asserted, 0) - $time);
+        release_resets(mask);
+      end
+    join
+    cleared = rise_after(asserted, origin, period, 3);
+    $display("reply:%s fell at %0d ps, %0d ps before the reg_clk edge at %0d ps (third core_clk edge at %0d ps); %s",
+             reset_names(mask), asserted, due - asserted, due, cleared,
+             $sformatf("reg_ack rose at %0d ps, reply 0x%04h", ack_rise, data));
+    if (due - asserted < REPLY_LEAD || rise_after(asserted, reg_origin, reg_period, 1) != due || cleared >= due)
+      fail($sformatf("the fall of%s came %0d ps before the reg_clk edge due to take reg_ack, %s", reset_names(mask),
+                     due - asserted, $sformatf("not %0d ps or more within that cycle and three core_clk edges before it",
+                     REPLY_LEAD)));
+    if (!acked)
+      fail($sformatf("a read of 0x%02h held through%s was not acknowledged", address, reset_names(mask)));
+    if (ack_rise < due || ack_rise >= due + reg_high)
+      fail($sformatf("reg_ack of a read of 0x%02h rose at %0d ps, not at the first reg_clk edge after%s fell (%0d ps)",
+                     address, ack_rise, reset_names(mask), due));
+    if (data != value)
+      fail($sformatf("register 0x%02h reads 0x%04h in a read acknowledged at the first reg_clk edge after%s fell, %s",
+                     address, data, reset_names(mask), $sformatf("%0d ps before it; expected 0x%04h", due - asserted,
+                     value)));
+    reply_cuts++;
+  endtask
+
+  // +reply_resets=reg or core runs the case for that reset alone, so that each can be shown to fail on release 1.0
+  task automatic test_reply();
+    logic [15:0] data;
+    string resets;
+    int mask;
+    if (!$value$plusargs("reply_resets=%s", resets))
+      resets = "both";
+    case (resets)
+      "both": mask = REG | CORE;
+      "reg": mask = REG;
+      "core": mask = CORE;
+      default: fail($sformatf("+reply_resets=%s: give reg, core or both", resets));
+    endcase
+    start_case("calibrate", 2, 0, 0);
+    run_checked(100);
+
+    // reg_rst_n alone: the register keeps its value, and the first access after the reset reads it
+    scribble();
+    for (int point = 0; point < ((mask & REG) ? REPLY_POINTS : 0); point++) begin
+      reply_cut(REG, reply_lead(point), WEIGHT0 + 3);
+      @(negedge reg_clk);
+      regs.raise(0, WEIGHT0 + 3, '0);
+      regs.finish(regs.limit_for(WEIGHT0 + 3), data);
+      if (data != 16'hABCD)
+        fail($sformatf("WEIGHT3 reads 0x%04h in the first access after reg_rst_n alone, expected 0xABCD", data));
+    end
+    check_settings();
+    run_checked(100);
+
+    // core_rst_n alone: settings back to reset values and the stream restarted, as after core_reset_alone
+    for (int point = 0; point < ((mask & CORE) ? REPLY_POINTS : 0); point++) begin
+      out.stop();
+      scribble();
+      reply_cut(CORE, reply_lead(point), WEIGHT0 + 3);
+      shadow_reset();
+      @(negedge reg_clk);
+      regs.raise(0, ID, '0);
+      regs.finish(regs.limit_for(ID), data);
+      if (data != 16'h4E43)
+        fail($sformatf("ID reads 0x%04h in the first access after core_rst_n", data));
+      follow_core_reset(0);
+      run_checked(100);
+    end
+    expect_errors(16'h0000, 16'hFFFF);
+    if (reply_cuts != $countones(mask) * REPLY_POINTS)
+      fail($sformatf("%0d reply cases ran, expected %0d", reply_cuts, $countones(mask) * REPLY_POINTS));
+    $display("reply: %0d reads acknowledged at the first reg_clk edge after%s fell, %0d to %0d ps before it, %s",
+             reply_cuts, mask == (REG | CORE) ? " reg_rst_n or core_rst_n" : reset_names(mask), reply_lead(0),
+             reply_lead(REPLY_POINTS - 1), "returned their data");
+  endtask
+
   task automatic test_phases();
     int skew2;
     int stagger;
@@ -2275,8 +2410,14 @@
       "idle": test_idle();
       "registers": test_registers();
       "workload": test_workload();
-      "resets": test_resets();
+      // the reply cases run after the reset tests, since sign-off takes at most twelve runs
+      "resets": begin
+        test_resets();
+        reset_all();
+        test_reply();
+      end
       "reset_lengths": test_reset_lengths();
+      "reply": test_reply();
       "phases": test_phases();
       "rx_en": test_rx_en();
       "calibrate": test_calibrate();
