`timescale 1ps / 1ps

module combiner_tb;

    parameter int NTAPS = 12;

    localparam int PERIOD = 833;
    localparam int CYCLES = 1024;
    localparam int WIDTH = 12 * NTAPS + 42;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always begin
        #(PERIOD / 2) clk = 1'b1;
        #(PERIOD - PERIOD / 2) clk = 1'b0;
    end

    logic [WIDTH-1:0] stimulus [CYCLES];
    logic [63:0]      expected [CYCLES];

    logic [15:0]         s1_word;
    logic [15:0]         s2_word;
    logic                word_valid;
    logic [2:0]          delay;
    logic                commit;
    logic [12*NTAPS-1:0] commit_taps;
    logic [1:0]          commit_slip;
    logic [2:0]          commit_tag;
    logic [59:0]         dec_data;
    logic                dec_valid;
    logic [2:0]          dec_tag;

    combiner #(
        .NTAPS(NTAPS)
    ) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .s1_word(s1_word),
        .s2_word(s2_word),
        .word_valid(word_valid),
        .delay(delay),
        .commit(commit),
        .commit_taps(commit_taps),
        .commit_slip(commit_slip),
        .commit_tag(commit_tag),
        .dec_data(dec_data),
        .dec_valid(dec_valid),
        .dec_tag(dec_tag)
    );

    int errors = 0;
    int compared = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) begin
            $display("error: %s at %0t", what, $time);
        end
    endtask

    // commit history for the timing checks
    logic [12*NTAPS-1:0] committed_taps [CYCLES];
    logic [2:0]          committed_tag [CYCLES];
    logic                committed [CYCLES];
    logic [12*NTAPS-1:0] previous_taps;

    initial begin
        string stimulus_file;
        string expected_file;
        stimulus_file = $sformatf("tests/cases/combiner/stimulus_%0d.hex", NTAPS);
        expected_file = $sformatf("tests/cases/combiner/expected_%0d.hex", NTAPS);
        stimulus[CYCLES-1] = 'x;
        expected[CYCLES-1] = 'x;
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        if ($isunknown(stimulus[CYCLES-1]) || $isunknown(expected[CYCLES-1])) begin
            $fatal(1, "combiner_tb: cases missing or short, run tests/unit/combiner_cases.py");
        end

        for (int j = 0; j < CYCLES; j++) begin
            // inputs of cycle j, as if loaded at edge j
            {commit_taps, commit_tag, commit_slip, commit, delay, word_valid, s2_word, s1_word} = stimulus[j];
            committed[j] = commit;
            committed_taps[j] = commit_taps;
            committed_tag[j] = commit_tag;
            rst_n = j >= 4;
            #(PERIOD / 4);

            // outputs of cycle j
            if (j >= 6) begin
                compared++;
                if (dec_valid !== expected[j][60]) begin
                    fail($sformatf("dec_valid %b, expected %b", dec_valid, expected[j][60]));
                end
                if (dec_data !== expected[j][59:0]) begin
                    fail($sformatf("dec_data %h, expected %h", dec_data, expected[j][59:0]));
                end
                if (dec_tag !== expected[j][63:61]) begin
                    fail($sformatf("dec_tag %0d, expected %0d", dec_tag, expected[j][63:61]));
                end
            end else if (j >= 1 && (dec_valid !== 1'b0 || dec_data !== '0)) begin
                fail("output not cleared by reset");
            end

            // lane copies agree, and take a set committed in cycle c at edge c + 2
            for (int lane = 1; lane < 4; lane++) begin
                if (u_dut.lane_taps[lane] !== u_dut.lane_taps[0]) begin
                    fail($sformatf("lane %0d copy differs", lane));
                end
            end
            if (j >= 2 && committed[j-2] && u_dut.lane_taps[0] !== committed_taps[j-2]) begin
                fail("set not in the lane copies after edge c + 2");
            end
            if (j >= 2 && committed[j-1] && !committed[j-2] && u_dut.lane_taps[0] !== previous_taps) begin
                fail("set in the lane copies before edge c + 2");
            end
            previous_taps = u_dut.lane_taps[0];

            // word loaded at edge c + 1 is the first with the new tag
            if (j >= 7 && committed[j-7] && dec_tag !== committed_tag[j-7]) begin
                fail("word loaded at edge c + 1 does not carry the new tag");
            end
            if (j >= 7 && committed[j-6] && !committed[j-7] && dec_tag === committed_tag[j-6]) begin
                fail("word loaded at edge c carries the new tag");
            end

            @(posedge clk);
            #1;
        end

        $display("combiner_tb: NTAPS %0d, %0d cycles compared", NTAPS, compared);
        if (errors == 0) begin
            $display("combiner_tb: PASS");
        end else begin
            $fatal(1, "combiner_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
