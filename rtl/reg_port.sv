module reg_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    output logic        req_toggle,
    output logic        req_write,
    output logic [7:0]  req_address,
    output logic [15:0] req_wdata,
    input  logic        ack_toggle,
    input  logic [15:0] ack_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        DONE
    } phase_t;

    phase_t      phase;
    logic        ack_seen;
    logic        ack_q;
    logic [15:0] rdata_q;

    sync_2ff #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(clk),
        .d(ack_toggle),
        .q(ack_seen)
    );

    // request fields stay stable from the toggle until the acknowledge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            req_toggle <= 1'b0;
            ack_q <= 1'b0;
            rdata_q <= '0;
        end else begin
            case (phase)
                IDLE: begin
                    if (reg_req) begin
                        req_toggle <= !req_toggle;
                        phase <= WAIT;
                    end
                end

                WAIT: begin
                    if (ack_seen == req_toggle) begin
                        ack_q <= 1'b1;
                        rdata_q <= req_write ? 16'd0 : ack_rdata;
                        phase <= DONE;
                    end
                end

                DONE: begin
                    if (!reg_req) begin
                        ack_q <= 1'b0;
                        rdata_q <= '0;
                        phase <= IDLE;
                    end
                end

                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // The acknowledge is masked by the reset itself, because the synchronous
    // clear alone would leave it high in the first cycle of a reset.
    assign reg_ack = ack_q && rst_n;
    assign reg_rdata = rst_n ? rdata_q : 16'd0;

    always_ff @(posedge clk) begin
        if (phase == IDLE && reg_req) begin
            req_write <= reg_write;
            req_address <= reg_addr;
            req_wdata <= reg_wdata;
        end
    end

endmodule
