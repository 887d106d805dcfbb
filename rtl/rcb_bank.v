// ============================================================================
// rcb_bank.v : bank macro, its pin registers and stream capture
// ============================================================================

module rcb_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        coh_start,
    input  wire        pass_active,
    input  wire        read_setup,
    input  wire        write_setup,
    input  wire [8:0]  read_addr,
    input  wire [8:0]  write_addr,
    input  wire [1:0]  slot_run,
    input  wire [1:0]  slot_read,
    input  wire        stream_select,
    input  wire        stream_read,
    input  wire [8:0]  stream_addr,
    input  wire        stream_half,
    input  wire [63:0] write_data,
    output wire [63:0] read_data,
    output wire [31:0] stream_word
);

    // The shared sequencer (rcb_bank_seq) times the coherent pass. Reads are
    // loaded into the pin registers at its edge 1 and writes at edge 4.
    // A_MEN stays low in the read cycle when every open slot is in its first
    // subframe, since nothing is read then.

    // ------------------------------------------------------------------------
    // Control clock
    // ------------------------------------------------------------------------

    wire control_clk;

    // The clock also runs in reset, so the state is cleared at a clock edge
    // in simulations where rst_n starts low and never falls.
    rcb_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (coh_start | pass_active | stream_select | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    reg       mem_enable;
    reg       mem_write;
    reg       mem_read;
    reg [8:0] mem_addr;

    wire stream_access = stream_read & stream_select;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable <= 1'b0;
            mem_write  <= 1'b0;
            mem_read   <= 1'b0;
        end else if (read_setup) begin
            mem_enable <= |slot_read;
            mem_write  <= 1'b0;
            mem_read   <= 1'b1;
        end else if (write_setup) begin
            mem_enable <= |slot_run;
            mem_write  <= 1'b1;
            mem_read   <= 1'b0;
        end else if (stream_access) begin
            mem_enable <= 1'b1;
            mem_write  <= 1'b0;
            mem_read   <= 1'b1;
        end else begin
            mem_enable <= 1'b0;
            mem_write  <= 1'b0;
            mem_read   <= 1'b0;
        end
    end

    always @(posedge control_clk) begin
        if (read_setup) begin
            mem_addr <= read_addr;
        end else if (write_setup) begin
            mem_addr <= write_addr;
        end else if (stream_access) begin
            mem_addr <= stream_addr;
        end
    end

    wire [63:0] mem_mask = {{32{slot_run[1]}}, {32{slot_run[0]}}};

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_enable),
        .A_WEN       (mem_write),
        .A_REN       (mem_read),
        .A_ADDR      (mem_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (mem_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // ------------------------------------------------------------------------
    // Stream capture
    // ------------------------------------------------------------------------

    reg [1:0] stream_stage;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_stage <= 2'b00;
        end else begin
            stream_stage <= {stream_stage[0], stream_access};
        end
    end

    wire low_capture_clk;
    wire high_capture_clk;

    rcb_clock_gate u_low_capture_gate (
        .clk         (control_clk),
        .enable      (stream_stage[1] & ~stream_half),
        .test_enable (scan_en),
        .gated_clk   (low_capture_clk)
    );

    rcb_clock_gate u_high_capture_gate (
        .clk         (control_clk),
        .enable      (stream_stage[1] & stream_half),
        .test_enable (scan_en),
        .gated_clk   (high_capture_clk)
    );

    reg [31:0] stream_low;
    reg [31:0] stream_high;

    always @(posedge low_capture_clk) begin
        stream_low <= read_data[31:0];
    end

    always @(posedge high_capture_clk) begin
        stream_high <= read_data[63:32];
    end

    assign stream_word = stream_half ? stream_high : stream_low;

endmodule
