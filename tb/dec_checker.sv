module dec_checker (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        stg1_rst_n,
  input logic        stg2_rst_n,
  input logic        rx_en,
  input logic [59:0] dec_data,
  input logic        dec_valid,
  input int          latest
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PIPELINE = 6;
  localparam int CORE_EFFECT = 5;
  localparam int STAGE_EFFECT = 16;
  localparam int WINDOW = 64;
  localparam int WINDOW_BACK = 40;

  bit monitor_on = 0;
  longint edge_number = 0;
  bit rx_en_at[256];
  int core_reset_edges = 0;
  int stage_reset_edges = 0;

  // dec_valid follows rx_en while the stream runs undisturbed
  bit steady = 0;
  int valid_words = 0;

  // comparison with dec.hex or the model
  bit comparing = 0;
  int skip = 0;
  int resume_skip = 4;
  bit located = 0;
  longint latencies[$];
  int compared = 0;
  bit valid_before = 0;

  bit use_dec = 1;
  int expect_delay = 4;
  int expect_slip = 1;
  int expect_taps[16];

  // a setting changed while the stream runs
  bit changing = 0;
  bit changed = 0;
  bit mixed_allowed = 0;
  bit mixed_used = 0;
  longint change_earliest = 0;
  longint change_deadline = 0;
  int next_delay = 4;
  int next_slip = 1;
  int next_taps[16];

  initial begin
    for (int i = 0; i < 256; i++)
      rx_en_at[i] = 0;
    for (int k = 0; k < 16; k++) begin
      expect_taps[k] = 0;
      next_taps[k] = 0;
    end
  end

  always @(posedge core_clk) begin
    edge_number++;
    rx_en_at[edge_number[7:0]] = rx_en;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    stage_reset_edges = stg1_rst_n && stg2_rst_n ? 0 : stage_reset_edges + 1;
  end

  function automatic logic [59:0] expected(int m, bit use_next);
    if (use_next)
      return case_data::model_word(m, next_delay, next_slip, next_taps, case_data::ntaps);
    if (use_dec)
      return case_data::dec[m];
    return case_data::model_word(m, expect_delay, expect_slip, expect_taps, case_data::ntaps);
  endfunction

  function automatic void restart(int words_to_skip);
    comparing = 1;
    skip = words_to_skip;
    located = 0;
    latencies.delete();
    compared = 0;
    changing = 0;
  endfunction

  function automatic void stop();
    comparing = 0;
    located = 0;
    latencies.delete();
    changing = 0;
    steady = 0;
  endfunction

  function automatic void begin_change(longint earliest, bit allow_mixed);
    if (latencies.size() != 1)
      verdict::fail("a setting was changed before the output was located");
    changing = 1;
    changed = 0;
    mixed_allowed = allow_mixed;
    mixed_used = 0;
    change_earliest = earliest;
    change_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void set_deadline(longint last_edge);
    change_deadline = last_edge;
  endfunction

  function automatic void end_change();
    if (!changed)
      verdict::fail("the new setting never reached dec_data");
    changing = 0;
    use_dec = 0;
    expect_delay = next_delay;
    expect_slip = next_slip;
    expect_taps = next_taps;
  endfunction

  function automatic longint latency();
    return latencies.size() == 1 ? latencies[0] : -1;
  endfunction

  function automatic void judge_change(int line, logic [59:0] word, longint edge_now);
    logic [59:0] before_word;
    logic [59:0] after_word;
    before_word = expected(line, 0);
    after_word = expected(line, 1);
    if (changed) begin
      if (word != after_word)
        verdict::fail($sformatf("dec_data 0x%015h differs from the new setting's 0x%015h (line %0d)", word, after_word, line));
    end else if (word == after_word && word != before_word) begin
      if (edge_now < change_earliest)
        verdict::fail("dec_data followed the new setting before it was written");
      changed = 1;
    end else if (word == before_word) begin
      if (edge_now > change_deadline && word != after_word)
        verdict::fail($sformatf("dec_data still follows the old setting %0d edges after the access ended",
                                edge_now - change_deadline));
    end else if (mixed_allowed && !mixed_used && edge_now >= change_earliest) begin
      mixed_used = 1;
    end else begin
      verdict::fail($sformatf("dec_data 0x%015h follows neither the old (0x%015h) nor the new setting (0x%015h), line %0d",
                              word, before_word, after_word, line));
    end
  endfunction

  function automatic void compare(logic [59:0] word, longint edge_now);
    longint line;
    longint first;
    longint kept[$];
    if (!located) begin
      first = longint'(latest) - WINDOW_BACK;
      if (first < 0)
        first = 0;
      for (longint j = first; j < first + WINDOW && j < case_data::words; j++)
        if (expected(int'(j), 0) == word)
          latencies.push_back(edge_now - j);
      if (latencies.size() == 0)
        verdict::fail($sformatf("dec_data 0x%015h matches no line from %0d to %0d", word, first, first + WINDOW - 1));
      located = 1;
      compared = 1;
      return;
    end
    foreach (latencies[i]) begin
      line = edge_now - latencies[i];
      if (line < 0 || line >= case_data::words)
        verdict::fail($sformatf("output line %0d lies outside the case's %0d words", line, case_data::words));
      if (changing && latencies.size() == 1)
        judge_change(int'(line), word, edge_now);
      else if (expected(int'(line), 0) == word)
        kept.push_back(latencies[i]);
    end
    if (!changing) begin
      if (kept.size() == 0) begin
        line = edge_now - latencies[0];
        verdict::fail($sformatf("dec_data 0x%015h, expected 0x%015h (line %0d)", word, expected(int'(line), 0), line));
      end
      latencies = kept;
    end
    compared++;
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (!dec_valid && dec_data != '0)
        verdict::fail($sformatf("dec_data is 0x%015h while dec_valid is low", dec_data));
      if (core_reset_edges >= CORE_EFFECT && dec_valid)
        verdict::fail("dec_valid is high during core reset");
      if (stage_reset_edges >= STAGE_EFFECT && dec_valid)
        verdict::fail("dec_valid is high while a stage is in reset");
      if (dec_valid && !rx_en_at[(edge_number - PIPELINE) & 255])
        verdict::fail("dec_valid is high for a word loaded while rx_en was low");
      if (steady && dec_valid != rx_en_at[(edge_number - PIPELINE) & 255])
        verdict::fail($sformatf("dec_valid is %0d, but rx_en was %0d six edges earlier", dec_valid,
                                rx_en_at[(edge_number - PIPELINE) & 255]));
      if (dec_valid)
        valid_words++;
      // the first words after a gap hold history from before it
      if (comparing && dec_valid) begin
        if (located && !valid_before)
          skip = resume_skip;
        if (skip > 0)
          skip--;
        else
          compare(dec_data, edge_number);
      end
    end
    valid_before = dec_valid;
  end

endmodule
