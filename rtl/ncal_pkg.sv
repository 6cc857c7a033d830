package ncal_pkg;

    // register addresses
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CTRL = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_ERRORS = 8'h03;
    localparam logic [7:0] ADDR_DELAY = 8'h04;
    localparam logic [7:0] ADDR_SLIP = 8'h05;
    localparam logic [7:0] ADDR_DWELL = 8'h06;
    localparam logic [7:0] ADDR_STEP = 8'h07;
    localparam logic [7:0] ADDR_MU = 8'h08;
    localparam logic [7:0] ADDR_ROUNDS = 8'h09;
    localparam logic [7:0] ADDR_CONFIG = 8'h0A;
    localparam logic [7:0] ADDR_ENTRY_SEL = 8'h0B;
    localparam logic [7:0] ADDR_ENTRY0 = 8'h0C;
    localparam logic [7:0] ADDR_ENTRY1 = 8'h0D;
    localparam logic [7:0] ADDR_ENTRY2 = 8'h0E;
    localparam logic [7:0] ADDR_ENTRY3 = 8'h0F;
    localparam logic [7:0] ADDR_WEIGHT0 = 8'h10;
    localparam logic [7:0] ADDR_TAP0 = 8'h20;

    // reset values
    localparam logic [15:0] BLOCK_ID = 16'h4E43;
    localparam logic [1:0] CTRL_RESET = 2'b11;
    localparam logic [2:0] DELAY_RESET = 3'd4;
    localparam logic [1:0] SLIP_RESET = 2'd1;
    localparam logic [7:0] DWELL_RESET = 8'd8;
    localparam logic [7:0] STEP_RESET = 8'd16;
    localparam logic [7:0] MU_RESET = 8'd2;
    // Leaked stage-1 noise is strongest against the other terms in bands 6
    // to 9. Lower bands hold the signal's window sidelobes and higher ones
    // the shaped stage-2 noise, which would pull every tap low.
    localparam logic [127:0] WEIGHT_RESET = {
        16'h0000, 16'h0000, 16'h0000, 16'h0000,
        16'h0000, 16'h0011, 16'h1100, 16'h0000
    };

    // nominal cancellation filter, (1 - z^-1)^2 / 4
    localparam logic [11:0] TAP0_RESET = 12'd512;
    localparam logic [11:0] TAP1_RESET = -12'sd1024;
    localparam logic [11:0] TAP2_RESET = 12'd512;

    // ERRORS bits
    localparam int ERR_FIFO1_UNDER = 0;
    localparam int ERR_FIFO1_OVER = 1;
    localparam int ERR_FIFO2_UNDER = 2;
    localparam int ERR_FIFO2_OVER = 3;
    localparam int ERR_STG1_RESET = 4;
    localparam int ERR_STG2_RESET = 5;
    localparam int ERR_TAP_IGNORED = 6;

    localparam int DRAIN = 64;

endpackage
