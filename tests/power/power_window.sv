module power_window;
  timeunit 1ps;
  timeprecision 1ps;

  // The design's activity is dumped from +from_ns to +to_ns of a bench run, into +vcd=FILE.
  initial begin
    longint from_ns;
    longint to_ns;
    string file;
    if (!$value$plusargs("from_ns=%d", from_ns) || !$value$plusargs("to_ns=%d", to_ns) ||
        !$value$plusargs("vcd=%s", file) || to_ns <= from_ns) begin
      $error("power_window: +from_ns, +to_ns and +vcd are needed, with to_ns after from_ns");
      $finish;
    end
    $dumpfile(file);
    #(from_ns * 1000);
    $dumpvars(0, ncal_tb.dut);
    #((to_ns - from_ns) * 1000);
    $dumpoff;
    $display("power_window: %0d to %0d ns dumped to %s", from_ns, to_ns, file);
  end

endmodule
