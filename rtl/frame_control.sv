module frame_control #(
    parameter int TAG_WIDTH = 3
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 word_valid,
    input  logic [TAG_WIDTH-1:0] word_tag,
    input  logic                 restart,
    output logic [2:0]           phase,
    output logic                 frame_end,
    output logic                 frame_clean,
    output logic [TAG_WIDTH-1:0] frame_tag
);

    localparam int FRAME_WORDS = 16;

    logic                 previous_valid;
    logic [TAG_WIDTH-1:0] previous_tag;
    logic [2:0]           previous_phase;
    logic [4:0]           run;
    logic [4:0]           next_run;
    logic                 half_seen;

    assign phase = restart ? 3'd0 : previous_phase + 3'd1;

    // consecutive valid words of one tag, up to a frame
    always_comb begin
        if (!word_valid) begin
            next_run = 5'd0;
        end else if (previous_valid && word_tag == previous_tag) begin
            next_run = (run == 5'(FRAME_WORDS)) ? run : run + 5'd1;
        end else begin
            next_run = 5'd1;
        end
    end

    // no frame ends before a first half since the restart
    assign frame_end = phase == 3'd7 && half_seen;
    assign frame_clean = next_run == 5'(FRAME_WORDS);
    assign frame_tag = word_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            previous_valid <= 1'b0;
            previous_tag <= '0;
            previous_phase <= 3'd7;
            run <= 5'd0;
            half_seen <= 1'b0;
        end else begin
            previous_valid <= word_valid;
            previous_tag <= word_tag;
            previous_phase <= phase;
            run <= next_run;
            if (restart) begin
                half_seen <= 1'b0;
            end else if (phase == 3'd7) begin
                half_seen <= 1'b1;
            end
        end
    end

endmodule
