module booth_product_sum #(
    parameter int WIDTH = 20,
    parameter int DIGITS = 3,
    parameter int SUM_WIDTH = 28
) (
    input  logic signed [WIDTH-1:0]       x,
    input  logic [DIGITS-1:0][2:0]        x_digits,
    input  logic signed [WIDTH-1:0]       y,
    input  logic [DIGITS-1:0][2:0]        y_digits,
    output logic signed [SUM_WIDTH-1:0]   sum
);

    // A negative digit takes the complement of its row and a one at the
    // row's weight, so every row is a plain word for the adder tree.
    function automatic logic signed [SUM_WIDTH-1:0] row(logic signed [WIDTH-1:0] value, logic [2:0] digit,
                                                        int position);
        automatic logic signed [SUM_WIDTH-1:0] magnitude;
        if (digit[0]) begin
            magnitude = SUM_WIDTH'(value);
        end else if (digit[1]) begin
            magnitude = SUM_WIDTH'(value) <<< 1;
        end else begin
            magnitude = '0;
        end
        return (digit[2] ? ~magnitude : magnitude) <<< (2 * position);
    endfunction

    always_comb begin
        automatic logic [SUM_WIDTH-1:0] x_ones = '0;
        automatic logic [SUM_WIDTH-1:0] y_ones = '0;
        sum = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            sum = sum + row(x, x_digits[digit], digit) + row(y, y_digits[digit], digit);
            x_ones[2*digit] = x_digits[digit][2];
            y_ones[2*digit] = y_digits[digit][2];
        end
        sum = sum + $signed(x_ones) + $signed(y_ones);
    end

endmodule
