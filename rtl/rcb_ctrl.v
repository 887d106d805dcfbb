// ============================================================================
// rcb_ctrl.v : subframe sequencer and RE broadcast
// ============================================================================

module rcb_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        search_start,
    input  wire        search_stop,
    output wire        busy,
    output wire        streaming,
    output reg  [2:0]  phase,
    output reg  [15:0] subframe_count,
    output reg         search_end,
    output wire        pass_start,
    output wire        intake_stop,
    output reg         first_subframe,
    input  wire        re_ready,
    input  wire        re_write,
    input  wire        re_good,
    input  wire        re_last,
    input  wire [8:0]  next_index,
    input  wire        pass_done,
    input  wire        frame_error,
    input  wire [8:0]  frame_length,
    output wire        read_enable,
    output reg         read_window,
    output wire [8:0]  read_address,
    input  wire [15:0] read_data,
    output reg         diff_enable,
    output reg         diff_clear,
    output reg         diff_valid,
    output reg         diff_last,
    input  wire        diff_done,
    output wire        update_start,
    output wire        sum_valid,
    output wire [15:0] subframe,
    input  wire        update_done,
    input  wire [1:0]  slot_open,
    input  wire        stream_req,
    input  wire        chosen_slot,
    output reg         phase_start,
    output reg         coh_start,
    output reg         bcast_valid,
    output reg  [15:0] bcast_re0,
    output reg  [15:0] bcast_re1,
    output reg  [8:0]  bcast_addr,
    output reg         bcast_last,
    output reg         coh_abandon,
    output wire [1:0]  energy_slot_en,
    input  wire        coh_done,
    output reg         stream_start,
    output reg         stream_slot,
    output wire [8:0]  stream_len,
    input  wire        stream_done,
    input  wire        stream_read,
    input  wire [8:0]  stream_addr
);

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_PREPARE  = 3'd1;
    localparam [2:0] STATE_INPUT    = 3'd2;
    localparam [2:0] STATE_UPDATE   = 3'd3;
    localparam [2:0] STATE_WAIT     = 3'd4;
    localparam [2:0] STATE_COHERENT = 3'd5;
    localparam [2:0] STATE_ENDING   = 3'd6;

    reg [2:0] state;
    reg [2:0] state_next;

    // clocks of the flag groups, gated at the end of this module
    wire schedule_clk;
    wire pipeline_clk;

    reg       diff_wait;
    reg       update_wait;
    reg       stream_pending;
    reg       stream_drained;
    reg       stream_active;
    reg       stream_fetched;
    reg       coh_read;
    reg [8:0] read_index;

    wire diff_on   = !first_subframe;
    wire any_slot  = slot_open[0] | slot_open[1];
    wire read_last = coh_read & ({1'b0, read_index} + 10'd1 == {1'b0, frame_length});

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    always @(*) begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (search_start) begin
                    state_next = STATE_PREPARE;
                end
            end
            STATE_PREPARE: begin
                if (search_stop) begin
                    state_next = STATE_ENDING;
                end else begin
                    state_next = STATE_INPUT;
                end
            end
            STATE_INPUT: begin
                if (search_stop | frame_error) begin
                    state_next = STATE_ENDING;
                end else if (pass_done) begin
                    state_next = STATE_UPDATE;
                end
            end
            STATE_UPDATE: begin
                if (search_stop) begin
                    state_next = STATE_ENDING;
                end else if (update_done & update_wait & any_slot) begin
                    state_next = STATE_WAIT;
                end else if (update_done & update_wait) begin
                    state_next = STATE_PREPARE;
                end
            end
            STATE_WAIT: begin
                if (search_stop) begin
                    state_next = STATE_ENDING;
                end else if (!stream_pending & (!stream_active | stream_fetched)) begin
                    state_next = STATE_COHERENT;
                end
            end
            STATE_COHERENT: begin
                if (search_stop) begin
                    state_next = STATE_ENDING;
                end else if (read_last) begin
                    state_next = STATE_PREPARE;
                end
            end
            STATE_ENDING: begin
                if (!re_ready & !stream_pending & !stream_active & !diff_wait & !update_wait) begin
                    state_next = STATE_IDLE;
                end
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    wire prepare_next = (state_next == STATE_PREPARE) & (state != STATE_IDLE);
    wire pass_end     = (state == STATE_COHERENT) & (state_next == STATE_PREPARE);
    wire abandon      = (state == STATE_COHERENT) & search_stop;

    wire read_window_next = (state_next == STATE_PREPARE) | (state_next == STATE_INPUT) | (state_next == STATE_COHERENT);
    wire search_end_next  = (state == STATE_ENDING) & (state_next == STATE_IDLE);

    always @(posedge schedule_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= STATE_IDLE;
            read_window <= 1'b0;
            search_end  <= 1'b0;
        end else begin
            state       <= state_next;
            read_window <= read_window_next;
            search_end  <= search_end_next;
        end
    end

    assign busy       = (state != STATE_IDLE);
    assign streaming  = stream_pending | stream_active;
    assign pass_start = (state == STATE_PREPARE) & !search_stop;

    // Once the search has ended, a STOP must not reach the intake, since the
    // RE it holds belongs to the next search.
    assign intake_stop = search_stop & (state != STATE_IDLE) & (state != STATE_ENDING);

    always @(*) begin
        case (state)
            STATE_IDLE:     phase = 3'd0;
            STATE_PREPARE:  phase = 3'd1;
            STATE_INPUT:    phase = 3'd1;
            STATE_UPDATE:   phase = 3'd2;
            STATE_WAIT:     phase = (stream_pending | stream_active) ? 3'd5 : 3'd2;
            STATE_COHERENT: phase = 3'd3;
            default:        phase = 3'd4;
        endcase
    end

    // ------------------------------------------------------------------------
    // Subframe count
    // ------------------------------------------------------------------------

    reg count_step;
    reg first_update;

    // a flag rather than a zero count, which recurs when SUBFRAME wraps
    wire count_step_next     = pass_done;
    wire first_update_next   = count_step & first_subframe;
    wire first_subframe_next = search_start | (first_subframe & !count_step);

    always @(posedge schedule_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_step     <= 1'b0;
            first_update   <= 1'b0;
            first_subframe <= 1'b1;
        end else begin
            count_step     <= count_step_next;
            first_update   <= first_update_next;
            first_subframe <= first_subframe_next;
        end
    end

    wire count_clk;

    rcb_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_step | search_start | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            subframe_count <= 16'd0;
        end else if (search_start) begin
            subframe_count <= 16'd0;
        end else begin
            subframe_count <= subframe_count + 16'd1;
        end
    end

    assign subframe       = subframe_count - 16'd1;

    // ------------------------------------------------------------------------
    // Differential unit
    // ------------------------------------------------------------------------

    // The unit clock runs from the cycle before the first RE of a subframe
    // n >= 1 until its sum is complete, so the pipeline drains after the pass.
    wire diff_enable_next = prepare_next | (diff_enable & !diff_done & ((state != STATE_ENDING) | diff_wait));
    wire diff_clear_next  = prepare_next;
    wire diff_valid_next  = re_good & diff_on;
    wire diff_last_next   = re_good & diff_on & re_last;
    wire diff_wait_next   = (pass_done & diff_on) | (diff_wait & !diff_done);

    always @(posedge schedule_clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_enable <= 1'b0;
            diff_clear  <= 1'b0;
            diff_wait   <= 1'b0;
        end else begin
            diff_enable <= diff_enable_next;
            diff_clear  <= diff_clear_next;
            diff_wait   <= diff_wait_next;
        end
    end

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_valid  <= 1'b0;
            diff_last   <= 1'b0;
        end else begin
            diff_valid  <= diff_valid_next;
            diff_last   <= diff_last_next;
        end
    end

    // ------------------------------------------------------------------------
    // Screen and phasors
    // ------------------------------------------------------------------------

    assign update_start = (diff_done & diff_wait) | first_update;
    assign sum_valid    = diff_wait;

    wire update_wait_next = update_start | (update_wait & !update_done);
    wire phase_start_next = (state == STATE_UPDATE) & (state_next == STATE_WAIT);

    always @(posedge schedule_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_wait <= 1'b0;
            phase_start <= 1'b0;
        end else begin
            update_wait <= update_wait_next;
            phase_start <= phase_start_next;
        end
    end

    // ------------------------------------------------------------------------
    // RE buffer reads
    // ------------------------------------------------------------------------

    // Port B reads RE k of the previous subframe one cycle before port A
    // writes RE k of this one. The macro holds its read data until the next
    // read, so each RE is read once however long the input waits for it.
    wire input_read   = (state == STATE_INPUT) & re_write & !re_last & diff_on;
    wire prepare_read = (state == STATE_PREPARE) & diff_on;

    assign read_enable  = coh_read | input_read | prepare_read;
    assign read_address = (state == STATE_COHERENT) ? read_index : next_index;

    // ------------------------------------------------------------------------
    // Coherent pass
    // ------------------------------------------------------------------------

    wire coh_read_next    = (state_next == STATE_COHERENT) & !coh_read;
    wire coh_start_next   = (state == STATE_WAIT) & (state_next == STATE_COHERENT);
    wire coh_abandon_next = abandon;

    always @(posedge schedule_clk or negedge rst_n) begin
        if (!rst_n) begin
            coh_start   <= 1'b0;
            coh_abandon <= 1'b0;
        end else begin
            coh_start   <= coh_start_next;
            coh_abandon <= coh_abandon_next;
        end
    end

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            coh_read    <= 1'b0;
        end else begin
            coh_read    <= coh_read_next;
        end
    end

    wire index_clk;

    rcb_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (coh_read | search_start | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 9'd0;
        end else if (search_start | read_last) begin
            read_index <= 9'd0;
        end else begin
            read_index <= read_index + 9'd1;
        end
    end

    // read, macro access, broadcast load, broadcast valid
    reg fetch;
    reg fetch_last;
    reg load;
    reg load_last;

    wire [5:0] broadcast_next = {
        coh_read & !abandon,
        read_last & !abandon,
        fetch & !abandon,
        fetch_last & !abandon,
        load & !abandon,
        load_last & !abandon
    };

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch       <= 1'b0;
            fetch_last  <= 1'b0;
            load        <= 1'b0;
            load_last   <= 1'b0;
            bcast_valid <= 1'b0;
            bcast_last  <= 1'b0;
        end else begin
            {fetch, fetch_last, load, load_last, bcast_valid, bcast_last} <= broadcast_next;
        end
    end

    wire bcast_clk0;
    wire bcast_clk1;
    wire address_clk;

    // One RE register per slot keeps the toggles off a closed slot's lanes.
    // slot_open is stable from the screen update until after the pass.
    rcb_clock_gate u_bcast_gate0 (
        .clk         (clk),
        .enable      (load & slot_open[0]),
        .test_enable (scan_en),
        .gated_clk   (bcast_clk0)
    );

    rcb_clock_gate u_bcast_gate1 (
        .clk         (clk),
        .enable      (load & slot_open[1]),
        .test_enable (scan_en),
        .gated_clk   (bcast_clk1)
    );

    rcb_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (load | coh_start),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge bcast_clk0) begin
        bcast_re0 <= read_data;
    end

    always @(posedge bcast_clk1) begin
        bcast_re1 <= read_data;
    end

    // starts one below 0 so that the first load gives RE 0
    always @(posedge address_clk) begin
        if (coh_start) begin
            bcast_addr <= 9'h1ff;
        end else begin
            bcast_addr <= bcast_addr + 9'd1;
        end
    end

    assign energy_slot_en = {stream_req & chosen_slot, stream_req & !chosen_slot};

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    // A stream is owed from the end of the coherent pass that chose it and
    // starts once the lanes have made their last bank write. The next pass
    // may start when the stream has requested its last bank word, because
    // the first bank access of a pass comes five cycles after coh_start,
    // later than the capture of that word. A stream held back by cmb_ready
    // thus delays the pass only until its reads are done.
    wire stream_read_last = stream_active & stream_read & ({1'b0, stream_addr} + 10'd1 == {1'b0, frame_length});

    wire [5:0] stream_next = {
        (pass_end & stream_req) | (stream_pending & !stream_start),
        (stream_pending & coh_done) | (stream_drained & !stream_start),
        stream_start | (stream_active & !stream_done),
        stream_read_last | (stream_fetched & !stream_start),
        stream_pending & (stream_drained | coh_done) & !stream_active & !stream_start,
        pass_end ? chosen_slot : stream_slot
    };

    always @(posedge schedule_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_pending <= 1'b0;
            stream_drained <= 1'b0;
            stream_active  <= 1'b0;
            stream_fetched <= 1'b0;
            stream_start   <= 1'b0;
            stream_slot    <= 1'b0;
        end else begin
            {stream_pending, stream_drained, stream_active, stream_fetched,
             stream_start, stream_slot} <= stream_next;
        end
    end

    assign stream_len = frame_length;

    // ------------------------------------------------------------------------
    // Flag clocks
    // ------------------------------------------------------------------------

    // The schedule flags and the broadcast pipeline flags hold their value in
    // most cycles. Each group's clock runs only in a cycle in which one of its
    // flags takes a new value, or while rst_n is low, so each flag takes
    // exactly the value that a free-running clock would give it. The
    // pipeline group toggles with the REs of a pass and is kept apart, so
    // that the schedule group stays still while REs stream.
    wire schedule_change = |({state_next, read_window_next, search_end_next,
                              count_step_next, first_update_next, first_subframe_next,
                              diff_enable_next, diff_clear_next, diff_wait_next,
                              update_wait_next, phase_start_next,
                              coh_start_next, coh_abandon_next, stream_next} ^
                             {state, read_window, search_end,
                              count_step, first_update, first_subframe,
                              diff_enable, diff_clear, diff_wait,
                              update_wait, phase_start,
                              coh_start, coh_abandon,
                              stream_pending, stream_drained, stream_active, stream_fetched,
                              stream_start, stream_slot});

    wire pipeline_change = |({diff_valid_next, diff_last_next, coh_read_next, broadcast_next} ^
                             {diff_valid, diff_last, coh_read,
                              fetch, fetch_last, load, load_last, bcast_valid, bcast_last});

    rcb_clock_gate u_schedule_gate (
        .clk         (clk),
        .enable      (schedule_change | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (schedule_clk)
    );

    rcb_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (pipeline_change | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

endmodule
