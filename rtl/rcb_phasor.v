// ============================================================================
// rcb_phasor.v : bin phase accumulators and phasor table
// ============================================================================

module rcb_phasor #(
    parameter BIN  = 0,
    parameter BINS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        phase_start,
    input  wire [15:0] estimate,
    input  wire [15:0] bin_step,
    input  wire [1:0]  slot_open,
    input  wire [1:0]  slot_first,
    output reg  [9:0]  cos0,
    output reg  [9:0]  sin0,
    output reg  [9:0]  cos1,
    output reg  [9:0]  sin1
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    reg [2:0] stage;
    reg       running;

    wire phasor_clk;
    wire frequency_clk;
    wire phase0_clk;
    wire phase1_clk;
    wire output0_clk;
    wire output1_clk;

    // The clock also runs in reset, so the state is cleared at a clock edge
    // in simulations where rst_n starts low and never falls.
    rcb_clock_gate u_phasor_gate (
        .clk         (clk),
        .enable      (phase_start | running | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (phasor_clk)
    );

    rcb_clock_gate u_frequency_gate (
        .clk         (phasor_clk),
        .enable      (phase_start),
        .test_enable (scan_en),
        .gated_clk   (frequency_clk)
    );

    rcb_clock_gate u_phase0_gate (
        .clk         (phasor_clk),
        .enable      (stage[0] & slot_open[0]),
        .test_enable (scan_en),
        .gated_clk   (phase0_clk)
    );

    rcb_clock_gate u_phase1_gate (
        .clk         (phasor_clk),
        .enable      (stage[0] & slot_open[1]),
        .test_enable (scan_en),
        .gated_clk   (phase1_clk)
    );

    rcb_clock_gate u_output0_gate (
        .clk         (phasor_clk),
        .enable      (stage[1] & slot_open[0]),
        .test_enable (scan_en),
        .gated_clk   (output0_clk)
    );

    rcb_clock_gate u_output1_gate (
        .clk         (phasor_clk),
        .enable      (stage[2] & slot_open[1]),
        .test_enable (scan_en),
        .gated_clk   (output1_clk)
    );

    // ------------------------------------------------------------------------
    // Update sequence
    // ------------------------------------------------------------------------

    always @(posedge phasor_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage   <= 3'b000;
            running <= 1'b0;
        end else begin
            stage   <= {stage[1:0], phase_start};
            running <= phase_start | stage[0] | stage[1];
        end
    end

    // ------------------------------------------------------------------------
    // Bin frequency
    // ------------------------------------------------------------------------

    // The estimate and the step are captured first, so the adders below do not
    // follow the screen while the phasor is idle.
    reg [15:0] estimate_held;
    reg [15:0] step_held;

    always @(posedge frequency_clk) begin
        estimate_held <= estimate;
        step_held     <= bin_step;
    end

    localparam integer OFFSET        = 2 * BIN - BINS + 1;
    localparam integer STEP_MULTIPLE = (OFFSET < 0) ? -OFFSET : OFFSET;

    wire [15:0] step_offset = step_held * STEP_MULTIPLE[15:0];
    wire [15:0] frequency;

    generate
        if (OFFSET < 0) begin : g_below
            assign frequency = estimate_held - step_offset;
        end else begin : g_above
            assign frequency = estimate_held + step_offset;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot phases
    // ------------------------------------------------------------------------

    // The table index is formed beside the phase from the same operands, so
    // the rounding add does not follow the phase add.
    reg [15:0] phase0;
    reg [15:0] phase1;
    reg [9:0]  index0;
    reg [9:0]  index1;

    wire [15:0] next_phase0 = phase0 + frequency;
    wire [15:0] next_phase1 = phase1 + frequency;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] rounded0 = phase0 + frequency + 16'd32;
    wire [15:0] rounded1 = phase1 + frequency + 16'd32;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge phase0_clk) begin
        if (slot_first[0]) begin
            phase0 <= 16'd0;
            index0 <= 10'd0;
        end else begin
            phase0 <= next_phase0;
            index0 <= rounded0[15:6];
        end
    end

    always @(posedge phase1_clk) begin
        if (slot_first[1]) begin
            phase1 <= 16'd0;
            index1 <= 10'd0;
        end else begin
            phase1 <= next_phase1;
            index1 <= rounded1[15:6];
        end
    end

    // ------------------------------------------------------------------------
    // Quarter-wave table
    // ------------------------------------------------------------------------

    // entry k = floor(511 sin(pi k / 512) + 0.5), listed from k = 256 down to 0
    localparam [257*9-1:0] SINE_TABLE = {
        9'd511, 9'd511, 9'd511, 9'd511, 9'd511, 9'd511, 9'd511, 9'd511,
        9'd510, 9'd510, 9'd510, 9'd510, 9'd510, 9'd509, 9'd509, 9'd509,
        9'd509, 9'd508, 9'd508, 9'd508, 9'd507, 9'd507, 9'd506, 9'd506,
        9'd505, 9'd505, 9'd505, 9'd504, 9'd503, 9'd503, 9'd502, 9'd502,
        9'd501, 9'd501, 9'd500, 9'd499, 9'd499, 9'd498, 9'd497, 9'd496,
        9'd496, 9'd495, 9'd494, 9'd493, 9'd492, 9'd492, 9'd491, 9'd490,
        9'd489, 9'd488, 9'd487, 9'd486, 9'd485, 9'd484, 9'd483, 9'd482,
        9'd481, 9'd480, 9'd479, 9'd478, 9'd477, 9'd476, 9'd474, 9'd473,
        9'd472, 9'd471, 9'd470, 9'd468, 9'd467, 9'd466, 9'd465, 9'd463,
        9'd462, 9'd461, 9'd459, 9'd458, 9'd456, 9'd455, 9'd454, 9'd452,
        9'd451, 9'd449, 9'd448, 9'd446, 9'd445, 9'd443, 9'd441, 9'd440,
        9'd438, 9'd437, 9'd435, 9'd433, 9'd432, 9'd430, 9'd428, 9'd427,
        9'd425, 9'd423, 9'd421, 9'd420, 9'd418, 9'd416, 9'd414, 9'd412,
        9'd410, 9'd409, 9'd407, 9'd405, 9'd403, 9'd401, 9'd399, 9'd397,
        9'd395, 9'd393, 9'd391, 9'd389, 9'd387, 9'd385, 9'd383, 9'd381,
        9'd379, 9'd377, 9'd374, 9'd372, 9'd370, 9'd368, 9'd366, 9'd364,
        9'd361, 9'd359, 9'd357, 9'd355, 9'd352, 9'd350, 9'd348, 9'd345,
        9'd343, 9'd341, 9'd338, 9'd336, 9'd334, 9'd331, 9'd329, 9'd327,
        9'd324, 9'd322, 9'd319, 9'd317, 9'd314, 9'd312, 9'd309, 9'd307,
        9'd304, 9'd302, 9'd299, 9'd297, 9'd294, 9'd292, 9'd289, 9'd286,
        9'd284, 9'd281, 9'd279, 9'd276, 9'd273, 9'd271, 9'd268, 9'd265,
        9'd263, 9'd260, 9'd257, 9'd255, 9'd252, 9'd249, 9'd246, 9'd244,
        9'd241, 9'd238, 9'd235, 9'd233, 9'd230, 9'd227, 9'd224, 9'd221,
        9'd218, 9'd216, 9'd213, 9'd210, 9'd207, 9'd204, 9'd201, 9'd198,
        9'd196, 9'd193, 9'd190, 9'd187, 9'd184, 9'd181, 9'd178, 9'd175,
        9'd172, 9'd169, 9'd166, 9'd163, 9'd160, 9'd157, 9'd154, 9'd151,
        9'd148, 9'd145, 9'd142, 9'd139, 9'd136, 9'd133, 9'd130, 9'd127,
        9'd124, 9'd121, 9'd118, 9'd115, 9'd112, 9'd109, 9'd106, 9'd103,
        9'd100, 9'd97,  9'd94,  9'd90,  9'd87,  9'd84,  9'd81,  9'd78,
        9'd75,  9'd72,  9'd69,  9'd66,  9'd63,  9'd59,  9'd56,  9'd53,
        9'd50,  9'd47,  9'd44,  9'd41,  9'd38,  9'd34,  9'd31,  9'd28,
        9'd25,  9'd22,  9'd19,  9'd16,  9'd13,  9'd9,   9'd6,   9'd3,
        9'd0
    };

    // slot 0 is looked up in the first cycle and slot 1 in the second
    wire [9:0] table_index  = stage[2] ? index1 : index0;
    wire [1:0] quadrant     = table_index[9:8];
    wire [7:0] offset       = table_index[7:0];

    // Row and column decode of the table. It maps to about half the logic
    // of an indexed part-select and has no branch per entry.
    reg [8:0] sine_value;
    reg [8:0] cosine_value;
    reg [8:0] sine_row;
    reg [8:0] cosine_row;

    integer row;
    integer column;

    always @* begin
        sine_value   = 9'd0;
        cosine_value = 9'd0;
        for (row = 0; row < 16; row = row + 1) begin
            sine_row   = 9'd0;
            cosine_row = 9'd0;
            for (column = 0; column < 16; column = column + 1) begin
                sine_row   = sine_row | (SINE_TABLE[9 * (16 * row + column) +: 9] & {9{offset[3:0] == column[3:0]}});
                cosine_row = cosine_row | (SINE_TABLE[9 * (256 - 16 * row - column) +: 9] & {9{offset[3:0] == column[3:0]}});
            end
            sine_value   = sine_value | (sine_row & {9{offset[7:4] == row[3:0]}});
            cosine_value = cosine_value | (cosine_row & {9{offset[7:4] == row[3:0]}});
        end
    end

    wire [8:0] cos_magnitude = quadrant[0] ? sine_value : cosine_value;
    wire [8:0] sin_magnitude = quadrant[0] ? cosine_value : sine_value;
    wire       cos_negative  = quadrant[1] ^ quadrant[0];
    wire       sin_negative  = quadrant[1];

    wire [9:0] cos_value = cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
    wire [9:0] sin_value = sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};

    // ------------------------------------------------------------------------
    // Phasor outputs
    // ------------------------------------------------------------------------

    always @(posedge output0_clk) begin
        cos0 <= cos_value;
        sin0 <= sin_value;
    end

    always @(posedge output1_clk) begin
        cos1 <= cos_value;
        sin1 <= sin_value;
    end

endmodule
