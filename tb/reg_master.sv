module reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata
);
  timeunit 1ps;
  timeprecision 1ps;

  // a reset acts on the register-port half two reg_clk edges after its pin falls
  localparam int EFFECT = 2;
  localparam int LOCAL_LIMIT = 12;
  localparam int WAIT_LIMIT = 40;
  localparam int RELEASE_LIMIT = 12;
  localparam int RESET_GRACE = 10;

  bit monitor_on = 0;
  int reg_reset_edges = 0;
  int core_reset_edges = 0;
  bit request_at_edge = 0;
  bit ack_before = 0;
  logic [15:0] rdata_before = '0;
  bit acknowledged = 0;
  bit reset_since_ack = 0;
  int ack_hold = 0;
  int ack_count = 0;
  int accesses = 0;
  int last_cycles = 0;
  longint ack_time = 0;
  int longest_local = 0;
  int longest_waiting = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic bit in_reset();
    return reg_reset_edges >= EFFECT || core_reset_edges >= EFFECT;
  endfunction

  function automatic bit resetting();
    return !reg_rst_n || !core_rst_n;
  endfunction

  function automatic int limit_for(logic [7:0] address);
    if (address == 8'h05 || address == 8'h0C || address[7:4] == 4'h2)
      return WAIT_LIMIT;
    return LOCAL_LIMIT;
  endfunction

  function automatic string kind(logic write);
    string text;
    text = write ? "write" : "read";
    return text;
  endfunction

  // the design samples the request on the rising edge
  always @(posedge reg_clk) begin
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (reg_req && !request_at_edge)
      acknowledged = 0;
    request_at_edge = reg_req;
  end

  always @(negedge reg_rst_n or negedge core_rst_n)
    reset_since_ack = 1;

  // handshake rules, judged between rising edges
  always @(negedge reg_clk) begin
    if (monitor_on) begin
      if (in_reset() && reg_ack)
        verdict::fail("reg_ack is high while a half of the register handshake is in reset");
      if (reg_ack && !ack_before) begin
        if (acknowledged)
          verdict::fail("reg_ack rose twice for one request");
        if (!request_at_edge && !resetting())
          verdict::fail("reg_ack rose without reg_req");
        acknowledged = 1;
        ack_count++;
        reset_since_ack = 0;
      end
      if (!reg_ack && ack_before && request_at_edge && !reset_since_ack)
        verdict::fail("reg_ack fell while reg_req was still high");
      if (reg_ack && !request_at_edge) begin
        ack_hold++;
        if (ack_hold > RELEASE_LIMIT)
          verdict::fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", RELEASE_LIMIT));
      end else begin
        ack_hold = 0;
      end
      if (!reg_ack && reg_rdata != '0 && !resetting())
        verdict::fail($sformatf("reg_rdata is 0x%04h while reg_ack is low", reg_rdata));
      if (reg_ack && ack_before && reg_rdata != rdata_before)
        verdict::fail("reg_rdata changed while reg_ack was high");
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // request phase only, for transfers that a reset cuts
  task automatic raise(input bit write, input logic [7:0] address, input logic [15:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'(case_data::random());
    reg_req = 1;
  endtask

  // the controller itself is reset, so the fields scatter
  function automatic void drop();
    reg_req = 0;
    reg_write = 1'(case_data::random());
    reg_addr = 8'(case_data::random());
    reg_wdata = 16'(case_data::random());
  endfunction

  // waits for reg_ack, counting only cycles out of reset, then completes the handshake
  task automatic finish(input int limit, output logic [15:0] rdata);
    int cycles;
    bit after_reset;
    cycles = 0;
    after_reset = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack)
        break;
      if (resetting()) begin
        cycles = 0;
        after_reset = 1;
      end else begin
        cycles++;
        if (cycles >= limit + (after_reset ? RESET_GRACE : 0))
          verdict::fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of 0x%02h", cycles,
                                  kind(reg_write), reg_addr));
      end
    end
    last_cycles = cycles + 1;
    ack_time = $time;
    if (!after_reset) begin
      if (limit == LOCAL_LIMIT && last_cycles > longest_local)
        longest_local = last_cycles;
      if (limit == WAIT_LIMIT && last_cycles > longest_waiting)
        longest_waiting = last_cycles;
    end
    rdata = reg_rdata;
    drop();
    cycles = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > RELEASE_LIMIT)
        verdict::fail("reg_ack did not fall after reg_req fell");
    end
    accesses++;
  endtask

  // a transfer that a reset may cut: returns without acknowledge once reg_req has been dropped
  task automatic attempt(input bit write, input logic [7:0] address, input logic [15:0] data,
                         output bit acked, output logic [15:0] rdata);
    int cycles;
    bit after_reset;
    raise(write, address, data);
    cycles = 0;
    after_reset = 0;
    acked = 0;
    rdata = '0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) begin
        acked = 1;
        break;
      end
      if (!reg_req)
        return;
      if (resetting()) begin
        cycles = 0;
        after_reset = 1;
      end else begin
        cycles++;
        if (cycles >= limit_for(address) + (after_reset ? RESET_GRACE : 0))
          verdict::fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of 0x%02h held through a reset",
                                  cycles, kind(write), address));
      end
    end
    ack_time = $time;
    rdata = reg_rdata;
    drop();
    cycles = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > RELEASE_LIMIT)
        verdict::fail("reg_ack did not fall after reg_req fell");
    end
    accesses++;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] rdata);
    raise(write, address, data);
    finish(limit_for(address), rdata);
  endtask

  // one process serves the test sequence, so that the transfer is compiled once
  bit pending = 0;
  bit request_write = 0;
  logic [7:0] request_address = '0;
  logic [15:0] request_data = '0;
  logic [15:0] reply = '0;

  initial begin
    forever begin
      wait (pending);
      access(request_write, request_address, request_data, reply);
      pending = 0;
    end
  end

endmodule
