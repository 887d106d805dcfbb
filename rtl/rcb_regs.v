// ============================================================================
// rcb_regs.v : register file and core half of the register crossing
// ============================================================================

module rcb_regs #(
    parameter BINS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cross_req,
    input  wire         hold_write,
    input  wire [7:0]   hold_address,
    input  wire [23:0]  hold_wdata,
    output reg          cross_ack,
    output reg  [31:0]  cross_rdata,
    output reg          irq,
    output reg          search_start,
    output reg          search_stop,
    output reg  [15:0]  cfg_levels,
    output reg  [8:0]   cfg_period,
    output reg  [15:0]  cfg_bin_step,
    output reg  [23:0]  cfg_thresh0,
    output reg  [23:0]  cfg_thresh1,
    output reg  [23:0]  cfg_thresh2,
    output reg  [23:0]  cfg_thresh3,
    input  wire         busy,
    input  wire         streaming,
    input  wire [2:0]   phase,
    input  wire [1:0]   slot_open,
    input  wire [8:0]   frame_length,
    input  wire [2:0]   frame_cause,
    input  wire [15:0]  subframe_count,
    input  wire [15:0]  estimate,
    input  wire [127:0] entry_info,
    input  wire [127:0] detect_info,
    input  wire [95:0]  detect_mag,
    input  wire         event_detect,
    input  wire         event_stream_done,
    input  wire         event_frame_error,
    input  wire         event_start_skipped,
    input  wire         event_screen_only,
    input  wire         event_search_end
);

    localparam [7:0] ADDRESS_CTRL         = 8'h01;
    localparam [7:0] ADDRESS_EVENTS       = 8'h03;
    localparam [7:0] ADDRESS_IRQ_ENABLE   = 8'h04;
    localparam [7:0] ADDRESS_LEVELS       = 8'h05;
    localparam [7:0] ADDRESS_START_PERIOD = 8'h06;
    localparam [7:0] ADDRESS_BIN_STEP     = 8'h07;
    localparam [7:0] ADDRESS_THRESH0      = 8'h08;
    localparam [7:0] ADDRESS_THRESH1      = 8'h09;
    localparam [7:0] ADDRESS_THRESH2      = 8'h0a;
    localparam [7:0] ADDRESS_THRESH3      = 8'h0b;

    // ------------------------------------------------------------------------
    // Request crossing
    // ------------------------------------------------------------------------

    wire request_seen;

    rcb_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cross_req),
        .q     (request_seen)
    );

    // clock of the flags, gated at the end of this module
    wire flag_clk;

    reg request_taken;
    reg access;

    wire capture = request_seen & !request_taken;

    // The held bus has been stable since before the request level rose, and
    // it has no reset, so a reset of either domain cannot change it here.
    wire capture_clk;

    rcb_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    reg        access_write;
    reg [7:0]  access_address;
    reg [23:0] access_wdata;

    always @(posedge capture_clk) begin
        access_write   <= hold_write;
        access_address <= hold_address;
        access_wdata   <= hold_wdata;
    end

    // one access per rising request, acknowledged until the request falls
    wire request_taken_next = request_seen;
    wire access_next        = capture;
    wire cross_ack_next     = access | (cross_ack & request_seen);

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_taken <= 1'b0;
            access        <= 1'b0;
            cross_ack     <= 1'b0;
        end else begin
            request_taken <= request_taken_next;
            access        <= access_next;
            cross_ack     <= cross_ack_next;
        end
    end

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    wire write_access = access & access_write;
    wire read_access  = access & !access_write;

    wire select_ctrl         = (access_address == ADDRESS_CTRL);
    wire select_events       = (access_address == ADDRESS_EVENTS);
    wire select_irq_enable   = (access_address == ADDRESS_IRQ_ENABLE);
    wire select_levels       = (access_address == ADDRESS_LEVELS);
    wire select_start_period = (access_address == ADDRESS_START_PERIOD);
    wire select_bin_step     = (access_address == ADDRESS_BIN_STEP);
    wire select_thresh0      = (access_address == ADDRESS_THRESH0);
    wire select_thresh1      = (access_address == ADDRESS_THRESH1);
    wire select_thresh2      = (access_address == ADDRESS_THRESH2);
    wire select_thresh3      = (access_address == ADDRESS_THRESH3);

    wire select_config = select_levels | select_start_period | select_bin_step | select_thresh0 | select_thresh1 | select_thresh2 | select_thresh3;

    wire start_command  = write_access & select_ctrl & access_wdata[0];
    wire stop_command   = write_access & select_ctrl & access_wdata[1];
    wire config_command = write_access & select_config;
    wire config_open    = write_access & !busy;

    // ------------------------------------------------------------------------
    // START checks
    // ------------------------------------------------------------------------

    wire [3:0] level0 = cfg_levels[3:0];
    wire [3:0] level1 = cfg_levels[7:4];
    wire [3:0] level2 = cfg_levels[11:8];
    wire [3:0] level3 = cfg_levels[15:12];

    // enabled fields must rise strictly, so every enabled pair is ordered
    wire order01 = (level0 == 4'd0) | (level1 == 4'd0) | (level0 < level1);
    wire order02 = (level0 == 4'd0) | (level2 == 4'd0) | (level0 < level2);
    wire order03 = (level0 == 4'd0) | (level3 == 4'd0) | (level0 < level3);
    wire order12 = (level1 == 4'd0) | (level2 == 4'd0) | (level1 < level2);
    wire order13 = (level1 == 4'd0) | (level3 == 4'd0) | (level1 < level3);
    wire order23 = (level2 == 4'd0) | (level3 == 4'd0) | (level2 < level3);

    wire levels_ordered = order01 & order02 & order03 & order12 & order13 & order23;
    wire levels_in_range = (level0 <= 4'd8) & (level1 <= 4'd8) & (level2 <= 4'd8) & (level3 <= 4'd8);
    wire level_enabled  = (cfg_levels != 16'd0);
    wire config_valid   = levels_ordered & levels_in_range & level_enabled & (cfg_period != 9'd0);

    wire write_ignored = (start_command | config_command) & busy;
    wire config_error  = start_command & !busy & !config_valid;

    wire search_start_next = start_command & !busy & config_valid;
    wire search_stop_next  = stop_command & busy;

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_start <= 1'b0;
            search_stop  <= 1'b0;
        end else begin
            search_start <= search_start_next;
            search_stop  <= search_stop_next;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    // Each register loads one cycle after its access through its own gate,
    // whose enable is the registered write strobe. The gate also opens while
    // rst_n is low, so the reset value is taken on the clock edges of the
    // reset even where the reset net has no falling edge in simulation.
    reg load_irq_enable;
    reg load_levels;
    reg load_start_period;
    reg load_bin_step;
    reg load_thresh0;
    reg load_thresh1;
    reg load_thresh2;
    reg load_thresh3;

    wire [7:0] load_next = {
        write_access & select_irq_enable,
        config_open & select_levels,
        config_open & select_start_period,
        config_open & select_bin_step,
        config_open & select_thresh0,
        config_open & select_thresh1,
        config_open & select_thresh2,
        config_open & select_thresh3
    };

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_irq_enable   <= 1'b0;
            load_levels       <= 1'b0;
            load_start_period <= 1'b0;
            load_bin_step     <= 1'b0;
            load_thresh0      <= 1'b0;
            load_thresh1      <= 1'b0;
            load_thresh2      <= 1'b0;
            load_thresh3      <= 1'b0;
        end else begin
            {load_irq_enable, load_levels, load_start_period, load_bin_step,
             load_thresh0, load_thresh1, load_thresh2, load_thresh3} <= load_next;
        end
    end

    wire irq_enable_clk;
    wire levels_clk;
    wire start_period_clk;
    wire bin_step_clk;
    wire thresh0_clk;
    wire thresh1_clk;
    wire thresh2_clk;
    wire thresh3_clk;

    rcb_clock_gate u_irq_enable_gate (
        .clk         (clk),
        .enable      (load_irq_enable | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (irq_enable_clk)
    );

    rcb_clock_gate u_levels_gate (
        .clk         (clk),
        .enable      (load_levels | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (levels_clk)
    );

    rcb_clock_gate u_start_period_gate (
        .clk         (clk),
        .enable      (load_start_period | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (start_period_clk)
    );

    rcb_clock_gate u_bin_step_gate (
        .clk         (clk),
        .enable      (load_bin_step | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (bin_step_clk)
    );

    rcb_clock_gate u_thresh0_gate (
        .clk         (clk),
        .enable      (load_thresh0 | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (thresh0_clk)
    );

    rcb_clock_gate u_thresh1_gate (
        .clk         (clk),
        .enable      (load_thresh1 | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (thresh1_clk)
    );

    rcb_clock_gate u_thresh2_gate (
        .clk         (clk),
        .enable      (load_thresh2 | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (thresh2_clk)
    );

    rcb_clock_gate u_thresh3_gate (
        .clk         (clk),
        .enable      (load_thresh3 | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (thresh3_clk)
    );

    reg [7:0] irq_enable;

    always @(posedge irq_enable_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 8'd0;
        end else begin
            irq_enable <= access_wdata[7:0];
        end
    end

    always @(posedge levels_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_levels <= 16'h6543;
        end else begin
            cfg_levels <= access_wdata[15:0];
        end
    end

    always @(posedge start_period_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_period <= 9'd8;
        end else begin
            cfg_period <= access_wdata[8:0];
        end
    end

    always @(posedge bin_step_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_bin_step <= 16'd0;
        end else begin
            cfg_bin_step <= access_wdata[15:0];
        end
    end

    always @(posedge thresh0_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_thresh0 <= 24'd0;
        end else begin
            cfg_thresh0 <= access_wdata[23:0];
        end
    end

    always @(posedge thresh1_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_thresh1 <= 24'd0;
        end else begin
            cfg_thresh1 <= access_wdata[23:0];
        end
    end

    always @(posedge thresh2_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_thresh2 <= 24'd0;
        end else begin
            cfg_thresh2 <= access_wdata[23:0];
        end
    end

    always @(posedge thresh3_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_thresh3 <= 24'd0;
        end else begin
            cfg_thresh3 <= access_wdata[23:0];
        end
    end

    // ------------------------------------------------------------------------
    // Events and interrupt
    // ------------------------------------------------------------------------

    reg [7:0] events;

    wire [7:0] event_set = {
        event_search_end,
        write_ignored,
        event_screen_only,
        event_start_skipped,
        config_error,
        event_frame_error,
        event_stream_done,
        event_detect
    };

    // an event that recurs in the cycle of its clearing write stays set
    wire [7:0] event_clear = (write_access & select_events) ? access_wdata[7:0] : 8'd0;

    wire [7:0] events_next = (events & ~event_clear) | event_set;
    wire       irq_next    = |(events & irq_enable);

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= 8'd0;
            irq    <= 1'b0;
        end else begin
            events <= events_next;
            irq    <= irq_next;
        end
    end

    // ------------------------------------------------------------------------
    // Flag clock
    // ------------------------------------------------------------------------

    // The access, command, load and event flags above hold their value in
    // most cycles. Their clock runs only in a cycle in which one of them
    // takes a new value, or while rst_n is low, so each flag takes exactly
    // the value that a free-running clock would give it. The synchroniser
    // of the request stays on the free clock.
    wire flag_change = |({request_taken_next, access_next, cross_ack_next,
                          search_start_next, search_stop_next, load_next,
                          events_next, irq_next} ^
                         {request_taken, access, cross_ack,
                          search_start, search_stop,
                          load_irq_enable, load_levels, load_start_period, load_bin_step,
                          load_thresh0, load_thresh1, load_thresh2, load_thresh3,
                          events, irq});

    rcb_clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (flag_change | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        case (access_address)
            8'h00:   read_value = {16'h5243, 8'h01, BINS[7:0]};
            8'h02:   read_value = {25'd0, phase, slot_open, streaming, busy};
            8'h03:   read_value = {24'd0, events};
            8'h04:   read_value = {24'd0, irq_enable};
            8'h05:   read_value = {16'd0, cfg_levels};
            8'h06:   read_value = {23'd0, cfg_period};
            8'h07:   read_value = {16'd0, cfg_bin_step};
            8'h08:   read_value = {8'd0, cfg_thresh0};
            8'h09:   read_value = {8'd0, cfg_thresh1};
            8'h0a:   read_value = {8'd0, cfg_thresh2};
            8'h0b:   read_value = {8'd0, cfg_thresh3};
            8'h0c:   read_value = {13'd0, frame_cause, 7'd0, frame_length};
            8'h0d:   read_value = {16'd0, subframe_count};
            8'h0e:   read_value = {16'd0, estimate};
            8'h10:   read_value = entry_info[31:0];
            8'h11:   read_value = entry_info[63:32];
            8'h12:   read_value = entry_info[95:64];
            8'h13:   read_value = entry_info[127:96];
            8'h14:   read_value = detect_info[31:0];
            8'h15:   read_value = detect_info[63:32];
            8'h16:   read_value = detect_info[95:64];
            8'h17:   read_value = detect_info[127:96];
            8'h18:   read_value = {8'd0, detect_mag[23:0]};
            8'h19:   read_value = {8'd0, detect_mag[47:24]};
            8'h1a:   read_value = {8'd0, detect_mag[71:48]};
            8'h1b:   read_value = {8'd0, detect_mag[95:72]};
            default: read_value = 32'd0;
        endcase
    end

    // the whole register is sampled in one cycle, so its fields agree
    wire read_clk;

    rcb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_access),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        cross_rdata <= read_value;
    end

endmodule
