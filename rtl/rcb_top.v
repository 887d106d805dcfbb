// ============================================================================
// rcb_top.v : Cullera-RCB repetition combiner top level
// ============================================================================

module rcb_top #(
    parameter BINS = 3
) (
    input  wire        re_valid,
    output wire        re_ready,
    input  wire [7:0]  re_i,
    input  wire [7:0]  re_q,
    input  wire        re_sof,
    input  wire        re_eof,
    output wire        cmb_valid,
    input  wire        cmb_ready,
    output wire [31:0] cmb_data,
    output wire        cmb_sof,
    output wire        cmb_eof,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        reg_irq,
    input  wire        clk,
    input  wire        reg_clk,
    input  wire        rst_n,
    input  wire        reg_rst_n,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets and scan
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire port_rst_n;
    wire ack_rst_n;

    rcb_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (core_rst_n)
    );

    rcb_reset_sync u_port_reset (
        .clk         (reg_clk),
        .async_rst_n (reg_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (port_rst_n)
    );

    rcb_reset_sync u_ack_reset (
        .clk         (reg_clk),
        .async_rst_n (rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (ack_rst_n)
    );

    // the flow stitches the chains and drives these ports
    assign scan_out = 8'd0;

    wire unused_scan_in = &{1'b0, scan_in};

    // ------------------------------------------------------------------------
    // Register port and register file
    // ------------------------------------------------------------------------

    wire        cross_req;
    wire        hold_write;
    wire [7:0]  hold_address;
    wire [23:0] hold_wdata;
    wire        cross_ack;
    wire [31:0] cross_rdata;
    wire        irq;

    rcb_regport u_regport (
        .reg_clk      (reg_clk),
        .reg_rst_n    (port_rst_n),
        .ack_rst_n    (ack_rst_n),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .reg_irq      (reg_irq),
        .cross_req    (cross_req),
        .hold_write   (hold_write),
        .hold_address (hold_address),
        .hold_wdata   (hold_wdata),
        .cross_ack    (cross_ack),
        .cross_rdata  (cross_rdata),
        .irq          (irq)
    );

    wire         search_start;
    wire         search_stop;
    wire [15:0]  cfg_levels;
    wire [8:0]   cfg_period;
    wire [15:0]  cfg_bin_step;
    wire [23:0]  cfg_thresh0;
    wire [23:0]  cfg_thresh1;
    wire [23:0]  cfg_thresh2;
    wire [23:0]  cfg_thresh3;
    wire         busy;
    wire         streaming;
    wire [2:0]   phase;
    wire [1:0]   slot_open;
    wire [8:0]   frame_length;
    wire [2:0]   frame_cause;
    wire [15:0]  subframe_count;
    wire [15:0]  estimate;
    wire [127:0] entry_info;
    wire [127:0] detect_info;
    wire [95:0]  detect_mag;
    wire         event_detect;
    wire         event_start_skipped;
    wire         event_screen_only;
    wire         frame_error;
    wire         search_end;
    wire         stream_done;

    rcb_regs #(
        .BINS (BINS)
    ) u_regs (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .cross_req           (cross_req),
        .hold_write          (hold_write),
        .hold_address        (hold_address),
        .hold_wdata          (hold_wdata),
        .cross_ack           (cross_ack),
        .cross_rdata         (cross_rdata),
        .irq                 (irq),
        .search_start        (search_start),
        .search_stop         (search_stop),
        .cfg_levels          (cfg_levels),
        .cfg_period          (cfg_period),
        .cfg_bin_step        (cfg_bin_step),
        .cfg_thresh0         (cfg_thresh0),
        .cfg_thresh1         (cfg_thresh1),
        .cfg_thresh2         (cfg_thresh2),
        .cfg_thresh3         (cfg_thresh3),
        .busy                (busy),
        .streaming           (streaming),
        .phase               (phase),
        .slot_open           (slot_open),
        .frame_length        (frame_length),
        .frame_cause         (frame_cause),
        .subframe_count      (subframe_count),
        .estimate            (estimate),
        .entry_info          (entry_info),
        .detect_info         (detect_info),
        .detect_mag          (detect_mag),
        .event_detect        (event_detect),
        .event_stream_done   (stream_done),
        .event_frame_error   (frame_error),
        .event_start_skipped (event_start_skipped),
        .event_screen_only   (event_screen_only),
        .event_search_end    (search_end)
    );

    // ------------------------------------------------------------------------
    // RE intake and buffer
    // ------------------------------------------------------------------------

    wire        pass_start;
    wire        intake_stop;
    wire        first_subframe;
    wire        re_write;
    wire        re_good;
    wire        re_last;
    wire [15:0] re_data;
    wire [8:0]  re_index;
    wire [8:0]  next_index;
    wire        pass_done;

    rcb_input u_input (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .re_valid       (re_valid),
        .re_ready       (re_ready),
        .re_i           (re_i),
        .re_q           (re_q),
        .re_sof         (re_sof),
        .re_eof         (re_eof),
        .search_start   (search_start),
        .pass_start     (pass_start),
        .stop           (intake_stop),
        .first_subframe (first_subframe),
        .re_write       (re_write),
        .re_good        (re_good),
        .re_last        (re_last),
        .re_data        (re_data),
        .re_index       (re_index),
        .next_index     (next_index),
        .pass_done      (pass_done),
        .frame_error    (frame_error),
        .frame_length   (frame_length),
        .frame_cause    (frame_cause)
    );

    wire        read_enable;
    wire        read_window;
    wire [8:0]  read_address;
    wire [15:0] buf_dout;
    wire [15:0] diff_cur;

    rcb_sram_buf u_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_enable  (re_write),
        .write_address (re_index),
        .write_data    (re_data),
        .read_enable   (read_enable),
        .read_window   (read_window),
        .read_address  (read_address),
        .read_data     (buf_dout),
        .stored_data   (diff_cur)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire        diff_enable;
    wire        diff_clear;
    wire        diff_valid;
    wire        diff_last;
    wire        diff_done;
    wire        update_start;
    wire        sum_valid;
    wire [15:0] subframe;
    wire        update_done;
    wire [1:0]  slot_first;
    wire        stream_req;
    wire        chosen_slot;
    wire        phase_start;
    wire        coh_start;
    wire        bcast_valid;
    wire [15:0] bcast_re0;
    wire [15:0] bcast_re1;
    wire [8:0]  bcast_addr;
    wire        bcast_last;
    wire        coh_abandon;
    wire [1:0]  energy_slot_en;
    wire        coh_done;
    wire        stream_start;
    wire        stream_slot;
    wire [8:0]  stream_len;
    wire        stream_bank_read;
    wire [8:0]  stream_bank_addr;

    rcb_ctrl u_ctrl (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .search_start   (search_start),
        .search_stop    (search_stop),
        .busy           (busy),
        .streaming      (streaming),
        .phase          (phase),
        .subframe_count (subframe_count),
        .search_end     (search_end),
        .pass_start     (pass_start),
        .intake_stop    (intake_stop),
        .first_subframe (first_subframe),
        .re_ready       (re_ready),
        .re_write       (re_write),
        .re_good        (re_good),
        .re_last        (re_last),
        .next_index     (next_index),
        .pass_done      (pass_done),
        .frame_error    (frame_error),
        .frame_length   (frame_length),
        .read_enable    (read_enable),
        .read_window    (read_window),
        .read_address   (read_address),
        .read_data      (buf_dout),
        .diff_enable    (diff_enable),
        .diff_clear     (diff_clear),
        .diff_valid     (diff_valid),
        .diff_last      (diff_last),
        .diff_done      (diff_done),
        .update_start   (update_start),
        .sum_valid      (sum_valid),
        .subframe       (subframe),
        .update_done    (update_done),
        .slot_open      (slot_open),
        .stream_req     (stream_req),
        .chosen_slot    (chosen_slot),
        .phase_start    (phase_start),
        .coh_start      (coh_start),
        .bcast_valid    (bcast_valid),
        .bcast_re0      (bcast_re0),
        .bcast_re1      (bcast_re1),
        .bcast_addr     (bcast_addr),
        .bcast_last     (bcast_last),
        .coh_abandon    (coh_abandon),
        .energy_slot_en (energy_slot_en),
        .coh_done       (coh_done),
        .stream_start   (stream_start),
        .stream_slot    (stream_slot),
        .stream_len     (stream_len),
        .stream_done    (stream_done),
        .stream_read    (stream_bank_read),
        .stream_addr    (stream_bank_addr)
    );

    // ------------------------------------------------------------------------
    // Differential unit and screen
    // ------------------------------------------------------------------------

    wire [24:0] diff_sum_i;
    wire [24:0] diff_sum_q;

    rcb_diff u_diff (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .diff_enable (diff_enable),
        .diff_clear  (diff_clear),
        .diff_valid  (diff_valid),
        .diff_last   (diff_last),
        .diff_cur    (diff_cur),
        .buf_dout    (buf_dout),
        .diff_sum_i  (diff_sum_i),
        .diff_sum_q  (diff_sum_q),
        .diff_done   (diff_done)
    );

    wire       best_bin_valid;
    wire [2:0] best_bin;

    rcb_screen u_screen (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .search_start        (search_start),
        .update_start        (update_start),
        .subframe            (subframe),
        .sum_valid           (sum_valid),
        .diff_sum_i          (diff_sum_i),
        .diff_sum_q          (diff_sum_q),
        .cfg_levels          (cfg_levels),
        .cfg_period          (cfg_period),
        .cfg_thresh0         (cfg_thresh0),
        .cfg_thresh1         (cfg_thresh1),
        .cfg_thresh2         (cfg_thresh2),
        .cfg_thresh3         (cfg_thresh3),
        .best_bin_valid      (best_bin_valid),
        .best_bin            (best_bin),
        .update_done         (update_done),
        .estimate            (estimate),
        .slot_open           (slot_open),
        .slot_first          (slot_first),
        .stream_req          (stream_req),
        .stream_slot         (chosen_slot),
        .event_detect        (event_detect),
        .event_start_skipped (event_start_skipped),
        .event_screen_only   (event_screen_only),
        .entry_info          (entry_info),
        .detect_info         (detect_info),
        .detect_mag          (detect_mag)
    );

    // ------------------------------------------------------------------------
    // Coherent path
    // ------------------------------------------------------------------------

    wire [40*BINS-1:0] bin_energy0;
    wire [40*BINS-1:0] bin_energy1;
    wire [32*BINS-1:0] bin_stream_word;
    wire [BINS-1:0]    stream_bank_select;
    wire               stream_bank_half;
    wire               unused_stream_busy;

    wire       pass_active;
    wire       read_setup;
    wire       write_setup;
    wire [8:0] read_addr;
    wire [8:0] write_addr;
    wire [1:0] slot_run;
    wire [1:0] slot_read;
    wire [1:0] slot_energy;
    wire       mul_load;
    wire [1:0] mul_swap;
    wire       round_load_i;
    wire [1:0] round_load_q;
    wire       read_load;
    wire       add_load;
    wire       metric_load;
    wire [1:0] metric_swap;
    wire       square_load;
    wire       energy_load;
    wire       energy_clear;

    rcb_bank_seq u_bank_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .coh_start      (coh_start),
        .slot_open      (slot_open),
        .slot_first     (slot_first),
        .energy_slot_en (energy_slot_en),
        .bcast_valid    (bcast_valid),
        .bcast_addr     (bcast_addr),
        .bcast_last     (bcast_last),
        .coh_abandon    (coh_abandon),
        .pass_active    (pass_active),
        .read_setup     (read_setup),
        .write_setup    (write_setup),
        .read_addr      (read_addr),
        .write_addr     (write_addr),
        .slot_run       (slot_run),
        .slot_read      (slot_read),
        .slot_energy    (slot_energy),
        .mul_load       (mul_load),
        .mul_swap       (mul_swap),
        .round_load_i   (round_load_i),
        .round_load_q   (round_load_q),
        .read_load      (read_load),
        .add_load       (add_load),
        .metric_load    (metric_load),
        .metric_swap    (metric_swap),
        .square_load    (square_load),
        .energy_load    (energy_load),
        .energy_clear   (energy_clear),
        .coh_done       (coh_done)
    );

    genvar b;
    generate
        for (b = 0; b < BINS; b = b + 1) begin : g_bin
            rcb_bin #(
                .BIN  (b),
                .BINS (BINS)
            ) u_bin (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .phase_start    (phase_start),
                .estimate       (estimate),
                .bin_step       (cfg_bin_step),
                .slot_open      (slot_open),
                .slot_first     (slot_first),
                .coh_start      (coh_start),
                .bcast_valid    (bcast_valid),
                .bcast_re0      (bcast_re0),
                .bcast_re1      (bcast_re1),
                .pass_active    (pass_active),
                .read_setup     (read_setup),
                .write_setup    (write_setup),
                .read_addr      (read_addr),
                .write_addr     (write_addr),
                .slot_run       (slot_run),
                .slot_read      (slot_read),
                .slot_energy    (slot_energy),
                .mul_load       (mul_load),
                .mul_swap       (mul_swap),
                .round_load_i   (round_load_i),
                .round_load_q   (round_load_q),
                .read_load      (read_load),
                .add_load       (add_load),
                .metric_load    (metric_load),
                .metric_swap    (metric_swap),
                .square_load    (square_load),
                .energy_load    (energy_load),
                .energy_clear   (energy_clear),
                .stream_select  (stream_bank_select[b]),
                .stream_read    (stream_bank_read),
                .stream_addr    (stream_bank_addr),
                .stream_half    (stream_bank_half),
                .energy0        (bin_energy0[40*b+39:40*b]),
                .energy1        (bin_energy1[40*b+39:40*b]),
                .stream_word    (bin_stream_word[32*b+31:32*b])
            );
        end
    endgenerate

    rcb_output #(
        .BINS (BINS)
    ) u_output (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .stream_start   (stream_start),
        .stream_slot    (stream_slot),
        .stream_len     (stream_len),
        .energy0        (bin_energy0),
        .energy1        (bin_energy1),
        .bank_word      (bin_stream_word),
        .bank_select    (stream_bank_select),
        .bank_read      (stream_bank_read),
        .bank_addr      (stream_bank_addr),
        .bank_half      (stream_bank_half),
        .best_bin_valid (best_bin_valid),
        .best_bin       (best_bin),
        .stream_busy    (unused_stream_busy),
        .stream_done    (stream_done),
        .cmb_valid      (cmb_valid),
        .cmb_ready      (cmb_ready),
        .cmb_data       (cmb_data),
        .cmb_sof        (cmb_sof),
        .cmb_eof        (cmb_eof)
    );

endmodule
