module ncal_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ERRORS = 8'h03;
  localparam logic [7:0] DELAY = 8'h04;
  localparam logic [7:0] SLIP = 8'h05;
  localparam logic [7:0] DWELL = 8'h06;
  localparam logic [7:0] STEP = 8'h07;
  localparam logic [7:0] MU = 8'h08;
  localparam logic [7:0] ROUNDS = 8'h09;
  localparam logic [7:0] CONFIG = 8'h0A;
  localparam logic [7:0] ENTRY_SEL = 8'h0B;
  localparam logic [7:0] ENTRY0 = 8'h0C;
  localparam logic [7:0] ENTRY1 = 8'h0D;
  localparam logic [7:0] ENTRY2 = 8'h0E;
  localparam logic [7:0] ENTRY3 = 8'h0F;
  localparam logic [7:0] WEIGHT0 = 8'h10;
  localparam logic [7:0] TAP0 = 8'h20;

  localparam int STG1 = 1;
  localparam int STG2 = 2;
  localparam int CORE = 4;
  localparam int REG = 8;
  localparam int ALL = 15;

  localparam logic [15:0] FIFO_ERRORS = 16'h000F;

  // ports
  logic        core_clk;
  logic        reg_clk;
  logic        stg1_fclk;
  logic        stg2_fclk;
  logic [15:0] stg1_data;
  logic [15:0] stg2_data;
  logic        stg1_rst_n;
  logic        stg2_rst_n;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        rx_en;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [59:0] dec_data;
  logic        dec_valid;
  logic        scan_en;
  logic        scan_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  ncal dut (
    .stg1_fclk  (stg1_fclk),
    .stg1_data  (stg1_data),
    .stg1_rst_n (stg1_rst_n),
    .stg2_fclk  (stg2_fclk),
    .stg2_data  (stg2_data),
    .stg2_rst_n (stg2_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_en      (rx_en),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  stage_driver #(.SECOND(0)) stage1 (
    .fclk (stg1_fclk),
    .data (stg1_data)
  );

  stage_driver #(.SECOND(1)) stage2 (
    .fclk (stg2_fclk),
    .data (stg2_data)
  );

  reg_master regs (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  dec_checker out (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .stg1_rst_n (stg1_rst_n),
    .stg2_rst_n (stg2_rst_n),
    .rx_en      (rx_en),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .latest     (stage1.latest)
  );

  // clocks
  longint period = 833;
  longint high = 417;
  longint origin = 2000;
  longint reg_period = 4000;
  longint reg_high = 2000;
  longint reg_origin = 1000;
  bit clocks_on = 0;

  initial begin
    core_clk = 0;
    wait (clocks_on);
    #(origin - $time);
    forever begin
      core_clk = 1;
      #(high);
      core_clk = 0;
      #(period - high);
    end
  end

  initial begin
    reg_clk = 0;
    wait (clocks_on);
    #(reg_origin - $time);
    forever begin
      reg_clk = 1;
      #(reg_high);
      reg_clk = 0;
      #(reg_period - reg_high);
    end
  end

  // run settings
  string test_name = "";
  int seed = 1;
  longint run_limit = 0;
  int ntaps_dut = 12;
  longint latency_ref = -1;
  longint restart_edges = -1;
  int slip_offset = 0;
  int shadow[256];
  bit trial_on = 0;

  // what the datapath is set to, in the case's word numbering
  int now_delay = 4;
  int now_slip = 1;
  int now_taps[16];

  initial begin
    stg1_rst_n = 0;
    stg2_rst_n = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    rx_en = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    for (int i = 0; i < 256; i++)
      shadow[i] = 0;
    for (int k = 0; k < 16; k++)
      now_taps[k] = 0;
  end

  // Memory clock gates are judged in functional mode only. The mode is sampled
  // on the falling edge, away from the gated clocks' edges.
  always @(negedge core_clk)
    verdict::functional = scan_en === 1'b0 && scan_mode === 1'b0;

  function automatic void fail(string message);
    verdict::fail(message);
  endfunction

  function automatic longint edge_now();
    return out.edge_number;
  endfunction

  // core edges up to time t, as the checker counts them
  function automatic longint edge_at(longint t);
    if (t < origin)
      return 0;
    return (t - origin) / period + 1;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // clock edges, to keep asynchronous events off them
  function automatic longint edge_distance(longint t, longint start, longint clock_period, longint high_time);
    longint offset;
    longint best;
    if (t < start - 3)
      return 1000;
    offset = (t - start) % clock_period;
    if (offset < 0)
      offset += clock_period;
    best = offset;
    if (clock_period - offset < best)
      best = clock_period - offset;
    if (offset >= high_time && offset - high_time < best)
      best = offset - high_time;
    if (offset < high_time && high_time - offset < best)
      best = high_time - offset;
    return best;
  endfunction

  function automatic longint nearest_edge(longint t);
    longint best;
    longint distance;
    best = edge_distance(t, origin, period, high);
    distance = edge_distance(t, reg_origin, reg_period, reg_high);
    if (distance < best)
      best = distance;
    distance = edge_distance(t, stage1.origin + stage1.phase, period, high);
    if (distance < best)
      best = distance;
    distance = edge_distance(t, stage2.origin + stage2.phase, period, high);
    if (distance < best)
      best = distance;
    return best;
  endfunction

  task automatic to_safe_time();
    while (nearest_edge($time) < 3)
      #1;
  endtask

  // the count-th rising edge after t
  function automatic longint rise_after(longint t, longint start, longint clock_period, int count);
    longint passed;
    passed = t < start ? 0 : (t - start) / clock_period + 1;
    return start + (passed + count - 1) * clock_period;
  endfunction

  function automatic string reset_names(int mask);
    string text;
    text = "";
    if (mask & STG1)
      text = {text, " stg1_rst_n"};
    if (mask & STG2)
      text = {text, " stg2_rst_n"};
    if (mask & CORE)
      text = {text, " core_rst_n"};
    if (mask & REG)
      text = {text, " reg_rst_n"};
    return text;
  endfunction

  function automatic void drive_resets(int mask, logic level);
    if (mask & STG1)
      stg1_rst_n = level;
    if (mask & STG2)
      stg2_rst_n = level;
    if (mask & CORE)
      core_rst_n = level;
    if (mask & REG)
      reg_rst_n = level;
  endfunction

  task automatic assert_resets(int mask);
    to_safe_time();
    drive_resets(mask, 0);
  endtask

  task automatic release_resets(int mask);
    to_safe_time();
    drive_resets(mask, 1);
  endtask

  // release once every clock named in the reset table has risen often enough since the assertion
  function automatic longint minimum_release(int mask, longint asserted, int extra);
    longint last;
    longint t;
    int core_edges;
    int reg_edges;
    int stage_edges;
    core_edges = 0;
    reg_edges = 0;
    stage_edges = 0;
    if (mask & (STG1 | STG2)) begin
      core_edges = 6;
      stage_edges = 4;
    end
    if (mask & (CORE | REG)) begin
      core_edges = 6;
      reg_edges = 6;
    end
    last = asserted;
    if (core_edges > 0) begin
      t = rise_after(asserted, origin, period, core_edges + extra);
      if (t > last)
        last = t;
    end
    if (reg_edges > 0) begin
      t = rise_after(asserted, reg_origin, reg_period, reg_edges + extra);
      if (t > last)
        last = t;
    end
    if (stage_edges > 0 && (mask & STG1)) begin
      t = rise_after(asserted, stage1.origin + stage1.phase, period, stage_edges + extra);
      if (t > last)
        last = t;
    end
    if (stage_edges > 0 && (mask & STG2)) begin
      t = rise_after(asserted, stage2.origin + stage2.phase, period, stage_edges + extra);
      if (t > last)
        last = t;
    end
    return last + 50;
  endfunction

  // every reset low for its minimum, and left low
  task automatic reset_all();
    longint asserted;
    out.stop();
    set_rx_en(0);
    assert_resets(ALL);
    asserted = $time;
    #(minimum_release(ALL, asserted, 1) - $time);
  endtask

  task automatic pulse_resets(int mask, int extra);
    longint asserted;
    longint release_time;
    assert_resets(mask);
    asserted = $time;
    release_time = minimum_release(mask, asserted, extra);
    #(release_time - $time);
    release_resets(mask);
  endtask

  // register shadow, for read-write registers
  function automatic void shadow_reset();
    for (int i = 0; i < 256; i++)
      shadow[i] = 0;
    shadow[ID] = 16'h4E43;
    shadow[CTRL] = 3;
    shadow[DELAY] = 4;
    shadow[SLIP] = 1;
    shadow[DWELL] = 8;
    shadow[STEP] = 16;
    shadow[MU] = 2;
    shadow[CONFIG] = ntaps_dut;
    shadow[WEIGHT0 + 1] = 16'h1100;
    shadow[WEIGHT0 + 2] = 16'h0011;
    shadow[TAP0] = 512;
    shadow[TAP0 + 1] = -1024;
    shadow[TAP0 + 2] = 512;
  endfunction

  function automatic bit tap_address(logic [7:0] address);
    return address[7:4] == 4'h2;
  endfunction

  function automatic bit known_register(logic [7:0] address);
    return address <= 8'h17 || tap_address(address);
  endfunction

  function automatic void shadow_write(logic [7:0] address, logic [15:0] data);
    case (address) inside
      CTRL: shadow[CTRL] = int'(data[1:0]);
      DELAY: shadow[DELAY] = int'(data[2:0]);
      SLIP: shadow[SLIP] = data[1:0] == 2'd3 ? 2 : int'(data[1:0]);
      DWELL: shadow[DWELL] = data[7:0] == 8'd0 ? 1 : int'(data[7:0]);
      STEP, MU, ENTRY_SEL: shadow[address] = int'(data[7:0]);
      [8'h10:8'h17]: shadow[address] = int'(data);
      [8'h20:8'h2F]:
        if ((shadow[CTRL] & 1) == 0 && int'(address[3:0]) < ntaps_dut)
          shadow[address] = case_data::tap_value(data);
      default: ;
    endcase
  endfunction

  function automatic logic [15:0] shadow_read(logic [7:0] address);
    if (tap_address(address))
      return 16'(shadow[address]);
    if (known_register(address))
      return shadow[address][15:0];
    return '0;
  endfunction

  task automatic transfer(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] reply);
    regs.request_write = write;
    regs.request_address = address;
    regs.request_data = data;
    regs.pending = 1;
    wait (!regs.pending);
    reply = regs.reply;
  endtask

  // register operations run in one process of their own, so that each is compiled once
  localparam int DO_WRITE = 1;
  localparam int DO_READ = 2;
  localparam int DO_EXPECT = 3;
  localparam int DO_CHECK = 4;
  localparam int DO_STATUS = 5;

  int operation = 0;
  logic [7:0] operation_address = '0;
  logic [15:0] operation_data = '0;
  logic [15:0] operation_mask = '0;
  logic [15:0] operation_result = '0;
  string operation_text = "";
  bit operation_busy = 0;

  initial begin
    forever begin
      wait (operation_busy);
      case (operation)
        DO_WRITE: begin
          transfer(1, operation_address, operation_data, operation_result);
          shadow_write(operation_address, operation_data);
        end
        DO_READ: transfer(0, operation_address, '0, operation_result);
        DO_EXPECT, DO_CHECK: begin
          if (operation == DO_CHECK)
            operation_data = shadow_read(operation_address);
          transfer(0, operation_address, '0, operation_result);
          if ((operation_result & operation_mask) !== (operation_data & operation_mask))
            fail($sformatf("register 0x%02h%s reads 0x%04h, expected 0x%04h under mask 0x%04h", operation_address, operation_text,
                           operation_result, operation_data, operation_mask));
        end
        DO_STATUS: begin
          transfer(0, STATUS, '0, operation_result);
          if (operation_result[15:10] != '0)
            fail($sformatf("STATUS reserved bits read 0x%04h", operation_result));
          if (operation_result[7] && !operation_result[3])
            fail("STATUS shows TRIAL without ACTIVE");
          if (operation_result[7] && operation_result[6:4] > 3'd2)
            fail($sformatf("STATUS shows trial state %0d", operation_result[6:4]));
        end
        default: fail("unknown register operation");
      endcase
      operation_busy = 0;
    end
  end

  task automatic register_operation(int code, logic [7:0] address, logic [15:0] data, logic [15:0] mask, string text,
                             output logic [15:0] result);
    operation = code;
    operation_address = address;
    operation_data = data;
    operation_mask = mask;
    operation_text = text;
    operation_busy = 1;
    wait (!operation_busy);
    result = operation_result;
  endtask

  task automatic write_reg(logic [7:0] address, logic [15:0] data);
    logic [15:0] result;
    register_operation(DO_WRITE, address, data, '1, "", result);
  endtask

  task automatic read_reg(logic [7:0] address, output logic [15:0] data);
    register_operation(DO_READ, address, '0, '1, "", data);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [15:0] value, string what = "");
    logic [15:0] result;
    register_operation(DO_EXPECT, address, value, '1, what, result);
  endtask

  task automatic check_reg(logic [7:0] address);
    logic [15:0] result;
    register_operation(DO_CHECK, address, '0, '1, "", result);
  endtask

  task automatic expect_errors(logic [15:0] value, logic [15:0] mask);
    logic [15:0] result;
    register_operation(DO_EXPECT, ERRORS, value, mask, " (ERRORS)", result);
  endtask

  task automatic read_status(output logic [15:0] status);
    register_operation(DO_STATUS, STATUS, '0, '1, "", status);
  endtask

  // datapath settings as the shadow gives them
  function automatic void settings_from_shadow();
    now_delay = shadow[DELAY];
    now_slip = shadow[SLIP] - slip_offset;
    for (int k = 0; k < 16; k++)
      now_taps[k] = k < ntaps_dut ? shadow[TAP0 + k] : 0;
    out.resume_skip = history_words();
  endfunction

  // words after a gap whose FIR history still holds samples from before it
  function automatic int history_words();
    int words;
    words = shadow[SLIP] + (ntaps_dut + 2) / 4;
    if ((now_delay + 3) / 4 > words)
      words = (now_delay + 3) / 4;
    return words > 4 ? words : 4;
  endfunction

  function automatic bit taps_zero();
    for (int k = 0; k < 16; k++)
      if (now_taps[k] != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit settings_match_case();
    if (!case_data::has_dec || now_delay != case_data::regs_delay)
      return 0;
    for (int k = 0; k < 16; k++)
      if (now_taps[k] != case_data::regs_taps[k])
        return 0;
    return now_slip == case_data::regs_slip || taps_zero();
  endfunction

  function automatic void expect_settings();
    out.use_dec = settings_match_case();
    out.expect_delay = now_delay;
    out.expect_slip = now_slip;
    out.expect_taps = now_taps;
  endfunction

  function automatic longint to_ns(longint t);
    return t / 1000;
  endfunction

  // start of every run: clocks from the plusargs, all resets low
  task automatic power_up();
    real period_ns;
    longint phase1;
    longint phase2;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833333;
    period = longint'(period_ns * 1000.0);
    high = (period + 1) / 2;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    case_data::seed(seed);
    origin = 2000 + case_data::random_range(0, int'(period) - 1);
    reg_origin = 1000 + case_data::random_range(0, int'(reg_period) - 1);
    phase1 = case_data::random_range(3, int'(period) - 3);
    phase2 = case_data::random_range(3, int'(period) - 3);
    void'($value$plusargs("phase1=%d", phase1));

    // equal phases let the two stages' restarts be compared cycle for cycle
    if (test_name == "reset_lengths")
      phase2 = phase1;
    void'($value$plusargs("phase2=%d", phase2));
    if (phase1 < 2 || phase1 > period - 2 || phase2 < 2 || phase2 > period - 2)
      fail("forwarded-clock phases must lie 2 ps or more from a core_clk edge");
    stage1.period = period;
    stage1.high = high;
    stage1.origin = origin;
    stage1.phase = phase1;
    stage2.period = period;
    stage2.high = high;
    stage2.origin = origin;
    stage2.phase = phase2;
    $display("clocks: period %0d ps, forwarded-clock phases %0d and %0d ps, reg_clk phase %0d ps", period,
             phase1, phase2, (reg_origin - origin) % reg_period);
    clocks_on = 1;
    stage1.started = 1;
    stage2.started = 1;
    reg_cycles(2);
    regs.monitor_on = 1;
    reg_cycles(6);
    out.monitor_on = 1;
  endtask

  function automatic void load_case(string name);
    int line;
    if (!case_data::load(name))
      fail($sformatf("case %s cannot be read (meta.txt, regs.hex or its sizes)", name));
    line = case_data::has_dec ? case_data::check_dec() : -1;
    if (line >= 0)
      fail($sformatf("the bench's model of the combiner differs from %s/dec.hex at line %0d", name, line));
    $display("case %s: %0d words, NTAPS %0d, search %0d", name, case_data::words, case_data::ntaps, case_data::search);
  endfunction

  // core and register sides leave reset first, with the stage resets still low
  task automatic release_core_side();
    logic [15:0] data;
    to_safe_time();
    release_resets(CORE | REG);
    ntaps_dut = 12;
    shadow_reset();
    latency_ref = -1;

    // first access right after the reset
    @(negedge reg_clk);
    regs.raise(0, CONFIG, '0);
    regs.finish(regs.limit_for(CONFIG), data);
    if (data[15:5] != '0 || data[4:0] < 5'd8 || data[4:0] > 5'd16)
      fail($sformatf("CONFIG reads 0x%04h", data));
    ntaps_dut = int'(data[4:0]);
    shadow[CONFIG] = ntaps_dut;
    if (case_data::words > 0 && case_data::ntaps == 0)
      case_data::ntaps = ntaps_dut;
    if (case_data::words > 0 && ntaps_dut != case_data::ntaps)
      fail($sformatf("CONFIG gives NTAPS %0d, the case was made for %0d", ntaps_dut, case_data::ntaps));
    settings_from_shadow();
  endtask

  // word 0 rides on the first forwarded edge after the release; stage 2 may carry its words shifted, or leave reset later
  task automatic release_stages(int skew2, int stagger);
    longint reference;
    reference = rise_after($time + 3 * period, origin, period, 1) + 1;
    stage1.set_reference(reference, 0);
    stage2.set_reference(reference, skew2);
    slip_offset = int'(stage1.word0_interval() - stage2.word0_interval());
    #(reference - $time);
    stg1_rst_n = 1;
    if (stagger == 0)
      stg2_rst_n = 1;
    else begin
      #(stagger * period);
      stg2_rst_n = 1;
    end
  endtask

  task automatic first_valid_within(int limit, string what);
    longint start;
    start = edge_now();
    while (!dec_valid) begin
      @(negedge core_clk);
      if (edge_now() - start > limit)
        fail($sformatf("no valid word within %0d core_clk cycles of %s", limit, what));
    end
  endtask

  // registers written, then the stream started with rx_en already high
  task automatic begin_case(string name, int ctrl_override);
    load_case(name);
    release_core_side();
    apply_regs(ctrl_override, 1);
  endtask

  task automatic begin_stream(int skew2, int stagger);
    set_rx_en(1);
    release_stages(skew2, stagger);
    first_valid_within(20 + stagger, "the stage resets' release");
    expect_errors(16'h0030, 16'hFFFF);
    clear_errors();
    if (trial_on)
      wait_trial(4000);
    else if (slip_offset != 0)
      fail("the streams are not aligned, and no trial is enabled");
  endtask

  // search cases: rx_en rises so that the first valid word is the one the model starts from
  task automatic begin_search_stream();
    longint rise_edge;
    release_stages(0, 0);
    cycles(30);
    expect_errors(16'h0030, 16'hFFFF);
    clear_errors();
    out.steady = 1;
    rise_edge = stage1.word0_interval() + longint'(case_data::start_word) + 5;
    if (case_data::start_word < 0 || edge_now() >= rise_edge)
      fail("the case's start_word lies before the stream has started");
    while (edge_now() < rise_edge)
      @(negedge core_clk);
    rx_en = 1;
    if (trial_on)
      wait_trial(4000);
  endtask

  task automatic start_case(string name, int ctrl_override, int skew2, int stagger);
    begin_case(name, ctrl_override);
    begin_stream(skew2, stagger);
    lock_output(16);
  endtask

  // a fresh start of the words on both stages, for runs longer than a case
  task automatic restart_words();
    out.stop();
    assert_resets(STG1 | STG2);
    cycles(20);
    release_stages(0, 0);
    first_valid_within(20, "the stage resets' release");
    clear_errors();
  endtask

  // regs.hex in order, with CTRL replaced where asked; after a reset only the writes that change a register
  task automatic apply_regs_body(int ctrl_override, bit verify, bit changes_only);
    logic [7:0] address;
    logic [15:0] data;
    if (ctrl_override >= 0 && shadow[CTRL] != ctrl_override) begin
      write_reg(CTRL, 16'(ctrl_override));
      if (verify)
        check_reg(CTRL);
    end
    for (int i = 0; i < case_data::reg_count; i++) begin
      address = case_data::reg_addr[i];
      data = case_data::reg_data[i];
      if (address == CTRL && ctrl_override >= 0)
        data = 16'(ctrl_override);
      if (changes_only && known_register(address) && shadow_read(address) == expected_after(address, data))
        continue;
      write_reg(address, data);
      if (verify)
        check_reg(address);
    end
    trial_on = (shadow[CTRL] & 2) != 0;
    settings_from_shadow();
  endtask

  function automatic logic [15:0] expected_after(logic [7:0] address, logic [15:0] data);
    int saved;
    logic [15:0] value;
    saved = shadow[address];
    shadow_write(address, data);
    value = shadow_read(address);
    shadow[address] = saved;
    return value;
  endfunction

  task automatic set_rx_en(logic level);
    @(negedge core_clk);
    rx_en = level;
  endtask

  function automatic int expected_trial_slip();
    int value;
    value = case_data::slip + slip_offset;
    if (value < 0 || value > 2)
      fail($sformatf("the streams are %0d words apart, beyond the trial's range", slip_offset));
    return value;
  endfunction

  // polls STATUS until a trial has run and finished, then checks the slip it chose
  task automatic wait_trial_body(int limit);
    logic [15:0] status;
    logic [15:0] data;
    bit seen;
    int live_before;
    longint start;
    seen = 0;
    live_before = -1;
    start = edge_now();
    forever begin
      read_status(status);
      if (status[2] || status[7]) begin
        if (!seen)
          live_before = int'(status[9]);
        seen = 1;
      end
      if (status[0] && !status[2] && !status[7] && seen)
        break;
      if (status[0] && !status[2] && !status[7] && !seen)
        fail("the stream started, but STATUS shows no trial pending");
      if (edge_now() - start > limit)
        fail($sformatf("no trial completed within %0d core_clk cycles (STATUS 0x%04h)", limit, status));
    end
    if (int'(status[9]) == live_before)
      fail("the trial ended without swapping the copies (STATUS.LIVE_B)");
    read_reg(SLIP, data);
    if (taps_zero()) begin
      if (data > 16'd2)
        fail($sformatf("the trial chose slip %0d", data));
      $display("trial with all taps zero chose slip %0d", data);
    end else if (int'(data) != expected_trial_slip()) begin
      fail($sformatf("the trial chose slip %0d, expected %0d", data, expected_trial_slip()));
    end
    shadow[SLIP] = int'(data);
    settings_from_shadow();
  endtask

  // locates dec_data in the case and keeps comparing
  task automatic lock_output_body(int words_needed);
    longint start;
    longint found;
    longint expected;
    expect_settings();
    out.restart(history_words());
    start = edge_now();
    while (out.compared < words_needed) begin
      cycles(1);
      if (edge_now() - start > 400 + 2 * words_needed)
        fail("dec_data did not settle into the expected stream");
    end
    // word j is captured in core interval K + j, written on the next forwarded edge, seen after two synchroniser
    // edges, read two words behind the synchronised pointer and sent six edges later, which is edge K + j + 12 here
    expected = stage1.word0_interval() + 12;
    found = out.latency();
    if (found < 0 && expected inside {out.latencies}) begin
      out.latencies = '{expected};
      found = expected;
    end
    if (found < 0)
      fail("dec_data matches the case at more than one offset, none of them the expected one");
    if (found != expected)
      fail($sformatf("dec_data leaves %0d core_clk cycles from the timing that the FIFO start gives", found - expected));
    if (latency_ref >= 0 && found != latency_ref)
      fail($sformatf("the stream came back %0d core_clk cycles from its earlier timing", found - latency_ref));
    latency_ref = found;
    if ($test$plusargs("verbose"))
      $display("located at latency %0d, word 0 in core interval %0d", found, stage1.word0_interval());
    out.steady = 1;
  endtask

  // run the stream, comparing at least the given number of words
  task automatic run_checked(int count);
    int done_before;
    done_before = out.compared;
    cycles(count);
    if (out.comparing && out.compared < done_before + count / 2)
      fail("too few words were compared");
  endtask

  task automatic clear_errors();
    write_reg(ERRORS, 16'h007F);
    expect_errors(16'h0000, 16'hFFFF);
  endtask

  // write while the stream runs: each word must follow the old or the new setting
  task automatic change_live(logic [7:0] address, logic [15:0] data);
    longint earliest;
    logic [15:0] reply;
    expect_settings();
    shadow_write(address, data);
    out.next_delay = shadow[DELAY];
    out.next_slip = shadow[SLIP] - slip_offset;
    for (int k = 0; k < 16; k++)
      out.next_taps[k] = k < ntaps_dut ? shadow[TAP0 + k] : 0;
    earliest = edge_now() + 6;
    out.begin_change(earliest, address == DELAY);
    transfer(1, address, data, reply);
    out.set_deadline(edge_at(regs.ack_time) + 10);
    cycles(40);
    out.end_change();
    settings_from_shadow();
  endtask

  // longer procedures, likewise served by one process
  localparam int DO_TRIAL = 1;
  localparam int DO_LOCK = 2;
  localparam int DO_REGS = 3;
  localparam int DO_SETTINGS = 4;

  int procedure_code = 0;
  int procedure_arguments[3];
  bit procedure_busy = 0;

  initial begin
    forever begin
      wait (procedure_busy);
      case (procedure_code)
        DO_TRIAL: wait_trial_body(procedure_arguments[0]);
        DO_LOCK: lock_output_body(procedure_arguments[0]);
        DO_REGS: apply_regs_body(procedure_arguments[0], procedure_arguments[1] != 0, procedure_arguments[2] != 0);
        DO_SETTINGS: check_settings_body();
        default: fail("unknown procedure");
      endcase
      procedure_busy = 0;
    end
  end

  task automatic procedure(int code, int first, int second = 0, int third = 0);
    procedure_code = code;
    procedure_arguments[0] = first;
    procedure_arguments[1] = second;
    procedure_arguments[2] = third;
    procedure_busy = 1;
    wait (!procedure_busy);
  endtask

  task automatic wait_trial(int limit);
    procedure(DO_TRIAL, limit);
  endtask

  task automatic lock_output(int words_needed);
    procedure(DO_LOCK, words_needed);
  endtask

  task automatic apply_regs(int ctrl_override, bit verify, bit changes_only = 0);
    procedure(DO_REGS, ctrl_override, int'(verify), int'(changes_only));
  endtask

  task automatic check_settings();
    procedure(DO_SETTINGS, 0);
  endtask

  // tests

  task automatic test_fixed();
    int delays[8];
    delays = '{7, 0, 5, 2, 6, 1, 3, 4};
    start_case("fixed_nominal", -1, 0, 0);
    run_checked(300);

    // delay match, taps and slip changed while the stream runs
    foreach (delays[i])
      change_live(DELAY, 16'(delays[i]));
    change_live(TAP0 + 3, 16'd300);
    change_live(TAP0, 16'h07FF);
    change_live(TAP0 + 8'(ntaps_dut - 1), 16'hF800);
    change_live(TAP0, 16'd512);
    change_live(TAP0 + 3, 16'd0);
    change_live(TAP0 + 8'(ntaps_dut - 1), 16'd0);
    change_live(SLIP, 16'd2);
    change_live(SLIP, 16'd0);
    change_live(SLIP, 16'd1);
    run_checked(100);
    expect_errors(16'h0000, 16'hFFFF);

    reset_all();
    start_case("fixed_random", -1, 0, 0);
    run_checked(400);
    expect_errors(16'h0000, 16'hFFFF);

    // a trial with all taps zero
    reset_all();
    start_case("fixed_zero", 2, 0, 0);
    run_checked(300);
    expect_errors(16'h0000, 16'hFFFF);
  endtask

  task automatic test_idle();
    logic [15:0] status;
    logic [15:0] slip_before;
    longint idle_start;
    start_case("fixed_nominal", 2, 0, 0);
    run_checked(300);
    read_reg(SLIP, slip_before);
    cycles(5);
    set_rx_en(0);
    cycles(100);
    idle_start = $time;
    $display("FIGURE idle_start_ns %0d", to_ns(idle_start));
    cycles(1200);
    $display("FIGURE idle_end_ns %0d", to_ns($time));
    read_status(status);
    if (status[1] || !status[0])
      fail($sformatf("STATUS reads 0x%04h while idle", status));
    set_rx_en(1);
    run_checked(300);
    read_status(status);
    if (status[2] || status[7] || !status[0] || !status[1])
      fail($sformatf("STATUS reads 0x%04h after idle: a trial or a restart followed", status));
    expect_reg(SLIP, slip_before, " (SLIP after idle)");
    expect_errors(16'h0000, 16'hFFFF);
  endtask

  task automatic test_registers();
    logic [15:0] data;
    logic [15:0] status;
    logic [15:0] held[4];
    logic [15:0] patterns[4];
    logic [7:0] writable[$];
    logic [7:0] unlisted[$];
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    load_case("fixed_zero");
    release_stages(0, 0);
    cycles(10);
    release_core_side();

    // reset values
    for (int a = 0; a < 8'h30; a++)
      if (known_register(8'(a)) && a != STATUS && a != ERRORS && a != ROUNDS && (a < ENTRY0 || a > ENTRY3))
        check_reg(8'(a));
    expect_reg(ERRORS, 16'h0000);
    expect_reg(ROUNDS, 16'h0000);
    cycles(100);
    read_status(status);
    if (!status[0] || status[1] || !status[2] || status[7] || status[8])
      fail($sformatf("STATUS reads 0x%04h with the stream running and rx_en low", status));

    // unlisted addresses
    unlisted = '{8'h18, 8'h1B, 8'h1F, 8'h30, 8'h3F, 8'h40, 8'h7E, 8'h80, 8'hA5, 8'hFF};
    foreach (unlisted[i]) begin
      write_reg(unlisted[i], 16'hFFFF);
      expect_reg(unlisted[i], 16'h0000);
    end

    // read-only registers ignore writes
    write_reg(ID, 16'h1234);
    check_reg(ID);
    write_reg(CONFIG, 16'h001F);
    check_reg(CONFIG);
    write_reg(ROUNDS, 16'hFFFF);
    expect_reg(ROUNDS, 16'h0000);
    write_reg(STATUS, 16'hFFFF);
    read_status(status);

    // the controller may keep reg_req high after reg_ack, which then stays high with its data
    for (int extra = 1; extra <= 3; extra++) begin
      regs.raise(extra == 2, extra == 2 ? MU : ID, 16'h0003);
      while (!reg_ack)
        @(negedge reg_clk);
      data = reg_rdata;
      repeat (extra) begin
        @(negedge reg_clk);
        if (!reg_ack || reg_rdata != data)
          fail($sformatf("reg_ack %0d and reg_rdata 0x%04h while reg_req is held after the acknowledge", reg_ack,
                         reg_rdata));
      end
      if (data != (extra == 2 ? 16'h0000 : 16'h4E43))
        fail($sformatf("reg_rdata reads 0x%04h with reg_ack", data));
      regs.drop();
      while (reg_ack)
        @(negedge reg_clk);
    end
    shadow_write(MU, 16'h0003);
    check_reg(MU);

    // read-write registers, search off first so that taps take writes
    write_reg(CTRL, 16'h0000);
    check_reg(CTRL);
    writable = '{DELAY, SLIP, DWELL, STEP, MU, ENTRY_SEL};
    for (int j = 0; j < 8; j++)
      writable.push_back(WEIGHT0 + 8'(j));
    for (int k = 0; k < 16; k++)
      writable.push_back(TAP0 + 8'(k));
    foreach (patterns[p])
      foreach (writable[i]) begin
        write_reg(writable[i], patterns[p] ^ 16'(i * 16'h0101));
        check_reg(writable[i]);
      end
    write_reg(DWELL, 16'h0000);
    check_reg(DWELL);
    write_reg(DWELL, 16'hFF00);
    check_reg(DWELL);
    write_reg(SLIP, 16'h0003);
    check_reg(SLIP);
    write_reg(TAP0, 16'h0800);
    check_reg(TAP0);
    write_reg(TAP0, 16'h07FF);
    check_reg(TAP0);
    foreach (patterns[p]) begin
      write_reg(CTRL, patterns[p]);
      check_reg(CTRL);
    end

    // tap writes during calibration are dropped and flagged
    write_reg(CTRL, 16'h0001);
    write_reg(TAP0 + 15, 16'h0123);
    check_reg(TAP0 + 15);
    expect_reg(ERRORS, 16'h0000);
    write_reg(TAP0 + 1, 16'h0123);
    check_reg(TAP0 + 1);
    expect_reg(ERRORS, 16'h0040);
    write_reg(ERRORS, 16'h003F);
    expect_reg(ERRORS, 16'h0040);
    write_reg(ERRORS, 16'h0040);
    expect_reg(ERRORS, 16'h0000);

    // slip writes during calibration are stored
    write_reg(SLIP, 16'h0000);
    check_reg(SLIP);
    write_reg(CTRL, 16'h0000);
    check_reg(CTRL);

    // the holding register keeps one entry until the next ENTRY0 read
    write_reg(ENTRY_SEL, 16'h00A3);
    read_reg(ENTRY0, held[0]);
    read_reg(ENTRY1, held[1]);
    read_reg(ENTRY2, held[2]);
    read_reg(ENTRY3, held[3]);
    write_reg(ENTRY1, 16'hFFFF);
    write_reg(ENTRY_SEL, 16'h0011);
    check_reg(ENTRY_SEL);
    expect_reg(ENTRY1, held[1], " (holding register)");
    expect_reg(ENTRY2, held[2], " (holding register)");
    expect_reg(ENTRY3, held[3], " (holding register)");

    // settings made while the gated clock stood still must reach the datapath
    write_reg(DELAY, 16'h0003);
    write_reg(SLIP, 16'h0002);
    write_reg(TAP0, 16'h0155);
    write_reg(TAP0 + 4, 16'hFEDC);
    write_reg(TAP0 + 7, 16'h0400);
    for (int k = 0; k < 16; k++)
      check_reg(TAP0 + 8'(k));
    settings_from_shadow();
    set_rx_en(1);
    restart_words();
    lock_output(200);
    run_checked(100);
    expect_errors(16'h0000, 16'hFFFF);
  endtask

  task automatic test_workload();
    logic [15:0] rounds_read;
    longint start_edge;
    int valid_before;
    real figure;
    int window;
    begin_case("workload", -1);
    begin_search_stream();
    window = 3000;

    // counted between a rising and a falling edge, where both counters are settled
    @(posedge core_clk);
    #1;
    start_edge = edge_now();
    valid_before = out.valid_words;
    $display("FIGURE window_start_ns %0d", to_ns($time));
    for (int i = 0; i < window / 300; i++) begin
      cycles(300);
      read_reg(ROUNDS, rounds_read);
    end
    @(posedge core_clk);
    #1;
    figure = 4.0 * real'(out.valid_words - valid_before) / real'(edge_now() - start_edge);
    $display("FIGURE window_end_ns %0d", to_ns($time));
    $display("FIGURE samples_per_cycle %0.3f", figure);
    if (figure < 4.0)
      fail($sformatf("the stream carried %0.3f samples a cycle", figure));
    if ((shadow[CTRL] & 1) != 0 && rounds_read == 0)
      fail("no round completed during the workload");
    expect_errors(16'h0000, 16'hFFFF);
    check_moves();
    stop_search_and_compare(0);
  endtask

  // the moves that one round's evaluation applies, recomputed from its frozen entries
  task automatic check_moves();
    logic [15:0] data;
    int rounds_now;
    int reached;
    int tap;
    int step;
    int dwell;
    int base[16];
    int moved[16];
    int frames[8];
    longint energy[8];
    longint sum;
    int weight;
    read_reg(ROUNDS, data);
    wait_rounds(int'(data) + 1, 4000, rounds_now);

    // long states keep the frozen copy in place while it is read
    dwell = shadow[DWELL];
    write_reg(DWELL, 16'd255);
    for (int k = 0; k < ntaps_dut; k++) begin
      read_reg(TAP0 + 8'(k), data);
      base[k] = int'(signed'(data));
    end
    for (int state = 0; state < 8; state++) begin
      energy[state] = 0;
      frames[state] = -1;
      for (int band = 0; band < 32; band++) begin
        weight = (shadow[WEIGHT0 + band / 4] >> (4 * (band % 4))) & 15;
        if (weight == 0)
          continue;
        write_reg(ENTRY_SEL, 16'((band << 3) | state));
        read_reg(ENTRY0, sum[15:0]);
        read_reg(ENTRY1, sum[31:16]);
        read_reg(ENTRY2, sum[47:32]);
        sum[63:48] = '0;
        if (frames[state] < 0) begin
          read_reg(ENTRY3, data);
          frames[state] = int'(data);
        end
        energy[state] += longint'(weight) * sum;
      end
    end
    write_reg(DWELL, 16'(dwell));

    // moves of round rounds_now - 1 take effect at the start of round rounds_now + 1
    moved = base;
    for (int i = 0; i < 4; i++) begin
      tap = (4 * (rounds_now - 1) + i) % ntaps_dut;
      step = 0;
      if (frames[2 * i] == frames[2 * i + 1] && energy[2 * i] > energy[2 * i + 1])
        step = -shadow[MU];
      if (frames[2 * i] == frames[2 * i + 1] && energy[2 * i] < energy[2 * i + 1])
        step = shadow[MU];
      moved[tap] += step;
      if (moved[tap] > 2047)
        moved[tap] = 2047;
      if (moved[tap] < -2048)
        moved[tap] = -2048;
    end
    wait_rounds(rounds_now + 1, 20000, reached);
    for (int k = 0; k < ntaps_dut; k++)
      expect_reg(TAP0 + 8'(k), 16'(moved[k]), $sformatf(" (TAP%0d after the moves of round %0d)", k, rounds_now - 1));
  endtask

  // frozen entries against the filter bank's arithmetic, on frames that are all the same
  task automatic test_spectrum();
    longint first_edge;
    longint first_line;
    longint frame_word;
    longint powers[32];
    logic [59:0] word;
    int samples[64];
    logic [15:0] low;
    logic [15:0] middle;
    logic [15:0] top;
    longint sum;
    case_data::make_periodic();
    release_core_side();
    write_reg(DELAY, 16'd5);
    write_reg(CTRL, 16'h0002);
    trial_on = 1;
    settings_from_shadow();
    set_rx_en(1);
    release_stages(0, 0);
    first_valid_within(20, "the stage resets' release");
    first_edge = edge_now();
    expect_errors(16'h0030, 16'hFFFF);
    clear_errors();

    // equal energies in the three states tie, and the trial keeps slip 1
    wait_trial(4000);
    lock_output(32);

    // frames start at the first valid word and every eight words after it
    first_line = first_edge - stage1.word0_interval() - 12;
    frame_word = first_line + 80;
    for (int w = 0; w < 16; w++) begin
      word = case_data::model_word(int'(frame_word) + w, now_delay, now_slip, now_taps, ntaps_dut);
      for (int i = 0; i < 4; i++)
        samples[4 * w + i] = int'(signed'(word[15 * i +: 15]));
    end
    spectrum::frame_powers(samples, powers);
    for (int state = 0; state < 3; state++)
      for (int band = 0; band < 32; band++) begin
        write_reg(ENTRY_SEL, 16'((band << 3) | state));
        read_reg(ENTRY0, low);
        read_reg(ENTRY1, middle);
        read_reg(ENTRY2, top);
        sum = longint'({top, middle, low});
        if (sum != longint'(shadow[DWELL]) * powers[band])
          fail($sformatf("band %0d of trial state %0d holds %0d, expected %0d frames of %0d", band, state, sum,
                         shadow[DWELL], powers[band]));
        if (band == 0)
          expect_reg(ENTRY3, 16'(shadow[DWELL]), " (frames of a trial state)");
      end
    run_checked(50);
  endtask

  // after a stage reset alone: access in the first reg_clk cycle, quick restart, trial, same timing
  task automatic follow_stage_reset(int mask, longint asserted, longint released);
    logic [15:0] data;
    logic [15:0] expected;
    expected = 16'(((mask & STG1) ? 16'h0010 : 16'h0000) | ((mask & STG2) ? 16'h0020 : 16'h0000));
    fork
      begin
        @(negedge reg_clk);
        regs.raise(0, ERRORS, '0);
        regs.finish(regs.limit_for(ERRORS), data);
        if ((data & 16'h0070) != expected)
          fail($sformatf("ERRORS reads 0x%04h after%s alone", data, reset_names(mask)));
      end
      begin
        // a short reset is released before its gap reaches dec_valid
        while (dec_valid) begin
          if (edge_now() - asserted >= 16)
            fail($sformatf("dec_valid is still high 16 core_clk edges after%s was asserted", reset_names(mask)));
          @(negedge core_clk);
        end
        while (!dec_valid) begin
          @(negedge core_clk);
          if (edge_now() - released > 20)
            fail($sformatf("no valid word within 20 core_clk cycles of releasing%s", reset_names(mask)));
        end
        restart_edges = edge_now() - released;
      end
    join
    clear_errors();
    if (trial_on)
      wait_trial(4000);
    lock_output(16);
  endtask

  task automatic stage_reset_alone(int mask, int length);
    longint asserted;
    longint released;
    out.stop();
    assert_resets(mask);
    asserted = edge_now();
    cycles(length);
    release_resets(mask);
    released = edge_now();
    follow_stage_reset(mask, asserted, released);
  endtask

  // harmless settings, to see a core reset clear them
  task automatic scribble();
    write_reg(DWELL, 16'd9);
    write_reg(STEP, 16'h0021);
    write_reg(MU, 16'h0005);
    write_reg(ENTRY_SEL, 16'h00C5);
    write_reg(WEIGHT0 + 3, 16'hABCD);
    write_reg(WEIGHT0, 16'h0F0F);
  endtask

  task automatic check_settings_body();
    check_reg(CTRL);
    check_reg(DELAY);
    check_reg(SLIP);
    check_reg(DWELL);
    check_reg(STEP);
    check_reg(MU);
    check_reg(ENTRY_SEL);
    for (int j = 0; j < 8; j++)
      check_reg(WEIGHT0 + 8'(j));
    for (int k = 0; k < 16; k++)
      check_reg(TAP0 + 8'(k));
  endtask

  // after a core reset: settings back to reset values, stream restarted with a trial
  task automatic follow_core_reset(bit stages_too);
    if (shadow[CTRL] != 2)
      write_reg(CTRL, 16'h0002);
    trial_on = 1;
    if (!stages_too)
      expect_errors(16'h0000, 16'hFFFF);
    else
      clear_errors();
    expect_reg(ROUNDS, 16'h0000);
    wait_trial(4000);
    check_settings();
    apply_regs(2, 1, 1);
    lock_output(16);
  endtask

  task automatic core_reset_alone(bit held);
    logic [15:0] data;
    bit acked;
    int acks;
    out.stop();
    scribble();
    if (held) begin
      fork
        regs.attempt(1, CTRL, 16'h0002, acked, data);
        begin
          wait (reg_req);
          reg_cycles(1);
          pulse_resets(CORE, 2);
        end
      join
      shadow_reset();
      shadow_write(CTRL, 16'h0002);
      if (regs.ack_time < $time - 40 * reg_period)
        shadow_reset();
    end else begin
      pulse_resets(CORE, 2);
      shadow_reset();
      @(negedge reg_clk);
      regs.raise(0, ID, '0);
      regs.finish(regs.limit_for(ID), data);
      if (data != 16'h4E43)
        fail($sformatf("ID reads 0x%04h in the first access after core_rst_n", data));
    end
    follow_core_reset(0);
  endtask

  task automatic reg_reset_alone(bit held);
    logic [15:0] data;
    bit acked;
    if (held) begin
      fork
        regs.attempt(1, STEP, 16'h0033, acked, data);
        begin
          wait (reg_req);
          reg_cycles(1);
          pulse_resets(REG, 2);
        end
      join
      shadow_write(STEP, 16'h0033);
      check_reg(STEP);
    end else begin
      fork
        regs.attempt(1, STEP, 16'h0044, acked, data);
        begin
          wait (reg_req);
          reg_cycles(1);
          assert_resets(REG);
          if (!acked)
            regs.drop();
          #(minimum_release(REG, $time, 2) - $time);
          release_resets(REG);
        end
      join
      @(negedge reg_clk);
      regs.raise(0, ID, '0);
      regs.finish(regs.limit_for(ID), data);
      if (data != 16'h4E43)
        fail($sformatf("ID reads 0x%04h in the first access after reg_rst_n", data));
      read_reg(STEP, data);
      if (acked && data != 16'h0044)
        fail($sformatf("STEP reads 0x%04h after an acknowledged write of 0x0044", data));
      if (data != 16'h0044 && data != 16'h0033)
        fail($sformatf("STEP reads 0x%04h after a write cut by reg_rst_n", data));
      shadow[STEP] = int'(data);
      reg_cycles(20);
      check_reg(STEP);
    end
    check_settings();
  endtask

  task automatic test_resets();
    start_case("calibrate", 2, 0, 0);
    run_checked(200);
    stage_reset_alone(STG1, 24);
    run_checked(100);
    stage_reset_alone(STG2, 24);
    run_checked(100);
    core_reset_alone(1);
    run_checked(100);
    core_reset_alone(0);
    run_checked(100);
    reg_reset_alone(1);
    run_checked(100);
    reg_reset_alone(0);
    run_checked(100);
    expect_errors(16'h0000, 16'hFFFF);
    trial_interrupted(0);
    run_checked(100);
    trial_interrupted(1);
    run_checked(100);
    entry_cut_sweep();
  endtask

  // a restart, then TRIAL_EN cleared or a tap written while the trial runs
  task automatic trial_interrupted(bit by_tap_write);
    logic [15:0] status;
    longint start;
    out.stop();
    assert_resets(STG1 | STG2);
    cycles(20);
    release_resets(STG1 | STG2);
    first_valid_within(20, "the stage resets' release");
    clear_errors();
    start = edge_now();
    forever begin
      read_status(status);
      if (status[7] && status[6:4] >= 3'd1)
        break;
      if (edge_now() - start > 2000)
        fail($sformatf("the trial never reached its second state (STATUS 0x%04h)", status));
    end
    if (by_tap_write) begin
      write_reg(TAP0 + 3, 16'(shadow[TAP0 + 3]));
      read_status(status);
      if (!status[7] || status[6:4] != 3'd0)
        fail($sformatf("STATUS reads 0x%04h after a tap write: the trial did not restart at its first state", status));
    end else begin
      write_reg(CTRL, 16'h0000);
      cycles(20);
      read_status(status);
      if (!status[2] || status[7] || status[3])
        fail($sformatf("STATUS reads 0x%04h after TRIAL_EN was cleared during the trial", status));
      write_reg(CTRL, 16'h0002);
    end
    wait_trial(4000);
    lock_output(16);
  endtask

  // a reset cuts a register write at a swept point of the transfer
  task automatic cut_transfer(int mask, int offset, bit held);
    logic [7:0] address;
    logic [15:0] value;
    logic [15:0] old;
    logic [15:0] data;
    longint asserted;
    longint released;
    longint raised;
    longint acknowledged;
    bit acked;
    address = WEIGHT0 + 5;
    value = 16'h1000 + 16'(offset * 16'h0111) + (held ? 16'h8000 : 16'h0000);
    old = shadow_read(address);
    acked = 0;
    asserted = 0;
    released = 0;
    fork
      regs.attempt(1, address, value, acked, data);
      begin
        wait (reg_req);
        raised = $time;
        #(offset * period + 137);
        assert_resets(mask);
        asserted = $time;
        if (!held && reg_req)
          regs.drop();
        #(minimum_release(mask, asserted, 0) - $time);
        release_resets(mask);
        released = $time;
      end
    join
    acknowledged = regs.ack_time;
    if (held && !acked)
      fail("a request held through a reset was not acknowledged");
    if ($test$plusargs("verbose"))
      $display("cut at %0d: reset %0d ps and released %0d ps after the request, acknowledged after %0d ps", offset,
               asserted - raised, released - raised, acked ? acknowledged - raised : -1);
    if (mask & CORE)
      shadow_reset();
    @(negedge reg_clk);
    regs.raise(0, address, '0);
    regs.finish(regs.limit_for(address), data);
    if (mask & CORE) begin
      if (held && acked && data != value && !(data == 16'h0000 && acknowledged < released))
        fail($sformatf("WEIGHT5 reads 0x%04h after a write of 0x%04h held through core_rst_n", data, value));
      if (!held && data != 16'h0000)
        fail($sformatf("WEIGHT5 reads 0x%04h after core_rst_n, so the cut write of 0x%04h was performed later",
                       data, value));
    end else begin
      if (held && data != value)
        fail($sformatf("WEIGHT5 reads 0x%04h after a write of 0x%04h held through reg_rst_n", data, value));
      if (!held && data != value && data != old)
        fail($sformatf("WEIGHT5 reads 0x%04h after a write of 0x%04h cut by reg_rst_n", data, value));
    end
    shadow[address] = int'(data);
  endtask

  task automatic test_reset_lengths();
    logic [15:0] data;
    int span;
    longint asserted;
    longint first_restart;
    start_case("calibrate", 2, 0, 0);
    run_checked(100);

    // each reset alone at its minimum length, with the stream running
    out.stop();
    asserted = edge_now();
    pulse_resets(STG1, 0);
    follow_stage_reset(STG1, asserted, edge_now());
    first_restart = restart_edges;
    run_checked(60);
    out.stop();
    asserted = edge_now();
    pulse_resets(STG2, 0);
    follow_stage_reset(STG2, asserted, edge_now());
    run_checked(60);

    // the stages are alike and their clocks in phase, so each restarts as fast as the other
    if (restart_edges != first_restart)
      fail($sformatf("the stream restarted %0d core_clk edges after stg1_rst_n was released, but %0d after stg2_rst_n",
                     first_restart, restart_edges));
    $display("stream restarted %0d core_clk edges after either stage reset", restart_edges);
    out.stop();
    scribble();
    pulse_resets(CORE, 0);
    shadow_reset();
    @(negedge reg_clk);
    regs.raise(0, ID, '0);
    regs.finish(regs.limit_for(ID), data);
    if (data != 16'h4E43)
      fail($sformatf("ID reads 0x%04h in the first access after core_rst_n", data));
    follow_core_reset(0);
    run_checked(60);
    scribble();
    pulse_resets(REG, 0);
    @(negedge reg_clk);
    regs.raise(0, DWELL, '0);
    regs.finish(regs.limit_for(DWELL), data);
    if (int'(data) != shadow[DWELL])
      fail($sformatf("DWELL reads 0x%04h after reg_rst_n alone", data));
    check_settings();
    run_checked(60);

    // all four together
    out.stop();
    pulse_resets(ALL, 0);
    shadow_reset();
    @(negedge reg_clk);
    regs.raise(0, ID, '0);
    regs.finish(regs.limit_for(ID), data);
    follow_core_reset(1);
    run_checked(60);

    // resets swept across a register transfer, one core_clk cycle apart
    out.stop();
    set_rx_en(0);
    cycles(100);
    span = int'((regs.longest_local + 3) * reg_period / period);
    for (int offset = 0; offset <= span; offset++)
      cut_transfer(REG, offset, offset % 2 == 0);
    for (int offset = 0; offset <= span; offset++)
      cut_transfer(CORE, offset, offset % 2 == 1);
    $display("swept reset assertion over %0d core_clk cycles of a transfer", span + 1);
  endtask

  task automatic test_phases();
    int skew2;
    int stagger;
    int hold1;
    longint asserted;
    longint released;
    if (!$value$plusargs("skew2=%d", skew2))
      skew2 = 0;
    if (!$value$plusargs("stagger=%d", stagger))
      stagger = 0;
    if (!$value$plusargs("hold1=%d", hold1))
      hold1 = 0;
    start_case("fixed_nominal", 2, skew2, 0);
    $display("stage 2 shifted by %0d words, streams %0d words apart, slip %0d", skew2, slip_offset, shadow[SLIP]);
    run_checked(200);
    expect_errors(16'h0000, 16'hFFFF);
    if (stagger > 0) begin
      out.stop();
      assert_resets(STG1 | STG2);
      asserted = edge_now();
      cycles(8);
      release_resets(STG1);
      cycles(stagger);
      release_resets(STG2);
      released = edge_now();
      follow_stage_reset(STG1 | STG2, asserted, released);
      run_checked(200);
    end
    if (hold1 > 0) begin
      stage_reset_alone(STG1, hold1);
      run_checked(200);
    end
    cycles(50);
    expect_errors(16'h0000, 16'hFFFF);
    run_checked(100);
  endtask

  // ROUNDS polled until it reaches a value, with input words left
  task automatic wait_rounds(int target, int limit, output int reached);
    logic [15:0] data;
    longint start;
    int shown;
    start = edge_now();
    shown = -1;
    forever begin
      read_reg(ROUNDS, data);
      reached = int'(data);
      if ($test$plusargs("verbose") && reached != shown) begin
        $display("ROUNDS %0d at word %0d", reached, stage1.latest);
        shown = reached;
      end
      if (reached >= target)
        break;
      if (edge_now() - start > limit)
        fail($sformatf("ROUNDS reached only %0d of %0d within %0d core_clk cycles", reached, target, limit));
      if (stage1.latest >= case_data::words)
        fail($sformatf("ROUNDS reached only %0d of %0d before the case's words ran out", reached, target));
      reg_cycles(4);
    end
  endtask

  // search stopped: base taps against the model's, then dec_data against the base taps
  task automatic check_taps(bit against_case);
    logic [15:0] data;
    int difference;
    for (int k = 0; k < 16; k++) begin
      read_reg(TAP0 + 8'(k), data);
      shadow[TAP0 + k] = int'(signed'(data));
      if (k >= ntaps_dut && data != '0)
        fail($sformatf("TAP%0d reads 0x%04h beyond NTAPS", k, data));
      if (k < ntaps_dut && data != 16'(case_data::tap_value(data)))
        fail($sformatf("TAP%0d reads 0x%04h, not a sign-extended 12-bit value", k, data));
      if (against_case && k < ntaps_dut) begin
        difference = shadow[TAP0 + k] - case_data::taps[k];
        if (difference != 0)
          fail($sformatf("TAP%0d is %0d after %0d rounds from the model's first word, the model's is %0d", k,
                         shadow[TAP0 + k], case_data::rounds, case_data::taps[k]));
      end
    end
  endtask

  task automatic stop_search_and_compare(bit against_case);
    logic [15:0] data;
    write_reg(CTRL, 16'h0002);
    read_reg(SLIP, data);
    shadow[SLIP] = int'(data);
    check_taps(against_case);
    settings_from_shadow();
    cycles(20);
    lock_output(64);
    run_checked(60);
  endtask

  task automatic test_rx_en();
    int highs[12];
    int lows[12];
    logic [15:0] status;
    logic [15:0] data;
    int live;
    int rounds_before;
    int reached;
    highs = '{3, 1, 2, 9, 17, 30, 5, 64, 11, 100, 7, 40};
    lows = '{1, 2, 3, 5, 8, 13, 40, 63, 64, 65, 100, 150};
    start_case("calibrate", 2, 0, 0);
    run_checked(100);
    foreach (lows[i]) begin
      cycles(highs[i]);
      set_rx_en(0);
      cycles(lows[i]);
      set_rx_en(1);
    end
    run_checked(200);
    read_status(status);
    if (status[2] || status[7] || !status[0] || !status[1])
      fail($sformatf("STATUS reads 0x%04h after rx_en cycles: the stream restarted", status));

    // rx_en falls in the middle of a round
    out.stop();
    out.steady = 1;
    write_reg(CTRL, 16'h0003);
    forever begin
      read_status(status);
      if (status[3] && !status[7] && status[6:4] >= 3'd2)
        break;
    end
    live = int'(status[9]);
    read_reg(ROUNDS, data);
    rounds_before = int'(data);
    cycles(3);
    set_rx_en(0);
    cycles(80);
    read_status(status);
    if (status[3] || status[1])
      fail($sformatf("STATUS reads 0x%04h with rx_en low: the round was not abandoned", status));
    if (int'(status[9]) != live)
      fail("the copies swapped although the round was abandoned");
    cycles(200);
    expect_reg(ROUNDS, 16'(rounds_before), " (ROUNDS after an abandoned round)");
    set_rx_en(1);
    read_status(status);
    if (status[6:4] != 3'd0 || status[7])
      fail($sformatf("STATUS reads 0x%04h after rx_en rose: the round did not restart at state 0", status));
    wait_rounds(rounds_before + 1, 3000, reached);

    // clearing SEARCH_EN commits the base taps again
    stop_search_and_compare(0);
    abandon_sweep();
  endtask

  // output sample of a stream in which every sample of each stage holds one value
  function automatic int constant_output(int first, int second, int tap_sum);
    int value;
    value = (2048 * first - tap_sum * second + 4) >>> 3;
    if (value > 16383)
      value = 16383;
    if (value < -16384)
      value = -16384;
    return value;
  endfunction

  // tap sets of a constant stream, known by their tap sums. After a gap the base set may show first, then the
  // states alternate between +STEP and -STEP, and the ninth is the first state of the next round.
  bit sets_on = 0;
  int set_base = 0;
  int set_plus = 0;
  int set_minus = 0;
  int set_value = 0;
  int set_states = 0;
  longint set_boundary = -1;
  longint round_starts[$];
  bit set_valid_before = 0;

  always @(negedge core_clk) begin
    int value;
    if (sets_on && dec_valid) begin
      value = int'(signed'(dec_data[14:0]));
      for (int i = 1; i < 4; i++)
        if (int'(signed'(dec_data[15 * i +: 15])) != value)
          fail($sformatf("dec_data 0x%015h holds unequal samples of a constant stream", dec_data));
      if (!set_valid_before)
        set_states = 0;
      if (!set_valid_before || value != set_value) begin
        if (value == set_base && set_states == 0) begin
          ;
        end else if (value == (set_states % 2 == 0 ? set_plus : set_minus)) begin
          if (set_states == 8)
            set_boundary = edge_now();
          if (set_states % 8 == 0 && set_states > 0)
            round_starts.push_back(edge_now());
          set_states++;
        end else begin
          fail($sformatf("dec_data sample %0d after %0d states since rx_en rose, expected %0d with %s", value,
                         set_states, set_states % 2 == 0 ? set_plus : set_minus,
                         set_states % 2 == 0 ? "+STEP" : "-STEP"));
        end
        set_value = value;
      end
    end
    set_valid_before = sets_on && dec_valid;
  end

  // rx_en falls at each cycle near the end of a round's evaluation, which is then lost with its moves
  task automatic abandon_sweep();
    logic [15:0] data;
    int sum;
    int reached;
    int rounds_start;
    int attempts;
    int base[16];
    longint commit_edge;
    longint start;
    reset_all();
    case_data::make_constant(0, 7);
    release_core_side();

    // band 0 alone is weighted, so that +STEP and -STEP states differ in energy
    write_reg(CTRL, 16'h0000);
    write_reg(TAP0 + 3, 16'd160);
    write_reg(WEIGHT0, 16'h0001);
    write_reg(WEIGHT0 + 1, 16'h0000);
    write_reg(WEIGHT0 + 2, 16'h0000);
    write_reg(DWELL, 16'h0001);
    write_reg(CTRL, 16'h0003);
    trial_on = 1;
    settings_from_shadow();
    set_rx_en(1);
    release_stages(0, 0);
    first_valid_within(20, "the stage resets' release");
    expect_errors(16'h0030, 16'hFFFF);
    clear_errors();
    wait_trial(4000);
    out.steady = 1;
    wait_rounds(2, 8000, reached);

    // the base set, read while the round is abandoned
    set_rx_en(0);
    sum = 0;
    for (int k = 0; k < ntaps_dut; k++) begin
      read_reg(TAP0 + 8'(k), data);
      base[k] = int'(signed'(data));
      sum += base[k];
    end
    read_reg(ROUNDS, data);
    rounds_start = int'(data);
    set_base = constant_output(0, 7, sum);
    set_plus = constant_output(0, 7, sum + shadow[STEP]);
    set_minus = constant_output(0, 7, sum - shadow[STEP]);
    sets_on = 1;
    set_rx_en(1);

    // the evaluation starts within seven edges before the next round's first commit and lasts 71 cycles
    attempts = 0;
    for (int offset = 50; offset <= 72; offset++) begin
      set_boundary = -1;
      start = edge_now();
      while (set_boundary < 0) begin
        @(negedge core_clk);
        if (edge_now() - start > 3000)
          fail("no round boundary seen in dec_data within 3000 core_clk cycles");
      end
      commit_edge = set_boundary - 7;
      if ($test$plusargs("verbose"))
        $display("round boundary committed at edge %0d, rx_en falls before edge %0d", commit_edge, commit_edge + offset);
      while (edge_now() < commit_edge + offset - 1)
        @(negedge core_clk);
      rx_en = 0;
      cycles(4);
      rx_en = 1;
      attempts++;
    end

    // the restarted round shows its first state before the counts are read
    start = edge_now();
    while (set_states == 0 || set_valid_before == 0) begin
      @(negedge core_clk);
      if (edge_now() - start > 200)
        fail("no state committed after rx_en rose");
    end
    expect_reg(ROUNDS, 16'(rounds_start + attempts), " (ROUNDS after each round was followed by an abandoned one)");
    for (int k = 0; k < ntaps_dut; k++)
      expect_reg(TAP0 + 8'(k), 16'(base[k]), $sformatf(" (TAP%0d after evaluations lost to abandoned rounds)", k));
    sets_on = 0;
    $display("rx_en fell %0d times near the end of an evaluation", attempts);

    // full-scale inputs and taps drive the output into both limits
    write_reg(CTRL, 16'h0000);
    for (int k = 0; k < ntaps_dut; k++)
      write_reg(TAP0 + 8'(k), 16'h07FF);
    case_data::set_constant(7, -8);
    expect_constant(constant_output(7, -8, 2047 * ntaps_dut));
    for (int k = 0; k < ntaps_dut; k++)
      write_reg(TAP0 + 8'(k), 16'h0800);
    case_data::set_constant(-8, -8);
    expect_constant(constant_output(-8, -8, -2048 * ntaps_dut));
  endtask

  // waits for a new constant input to pass the pipeline, then checks 32 words
  task automatic expect_constant(int value);
    logic [59:0] word;
    word = {4{15'(value)}};
    cycles(40);
    for (int i = 0; i < 32; i++) begin
      cycles(1);
      if (!dec_valid || dec_data != word)
        fail($sformatf("dec_data 0x%015h (valid %0d) for a constant input, expected 0x%015h", dec_data, dec_valid, word));
    end
  endtask

  // edges from the start of an evaluation's reads to the next round's first state on dec_data
  localparam int EVALUATION_LEAD = 9;

  function automatic longint edge_time(longint n);
    return origin + (n - 1) * period;
  endfunction

  function automatic bit round_started(longint n);
    foreach (round_starts[i])
      if (round_starts[i] == n)
        return 1;
    return 0;
  endfunction

  task automatic read_entry(logic [7:0] select, output logic [15:0] words[4]);
    write_reg(ENTRY_SEL, 16'(select));
    for (int i = 0; i < 4; i++)
      read_reg(ENTRY0 + 8'(i), words[i]);
  endtask

  // reg_rst_n alone cuts an ENTRY0 read that waits for the evaluation whose reads start at eval_edge
  task automatic entry_read_cut(longint eval_edge, int offset, bit held, logic [15:0] kept[4],
                                logic [15:0] selected[4]);
    logic [15:0] data;
    longint toggle;
    longint raise_time;
    longint cut;
    bit acked;

    // The core half passes the read to the frozen copy on the sixth core_clk edge after the reg_clk edge that
    // takes the request, so that edge is chosen to land the read offset edges or a little more into the
    // evaluation. The reset falls just before the next reg_clk edge, after the read has passed, and a held
    // request then returns before the evaluation ends.
    toggle = rise_after(edge_time(eval_edge + offset - 6) - 1, reg_origin, reg_period, 1);
    raise_time = toggle - (reg_period - reg_high);
    cut = toggle + reg_period - 100;
    if (raise_time - 10 <= $time)
      fail($sformatf("the ENTRY0 read for the evaluation at edge %0d cannot be raised in time", eval_edge));
    #(raise_time - 10 - $time);
    fork
      regs.attempt(0, ENTRY0, '0, acked, data);
      begin
        #(cut - $time);
        assert_resets(REG);
        if (!held)
          regs.drop();
        #(minimum_release(REG, $time, 0) - $time);
        release_resets(REG);
      end
    join
    if ($test$plusargs("verbose"))
      $display("ENTRY0 read aimed %0d edges into the evaluation at edge %0d, request %s", offset, eval_edge,
               held ? "held" : "dropped");

    // a held request is a new access, performed and acknowledged once
    if (held && data != selected[0])
      fail($sformatf("ENTRY0 reads 0x%04h after a read held through reg_rst_n, expected 0x%04h", data, selected[0]));

    // a dropped one is never performed, so the holding register keeps the entry read before it
    if (!held) begin
      if (acked)
        fail("an ENTRY0 read that waited for an evaluation was acknowledged after reg_rst_n fell");
      @(negedge reg_clk);
      regs.raise(0, ENTRY1, '0);
      regs.finish(regs.limit_for(ENTRY1), data);
      for (int i = 1; i < 4; i++) begin
        if (i > 1)
          read_reg(ENTRY0 + 8'(i), data);
        if (data != kept[i])
          fail($sformatf("ENTRY%0d reads 0x%04h after reg_rst_n dropped an ENTRY0 read, expected 0x%04h as before",
                         i, data, kept[i]));
      end
      read_reg(ENTRY0, data);
      if (data != selected[0])
        fail($sformatf("ENTRY0 reads 0x%04h after reg_rst_n dropped a read of it, expected 0x%04h", data, selected[0]));
    end
    for (int i = 1; i < 4; i++) begin
      read_reg(ENTRY0 + 8'(i), data);
      if (data != selected[i])
        fail($sformatf("ENTRY%0d reads 0x%04h after an ENTRY0 read cut by reg_rst_n, expected 0x%04h", i, data,
                       selected[i]));
    end
  endtask

  // ENTRY0 reads held or dropped through reg_rst_n while they wait for an evaluation, at a sweep of points in it
  task automatic entry_cut_sweep();
    logic [15:0] data;
    logic [15:0] kept[4];
    logic [15:0] selected[4];
    int sum;
    longint round_edges;
    longint eval_edge;
    longint start;
    reset_all();
    case_data::make_constant(0, 7);
    release_core_side();

    // moves of zero keep the base set, so that every round of the constant stream is alike
    write_reg(CTRL, 16'h0000);
    write_reg(TAP0 + 3, 16'd160);
    write_reg(MU, 16'h0000);
    write_reg(DWELL, 16'h0001);
    write_reg(CTRL, 16'h0003);
    trial_on = 1;
    settings_from_shadow();
    set_rx_en(1);
    release_stages(0, 0);
    first_valid_within(20, "the stage resets' release");
    expect_errors(16'h0030, 16'hFFFF);
    clear_errors();
    wait_trial(4000);
    out.steady = 1;

    // rounds restart at state 0 in front of the tap-set observer
    set_rx_en(0);
    cycles(100);
    sum = 0;
    for (int k = 0; k < ntaps_dut; k++)
      sum += shadow[TAP0 + k];
    set_base = constant_output(0, 7, sum);
    set_plus = constant_output(0, 7, sum + shadow[STEP]);
    set_minus = constant_output(0, 7, sum - shadow[STEP]);
    round_starts.delete();
    sets_on = 1;
    set_rx_en(1);
    start = edge_now();
    while (round_starts.size() < 2) begin
      cycles(1);
      if (edge_now() - start > 3000)
        fail("fewer than two round boundaries seen in dec_data within 3000 core_clk cycles");
    end
    round_edges = round_starts[1] - round_starts[0];

    // two entries of band 0 whose upper words differ
    read_entry(8'h00, kept);
    read_entry(8'h01, selected);
    if (kept[1] == selected[1] && kept[2] == selected[2] && kept[3] == selected[3])
      fail("frozen entries 0 and 1 read alike, so a late copy into the holding register would not show");

    for (int offset = 1; offset <= 5; offset++) begin
      for (int held = 0; held < 2; held++) begin
        if (!held) begin
          write_reg(ENTRY_SEL, 16'h0000);
          read_reg(ENTRY0, data);
          write_reg(ENTRY_SEL, 16'h0001);
        end
        eval_edge = round_starts[$] + round_edges - EVALUATION_LEAD;
        while (edge_time(eval_edge + offset) - 4 * reg_period < $time)
          eval_edge += round_edges;
        entry_read_cut(eval_edge, offset, held != 0, kept, selected);

        // the rounds must stay alike, or the cut missed its evaluation
        start = edge_now();
        while (round_starts[$] < eval_edge + EVALUATION_LEAD) begin
          cycles(1);
          if (edge_now() - start > round_edges)
            fail($sformatf("no round boundary seen in dec_data by edge %0d", eval_edge + EVALUATION_LEAD));
        end
        if (!round_started(eval_edge + EVALUATION_LEAD))
          fail($sformatf("a round of %0d edges did not end at edge %0d, so the read was not cut during an evaluation",
                         round_edges, eval_edge + EVALUATION_LEAD));
      end
    end
    sets_on = 0;
    check_settings();
  endtask

  // weighted energy per frame of one state of the frozen copy
  task automatic frozen_energy(int state, output real energy, output int frames);
    longint sum;
    int count;
    int weight;
    real total;
    total = 0.0;
    frames = -1;
    for (int band = 0; band < 32; band++) begin
      weight = (shadow[WEIGHT0 + band / 4] >> (4 * (band % 4))) & 15;
      if (weight == 0)
        continue;
      write_reg(ENTRY_SEL, 16'((band << 3) | state));
      read_reg(ENTRY0, sum[15:0]);
      read_reg(ENTRY1, sum[31:16]);
      read_reg(ENTRY2, sum[47:32]);
      sum[63:48] = '0;
      if (frames < 0) begin
        read_reg(ENTRY3, sum[63:48]);
        frames = int'(sum[63:48]);
        sum[63:48] = '0;
      end
      total += real'(weight) * real'(sum);
    end
    if (frames != shadow[DWELL])
      fail($sformatf("state %0d of the frozen copy counted %0d frames, DWELL is %0d", state, frames, shadow[DWELL]));
    energy = total / real'(frames);
  endtask

  // one frozen entry read twice around an evaluation or a swap
  task automatic entry_collisions();
    logic [15:0] status;
    logic [15:0] first[4];
    logic [15:0] second[4];
    logic [15:0] data;
    int reached;
    int start_rounds;
    longint start;
    write_reg(ENTRY_SEL, 16'((9 << 3) | 5));

    // read of ENTRY0 while the controller evaluates
    start = edge_now();
    forever begin
      read_status(status);
      if (status[8])
        break;
      if (edge_now() - start > 4000)
        fail("STATUS never showed EVAL during calibration");
    end
    read_reg(ENTRY0, first[0]);
    read_reg(ENTRY1, first[1]);
    read_reg(ENTRY2, first[2]);
    read_reg(ENTRY3, first[3]);
    read_reg(ENTRY0, second[0]);
    read_reg(ENTRY1, second[1]);
    read_reg(ENTRY2, second[2]);
    read_reg(ENTRY3, second[3]);
    if (first != second)
      fail("an entry read during evaluation differs from the same entry read after it");
    if (int'(first[3]) != shadow[DWELL])
      fail($sformatf("a frozen entry counted %0d frames, DWELL is %0d", first[3], shadow[DWELL]));

    // copies swap between ENTRY0 and the other words
    read_reg(ROUNDS, data);
    start_rounds = int'(data);
    wait_rounds(start_rounds + 1, 3000, reached);
    read_reg(ENTRY0, first[0]);
    read_reg(ENTRY1, first[1]);
    read_reg(ENTRY2, first[2]);
    read_reg(ENTRY3, first[3]);
    read_reg(ENTRY0, second[0]);
    if (second[0] != first[0])
      fail("ENTRY0 changed between two reads within one round");
    wait_rounds(reached + 1, 3000, reached);
    read_reg(ENTRY1, second[1]);
    read_reg(ENTRY2, second[2]);
    read_reg(ENTRY3, second[3]);
    if (first != second)
      fail("the holding register changed when the copies swapped");
  endtask

  // weighted energy per frame of the frozen copy, averaged over a round's eight states
  task automatic round_energy(output real energy);
    real state_energy;
    int frames;
    energy = 0.0;
    for (int state = 0; state < 8; state++) begin
      frozen_energy(state, state_energy, frames);
      energy += state_energy / 8.0;
    end
  endtask

  task automatic test_calibrate();
    real reference;
    real last;
    real ratio;
    real limit;
    int reached;
    logic [15:0] data;
    begin_case("calibrate", -1);

    // a slip written during calibration stands until the trial overwrites it
    write_reg(SLIP, 16'h0000);
    check_reg(SLIP);
    begin_search_stream();
    entry_collisions();
    wait_rounds(case_data::rounds, 40000, reached);
    stop_search_and_compare(1);
    out.stop();
    out.steady = 1;
    round_energy(last);

    // one more round around the starting taps, on the case's first words again
    restart_words();
    wait_trial(4000);
    out.steady = 1;
    for (int k = 0; k < ntaps_dut; k++)
      write_reg(TAP0 + 8'(k), 16'(case_data::regs_taps[k]));
    read_reg(ROUNDS, data);
    write_reg(CTRL, 16'h0003);
    wait_rounds(int'(data) + 1, 4000, reached);
    write_reg(CTRL, 16'h0002);
    round_energy(reference);
    ratio = last / reference;
    limit = case_data::oob_ratio + (1.0 - case_data::oob_ratio) / 4.0;
    $display("out-of-band energy per frame fell to %0.3f of its start (model %0.3f, limit %0.3f)", ratio,
             case_data::oob_ratio, limit);
    if (ratio > limit)
      fail($sformatf("out-of-band energy fell only to %0.3f of its start, less than 3/4 of the model's fall to %0.3f",
                     ratio, case_data::oob_ratio));
  endtask

  task automatic test_dwell();
    logic [15:0] status;
    logic [15:0] data;
    int reached;
    int state_before;
    int state_after;
    int count;
    longint sum;
    int frames[8];
    begin_case("dwell1", -1);
    begin_search_stream();
    wait_rounds(case_data::rounds, 40000, reached);
    stop_search_and_compare(1);
    restart_words();
    wait_trial(4000);
    out.steady = 1;

    // a DWELL of 0 stores 1
    write_reg(CTRL, 16'h0003);
    write_reg(DWELL, 16'h0000);
    check_reg(DWELL);
    read_reg(ROUNDS, data);
    wait_rounds(int'(data) + 2, 4000, reached);

    // DWELL written during a round
    forever begin
      read_status(status);
      if (status[3] && !status[7] && status[6:4] >= 3'd2 && status[6:4] <= 3'd4) begin
        state_before = int'(status[6:4]);
        read_reg(ROUNDS, data);
        write_reg(DWELL, 16'h0002);
        read_status(status);
        state_after = int'(status[6:4]);
        if (status[3] && state_after >= state_before)
          break;
        write_reg(DWELL, 16'h0001);
      end
    end
    wait_rounds(int'(data) + 1, 4000, reached);
    write_reg(CTRL, 16'h0002);
    for (int state = 0; state < 8; state++) begin
      write_reg(ENTRY_SEL, 16'((8 << 3) | state));
      read_reg(ENTRY0, data);
      read_reg(ENTRY3, data);
      frames[state] = int'(data);
    end
    for (int state = 0; state < 8; state++)
      if ((state < state_before && frames[state] != 1) || (state > state_after && frames[state] != 2))
        fail($sformatf("state %0d counted %0d frames; DWELL went from 1 to 2 during state %0d to %0d", state,
                       frames[state], state_before, state_after));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fixed";
    case (test_name)
      "workload": run_limit = 20_000_000;
      "registers": run_limit = 40_000_000;
      "calibrate": run_limit = 100_000_000;
      default: run_limit = 40_000_000;
    endcase
    fork
      begin
        #(run_limit);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, run_limit / 1000));
      end
    join_none
    power_up();
    case (test_name)
      "fixed": test_fixed();
      "idle": test_idle();
      "registers": test_registers();
      "workload": test_workload();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "phases": test_phases();
      "rx_en": test_rx_en();
      "calibrate": test_calibrate();
      "dwell": test_dwell();
      "spectrum": test_spectrum();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("accesses %0d, longest local %0d and waiting %0d reg_clk cycles", regs.accesses, regs.longest_local,
             regs.longest_waiting);
    if (verdict::failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
