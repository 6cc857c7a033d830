module fft_commutator #(
    parameter int WIDTH = 40,
    parameter int DELAY = 4,
    parameter bit REGISTER_INPUT = 1'b0
) (
    input  logic                  clk,
    input  logic                  swap,
    input  logic [3:0][WIDTH-1:0] in_points,
    output logic [3:0][WIDTH-1:0] out_points
);

    // lanes 2 and 3 wait before the switch, lanes 0 and 1 after it
    logic [1:0][WIDTH-1:0] upper_delay [DELAY];
    logic [1:0][WIDTH-1:0] lower_delay [DELAY+REGISTER_INPUT];
    logic [1:0][WIDTH-1:0] lower_switched;
    logic [1:0][WIDTH-1:0] upper_switched;

    assign lower_switched = swap ? upper_delay[DELAY-1] : in_points[1:0];
    assign upper_switched = swap ? in_points[1:0] : upper_delay[DELAY-1];

    always_ff @(posedge clk) begin
        upper_delay[0] <= in_points[3:2];
        lower_delay[0] <= lower_switched;
        for (int stage = 1; stage < DELAY; stage++) begin
            upper_delay[stage] <= upper_delay[stage-1];
        end
        for (int stage = 1; stage < DELAY + REGISTER_INPUT; stage++) begin
            lower_delay[stage] <= lower_delay[stage-1];
        end
    end

    // With REGISTER_INPUT the points come unregistered from the stage before
    // and swap belongs to them. The switched upper lanes are then registered
    // too, so that the next stage starts from registers alone.
    if (REGISTER_INPUT) begin : g_registered
        logic [1:0][WIDTH-1:0] upper_out;

        always_ff @(posedge clk) begin
            upper_out <= upper_switched;
        end

        assign out_points = {upper_out, lower_delay[DELAY]};
    end else begin : g_direct
        assign out_points = {upper_switched, lower_delay[DELAY-1]};
    end

endmodule
