// ============================================================================
// rcb_sram_buf.v : RE buffer, wrapper of the 512x16 two-port SRAM
// ============================================================================

module rcb_sram_buf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [15:0] write_data,
    input  wire        read_enable,
    input  wire        read_window,
    input  wire [8:0]  read_address,
    output wire [15:0] read_data,
    output wire [15:0] stored_data
);

    // ------------------------------------------------------------------------
    // Port A pins, write
    // ------------------------------------------------------------------------

    wire write_clk;

    rcb_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    reg        a_men;
    reg [8:0]  a_addr;
    reg [15:0] a_din;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men <= 1'b0;
        end else begin
            a_men <= write_enable;
        end
    end

    always @(posedge write_clk) begin
        a_addr <= write_address;
        a_din  <= write_data;
    end

    assign stored_data = a_din;

    // ------------------------------------------------------------------------
    // Port B pins, read
    // ------------------------------------------------------------------------

    wire read_clk;

    rcb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_window),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    reg       b_men;
    reg [8:0] b_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_men <= 1'b0;
        end else begin
            b_men <= read_enable;
        end
    end

    always @(posedge read_clk) begin
        b_addr <= read_address;
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    wire [15:0] unused_a_dout;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (b_addr),
        .B_DIN       (16'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (16'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

endmodule
