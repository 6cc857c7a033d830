`timescale 1ps / 1ps

module basis_entry_reset_tb;

    entry_reset_tb #(.NAME("basis_entry_reset_tb"), .RESET_CLEARS_REPLY(1'b0)) u_bench ();

endmodule
