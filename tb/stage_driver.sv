module stage_driver #(
  parameter bit SECOND = 0
) (
  output logic fclk,
  output logic [15:0] data
);
  timeunit 1ps;
  timeprecision 1ps;

  // clock shape and phase, set before start
  longint period = 833;
  longint high = 417;
  longint origin = 0;
  longint phase = 100;
  bit started = 0;

  // word 0 is carried by the first rising edge after reference, shifted by skew edges
  longint reference = -1;
  int skew = 0;
  longint first_edge = 0;

  longint edge_count = 0;
  int latest = -1;

  function automatic longint edge_time(longint n);
    return origin + phase + n * period;
  endfunction

  function automatic void set_reference(longint when, int shift);
    reference = when;
    skew = shift;
    first_edge = (when - origin - phase) / period + 1;
    if (when < origin + phase)
      first_edge = 0;
  endfunction

  // core interval of the edge that carries word 0
  function automatic longint word0_interval();
    return first_edge + skew;
  endfunction

  function automatic int word_index(longint n);
    if (reference < 0)
      return -1;
    return int'(n - first_edge - skew);
  endfunction

  function automatic logic [15:0] word_for(longint n);
    int j;
    j = word_index(n);
    if (j < 0 || j >= case_data::words)
      return '0;
    return SECOND ? case_data::stg2[j] : case_data::stg1[j];
  endfunction

  initial begin
    fclk = 0;
    data = '0;
    wait (started);
    data = word_for(0);
    #(edge_time(0) - $time);
    forever begin
      fclk = 1;
      latest = word_index(edge_count);
      #(high);
      fclk = 0;
      edge_count++;
      data = word_for(edge_count);
      #(period - high);
    end
  end

endmodule
