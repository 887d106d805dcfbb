// ============================================================================
// reg_timing.sv : register access timing of rcb_top at the rated clocks
// ============================================================================

// Measures the register handshake that interface section 2 states. clk and
// reg_clk run within 0.2% of their nominal periods from a random phase, so
// the two clocks slide over every phase in a run. A processor makes 2,000
// reads and writes back to back, in one of two styles:
//   +style=0  drives reg_req and samples reg_ack at falling reg_clk edges
//   +style=1  drives reg_req and samples reg_ack at rising reg_clk edges
// At each rising reg_clk edge the bench counts, in edges, from the edge that
// registers reg_req high to the rise of cross_req and of reg_ack, from the
// edge that registers reg_req low to the fall of reg_ack, and between the
// raising of successive requests. It prints one line per count seen.

module reg_timing;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int ACCESSES = 2000;

    logic        clk       = 1'b0;
    logic        reg_clk   = 1'b0;
    logic        rst_n     = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req   = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr  = 8'h00;
    logic [31:0] reg_wdata = 32'h0;
    wire         reg_ack;
    wire         reg_irq;
    wire [31:0]  reg_rdata;
    wire         re_ready;
    wire         cmb_valid;
    wire         cmb_sof;
    wire         cmb_eof;
    wire [31:0]  cmb_data;
    wire [7:0]   scan_out;

    rcb_top dut (
        .re_valid  (1'b0),     .re_ready  (re_ready),  .re_i      (8'd0),
        .re_q      (8'd0),     .re_sof    (1'b0),      .re_eof    (1'b0),
        .cmb_valid (cmb_valid), .cmb_ready (1'b1),     .cmb_data  (cmb_data),
        .cmb_sof   (cmb_sof),  .cmb_eof   (cmb_eof),
        .reg_req   (reg_req),  .reg_write (reg_write), .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata), .reg_ack  (reg_ack),   .reg_rdata (reg_rdata),
        .reg_irq   (reg_irq),
        .clk       (clk),      .reg_clk   (reg_clk),   .rst_n     (rst_n),
        .reg_rst_n (reg_rst_n), .scan_mode (1'b0),     .scan_en   (1'b0),
        .scan_in   (8'd0),     .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    int unsigned seed;
    int          style;
    real         clk_period;
    real         reg_period;
    real         phase;
    longint      edge_count = 0;

    initial begin
        int clk_ppm;
        int reg_ppm;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("style=%d", style)) style = 0;
        clk_ppm = $urandom(seed) % 4001;
        reg_ppm = $urandom % 4001;
        clk_ppm = clk_ppm - 2000;
        reg_ppm = reg_ppm - 2000;
        clk_period = 8.695 * (1.0 + clk_ppm * 1.0e-6);
        reg_period = 20.0 * (1.0 + reg_ppm * 1.0e-6);
        phase = ($urandom % 20000) / 1000.0;
        $display("seed %0d style %0d clk %.4f ns reg_clk %.4f ns phase %.3f ns",
                 seed, style, clk_period, reg_period, phase);
        #(phase);
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        forever begin
            #(reg_period / 2.0) reg_clk = ~reg_clk;
            if (reg_clk) edge_count++;
        end
    end

    // ------------------------------------------------------------------------
    // Counts, read just after each rising reg_clk edge
    // ------------------------------------------------------------------------

    longint req_high_edge = 0;
    longint req_low_edge  = 0;
    logic   request_last  = 1'b0;
    logic   cross_last    = 1'b0;
    logic   ack_last      = 1'b0;
    int     cross_rise [0:31];
    int     ack_rise   [0:31];
    int     ack_fall   [0:31];
    int     repeat_in  [0:31];

    function automatic int bounded(input longint edges);
        return (edges < 0 || edges > 31) ? 31 : int'(edges);
    endfunction

    always @(posedge reg_clk) begin
        #0.5;
        if (dut.u_regport.request_q && !request_last) req_high_edge = edge_count;
        if (!dut.u_regport.request_q && request_last) req_low_edge = edge_count;
        if (dut.u_regport.cross_req && !cross_last) cross_rise[bounded(edge_count - req_high_edge)]++;
        if (reg_ack && !ack_last) ack_rise[bounded(edge_count - req_high_edge)]++;
        if (!reg_ack && ack_last) ack_fall[bounded(edge_count - req_low_edge)]++;
        request_last = dut.u_regport.request_q;
        cross_last   = dut.u_regport.cross_req;
        ack_last     = reg_ack;
    end

    // ------------------------------------------------------------------------
    // Processor
    // ------------------------------------------------------------------------

    // Style 1 samples at the rising edge itself, before the block's
    // registers change there, so it sees a new reg_ack one edge after it
    // is registered, as a processor's own register would.
    task automatic next_sample();
        if (style == 0) @(negedge reg_clk);
        else @(posedge reg_clk);
    endtask

    initial begin
        longint raised_edge;
        int     accesses;
        foreach (cross_rise[i]) begin
            cross_rise[i] = 0;
            ack_rise[i]   = 0;
            ack_fall[i]   = 0;
            repeat_in[i]  = 0;
        end
        repeat (20) @(posedge reg_clk);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        repeat (20) @(posedge reg_clk);
        raised_edge = -1;
        next_sample();
        for (accesses = 0; accesses < ACCESSES; accesses++) begin
            if (style == 1) #1;
            // writes go to IRQ_ENABLE, reads to any of the first 12 addresses
            reg_write = $urandom % 2;
            reg_addr  = reg_write ? 8'h04 : 8'($urandom % 12);
            reg_wdata = $urandom;
            reg_req   = 1'b1;
            if (raised_edge >= 0) repeat_in[bounded(edge_count - raised_edge)]++;
            raised_edge = edge_count;
            do next_sample(); while (reg_ack !== 1'b1);
            if (style == 1) #1;
            reg_req = 1'b0;
            do next_sample(); while (reg_ack !== 1'b0);
        end
        repeat (10) @(posedge reg_clk);
        for (int i = 0; i < 32; i++) begin
            if (cross_rise[i] != 0) $display("cross_req rises %0d edges after reg_req is registered: %0d", i, cross_rise[i]);
            if (ack_rise[i] != 0)   $display("reg_ack rises %0d edges after reg_req is registered: %0d", i, ack_rise[i]);
            if (ack_fall[i] != 0)   $display("reg_ack falls %0d edges after reg_req low is registered: %0d", i, ack_fall[i]);
            if (repeat_in[i] != 0)  $display("requests raised %0d edges apart: %0d", i, repeat_in[i]);
        end
        $display("accesses %0d", accesses);
        $finish;
    end

endmodule
