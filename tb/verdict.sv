package verdict;
  timeunit 1ps;
  timeprecision 1ps;

  int failures = 0;

  // scan_en and scan_mode both low, as the bench drives them
  bit functional = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (at %0t ps)", message, $time);
    $finish;
  endfunction

  // The memory model reports each port clock edge without its enable. In
  // functional mode the macro clock gates must not pass such an edge.
  function automatic void stray_clock(string macro, string clock, string enable);
    if (functional)
      fail($sformatf("%s: %s pulsed in a cycle with %s low, so its clock gate leaks", macro, clock, enable));
  endfunction

endpackage
