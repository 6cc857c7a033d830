module booth_digits #(
    parameter int WIDTH = 13,
    parameter int DIGITS = WIDTH / 2 + 1
) (
    input  logic [WIDTH-1:0]        value,
    output logic [DIGITS-1:0][2:0]  digits
);

    // radix-4 digits as {negative, double, single}, sign extended past the top bit
    logic [2*DIGITS:0] extended;

    assign extended = {{(2 * DIGITS - WIDTH){value[WIDTH-1]}}, value, 1'b0};

    always_comb begin
        for (int digit = 0; digit < DIGITS; digit++) begin
            automatic logic below = extended[2*digit];
            automatic logic middle = extended[2*digit+1];
            automatic logic above = extended[2*digit+2];
            digits[digit][2] = above;
            digits[digit][1] = (above && !middle && !below) || (!above && middle && below);
            digits[digit][0] = middle ^ below;
        end
    end

endmodule
