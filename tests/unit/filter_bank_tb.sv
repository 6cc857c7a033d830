`timescale 1ns / 1ps

module filter_bank_tb;

    parameter string CASE_DIR = "tests/cases/filter_bank";

    localparam int MAX_WORDS = 4096;
    localparam int CASES = 2;

    logic         clk = 1'b0;
    logic         rst_n;
    logic [59:0]  y_word;
    logic         y_valid;
    logic [2:0]   y_tag;
    logic         fb_valid;
    logic         fb_first;
    logic         fb_clean;
    logic [2:0]   fb_tag;
    logic [11:0]  fb_slot;
    logic [127:0] fb_power;

    filter_bank dut (
        .clk(clk),
        .rst_n(rst_n),
        .y_word(y_word),
        .y_valid(y_valid),
        .y_tag(y_tag),
        .fb_valid(fb_valid),
        .fb_first(fb_first),
        .fb_clean(fb_clean),
        .fb_tag(fb_tag),
        .fb_slot(fb_slot),
        .fb_power(fb_power)
    );

    always #0.416 clk = ~clk;

    logic [63:0]  stimulus [MAX_WORDS+1];
    logic [147:0] expected [MAX_WORDS];

    string names [CASES] = '{"mixed", "worst"};
    int    errors = 0;
    int    frames = 0;
    int    cycles = 0;

    task automatic check(int cycle, logic [147:0] row);
        logic want_valid;
        logic want_first;
        want_valid = row[145];
        want_first = row[144];
        if (fb_valid !== want_valid || fb_first !== want_first) begin
            errors++;
            if (errors <= 10) begin
                $display("cycle %0d: fb_valid %b fb_first %b, expected %b %b", cycle, fb_valid, fb_first,
                         want_valid, want_first);
            end
        end else if (want_valid) begin
            if (fb_clean !== row[143] || fb_tag !== row[142:140] || fb_slot !== row[139:128]
                    || fb_power !== row[127:0]) begin
                errors++;
                if (errors <= 10) begin
                    $display("cycle %0d: clean %b tag %0d slot %h power %h", cycle, fb_clean, fb_tag, fb_slot,
                             fb_power);
                    $display("cycle %0d: expected %b %0d %h %h", cycle, row[143], row[142:140], row[139:128],
                             row[127:0]);
                end
            end
            frames += int'(want_first);
        end
    endtask

    initial begin
        for (int index = 0; index < CASES; index++) begin
            int words;
            for (int line = 0; line <= MAX_WORDS; line++) begin
                stimulus[line] = '1;
            end
            $readmemh({CASE_DIR, "/", names[index], ".in.hex"}, stimulus);
            $readmemh({CASE_DIR, "/", names[index], ".out.hex"}, expected);
            words = int'(stimulus[0]);
            if (stimulus[0] === '1 || words <= 0 || words > MAX_WORDS) begin
                $fatal(1, "case %s: no stimulus in %s", names[index], CASE_DIR);
            end

            // reset
            rst_n = 1'b0;
            y_word = '0;
            y_valid = 1'b0;
            y_tag = '0;
            repeat (4) @(posedge clk);

            // word t goes in during cycle t, and outputs are read in the same cycle
            for (int cycle = 0; cycle < words; cycle++) begin
                @(negedge clk);
                check(cycle, expected[cycle]);
                rst_n = 1'b1;
                {y_valid, y_tag, y_word} = stimulus[cycle+1];
                cycles++;
            end
            @(negedge clk);
            $display("case %s: %0d words", names[index], words);
        end

        if (errors != 0 || frames == 0) begin
            $fatal(1, "FAIL: %0d mismatches, %0d frames checked in %0d cycles", errors, frames, cycles);
        end
        $display("PASS: %0d frames checked in %0d cycles", frames, cycles);
        $finish;
    end

endmodule
