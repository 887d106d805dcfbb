// ============================================================================
// rcb_reset_sync.v : reset synchronizer with scan bypass
// ============================================================================

module rcb_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    input  wire scan_mode,
    output wire sync_rst_n
);

    reg release_meta;
    reg release_q;

    // assert at once, release after two edges
    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            release_meta <= 1'b0;
            release_q    <= 1'b0;
        end else begin
            release_meta <= 1'b1;
            release_q    <= release_meta;
        end
    end

    // The tester drives the reset pin straight through in scan mode, so that
    // the flops it clears are controllable during shift and capture.
    assign sync_rst_n = scan_mode ? async_rst_n : release_q;

endmodule
