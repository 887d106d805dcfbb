// ============================================================================
// scan_tb.sv : scan shift bench of the rcb_top netlist
// ============================================================================

`timescale 1ns/10ps

module scan_tb;

    localparam real SHIFT_PERIOD_NS = 40.0;
    localparam int  MAX_CYCLES      = 16384;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic        shift_clock = 1'b0;
    logic        scan_mode   = 1'b1;
    logic        scan_en     = 1'b1;
    logic [7:0]  scan_in     = 8'd0;
    wire  [7:0]  scan_out;

    wire         re_ready;
    wire         cmb_valid;
    wire  [31:0] cmb_data;
    wire         cmb_sof;
    wire         cmb_eof;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         reg_irq;

    // Functional inputs are held low and both resets inactive, since
    // scan_mode takes the resets straight to the flops.
    rcb_top dut (
        .clk       (shift_clock),
        .reg_clk   (shift_clock),
        .rst_n     (1'b1),
        .reg_rst_n (1'b1),
        .re_valid  (1'b0),
        .re_ready  (re_ready),
        .re_i      (8'd0),
        .re_q      (8'd0),
        .re_sof    (1'b0),
        .re_eof    (1'b0),
        .cmb_valid (cmb_valid),
        .cmb_ready (1'b0),
        .cmb_data  (cmb_data),
        .cmb_sof   (cmb_sof),
        .cmb_eof   (cmb_eof),
        .reg_req   (1'b0),
        .reg_write (1'b0),
        .reg_addr  (8'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .reg_irq   (reg_irq),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Shift
    // ========================================================================

    // Both clocks come from one source, as the tester gives them in shift.
    always #(SHIFT_PERIOD_NS / 2.0) shift_clock = ~shift_clock;

    // show_positions prints every chain flop in the chain file's order
    `include "chain_positions.svh"

    logic [7:0]  pattern [0:MAX_CYCLES-1];
    string       pattern_file;
    int          cycles;
    int          snapshots;

    // Each cycle, at the falling edge, scan_out is recorded and the next
    // scan_in word is applied. A chain of length L therefore shows in the
    // word recorded in cycle k the scan_in bit of cycle k - L, and its flop
    // at position p holds the bit of cycle k - 1 - p.
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
            || !$value$plusargs("snapshots=%d", snapshots)) begin
            $display("SHIFT ERROR +pattern, +cycles and +snapshots are required");
            $finish;
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $display("SHIFT ERROR %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge shift_clock);
            $display("SHIFT %0d %b", cycle, scan_out);
            if (cycle >= cycles - snapshots) begin
                show_positions(cycle);
            end
            scan_in = pattern[cycle];
        end

        $display("SHIFT DONE %0d", cycles);
        $finish;
    end

endmodule
