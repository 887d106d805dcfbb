// ============================================================================
// rcb_diff.v : differential products and subframe sum D(n)
// ============================================================================

module rcb_diff (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        diff_enable,
    input  wire        diff_clear,
    input  wire        diff_valid,
    input  wire        diff_last,
    input  wire [15:0] diff_cur,
    input  wire [15:0] buf_dout,
    output reg  [24:0] diff_sum_i,
    output reg  [24:0] diff_sum_q,
    output reg         diff_done
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    reg  busy;
    reg  pair_valid;
    reg  product_valid;
    reg  pair_last;
    reg  product_last;

    wire capture = diff_enable & diff_valid;
    wire unit_clk;
    wire pair_clk;
    wire product_clk;
    wire sum_clk;

    // The clock also runs during reset, so that the reset reaches every
    // control flop in simulations where rst_n starts low without an edge.
    rcb_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (diff_enable | diff_clear | busy | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    rcb_clock_gate u_pair_gate (
        .clk         (unit_clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    rcb_clock_gate u_product_gate (
        .clk         (unit_clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    rcb_clock_gate u_sum_gate (
        .clk         (unit_clk),
        .enable      (product_valid | diff_clear),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            pair_valid <= 1'b0;
            product_valid <= 1'b0;
            pair_last <= 1'b0;
            product_last <= 1'b0;
            diff_done <= 1'b0;
        end else begin
            busy <= capture | pair_valid | (product_valid & product_last);
            pair_valid <= capture;
            product_valid <= pair_valid;
            pair_last <= capture & diff_last;
            product_last <= pair_last;
            diff_done <= product_valid & product_last;
        end
    end

    // ------------------------------------------------------------------------
    // RE pair: r = a + jb of subframe n, p = c + jd of subframe n-1
    // ------------------------------------------------------------------------

    reg  signed [7:0] cur_i;
    reg  signed [7:0] cur_q;
    reg  signed [7:0] prev_i;
    reg  signed [7:0] prev_q;

    always @(posedge pair_clk) begin
        cur_i <= diff_cur[15:8];
        cur_q <= diff_cur[7:0];
        prev_i <= buf_dout[15:8];
        prev_q <= buf_dout[7:0];
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    reg  signed [15:0] product_ac;
    reg  signed [15:0] product_bd;
    reg  signed [15:0] product_bc;
    reg  signed [15:0] product_ad;

    always @(posedge product_clk) begin
        product_ac <= cur_i * prev_i;
        product_bd <= cur_q * prev_q;
        product_bc <= cur_q * prev_i;
        product_ad <= cur_i * prev_q;
    end

    // ------------------------------------------------------------------------
    // Complex sum
    // ------------------------------------------------------------------------

    wire signed [24:0] sum_ac = {{9{product_ac[15]}}, product_ac};
    wire signed [24:0] sum_bd = {{9{product_bd[15]}}, product_bd};
    wire signed [24:0] sum_bc = {{9{product_bc[15]}}, product_bc};
    wire signed [24:0] sum_ad = {{9{product_ad[15]}}, product_ad};
    wire signed [24:0] next_i = $signed(diff_sum_i) + sum_ac + sum_bd;
    wire signed [24:0] next_q = $signed(diff_sum_q) + sum_bc - sum_ad;

    // A clear in the same cycle as the last product of a subframe cannot
    // happen, since the update reads D(n) before the next subframe starts.
    always @(posedge sum_clk) begin
        if (diff_clear) begin
            diff_sum_i <= 25'd0;
            diff_sum_q <= 25'd0;
        end else begin
            diff_sum_i <= next_i;
            diff_sum_q <= next_q;
        end
    end

endmodule
