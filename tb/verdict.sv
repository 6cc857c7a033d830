package verdict;
  timeunit 1ps;
  timeprecision 1ps;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (at %0t ps)", message, $time);
    $finish;
  endfunction

endpackage
