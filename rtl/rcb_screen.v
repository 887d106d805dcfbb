// ============================================================================
// rcb_screen.v : start candidates, level tests, winner and estimate
// ============================================================================

module rcb_screen (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         search_start,
    input  wire         update_start,
    input  wire         sum_valid,
    input  wire [15:0]  subframe,
    input  wire [24:0]  diff_sum_i,
    input  wire [24:0]  diff_sum_q,
    input  wire [15:0]  cfg_levels,
    input  wire [8:0]   cfg_period,
    input  wire [23:0]  cfg_thresh0,
    input  wire [23:0]  cfg_thresh1,
    input  wire [23:0]  cfg_thresh2,
    input  wire [23:0]  cfg_thresh3,
    input  wire         best_bin_valid,
    input  wire [2:0]   best_bin,
    output reg          update_done,
    output reg  [15:0]  estimate,
    output reg  [1:0]   slot_open,
    output reg  [1:0]   slot_first,
    output reg          stream_req,
    output reg          stream_slot,
    output reg          event_detect,
    output reg          event_start_skipped,
    output reg          event_screen_only,
    output wire [127:0] entry_info,
    output wire [127:0] detect_info,
    output wire [95:0]  detect_mag
);

    genvar e;
    integer k;

    // d(n) keeps bits 24 to 9 of D(n) and bit 8 for the rounding
    wire [15:0] unused_diff_low = {diff_sum_i[7:0], diff_sum_q[7:0]};

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------

    reg  busy;
    wire screen_clk;

    // The clock also runs during reset, so that the reset reaches every
    // control flop in simulations where rst_n starts low without an edge.
    rcb_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (update_start | search_start | best_bin_valid | busy | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (screen_clk)
    );

    // ------------------------------------------------------------------------
    // Update sequence
    // ------------------------------------------------------------------------

    // Cycle 0 carries update_start and step counts the cycles after it.
    // Steps 1 to 10 run iterations 0 to 9 of the vectoring of every
    // candidate, steps 1 to 9 score entries 0 to 3 in turn, and step 11
    // finishes the winner's vectoring and loads the results.
    reg  [3:0] step;
    reg  [5:0] stage_active;

    always @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 4'd0;
        end else if (search_start) begin
            busy <= 1'b0;
            step <= 4'd0;
        end else if (update_start) begin
            busy <= 1'b1;
            step <= 4'd1;
        end else if (step == 4'd12) begin
            busy <= 1'b0;
            step <= 4'd0;
        end else if (busy) begin
            step <= step + 4'd1;
        end
    end

    // one bit per scoring stage, each high for the four cycles of its entries
    always @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_active <= 6'd0;
        end else if (search_start) begin
            stage_active <= 6'd0;
        end else begin
            stage_active[0] <= update_start | (stage_active[0] & (step != 4'd4));
            stage_active[5:1] <= stage_active[4:0];
        end
    end

    wire [1:0] entry_a = step[1:0] - 2'd1;
    wire [1:0] entry_c = step[1:0] - 2'd3;
    wire [1:0] entry_d = step[1:0];
    wire [1:0] entry_f = step[1:0] - 2'd2;

    // ------------------------------------------------------------------------
    // Entry and slot state
    // ------------------------------------------------------------------------

    reg  [3:0] entry_valid;
    reg  [3:0] entry_release;
    reg  [3:0] entry_has_slot;
    reg  [3:0] entry_slot;
    reg  [3:0] candidate;
    reg  [3:0] cordic_run;
    reg  [3:0] cordic_first;
    reg  [8:0] period_count;

    wire [31:0] entry_count;
    wire [63:0] entry_start;

    // allocation in cycle 0
    wire [3:0] alive = entry_valid & ~entry_release;
    wire       period_hit = (period_count == 9'd0);

    reg  [3:0] open_entry;
    reg  [1:0] slot_taken;
    reg        open_has_slot;
    reg        open_slot;

    always @(*) begin
        open_entry = 4'd0;
        if (period_hit) begin
            if (!alive[0]) begin
                open_entry = 4'b0001;
            end else if (!alive[1]) begin
                open_entry = 4'b0010;
            end else if (!alive[2]) begin
                open_entry = 4'b0100;
            end else if (!alive[3]) begin
                open_entry = 4'b1000;
            end
        end

        slot_taken = 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (alive[k] && entry_has_slot[k]) begin
                slot_taken[entry_slot[k]] = 1'b1;
            end
        end

        open_has_slot = (open_entry != 4'd0) && (slot_taken != 2'b11);
        open_slot = slot_taken[0];
    end

    // D(n) reaches the sum adders only in cycle 0, since it moves during the
    // input pass while the screen is idle.
    wire [3:0] entry_added = alive & {4{sum_valid & update_start}};

    reg  [3:0] candidate_next;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            candidate_next[k] = alive[k] && (sum_valid || (entry_count[8*k +: 8] != 8'd0));
        end
    end

    // releases from the level tests of step 4 to 7
    reg  [3:0] release_set;

    always @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 4'd0;
            entry_release <= 4'd0;
            entry_has_slot <= 4'd0;
            entry_slot <= 4'd0;
            candidate <= 4'd0;
            cordic_run <= 4'd0;
            cordic_first <= 4'd0;
            period_count <= 9'd0;
        end else if (search_start) begin
            entry_valid <= 4'd0;
            entry_release <= 4'd0;
            entry_has_slot <= 4'd0;
            entry_slot <= 4'd0;
            candidate <= 4'd0;
            cordic_run <= 4'd0;
            cordic_first <= 4'd0;
            period_count <= 9'd0;
        end else if (update_start) begin
            entry_valid <= alive | open_entry;
            entry_release <= 4'd0;
            entry_has_slot <= (entry_has_slot & alive) | (open_entry & {4{open_has_slot}});
            entry_slot <= (entry_slot & alive) | (open_entry & {4{open_slot}});
            candidate <= candidate_next;
            cordic_run <= candidate_next;
            cordic_first <= candidate_next;
            if (period_count + 9'd1 == cfg_period) begin
                period_count <= 9'd0;
            end else begin
                period_count <= period_count + 9'd1;
            end
        end else begin
            entry_release <= entry_release | release_set;
            cordic_first <= 4'd0;
            if (step == 4'd10) begin
                cordic_run <= 4'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire        entry_clk;
    wire [95:0] sum_i_all;
    wire [95:0] sum_q_all;
    wire [99:0] cordic_x_all;
    wire [95:0] cordic_y_all;
    wire [63:0] cordic_z_all;
    reg  [15:0] subframe_now;

    rcb_clock_gate u_entry_gate (
        .clk         (screen_clk),
        .enable      (update_start),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        subframe_now <= subframe;
    end

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            reg [7:0]  count;
            reg [15:0] start;

            always @(posedge entry_clk) begin
                if (open_entry[e]) begin
                    count <= 8'd0;
                    start <= subframe;
                end else if (entry_added[e]) begin
                    count <= count + 8'd1;
                end
            end

            assign entry_count[8*e +: 8] = count;
            assign entry_start[16*e +: 16] = start;

            rcb_screen_entry u_entry (
                .clk          (screen_clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .sum_load     (update_start),
                .sum_keep     (!open_entry[e]),
                .sum_add      (entry_added[e]),
                .diff_top_i   (diff_sum_i[24:8]),
                .diff_top_q   (diff_sum_q[24:8]),
                .cordic_run   (cordic_run[e]),
                .cordic_first (cordic_first[e]),
                .sum_i        (sum_i_all[24*e +: 24]),
                .sum_q        (sum_q_all[24*e +: 24]),
                .x            (cordic_x_all[25*e +: 25]),
                .y            (cordic_y_all[24*e +: 24]),
                .z            (cordic_z_all[16*e +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Scoring, stage A: component magnitudes
    // ------------------------------------------------------------------------

    // The entries pass through stages A to F one per cycle. Stage A takes
    // entry step - 1, stage B entry step - 2, and so on.
    wire        clk_a;
    wire        clk_b;
    wire        clk_c;
    wire        clk_d;
    wire        clk_e;

    rcb_clock_gate u_gate_a (.clk(screen_clk), .enable(stage_active[0]), .test_enable(scan_en), .gated_clk(clk_a));
    rcb_clock_gate u_gate_b (.clk(screen_clk), .enable(stage_active[1]), .test_enable(scan_en), .gated_clk(clk_b));
    rcb_clock_gate u_gate_c (.clk(screen_clk), .enable(stage_active[2]), .test_enable(scan_en), .gated_clk(clk_c));
    rcb_clock_gate u_gate_d (.clk(screen_clk), .enable(stage_active[3]), .test_enable(scan_en), .gated_clk(clk_d));
    rcb_clock_gate u_gate_e (.clk(screen_clk), .enable(stage_active[4]), .test_enable(scan_en), .gated_clk(clk_e));

    wire [23:0] pick_i = sum_i_all[24*entry_a +: 24];
    wire [23:0] pick_q = sum_q_all[24*entry_a +: 24];

    reg  [23:0] abs_i;
    reg  [23:0] abs_q;

    always @(posedge clk_a) begin
        abs_i <= pick_i[23] ? 24'd0 - pick_i : pick_i;
        abs_q <= pick_q[23] ? 24'd0 - pick_q : pick_q;
    end

    // ------------------------------------------------------------------------
    // Stage B: larger and smaller component
    // ------------------------------------------------------------------------

    reg  [23:0] larger;
    reg  [23:0] smaller;

    always @(posedge clk_b) begin
        if (abs_i >= abs_q) begin
            larger <= abs_i;
            smaller <= abs_q;
        end else begin
            larger <= abs_q;
            smaller <= abs_i;
        end
    end

    // ------------------------------------------------------------------------
    // Stage C: magnitude and weight
    // ------------------------------------------------------------------------

    // max + ((3 * min + 4) >> 3) is taken as one sum over eight times the
    // magnitude, with the 4 in the empty low bits of 8 * max.
    wire [23:0] magnitude;
    wire [2:0]  unused_fraction;

    assign {magnitude, unused_fraction} = {larger, 3'b100} + {2'd0, smaller, 1'b0} + {3'd0, smaller};

    wire [7:0]  count_c = entry_count[8*entry_c +: 8];
    wire [10:0] weight;

    rcb_screen_weight u_weight (
        .count  (count_c),
        .weight (weight)
    );

    // level test of the entry, prepared for stage D
    reg  [3:0]  level_match;
    reg  [1:0]  level_index;
    reg  [1:0]  level_top;
    reg  [23:0] threshold;

    always @(*) begin
        level_top = 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
            level_match[k] = (cfg_levels[4*k +: 4] != 4'd0) && (count_c == (8'd1 << cfg_levels[4*k +: 4]) - 8'd1);
            if (cfg_levels[4*k +: 4] != 4'd0) begin
                level_top = k[1:0];
            end
        end

        level_index = 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (level_match[k]) begin
                level_index = k[1:0];
            end
        end

        case (level_index)
            2'd0:    threshold = cfg_thresh0;
            2'd1:    threshold = cfg_thresh1;
            2'd2:    threshold = cfg_thresh2;
            default: threshold = cfg_thresh3;
        endcase
    end

    reg  [23:0] magnitude_c;
    reg  [10:0] weight_c;
    reg         tested_c;
    reg         last_c;
    reg  [1:0]  level_c;
    reg  [23:0] threshold_c;

    always @(posedge clk_c) begin
        magnitude_c <= magnitude;
        weight_c <= weight;
        tested_c <= candidate[entry_c] && (level_match != 4'd0);
        last_c <= (level_index == level_top);
        level_c <= level_index;
        threshold_c <= threshold;
    end

    // ------------------------------------------------------------------------
    // Stage D: partial products, threshold test, stream choice
    // ------------------------------------------------------------------------

    wire tested = stage_active[3] && tested_c;
    wire passed = tested && (magnitude_c >= threshold_c);
    wire slotted = passed && entry_has_slot[entry_d];

    always @(*) begin
        release_set = 4'd0;
        if (tested && last_c) begin
            release_set[entry_d] = 1'b1;
        end
    end

    // The 24 x 11 bit score is split into four products by three weight
    // bits, which stage E adds, since the whole product does not fit one
    // cycle at the slow corner.
    reg  [26:0] part0;
    reg  [26:0] part1;
    reg  [26:0] part2;
    reg  [25:0] part3;
    reg  [23:0] magnitude_d;
    reg  [1:0]  level_d;

    always @(posedge clk_d) begin
        part0 <= magnitude_c * weight_c[2:0];
        part1 <= magnitude_c * weight_c[5:3];
        part2 <= magnitude_c * weight_c[8:6];
        part3 <= magnitude_c * weight_c[10:9];
        magnitude_d <= magnitude_c;
        level_d <= level_c;
    end

    reg  [3:0]  detect_write;
    reg  [3:0]  passed_now;
    reg         stream_found;
    reg  [23:0] stream_magnitude;
    reg         stream_slot_now;
    reg  [1:0]  stream_entry;

    wire stream_better = !stream_found
                       || (magnitude_c > stream_magnitude)
                       || ((magnitude_c == stream_magnitude) && !entry_slot[entry_d]);

    always @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_write <= 4'd0;
            passed_now <= 4'd0;
            stream_found <= 1'b0;
            stream_slot_now <= 1'b0;
            stream_entry <= 2'd0;
        end else if (update_start || search_start) begin
            detect_write <= 4'd0;
            passed_now <= 4'd0;
            stream_found <= 1'b0;
        end else begin
            detect_write <= 4'd0;
            if (passed) begin
                detect_write[entry_d] <= 1'b1;
                passed_now[entry_d] <= 1'b1;
            end
            if (slotted && stream_better) begin
                stream_found <= 1'b1;
                stream_slot_now <= entry_slot[entry_d];
                stream_entry <= entry_d;
            end
        end
    end

    always @(posedge clk_d) begin
        if (slotted && stream_better) begin
            stream_magnitude <= magnitude_c;
        end
    end

    // ------------------------------------------------------------------------
    // Stage E: score
    // ------------------------------------------------------------------------

    reg  [34:0] score;

    always @(posedge clk_e) begin
        score <= {8'd0, part0} + {5'd0, part1, 3'd0} + {2'd0, part2, 6'd0} + {part3, 9'd0};
    end

    // ------------------------------------------------------------------------
    // Stage F: winner
    // ------------------------------------------------------------------------

    // Entries arrive in index order and only a larger score replaces the
    // best, so equal scores keep the lowest entry.
    reg  [34:0] best_score;
    reg  [1:0]  best_entry;
    reg         best_found;

    always @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
            best_entry <= 2'd0;
        end else if (update_start || search_start) begin
            best_found <= 1'b0;
        end else if (stage_active[5] && candidate[entry_f]) begin
            if (!best_found || (score > best_score)) begin
                best_found <= 1'b1;
                best_entry <= entry_f;
            end
        end
    end

    always @(posedge screen_clk) begin
        if (stage_active[5] && candidate[entry_f] && (!best_found || (score > best_score))) begin
            best_score <= score;
        end
    end

    // ------------------------------------------------------------------------
    // DETECT records
    // ------------------------------------------------------------------------

    reg  [3:0]  detect_valid;
    reg  [3:0]  detect_streamed;
    reg  [11:0] detect_bin;
    reg  [1:0]  queue_valid;
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;

    // Every field of a record changes at one edge, at step 9, once the
    // last entry has been tested and the stream is chosen.
    wire record_write = (step == 4'd9);

    // The best bin of a stream can arrive after the next update has chosen
    // another stream, so the streamed entries wait in a queue of two.
    wire queue_pop = best_bin_valid && queue_valid[0];
    wire queue_push = record_write && stream_found;

    always @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_valid <= 4'd0;
            detect_streamed <= 4'd0;
            detect_bin <= 12'd0;
            queue_valid <= 2'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
        end else if (search_start) begin
            detect_valid <= 4'd0;
            detect_streamed <= 4'd0;
            detect_bin <= 12'd0;
            queue_valid <= 2'd0;
        end else begin
            // Each record is written at a fixed index. A part-select indexed by
            // queue_head reads into Yosys as a shift below bit 0, which
            // two-state simulation of that netlist turns into zeros.
            for (k = 0; k < 4; k = k + 1) begin
                if (queue_pop && (queue_head == k[1:0])) begin
                    detect_bin[3*k +: 3] <= best_bin;
                end
            end

            if (record_write) begin
                detect_valid <= detect_valid | passed_now;
                for (k = 0; k < 4; k = k + 1) begin
                    if (passed_now[k]) begin
                        detect_streamed[k] <= stream_found && (stream_entry == k[1:0]);
                        detect_bin[3*k +: 3] <= 3'd0;
                    end
                end
            end

            if (queue_pop && queue_push) begin
                if (queue_valid[1]) begin
                    queue_head <= queue_tail;
                    queue_tail <= stream_entry;
                end else begin
                    queue_head <= stream_entry;
                end
            end else if (queue_pop) begin
                queue_head <= queue_tail;
                queue_valid <= {1'b0, queue_valid[1]};
            end else if (queue_push) begin
                if (queue_valid[0]) begin
                    queue_tail <= stream_entry;
                    queue_valid[1] <= 1'b1;
                end else begin
                    queue_head <= stream_entry;
                    queue_valid[0] <= 1'b1;
                end
            end
        end
    end

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_detect
            wire        detect_clk;
            wire        record_clk;
            reg  [1:0]  tested_level;
            reg  [23:0] tested_magnitude;
            reg  [15:0] pass_subframe;
            reg  [1:0]  pass_level;
            reg  [23:0] pass_magnitude;
            reg         pass_has_slot;
            reg         pass_slot;

            // level and magnitude from the entry's test
            rcb_clock_gate u_detect_gate (
                .clk         (screen_clk),
                .enable      (detect_write[e]),
                .test_enable (scan_en),
                .gated_clk   (detect_clk)
            );

            always @(posedge detect_clk) begin
                tested_level <= level_d;
                tested_magnitude <= magnitude_d;
            end

            // record
            rcb_clock_gate u_record_gate (
                .clk         (screen_clk),
                .enable      (record_write & passed_now[e]),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always @(posedge record_clk) begin
                pass_subframe <= subframe_now;
                pass_level <= tested_level;
                pass_magnitude <= tested_magnitude;
                pass_has_slot <= entry_has_slot[e];
                pass_slot <= entry_has_slot[e] & entry_slot[e];
            end

            assign detect_info[32*e +: 32] = {32{detect_valid[e]}} & {detect_streamed[e],
                                                                      pass_slot,
                                                                      pass_has_slot,
                                                                      1'b1,
                                                                      7'd0,
                                                                      detect_bin[3*e +: 3],
                                                                      pass_level,
                                                                      pass_subframe};
            assign detect_mag[24*e +: 24] = {24{detect_valid[e]}} & pass_magnitude;

            assign entry_info[32*e +: 32] = {32{entry_valid[e]}} & {1'b0,
                                                                    entry_has_slot[e] & entry_slot[e],
                                                                    entry_has_slot[e],
                                                                    1'b1,
                                                                    4'd0,
                                                                    entry_count[8*e +: 8],
                                                                    entry_start[16*e +: 16]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Iterations 10 and 11 of the winner
    // ------------------------------------------------------------------------

    // Only the sign of y11 is needed, so the two last iterations take one
    // add on the winner's state, with both angle sums formed beside it.
    wire [14:0] final_x = cordic_x_all[25*best_entry + 10 +: 15];
    wire [23:0] final_y = cordic_y_all[24*best_entry +: 24];
    wire [15:0] final_z = cordic_z_all[16*best_entry +: 16];
    wire        final_up = !final_y[23];
    wire [24:0] final_sum = final_up ? {final_y[23], final_y} - {10'd0, final_x} : {final_y[23], final_y} + {10'd0, final_x};
    wire        final_down = final_sum[24];
    wire [23:0] unused_final_sum = final_sum[23:0];
    wire [15:0] final_high = final_up ? final_z + 16'd15 : final_z - 16'd5;
    wire [15:0] final_low = final_up ? final_z + 16'd5 : final_z - 16'd15;
    wire [15:0] final_angle = final_down ? final_low : final_high;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    reg  [1:0] first_slot;
    reg        start_skipped;
    reg        screen_only;

    always @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_slot <= 2'd0;
            start_skipped <= 1'b0;
            screen_only <= 1'b0;
        end else if (update_start) begin
            first_slot[0] <= open_has_slot && !open_slot;
            first_slot[1] <= open_has_slot && open_slot;
            start_skipped <= period_hit && (open_entry == 4'd0);
            screen_only <= (open_entry != 4'd0) && !open_has_slot;
        end
    end

    reg  [1:0] slot_held;

    always @(*) begin
        slot_held = 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (entry_valid[k] && entry_has_slot[k]) begin
                slot_held[entry_slot[k]] = 1'b1;
            end
        end
    end

    always @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_done <= 1'b0;
            estimate <= 16'd0;
            slot_open <= 2'd0;
            slot_first <= 2'd0;
            stream_req <= 1'b0;
            stream_slot <= 1'b0;
            event_detect <= 1'b0;
            event_start_skipped <= 1'b0;
            event_screen_only <= 1'b0;
        end else if (search_start) begin
            update_done <= 1'b0;
            estimate <= 16'd0;
            slot_open <= 2'd0;
            slot_first <= 2'd0;
            stream_req <= 1'b0;
            stream_slot <= 1'b0;
            event_detect <= 1'b0;
            event_start_skipped <= 1'b0;
            event_screen_only <= 1'b0;
        end else if (step == 4'd11) begin
            update_done <= 1'b1;
            if (best_found) begin
                estimate <= final_angle;
            end
            slot_open <= slot_held;
            slot_first <= first_slot;
            stream_req <= stream_found;
            stream_slot <= stream_found && stream_slot_now;
            event_detect <= passed_now != 4'd0;
            event_start_skipped <= start_skipped;
            event_screen_only <= screen_only;
        end else begin
            update_done <= 1'b0;
            event_detect <= 1'b0;
            event_start_skipped <= 1'b0;
            event_screen_only <= 1'b0;
        end
    end

endmodule
