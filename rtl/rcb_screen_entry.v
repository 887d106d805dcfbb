// ============================================================================
// rcb_screen_entry.v : entry running sum and its angle CORDIC
// ============================================================================

module rcb_screen_entry (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sum_load,
    input  wire        sum_keep,
    input  wire        sum_add,
    input  wire [16:0] diff_top_i,
    input  wire [16:0] diff_top_q,
    input  wire        cordic_run,
    input  wire        cordic_first,
    output reg  [23:0] sum_i,
    output reg  [23:0] sum_q,
    output reg  [24:0] x,
    output reg  [23:0] y,
    output reg  [15:0] z
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire sum_clk;
    wire cordic_clk;

    rcb_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_load),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    rcb_clock_gate u_cordic_gate (
        .clk         (clk),
        .enable      (cordic_run),
        .test_enable (scan_en),
        .gated_clk   (cordic_clk)
    );

    // ------------------------------------------------------------------------
    // Vectoring state
    // ------------------------------------------------------------------------

    // Each entry keeps its own iteration count, so that the shift selects
    // are not loaded by all four entries.
    reg  [3:0]  cordic_index;

    always @(posedge cordic_clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_index <= 4'd0;
        end else if (cordic_first) begin
            cordic_index <= 4'd1;
        end else begin
            cordic_index <= cordic_index + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // First step, from the running sum
    // ------------------------------------------------------------------------

    // The pre-rotation and iteration 0 are folded into one step on the
    // magnitudes: x1 = |I| + |Q| and y1 = +/-(|Q| - |I|). The one's
    // complement of each component is used, and the missing ones go into the
    // small third operand.
    wire        sign_i = sum_i[23];
    wire        sign_q = sum_q[23];
    wire        zero_q = (sum_q == 24'd0);
    wire [23:0] ones_i = sum_i ^ {24{sign_i}};
    wire [23:0] ones_q = sum_q ^ {24{sign_q}};
    wire        first_up = sign_i ? (sign_q | zero_q) : !sign_q;

    wire [23:0] first_plus = first_up ? ones_q : ones_i;
    wire [23:0] first_minus = first_up ? ones_i : ones_q;
    wire        plus_sign = first_up ? sign_q : sign_i;
    wire        minus_sign = first_up ? sign_i : sign_q;

    wire [15:0] first_angle = {sign_i, 15'd0} + (first_up ? 16'd8192 : 16'd57344);

    // ------------------------------------------------------------------------
    // Iterations 1 to 9
    // ------------------------------------------------------------------------

    wire        up = !y[23];
    wire [24:0] shifted_y = $signed({y[23], y}) >>> cordic_index;
    wire [24:0] shifted_x = x >> cordic_index;

    reg  [15:0] atan;

    always @(*) begin
        case (cordic_index)
            4'd1:    atan = 16'd4836;
            4'd2:    atan = 16'd2555;
            4'd3:    atan = 16'd1297;
            4'd4:    atan = 16'd651;
            4'd5:    atan = 16'd326;
            4'd6:    atan = 16'd163;
            4'd7:    atan = 16'd81;
            4'd8:    atan = 16'd41;
            4'd9:    atan = 16'd20;
            default: atan = 16'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Shared adders
    // ------------------------------------------------------------------------

    // While the vectoring is stopped the adders form the running sum update
    // of cycle 0. d(n) is D(n) >> 9, and bit 8 of D(n) enters as the carry to
    // round half up.
    reg  [24:0] x_left;
    reg  [24:0] x_right;
    reg  [1:0]  x_carry;
    reg  [24:0] y_left;
    reg  [24:0] y_right;
    reg  [1:0]  y_carry;

    always @(*) begin
        if (!cordic_run) begin
            x_left = sum_keep ? {sum_i[23], sum_i} : 25'd0;
            x_right = sum_add ? {{9{diff_top_i[16]}}, diff_top_i[16:1]} : 25'd0;
            x_carry = {1'b0, sum_add & diff_top_i[0]};
            y_left = sum_keep ? {sum_q[23], sum_q} : 25'd0;
            y_right = sum_add ? {{9{diff_top_q[16]}}, diff_top_q[16:1]} : 25'd0;
            y_carry = {1'b0, sum_add & diff_top_q[0]};
        end else if (cordic_first) begin
            x_left = {1'b0, ones_i};
            x_right = {1'b0, ones_q};
            x_carry = {1'b0, sign_i} + {1'b0, sign_q};
            y_left = {1'b0, first_plus};
            y_right = ~{1'b0, first_minus};
            y_carry = 2'd1 + {1'b0, plus_sign} - {1'b0, minus_sign};
        end else begin
            x_left = x;
            x_right = up ? shifted_y : ~shifted_y;
            x_carry = {1'b0, !up};
            y_left = {y[23], y};
            y_right = up ? ~shifted_x : shifted_x;
            y_carry = {1'b0, up};
        end
    end

    wire [24:0] x_total = x_left + x_right + {23'd0, x_carry};
    wire [24:0] y_total = y_left + y_right + {23'd0, y_carry};
    wire        unused_y_sign = y_total[24];
    wire [15:0] z_step = up ? z + atan : z - atan;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge sum_clk) begin
        sum_i <= x_total[23:0];
        sum_q <= y_total[23:0];
    end

    always @(posedge cordic_clk) begin
        x <= x_total;
        y <= y_total[23:0];
        z <= cordic_first ? first_angle : z_step;
    end

endmodule
