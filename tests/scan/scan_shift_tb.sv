module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam int PERIOD = 5000;
  localparam int EXTRA = 96;

  logic              tester_clk = 0;
  logic              resets_n = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               reg_ack;
  wire  [15:0]       reg_rdata;
  wire  [59:0]       dec_data;
  wire               dec_valid;

  // shift mode: every clock port runs from the tester at 200 MHz
  ncal dut (
    .stg1_fclk(tester_clk),
    .stg1_data(16'd0),
    .stg1_rst_n(resets_n),
    .stg2_fclk(tester_clk),
    .stg2_data(16'd0),
    .stg2_rst_n(resets_n),
    .core_clk(tester_clk),
    .core_rst_n(resets_n),
    .rx_en(1'b0),
    .reg_clk(tester_clk),
    .reg_rst_n(resets_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(16'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial forever #(PERIOD / 2) tester_clk = !tester_clk;

  int chains;
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("scan_shift: FAIL the chain report gives %0d chains, the block has %0d", chains, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan_shift: FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Each chain gets its own random pattern, applied on the falling edge. Every flop inverts, so the
  // bit shifted in at cycle k leaves at cycle k + length - 1, inverted when the length is odd.
  initial begin
    bit pattern [CHAINS][$];
    int compared [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    int total;
    bit failed;
    logic expected;

    #1;
    repeat (4) @(negedge tester_clk);
    resets_n = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge tester_clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int source;
          source = cycle - length[chain];
          if (source < 0)
            continue;
          expected = pattern[chain][source] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += compared[chain];
      if (wrong[chain] > 0 || compared[chain] < EXTRA)
        failed = 1;
      $display("chain %2d: %4d flops, %4d bits compared, %4d wrong%s", chain, length[chain], compared[chain],
               wrong[chain], first_wrong[chain] < 0 ? "" : $sformatf(" (first in cycle %0d)", first_wrong[chain]));
    end
    if (failed)
      $error("scan_shift: FAIL a chain lost or changed bits");
    else
      $display("scan_shift: PASS %0d chains shifted, %0d bits compared at scan_out", CHAINS, total);
    $finish;
  end

endmodule
