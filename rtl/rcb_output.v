// ============================================================================
// rcb_output.v : best-bin select and combined RE stream
// ============================================================================

module rcb_output #(
    parameter BINS = 3
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               stream_start,
    input  wire               stream_slot,
    input  wire [8:0]         stream_len,
    input  wire [40*BINS-1:0] energy0,
    input  wire [40*BINS-1:0] energy1,
    input  wire [32*BINS-1:0] bank_word,
    output reg  [BINS-1:0]    bank_select,
    output reg                bank_read,
    output reg  [8:0]         bank_addr,
    output reg                bank_half,
    output reg                best_bin_valid,
    output reg  [2:0]         best_bin,
    output reg                stream_busy,
    output reg                stream_done,
    output reg                cmb_valid,
    input  wire               cmb_ready,
    output reg  [31:0]        cmb_data,
    output reg                cmb_sof,
    output reg                cmb_eof
);

    // A bank word reaches the queue four cycles after its request, and leaves
    // it one cycle later at the earliest. Six entries keep one word per cycle.
    localparam DEPTH = 6;

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------

    wire unit_clk;

    // The clock also runs in reset, so the state is cleared at a clock edge
    // in simulations where rst_n starts low and never falls.
    rcb_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (stream_start | stream_busy | stream_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Best bin
    // ------------------------------------------------------------------------

    reg        scanning;
    reg [2:0]  scan_index;
    reg [8:0]  length;
    reg [39:0] candidate;
    reg [39:0] best_energy;

    wire [2:0]  next_index   = scan_index + 3'd1;
    wire [39:0] next_energy0 = energy0[40 * next_index +: 40];
    wire [39:0] next_energy1 = energy1[40 * next_index +: 40];
    wire        scan_last    = (scan_index == BINS - 1);
    wire        better       = (candidate > best_energy);
    wire [2:0]  final_bin    = better ? scan_index : best_bin;
    wire        launch       = scanning & scan_last;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            scanning       <= 1'b0;
            scan_index     <= 3'd0;
            best_bin       <= 3'd0;
            best_bin_valid <= 1'b0;
            bank_half      <= 1'b0;
            length         <= 9'd0;
        end else begin
            best_bin_valid <= launch;

            if (stream_start) begin
                scanning   <= 1'b1;
                scan_index <= 3'd1;
                best_bin   <= 3'd0;
                bank_half  <= stream_slot;
                length     <= stream_len;
            end else if (scanning) begin
                best_bin <= final_bin;
                if (scan_last) begin
                    scanning <= 1'b0;
                end else begin
                    scan_index <= next_index;
                end
            end
        end
    end

    // Energies are compared from registers, so a coherent pass does not move
    // the comparator while the unit is idle. Bin 0 is the first best.
    always @(posedge unit_clk) begin
        if (stream_start) begin
            best_energy <= stream_slot ? energy1[39:0] : energy0[39:0];
            candidate   <= stream_slot ? energy1[79:40] : energy0[79:40];
        end else if (scanning) begin
            candidate <= bank_half ? next_energy1 : next_energy0;
            if (better) begin
                best_energy <= candidate;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank reads
    // ------------------------------------------------------------------------

    reg       reading;
    reg [8:0] read_pointer;
    reg [2:0] credit;
    reg [2:0] return_stage;

    wire issue      = (launch | reading) & (credit < DEPTH);
    wire issue_last = (read_pointer == length - 9'd1);

    wire [BINS-1:0] best_select = {{(BINS-1){1'b0}}, 1'b1} << final_bin;

    wire pop;
    wire taken_last = cmb_valid & cmb_ready & cmb_eof;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            read_pointer <= 9'd0;
            bank_read    <= 1'b0;
            bank_select  <= {BINS{1'b0}};
            credit       <= 3'd0;
            return_stage <= 3'd0;
        end else begin
            bank_read    <= issue;
            return_stage <= {return_stage[1:0], bank_read};
            credit       <= credit + {2'd0, issue} - {2'd0, pop};

            if (stream_start) begin
                read_pointer <= 9'd0;
            end else if (issue) begin
                read_pointer <= read_pointer + 9'd1;
                reading      <= ~issue_last;
            end

            if (launch) begin
                bank_select <= best_select;
            end else if (taken_last) begin
                bank_select <= {BINS{1'b0}};
            end
        end
    end

    always @(posedge unit_clk) begin
        if (issue) begin
            bank_addr <= read_pointer;
        end
    end

    // ------------------------------------------------------------------------
    // Word queue
    // ------------------------------------------------------------------------

    reg [DEPTH-1:0] write_slot;
    reg [DEPTH-1:0] read_slot;
    reg [2:0]       queue_count;

    reg [31:0] arriving_word;
    reg [31:0] queue_head;

    wire [32*DEPTH-1:0] queue_masked;

    integer b;
    integer e;

    always @* begin
        arriving_word = 32'd0;
        for (b = 0; b < BINS; b = b + 1) begin
            arriving_word = arriving_word | (bank_word[32 * b +: 32] & {32{bank_select[b]}});
        end
    end

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_queue
            wire       entry_clk;
            reg [31:0] word;

            rcb_clock_gate u_entry_gate (
                .clk         (unit_clk),
                .enable      (return_stage[2] & write_slot[i]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= arriving_word;
            end

            assign queue_masked[32 * i +: 32] = word & {32{read_slot[i]}};
        end
    endgenerate

    always @* begin
        queue_head = 32'd0;
        for (e = 0; e < DEPTH; e = e + 1) begin
            queue_head = queue_head | queue_masked[32 * e +: 32];
        end
    end

    assign pop = (queue_count != 3'd0) & (~cmb_valid | cmb_ready);

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot  <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_slot   <= {{(DEPTH-1){1'b0}}, 1'b1};
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count + {2'd0, return_stage[2]} - {2'd0, pop};
            if (return_stage[2]) begin
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            end
            if (pop) begin
                read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Combined stream
    // ------------------------------------------------------------------------

    reg [8:0] pop_count;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmb_valid   <= 1'b0;
            cmb_sof     <= 1'b0;
            cmb_eof     <= 1'b0;
            pop_count   <= 9'd0;
            stream_busy <= 1'b0;
            stream_done <= 1'b0;
        end else begin
            stream_done <= taken_last;

            if (stream_start) begin
                stream_busy <= 1'b1;
                pop_count   <= 9'd0;
            end else if (taken_last) begin
                stream_busy <= 1'b0;
            end

            if (pop) begin
                cmb_valid <= 1'b1;
                cmb_sof   <= (pop_count == 9'd0);
                cmb_eof   <= (pop_count == length - 9'd1);
                pop_count <= pop_count + 9'd1;
            end else if (cmb_ready) begin
                cmb_valid <= 1'b0;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (pop) begin
            cmb_data <= queue_head;
        end
    end

endmodule
