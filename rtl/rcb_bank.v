// ============================================================================
// rcb_bank.v : bank sequencing and 512x64 macro wrapper
// ============================================================================

module rcb_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        coh_start,
    input  wire [1:0]  slot_open,
    input  wire [1:0]  slot_first,
    input  wire [1:0]  energy_slot_en,
    input  wire        bcast_valid,
    input  wire [8:0]  bcast_addr,
    input  wire        bcast_last,
    input  wire        stream_select,
    input  wire        stream_read,
    input  wire [8:0]  stream_addr,
    input  wire        stream_half,
    input  wire [63:0] write_data,
    output wire [63:0] read_data,
    output reg  [1:0]  slot_run,
    output reg  [1:0]  slot_read,
    output reg  [1:0]  slot_energy,
    output reg         mul_load,
    output reg  [1:0]  mul_swap,
    output reg         round_load_i,
    output reg  [1:0]  round_load_q,
    output reg         read_load,
    output reg         add_load,
    output reg         metric_load,
    output reg  [1:0]  metric_swap,
    output reg         square_load,
    output reg         energy_load,
    output reg         energy_clear,
    output reg         coh_done,
    output wire [31:0] stream_word
);

    // Read-modify-write schedule of RE k, edge 0 samples its bcast_valid.
    // Successive REs come every two cycles, so reads fall on even edges and
    // writes on odd edges, and the bank alternates read and write.
    //
    //   edge   pins loaded   macro     lane registers
    //   0      .             .         RE operand
    //   1      read k        .         products a*c, b*s
    //   2      .             read k    products b*c, a*s, rotated I
    //   3      .             .         rotated Q, read data from A_DOUT
    //   4      write k       .         write data to A_DIN
    //   5      .             write k   metric operand I
    //   6      .             .         metric operand Q, square I
    //   7      .             .         square Q, energy + I^2
    //   8      .             .         energy + Q^2, coh_done after the last RE
    //
    // A_MEN stays low in the read cycle when every open slot is in its first
    // subframe, since nothing is read then.

    // ------------------------------------------------------------------------
    // Control clock
    // ------------------------------------------------------------------------

    reg pass_active;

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
    // Pass state
    // ------------------------------------------------------------------------

    reg [7:0] last_stage;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active  <= 1'b0;
            slot_run     <= 2'b00;
            slot_read    <= 2'b00;
            slot_energy  <= 2'b00;
            energy_clear <= 1'b0;
            coh_done     <= 1'b0;
            last_stage   <= 8'd0;
        end else begin
            energy_clear <= coh_start;
            coh_done     <= last_stage[7];
            last_stage   <= {last_stage[6:0], bcast_valid & bcast_last};

            if (coh_start) begin
                pass_active <= 1'b1;
                slot_run    <= slot_open;
                slot_read   <= slot_open & ~slot_first;
                slot_energy <= slot_open & energy_slot_en;
            end else begin
                if (coh_done) begin
                    pass_active <= 1'b0;
                end
                if (last_stage[7]) begin
                    slot_run <= 2'b00;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane stage enables
    // ------------------------------------------------------------------------

    // stage[n] is high in the cycle after edge n. The selects and the rounding
    // term reach lane multiplier and adder inputs, so each slot gets its own
    // copy, held low while the slot is closed.
    reg [6:0] stage;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage        <= 7'd0;
            mul_load     <= 1'b0;
            mul_swap     <= 2'b00;
            round_load_i <= 1'b0;
            round_load_q <= 2'b00;
            read_load    <= 1'b0;
            add_load     <= 1'b0;
            metric_load  <= 1'b0;
            metric_swap  <= 2'b00;
            square_load  <= 1'b0;
            energy_load  <= 1'b0;
        end else begin
            stage        <= {stage[5:0], bcast_valid};
            mul_load     <= bcast_valid | stage[0];
            mul_swap     <= {2{stage[0]}} & slot_run;
            round_load_i <= stage[0];
            round_load_q <= {2{stage[1]}} & slot_run;
            read_load    <= stage[1];
            add_load     <= stage[2];
            metric_load  <= stage[3] | stage[4];
            metric_swap  <= {2{stage[4]}} & slot_energy;
            square_load  <= stage[4] | stage[5];
            energy_load  <= stage[5] | stage[6] | coh_start;
        end
    end

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    reg       mem_enable;
    reg       mem_write;
    reg       mem_read;
    reg [8:0] mem_addr;
    reg [8:0] read_addr;
    reg [8:0] write_addr;

    wire read_setup    = stage[0];
    wire write_setup   = stage[3];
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
        if (bcast_valid) begin
            read_addr <= bcast_addr;
        end
        if (stage[1]) begin
            write_addr <= read_addr;
        end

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
