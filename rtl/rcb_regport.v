// ============================================================================
// rcb_regport.v : register port front end in reg_clk
// ============================================================================

module rcb_regport (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        ack_rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output wire        reg_irq,
    output reg         cross_req,
    output reg         hold_write,
    output reg  [7:0]  hold_address,
    output reg  [23:0] hold_wdata,
    input  wire        cross_ack,
    input  wire [31:0] cross_rdata,
    input  wire        irq
);

    // ------------------------------------------------------------------------
    // Acknowledge and interrupt crossings
    // ------------------------------------------------------------------------

    wire ack_seen;

    rcb_sync u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (cross_ack),
        .q     (ack_seen)
    );

    rcb_sync u_irq_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (irq),
        .q     (reg_irq)
    );

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    reg request_q;

    // A request is taken only when the core has dropped the acknowledge of
    // the previous one, which it does after seeing that request withdrawn.
    wire take   = request_q & !cross_req & !reg_ack & !ack_seen;
    wire answer = cross_req & ack_seen;

    // The reg_clk copy of rst_n asserts at once and blocks reg_ack, whose
    // flop alone samples it, so no request is acknowledged during rst_n. An
    // answer it blocks still withdraws the request, which is then taken
    // again from the held port once the acknowledge has fallen, and the core
    // performs it after its reset.
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_q <= 1'b0;
            cross_req <= 1'b0;
            reg_ack   <= 1'b0;
        end else begin
            request_q <= reg_req;
            cross_req <= take | (cross_req & !ack_seen);
            reg_ack   <= (answer & ack_rst_n) | (reg_ack & request_q);
        end
    end

    // ------------------------------------------------------------------------
    // Held request and read data
    // ------------------------------------------------------------------------

    // The processor holds write, address and data while reg_req is high, so
    // they are sampled straight from the ports on the edge that takes the
    // request. Neither register has a reset, so a reset of the core domain
    // cannot clear a request or its answer in mid-crossing.
    wire hold_clk;
    wire answer_clk;

    rcb_clock_gate u_hold_gate (
        .clk         (reg_clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    rcb_clock_gate u_answer_gate (
        .clk         (reg_clk),
        .enable      (answer),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    // no register holds more than 24 bits
    wire unused_wdata = &{1'b0, reg_wdata[31:24]};

    always @(posedge hold_clk) begin
        hold_write   <= reg_write;
        hold_address <= reg_addr;
        hold_wdata   <= reg_wdata[23:0];
    end

    always @(posedge answer_clk) begin
        reg_rdata <= cross_rdata;
    end

endmodule
