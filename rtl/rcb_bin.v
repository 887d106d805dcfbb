// ============================================================================
// rcb_bin.v : one Doppler bin, phasor, two lanes and bank
// ============================================================================

module rcb_bin #(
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
    input  wire        coh_start,
    input  wire        bcast_valid,
    input  wire [15:0] bcast_re0,
    input  wire [15:0] bcast_re1,
    input  wire        pass_active,
    input  wire        read_setup,
    input  wire        write_setup,
    input  wire [8:0]  read_addr,
    input  wire [8:0]  write_addr,
    input  wire [1:0]  slot_run,
    input  wire [1:0]  slot_read,
    input  wire [1:0]  slot_energy,
    input  wire        mul_load,
    input  wire [1:0]  mul_swap,
    input  wire        round_load_i,
    input  wire [1:0]  round_load_q,
    input  wire        read_load,
    input  wire        add_load,
    input  wire        metric_load,
    input  wire [1:0]  metric_swap,
    input  wire        square_load,
    input  wire        energy_load,
    input  wire        energy_clear,
    input  wire        stream_select,
    input  wire        stream_read,
    input  wire [8:0]  stream_addr,
    input  wire        stream_half,
    output wire [39:0] energy0,
    output wire [39:0] energy1,
    output wire [31:0] stream_word
);

    // ------------------------------------------------------------------------
    // Phasor generator
    // ------------------------------------------------------------------------

    wire [9:0] cos0;
    wire [9:0] sin0;
    wire [9:0] cos1;
    wire [9:0] sin1;

    rcb_phasor #(
        .BIN  (BIN),
        .BINS (BINS)
    ) u_phasor (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .phase_start (phase_start),
        .estimate    (estimate),
        .bin_step    (bin_step),
        .slot_open   (slot_open),
        .slot_first  (slot_first),
        .cos0        (cos0),
        .sin0        (sin0),
        .cos1        (cos1),
        .sin1        (sin1)
    );

    // ------------------------------------------------------------------------
    // Bank port
    // ------------------------------------------------------------------------

    wire [63:0] write_data;
    wire [63:0] read_data;

    rcb_bank u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .coh_start     (coh_start),
        .pass_active   (pass_active),
        .read_setup    (read_setup),
        .write_setup   (write_setup),
        .read_addr     (read_addr),
        .write_addr    (write_addr),
        .slot_run      (slot_run),
        .slot_read     (slot_read),
        .stream_select (stream_select),
        .stream_read   (stream_read),
        .stream_addr   (stream_addr),
        .stream_half   (stream_half),
        .write_data    (write_data),
        .read_data     (read_data),
        .stream_word   (stream_word)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // The shared stage strobes are held low in a closed slot, so the enable
    // latches of its leaf gates stay still.
    rcb_lane u_lane0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .slot_run     (slot_run[0]),
        .slot_read    (slot_read[0]),
        .slot_energy  (slot_energy[0]),
        .bcast_valid  (bcast_valid & slot_run[0]),
        .bcast_re     (bcast_re0),
        .cos          (cos0),
        .sin          (sin0),
        .mul_load     (mul_load & slot_run[0]),
        .mul_swap     (mul_swap[0]),
        .round_load_i (round_load_i & slot_run[0]),
        .round_load_q (round_load_q[0]),
        .read_load    (read_load),
        .add_load     (add_load & slot_run[0]),
        .metric_load  (metric_load),
        .metric_swap  (metric_swap[0]),
        .square_load  (square_load),
        .energy_load  (energy_load),
        .energy_clear (energy_clear),
        .read_word    (read_data[31:0]),
        .write_word   (write_data[31:0]),
        .energy       (energy0)
    );

    rcb_lane u_lane1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .slot_run     (slot_run[1]),
        .slot_read    (slot_read[1]),
        .slot_energy  (slot_energy[1]),
        .bcast_valid  (bcast_valid & slot_run[1]),
        .bcast_re     (bcast_re1),
        .cos          (cos1),
        .sin          (sin1),
        .mul_load     (mul_load & slot_run[1]),
        .mul_swap     (mul_swap[1]),
        .round_load_i (round_load_i & slot_run[1]),
        .round_load_q (round_load_q[1]),
        .read_load    (read_load),
        .add_load     (add_load & slot_run[1]),
        .metric_load  (metric_load),
        .metric_swap  (metric_swap[1]),
        .square_load  (square_load),
        .energy_load  (energy_load),
        .energy_clear (energy_clear),
        .read_word    (read_data[63:32]),
        .write_word   (write_data[63:32]),
        .energy       (energy1)
    );

endmodule
