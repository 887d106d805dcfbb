// ============================================================================
// rcb_lane.v : rotate-accumulate lane of one slot
// ============================================================================

module rcb_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        slot_run,
    input  wire        slot_read,
    input  wire        slot_energy,
    input  wire        bcast_valid,
    input  wire [15:0] bcast_re,
    input  wire [9:0]  cos,
    input  wire [9:0]  sin,
    input  wire        mul_load,
    input  wire        mul_swap,
    input  wire        round_load_i,
    input  wire        round_load_q,
    input  wire        read_load,
    input  wire        add_load,
    input  wire        metric_load,
    input  wire        metric_swap,
    input  wire        square_load,
    input  wire        energy_load,
    input  wire        energy_clear,
    input  wire [31:0] read_word,
    output reg  [31:0] write_word,
    output reg  [39:0] energy
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire slot_clk;
    wire operand_clk;
    wire product_clk;
    wire round_i_clk;
    wire round_q_clk;
    wire read_clk;
    wire write_clk;
    wire metric_clk;
    wire square_clk;
    wire energy_clk;

    rcb_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_run),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    rcb_clock_gate u_operand_gate (
        .clk         (slot_clk),
        .enable      (bcast_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    rcb_clock_gate u_product_gate (
        .clk         (slot_clk),
        .enable      (mul_load),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    rcb_clock_gate u_round_i_gate (
        .clk         (slot_clk),
        .enable      (round_load_i),
        .test_enable (scan_en),
        .gated_clk   (round_i_clk)
    );

    rcb_clock_gate u_round_q_gate (
        .clk         (slot_clk),
        .enable      (round_load_q),
        .test_enable (scan_en),
        .gated_clk   (round_q_clk)
    );

    rcb_clock_gate u_read_gate (
        .clk         (slot_clk),
        .enable      (read_load & slot_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    rcb_clock_gate u_write_gate (
        .clk         (slot_clk),
        .enable      (add_load),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    rcb_clock_gate u_metric_gate (
        .clk         (slot_clk),
        .enable      (metric_load & slot_energy),
        .test_enable (scan_en),
        .gated_clk   (metric_clk)
    );

    rcb_clock_gate u_square_gate (
        .clk         (slot_clk),
        .enable      (square_load & slot_energy),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    rcb_clock_gate u_energy_gate (
        .clk         (slot_clk),
        .enable      (energy_load & slot_energy),
        .test_enable (scan_en),
        .gated_clk   (energy_clk)
    );

    // ------------------------------------------------------------------------
    // RE operand
    // ------------------------------------------------------------------------

    reg signed [7:0] re_i;
    reg signed [7:0] re_q;

    always @(posedge operand_clk) begin
        re_i <= bcast_re[15:8];
        re_q <= bcast_re[7:0];
    end

    // ------------------------------------------------------------------------
    // Complex multiply
    // ------------------------------------------------------------------------

    // Two multipliers serve the four products over the two cycles of an RE:
    // a*c and b*s first, then b*c and a*s.
    wire signed [7:0]  cos_operand = mul_swap ? re_q : re_i;
    wire signed [7:0]  sin_operand = mul_swap ? re_i : re_q;
    wire signed [9:0]  phasor_cos  = cos;
    wire signed [9:0]  phasor_sin  = sin;

    // |cos| and |sin| never exceed 511, so every product fits 17 bits
    wire signed [16:0] full_cos = cos_operand * phasor_cos;
    wire signed [16:0] full_sin = sin_operand * phasor_sin;

    reg signed [16:0] product_cos;
    reg signed [16:0] product_sin;

    always @(posedge product_clk) begin
        product_cos <= full_cos;
        product_sin <= full_sin;
    end

    // round half up by 9 bits, the second pair is subtracted
    wire [18:0] wide_cos = {{2{product_cos[16]}}, product_cos};
    wire [18:0] wide_sin = {{2{product_sin[16]}}, product_sin} ^ {19{round_load_q}};
    wire [18:0] round_in = {10'd0, 1'b1, 7'd0, round_load_q};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] rounded = wide_cos + wide_sin + round_in;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [9:0] rotated_i;
    reg signed [9:0] rotated_q;

    always @(posedge round_i_clk) begin
        rotated_i <= rounded[18:9];
    end

    always @(posedge round_q_clk) begin
        rotated_q <= rounded[18:9];
    end

    // ------------------------------------------------------------------------
    // Saturating accumulate
    // ------------------------------------------------------------------------

    reg signed [15:0] read_i;
    reg signed [15:0] read_q;

    always @(posedge read_clk) begin
        read_i <= read_word[31:16];
        read_q <= read_word[15:0];
    end

    function [15:0] saturate16;
        input [16:0] value;
        begin
            if (value[16] != value[15]) begin
                saturate16 = value[16] ? 16'h8000 : 16'h7fff;
            end else begin
                saturate16 = value[15:0];
            end
        end
    endfunction

    // the first subframe of a slot writes without reading, so its sum starts at 0
    wire signed [15:0] base_i = slot_read ? read_i : 16'sd0;
    wire signed [15:0] base_q = slot_read ? read_q : 16'sd0;
    wire signed [16:0] acc_i  = $signed({base_i[15], base_i}) + $signed({{7{rotated_i[9]}}, rotated_i});
    wire signed [16:0] acc_q  = $signed({base_q[15], base_q}) + $signed({{7{rotated_q[9]}}, rotated_q});
    wire        [15:0] next_i = saturate16(acc_i);
    wire        [15:0] next_q = saturate16(acc_q);

    always @(posedge write_clk) begin
        write_word <= {next_i, next_q};
    end

    // ------------------------------------------------------------------------
    // Energy metric
    // ------------------------------------------------------------------------

    // I and Q share one squarer in the two cycles of an RE
    reg signed [15:0] metric;

    always @(posedge metric_clk) begin
        metric <= metric_swap ? write_word[15:0] : write_word[31:16];
    end

    // The square is split at bit 8 of the magnitude into three small products,
    // which the accumulate stage adds, to keep a 16-bit squarer out of one cycle.
    // A negative value is squared as (x + 1)^2 = x^2 + 2x + 1 with x = ~metric.
    wire        negative      = metric[15];
    wire [14:0] magnitude     = metric[14:0] ^ {15{negative}};
    wire [6:0]  high_part     = magnitude[14:8];
    wire [7:0]  low_part      = magnitude[7:0];
    wire [15:0] negative_term = {magnitude, 1'b1} & {16{negative}};

    wire [13:0] full_high  = high_part * high_part;
    wire [14:0] full_cross = high_part * low_part;
    wire [16:0] full_low   = low_part * low_part + negative_term;

    reg [13:0] square_high;
    reg [14:0] square_cross;
    reg [16:0] square_low;

    always @(posedge square_clk) begin
        square_high  <= full_high;
        square_cross <= full_cross;
        square_low   <= full_low;
    end

    always @(posedge energy_clk) begin
        if (energy_clear) begin
            energy <= 40'd0;
        end else begin
            energy <= energy + {10'd0, square_high, 16'd0} + {16'd0, square_cross, 9'd0} + {23'd0, square_low};
        end
    end

endmodule
