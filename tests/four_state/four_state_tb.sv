module four_state_tb;
  timeunit 1ps;
  timeprecision 1ps;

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

  // fast clocks at 417 ps unless +half_period_ps=N gives another grade's half period
  int half_period = 417;

  initial begin
    void'($value$plusargs("half_period_ps=%d", half_period));
    if (half_period < 1) begin
      $error("four_state: FAIL half period of %0d ps", half_period);
      $finish;
    end
    fork
      forever #half_period core_clk = !core_clk;
      begin
        #123;
        forever #half_period stg1_fclk = !stg1_fclk;
      end
      begin
        #701;
        forever #half_period stg2_fclk = !stg2_fclk;
      end
    join_none
  end
  initial forever #2000 reg_clk = !reg_clk;

  // random samples on both buses, changed away from the forwarded edges
  always @(negedge stg1_fclk) stg1_data <= 16'($urandom);
  always @(negedge stg2_fclk) stg2_data <= 16'($urandom);

  bit checking = 0;
  int checked = 0;
  int unknown = 0;

  task automatic judge(input string clock);
    if (!checking)
      return;
    checked++;
    // In a netlist each scan_out carries the last register of its chain, which may hold no value yet
    // in functional mode, so only the functional outputs are judged.
    if ($isunknown({reg_ack, reg_rdata, dec_valid, dec_data})) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown output at %0t ps (%s): reg_ack %b dec_valid %b scan_out %b dec_data %h reg_rdata %h",
                 $time, clock, reg_ack, dec_valid, scan_out, dec_data, reg_rdata);
    end
  endtask

  always @(negedge core_clk) judge("core_clk");
  always @(negedge reg_clk) judge("reg_clk");

  initial begin
    #4ms;
    $error("four_state: FAIL watchdog expired");
    $finish;
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      $display("no reg_ack for address %h", address);
    reg_req = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  bit floating;

  task automatic receive(input logic enable);
    if (!floating)
      rx_en = enable;
  endtask

  initial begin
    // Outputs are judged once every reset has been low for its minimum length of 6 cycles.
    // +floating_rx_en leaves rx_en unknown throughout, to see the check fail.
    floating = $test$plusargs("floating_rx_en");
    if (floating)
      rx_en = 1'bx;
    repeat (7) @(posedge reg_clk);
    checking = 1;
    repeat (5) @(posedge reg_clk);

    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (3) @(posedge reg_clk);
    stg2_rst_n = 1;
    repeat (5) @(posedge stg2_fclk);
    stg1_rst_n = 1;

    // register traffic, then the stream through a trial and into the first round
    access(0, 8'h00, 16'h0000);
    access(1, 8'h04, 16'h0003);
    // a dwell of 8 brings the first swap, and written energy entries, inside the run at any reset value
    access(1, 8'h06, 16'h0008);
    access(0, 8'h02, 16'h0000);
    receive(1);
    repeat (1500) @(posedge core_clk);
    access(0, 8'h03, 16'h0000);
    receive(0);
    repeat (200) @(posedge core_clk);
    access(0, 8'h0c, 16'h0000);
    receive(1);
    repeat (2500) @(posedge core_clk);

    if (unknown > 0 || checked == 0)
      $error("four_state: FAIL %0d of %0d output samples held an unknown bit after reset", unknown, checked);
    else
      $display("four_state: PASS no unknown bit on any output in %0d samples after reset", checked);
    $finish;
  end

endmodule
