module spectrum_reorder #(
    parameter int WIDTH = 40
) (
    input  logic                  clk,
    input  logic [2:0]            next_slot,
    input  logic [3:0][WIDTH-1:0] in_points,
    output logic [WIDTH-1:0]      low_a,
    output logic [WIDTH-1:0]      high_a,
    output logic [WIDTH-1:0]      low_b,
    output logic [WIDTH-1:0]      high_b,
    output logic                  pair_zero
);

    // lanes 0 and 2 carry Z[r] and Z[r+8], lanes 1 and 3 Z[r+16] and Z[r+24]
    logic [1:0][WIDTH-1:0] low_delay [2];
    logic [1:0][WIDTH-1:0] high_delay [2];
    logic [1:0][WIDTH-1:0] low_hold;
    logic [1:0][WIDTH-1:0] high_hold;
    logic [1:0][WIDTH-1:0] low_current;
    logic [1:0][WIDTH-1:0] high_current;

    assign low_current = {in_points[2], in_points[0]};
    assign high_current = {in_points[3], in_points[1]};

    // A slot mostly reads the group that the FFT gave two cycles before.
    // Groups that the split needs sooner are read one or no cycle after
    // they come out, and groups that it needs later wait in a hold register.
    // The one-hot selects are decoded a cycle ahead from the next slot.
    logic low_now;
    logic low_held;
    logic low_delayed;
    logic high_zero;
    logic high_one;
    logic high_held;
    logic high_recent;
    logic high_load;

    always_ff @(posedge clk) begin
        low_now <= next_slot == 3'd4;
        low_held <= next_slot == 3'd6;
        low_delayed <= next_slot != 3'd4 && next_slot != 3'd6;
        high_zero <= next_slot == 3'd0;
        high_one <= next_slot == 3'd1;
        high_held <= next_slot == 3'd3 || next_slot == 3'd7;
        high_recent <= next_slot == 3'd2 || next_slot == 3'd4 || next_slot == 3'd5 || next_slot == 3'd6;
        high_load <= next_slot == 3'd2 || next_slot == 3'd4;
    end

    always_ff @(posedge clk) begin
        low_delay[0] <= low_current;
        low_delay[1] <= low_delay[0];
        high_delay[0] <= high_current;
        high_delay[1] <= high_delay[0];
        if (low_now) begin
            low_hold <= low_delay[1];
        end
        if (high_load) begin
            high_hold <= high_delay[1];
        end
    end

    function automatic logic [WIDTH-1:0] pick(logic select, logic [WIDTH-1:0] value);
        return {WIDTH{select}} & value;
    endfunction

    // The pair (0, 16) takes lane 1 in unit A, and (8, 24) lane 3 in unit B.
    // The pairs are registered, so that the split's adders start from registers.
    always_ff @(posedge clk) begin
        low_a <= pick(low_now, low_current[0]) | pick(low_held, low_hold[0]) | pick(low_delayed, low_delay[1][0]);
        low_b <= pick(low_now, low_current[1]) | pick(low_held, low_hold[1]) | pick(low_delayed, low_delay[1][1]);
        high_a <= pick(high_zero, high_delay[1][0]) | pick(high_one, high_delay[1][1])
            | pick(high_held, high_hold[1]) | pick(high_recent, high_delay[0][1]);
        high_b <= pick(high_zero, high_delay[1][1]) | pick(high_one, high_delay[1][0])
            | pick(high_held, high_hold[0]) | pick(high_recent, high_delay[0][0]);
        pair_zero <= high_zero;
    end

endmodule
