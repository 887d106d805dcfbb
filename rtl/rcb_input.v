// ============================================================================
// rcb_input.v : RE intake, skid register and framing checks
// ============================================================================

module rcb_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        re_valid,
    output reg         re_ready,
    input  wire [7:0]  re_i,
    input  wire [7:0]  re_q,
    input  wire        re_sof,
    input  wire        re_eof,
    input  wire        search_start,
    input  wire        pass_start,
    input  wire        stop,
    input  wire        first_subframe,
    output wire        re_write,
    output wire        re_good,
    output wire        re_last,
    output wire [15:0] re_data,
    output wire [8:0]  re_index,
    output wire [8:0]  next_index,
    output wire        pass_done,
    output wire        frame_error,
    output reg  [8:0]  frame_length,
    output reg  [2:0]  frame_cause
);

    // ------------------------------------------------------------------------
    // Skid register
    // ------------------------------------------------------------------------

    // The port is sampled on every edge that re_ready allows and held while
    // re_ready is low. re_ready falls one cycle after the last RE of a
    // subframe is seen, so the register may hold the first RE of the next
    // subframe until the next input pass takes it.
    wire skid_clk;

    rcb_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (re_ready | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    reg       skid_valid;
    reg [7:0] skid_i;
    reg [7:0] skid_q;
    reg       skid_sof;
    reg       skid_eof;

    always @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= re_valid;
        end
    end

    // The RE and its flags are taken only with a valid RE, so the lines of
    // an idle port do not reach the intake. They are read only while
    // skid_valid is high, that is after an edge of this gate.
    wire skid_data_clk;

    rcb_clock_gate u_skid_data_gate (
        .clk         (clk),
        .enable      (re_ready & re_valid),
        .test_enable (scan_en),
        .gated_clk   (skid_data_clk)
    );

    always @(posedge skid_data_clk) begin
        skid_i   <= re_i;
        skid_q   <= re_q;
        skid_sof <= re_sof;
        skid_eof <= re_eof;
    end

    reg       discarding;
    reg [8:0] index;

    wire take      = re_ready & skid_valid;
    wire eof_taken = take & skid_eof;

    // ------------------------------------------------------------------------
    // Framing checks
    // ------------------------------------------------------------------------

    wire       at_first = (index == 9'd0);
    wire [9:0] count    = {1'b0, index} + 10'd1;
    wire [9:0] length   = first_subframe ? 10'd432 : {1'b0, frame_length};

    wire sof_missing = at_first & !skid_sof;
    wire sof_extra   = !at_first & skid_sof;
    wire eof_early   = skid_eof & !first_subframe & (count != length);
    wire eof_missing = !skid_eof & (count == length);
    wire faulty      = sof_missing | sof_extra | eof_early | eof_missing;

    reg [2:0] cause;

    always @(*) begin
        if (sof_missing) begin
            cause = 3'd1;
        end else if (sof_extra) begin
            cause = 3'd2;
        end else if (eof_early) begin
            cause = 3'd3;
        end else begin
            cause = 3'd4;
        end
    end

    assign re_write    = take & !discarding;
    assign frame_error = re_write & faulty;
    assign re_good     = re_write & !faulty & !stop;
    assign pass_done   = re_good & skid_eof;
    assign re_last     = skid_eof;
    assign re_data     = {skid_i, skid_q};
    assign re_index    = index;

    // ------------------------------------------------------------------------
    // Acceptance and discard
    // ------------------------------------------------------------------------

    // A subframe has begun once any of its REs is taken or held. STOP then
    // discards it up to its last RE, and otherwise ends the pass at once.
    wire begun        = !at_first | skid_valid;
    wire stop_discard = stop & !discarding & begun & !eof_taken;
    wire stop_end     = stop & !discarding & !begun;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_ready   <= 1'b0;
            discarding <= 1'b0;
        end else begin
            re_ready   <= pass_start | stop_discard | (re_ready & !eof_taken & !stop_end);
            discarding <= !eof_taken & (discarding | frame_error | stop_discard);
        end
    end

    // ------------------------------------------------------------------------
    // RE index
    // ------------------------------------------------------------------------

    wire index_clk;

    // The index moves only when an RE is taken.
    rcb_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (take | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    reg [8:0] index_next;

    always @(*) begin
        if (!take) begin
            index_next = index;
        end else if (skid_eof) begin
            index_next = 9'd0;
        end else begin
            index_next = count[8:0];
        end
    end

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 9'd0;
        end else begin
            index <= index_next;
        end
    end

    assign next_index = index_next;

    // ------------------------------------------------------------------------
    // Subframe length and error cause
    // ------------------------------------------------------------------------

    wire frame_clk;

    // The length and cause move only at a search start or when an RE is
    // taken (pass_done and frame_error both need one).
    rcb_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (take | search_start | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_length <= 9'd0;
            frame_cause  <= 3'd0;
        end else if (search_start) begin
            frame_length <= 9'd0;
            frame_cause  <= 3'd0;
        end else begin
            if (pass_done & first_subframe) begin
                frame_length <= count[8:0];
            end
            if (frame_error) begin
                frame_cause <= cause;
            end
        end
    end

endmodule
