// A flat netlist has no FIFO scopes, so its run compiles the defines of scripts/latency_probe.py ahead of
// this file, and they read the same read register flops by instance name.
`ifndef STG1_READ_WORD
`define STG1_READ_WORD dut.u_stg1_fifo.rdata
`define STG2_READ_WORD dut.u_stg2_fifo.rdata
`endif

module latency_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [15:0] IMPULSE = 16'h1111;

  logic        stg1_fclk = 0;
  logic        stg2_fclk = 0;
  logic        core_clk = 0;
  logic        reg_clk = 0;
  logic        stg1_rst_n = 0;
  logic        stg2_rst_n = 0;
  logic        core_rst_n = 0;
  logic        reg_rst_n = 0;
  logic [15:0] stg1_data = '0;
  logic [15:0] stg2_data = '0;
  logic        rx_en = 0;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [59:0] dec_data;
  logic        dec_valid;
  logic [11:0] scan_out;

  ncal dut (
    .stg1_fclk(stg1_fclk),
    .stg1_data(stg1_data),
    .stg1_rst_n(stg1_rst_n),
    .stg2_fclk(stg2_fclk),
    .stg2_data(stg2_data),
    .stg2_rst_n(stg2_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_en(rx_en),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // clocks, the forwarded ones at fixed phases against core_clk, with +half_period_ps=N for another grade
  int half_period = 417;

  initial begin
    void'($value$plusargs("half_period_ps=%d", half_period));
    if (half_period < 1) begin
      $error("latency: FAIL half period of %0d ps", half_period);
      $finish;
    end
    fork
      forever #half_period core_clk = !core_clk;
      begin
        #211;
        forever #half_period stg1_fclk = !stg1_fclk;
      end
      begin
        #538;
        forever #half_period stg2_fclk = !stg2_fclk;
      end
    join_none
  end
  initial forever #2000 reg_clk = !reg_clk;

  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  initial begin
    #5ms;
    $error("latency: FAIL watchdog expired");
    $finish;
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] result);
    int waited;
    @(negedge reg_clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 100) begin
        $error("latency: FAIL no reg_ack for address %0h", address);
        $finish;
      end
    end while (reg_ack !== 1'b1);
    result = reg_rdata;
    reg_req = 0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] unused;
    access(1, address, data, unused);
  endtask

  // One word with all four samples set enters one stage, and the last output word that carries any
  // of them is timed from the edge that loads it into that stage's read register.
  task automatic measure(input int stage, output int latency);
    int loaded;
    int last;
    int quiet;
    loaded = -1;
    last = -1;
    if (stage == 1) begin
      @(negedge stg1_fclk) stg1_data = IMPULSE;
      @(negedge stg1_fclk) stg1_data = '0;
    end else begin
      @(negedge stg2_fclk) stg2_data = IMPULSE;
      @(negedge stg2_fclk) stg2_data = '0;
    end
    quiet = 0;
    while (quiet < 24) begin
      @(posedge core_clk);
      #1;
      if (loaded < 0 && (stage == 1 ? `STG1_READ_WORD : `STG2_READ_WORD) == IMPULSE)
        loaded = cycle;
      if (dec_valid !== 1'b1 || $isunknown(dec_data)) begin
        $error("latency: FAIL output not valid in cycle %0d", cycle);
        $finish;
      end
      if (dec_data != '0)
        last = cycle;
      if (loaded >= 0 && cycle > loaded + 2 && (last < 0 || cycle > last))
        quiet++;
    end
    if (loaded < 0 || last < 0) begin
      $error("latency: FAIL word in stage %0d was %s", stage, loaded < 0 ? "never read" : "never seen at dec_data");
      $finish;
    end
    latency = last - loaded;
  endtask

  // the limit may be tightened (+limit=N) to see the bench fail
  int limit = 8;
  initial void'($value$plusargs("limit=%d", limit));

  initial begin
    int worst;
    int latency;
    int settings;
    logic [15:0] status;
    bit failed;

    // core and register halves out of reset first, with the stages held so the stream waits
    repeat (12) @(posedge reg_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (4) @(posedge reg_clk);

    // no search and no trial, a single tap so each stream shows one sample per output sample
    write_reg(8'h01, 16'h0000);
    write_reg(8'h21, 16'h0000);
    write_reg(8'h22, 16'h0000);
    rx_en = 1;
    stg1_rst_n = 1;
    stg2_rst_n = 1;

    status = '0;
    for (int poll = 0; poll < 50 && !status[0]; poll++)
      access(0, 8'h02, 16'h0000, status);
    if (!status[0]) begin
      $error("latency: FAIL stream never started");
      $finish;
    end

    worst = 0;
    settings = 0;
    failed = 0;
    for (int slip = 0; slip < 3; slip++) begin
      for (int delay = 0; delay < 8; delay++) begin
        write_reg(8'h04, 16'(delay));
        write_reg(8'h05, 16'(slip));
        repeat (24) @(posedge core_clk);
        for (int stage = 1; stage <= 2; stage++) begin
          measure(stage, latency);
          settings++;
          $display("DELAY %0d SLIP %0d stage %0d: %0d cycles", delay, slip, stage, latency);
          if (latency > worst)
            worst = latency;
          if (latency > limit)
            failed = 1;
        end
      end
    end

    if (failed) begin
      $error("latency: FAIL worst %0d core_clk cycles (limit %0d) over %0d measurements", worst, limit, settings);
    end else begin
      $display("latency: PASS worst %0d core_clk cycles (limit %0d) over %0d measurements", worst, limit,
               settings);
    end
    $finish;
  end

endmodule
