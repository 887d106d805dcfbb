// ============================================================================
// rcb_bank_seq.v : coherent-pass sequencer shared by every bank
// ============================================================================

module rcb_bank_seq (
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
    input  wire        coh_abandon,
    output reg         pass_active,
    output wire        read_setup,
    output wire        write_setup,
    output reg  [8:0]  read_addr,
    output reg  [8:0]  write_addr,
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
    output reg         coh_done
);

    // Read-modify-write schedule of RE k, edge 0 samples its bcast_valid.
    // Successive REs come every two cycles, so reads fall on even edges and
    // writes on odd edges, and every bank alternates read and write.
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
    // Every bin sees the same broadcast, so one sequencer drives the lanes
    // and the macro pin registers of all banks.

    // ------------------------------------------------------------------------
    // Sequencer clock
    // ------------------------------------------------------------------------

    wire seq_clk;

    // The clock also runs in reset, so the state is cleared at a clock edge
    // in simulations where rst_n starts low and never falls.
    rcb_clock_gate u_seq_gate (
        .clk         (clk),
        .enable      (coh_start | pass_active | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (seq_clk)
    );

    // ------------------------------------------------------------------------
    // Pass state
    // ------------------------------------------------------------------------

    reg [7:0] last_stage;
    reg       pass_end;
    reg       abandoned;

    // A STOP in the coherent pass sends no last RE, so the abandon strobe
    // stands in for it and the pass ends once the REs already broadcast
    // have drained. The sequencer reports no completion for such a pass.
    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active  <= 1'b0;
            slot_run     <= 2'b00;
            slot_read    <= 2'b00;
            slot_energy  <= 2'b00;
            energy_clear <= 1'b0;
            pass_end     <= 1'b0;
            coh_done     <= 1'b0;
            abandoned    <= 1'b0;
            last_stage   <= 8'd0;
        end else begin
            energy_clear <= coh_start;
            pass_end     <= last_stage[7];
            coh_done     <= last_stage[7] & ~abandoned;
            last_stage   <= {last_stage[6:0], (bcast_valid & bcast_last) | coh_abandon};

            if (coh_start) begin
                pass_active <= 1'b1;
                abandoned   <= 1'b0;
                slot_run    <= slot_open;
                slot_read   <= slot_open & ~slot_first;
                slot_energy <= slot_open & energy_slot_en;
            end else begin
                if (coh_abandon) begin
                    abandoned <= 1'b1;
                end
                if (pass_end) begin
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

    always @(posedge seq_clk or negedge rst_n) begin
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
    // Bank addresses
    // ------------------------------------------------------------------------

    assign read_setup  = stage[0];
    assign write_setup = stage[3];

    always @(posedge seq_clk) begin
        if (bcast_valid) begin
            read_addr <= bcast_addr;
        end
        if (stage[1]) begin
            write_addr <= read_addr;
        end
    end

endmodule
