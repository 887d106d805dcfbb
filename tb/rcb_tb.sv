// ============================================================================
// rcb_tb.sv : self-checking testbench of rcb_top
// ============================================================================

module rcb_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real RESET_NS        = 200.0;
    localparam real REG_PERIOD_NS   = 20.0;
    localparam int  SETTLE_CYCLES   = 64;
    localparam int  SUBFRAME_BUDGET = 1400;
    localparam int  STALL_CYCLES    = 40000;
    localparam int  RUN_CYCLES      = 2000000;
    localparam int  ACK_EDGES       = 200;
    localparam int  SETTLE_LIMIT    = 200000;

    localparam [7:0] ADDRESS_ID           = 8'h00;
    localparam [7:0] ADDRESS_CTRL         = 8'h01;
    localparam [7:0] ADDRESS_STATUS       = 8'h02;
    localparam [7:0] ADDRESS_EVENTS       = 8'h03;
    localparam [7:0] ADDRESS_IRQ_ENABLE   = 8'h04;
    localparam [7:0] ADDRESS_LEVELS       = 8'h05;
    localparam [7:0] ADDRESS_START_PERIOD = 8'h06;
    localparam [7:0] ADDRESS_BIN_STEP     = 8'h07;
    localparam [7:0] ADDRESS_THRESH       = 8'h08;
    localparam [7:0] ADDRESS_SUBFRAME     = 8'h0D;
    localparam [7:0] ADDRESS_LAST         = 8'h1B;

    localparam [31:0] CTRL_START = 32'h0000_0001;
    localparam [31:0] CTRL_STOP  = 32'h0000_0002;

    localparam [31:0] EVENT_FRAME_ERROR = 32'h0000_0004;
    localparam [31:0] EVENT_SEARCH_END  = 32'h0000_0080;

    typedef enum int {
        WORDS_NONE,
        WORDS_ANY,
        WORDS_EXPECTED
    } word_mode_t;

    typedef struct {
        byte         kind;
        int unsigned first;
        int unsigned second;
        int unsigned third;
        int          line;
    } command_t;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic        clk;
    logic        reg_clk;
    logic        rst_n;
    logic        reg_rst_n;

    logic        re_valid;
    wire         re_ready;
    logic [7:0]  re_i;
    logic [7:0]  re_q;
    logic        re_sof;
    logic        re_eof;

    wire         cmb_valid;
    logic        cmb_ready;
    wire  [31:0] cmb_data;
    wire         cmb_sof;
    wire         cmb_eof;

    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         reg_irq;

    logic        scan_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    rcb_top dut (
        .clk       (clk),
        .reg_clk   (reg_clk),
        .rst_n     (rst_n),
        .reg_rst_n (reg_rst_n),
        .re_valid  (re_valid),
        .re_ready  (re_ready),
        .re_i      (re_i),
        .re_q      (re_q),
        .re_sof    (re_sof),
        .re_eof    (re_eof),
        .cmb_valid (cmb_valid),
        .cmb_ready (cmb_ready),
        .cmb_data  (cmb_data),
        .cmb_sof   (cmb_sof),
        .cmb_eof   (cmb_eof),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .reg_irq   (reg_irq),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    string       test_name;
    int unsigned seed;
    real         clk_period_ns;
    real         reg_period_ns;
    real         reg_phase_ns;
    bit          clocks_on;
    bit          checks_on;
    bit          failed;

    int unsigned stimulus_state;
    int unsigned ready_state;

    longint      clk_cycle;
    longint      reg_cycle;
    longint      progress_cycle;

    function automatic void fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s: %s (at %0t ps, clk cycle %0d)", test_name, message, $time, clk_cycle);
        end
        $finish;
    endfunction

    function automatic int unsigned draw(inout int unsigned state, input int unsigned limit);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state % limit;
    endfunction

    function automatic real fraction(input real low, input real high);
        return low + (high - low) * real'(draw(stimulus_state, 1000)) / 1000.0;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk = 1'b0;
        wait (clocks_on);
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    end

    // reg_clk runs up to 0.2% off 20 ns from a seeded phase, so that the
    // crossings see every alignment of the two clocks over a run
    initial begin
        reg_clk = 1'b0;
        wait (clocks_on);
        #(reg_phase_ns);
        forever begin
            #(reg_period_ns / 2.0);
            reg_clk = ~reg_clk;
        end
    end

    always @(posedge clk) begin
        clk_cycle <= clk_cycle + 1;
    end

    always @(posedge reg_clk) begin
        reg_cycle <= reg_cycle + 1;
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    always @(posedge clk) begin
        if (checks_on && clk_cycle - progress_cycle > STALL_CYCLES) begin
            fail($sformatf("watchdog: no RE accepted, word taken or request acknowledged for %0d cycles", STALL_CYCLES));
        end
        if (clk_cycle > RUN_CYCLES) begin
            fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES));
        end
    end

    // ========================================================================
    // Case files
    // ========================================================================

    command_t    script[$];
    logic [33:0] expected_words[$];
    string       case_name;

    task automatic load_case(input string name);
        int          handle;
        int          line_number;
        string       line;
        string       word;
        int unsigned first;
        int unsigned second;
        int unsigned third;
        int          count;
        command_t    command;
        logic [31:0] data;
        logic [3:0]  flags;

        case_name = name;
        script.delete();
        expected_words.delete();

        handle = $fopen({"tests/cases/", name, ".stim"}, "r");
        if (handle == 0) begin
            fail({"cannot open tests/cases/", name, ".stim"});
            return;
        end
        line_number = 0;
        while ($fgets(line, handle) > 0) begin
            line_number++;
            word = "";
            first = 0;
            second = 0;
            third = 0;
            count = $sscanf(line, "%s %h %h %h", word, first, second, third);
            if (word.len() == 0 || word[0] == "#") begin
                continue;
            end
            case (word)
                "W", "R", "E", "Q", "P": begin
                end
                default: begin
                    fail($sformatf("%s.stim line %0d: unknown command '%s'", name, line_number, word));
                    return;
                end
            endcase
            command.kind = word[0];
            command.first = first;
            command.second = second;
            command.third = third;
            command.line = line_number;
            script.push_back(command);
        end
        $fclose(handle);

        handle = $fopen({"tests/cases/", name, ".exp"}, "r");
        if (handle == 0) begin
            fail({"cannot open tests/cases/", name, ".exp"});
            return;
        end
        while ($fgets(line, handle) > 0) begin
            word = "";
            void'($sscanf(line, "%s", word));
            if (word.len() == 0 || word[0] == "#") begin
                continue;
            end
            if ($sscanf(line, "%h %h", data, flags) != 2) begin
                fail($sformatf("%s.exp: unreadable line '%s'", name, line));
                return;
            end
            expected_words.push_back({flags[1:0], data});
        end
        $fclose(handle);

        if (script.size() == 0) begin
            fail({name, ".stim holds no command"});
        end
    endtask

    // ========================================================================
    // Core-side monitor and cmb_ready driver
    // ========================================================================

    word_mode_t  word_mode;
    int          expected_index;
    bit          stream_stalled;
    logic [33:0] stalled_word;
    bit          input_stalled;
    logic [17:0] stalled_re;
    longint      last_accept_cycle;
    longint      last_sof_cycle;
    bit          sof_chain;
    longint      longest_subframe;
    int          subframe_intervals;
    bit          ready_random;
    bit          ready_held;
    int          words_taken;
    bit          stream_open;
    int          streams_started;
    int          stall_left;

    task automatic take_word(input logic [33:0] word);
        progress_cycle = clk_cycle;
        words_taken++;
        if (word_mode == WORDS_NONE) begin
            fail($sformatf("unexpected combined word %08h flags %0d", word[31:0], word[33:32]));
        end
        else if (word_mode == WORDS_EXPECTED) begin
            if (expected_index >= expected_words.size()) begin
                fail($sformatf("combined word %08h flags %0d beyond the %0d words of %s.exp",
                               word[31:0], word[33:32], expected_words.size(), case_name));
            end
            else if (word !== expected_words[expected_index]) begin
                fail($sformatf("combined word %0d of %s is %08h flags %0d, expected %08h flags %0d",
                               expected_index, case_name, word[31:0], word[33:32],
                               expected_words[expected_index][31:0], expected_words[expected_index][33:32]));
            end
            expected_index++;
        end
        if (word[33]) begin
            stream_open = 1'b0;
        end
    endtask

    task automatic accept_re();
        progress_cycle = clk_cycle;
        last_accept_cycle = clk_cycle;
        if (re_sof) begin
            if (sof_chain) begin
                subframe_intervals++;
                if (clk_cycle - last_sof_cycle > longest_subframe) begin
                    longest_subframe = clk_cycle - last_sof_cycle;
                end
            end
            last_sof_cycle = clk_cycle;
            sof_chain = 1'b1;
        end
    endtask

    always @(posedge clk) begin
        if (checks_on) begin
            if ($isunknown({re_ready, cmb_valid})) begin
                fail("re_ready or cmb_valid unknown after reset");
            end
            if (!rst_n) begin
                if (re_ready) begin
                    fail("re_ready high while rst_n is low");
                end
                if (cmb_valid) begin
                    fail("cmb_valid high while rst_n is low");
                end
                stream_stalled = 1'b0;
                input_stalled = 1'b0;
                stream_open = 1'b0;
            end
            else begin
                if (cmb_valid && $isunknown({cmb_eof, cmb_sof, cmb_data})) begin
                    fail("cmb_data or its flags unknown while cmb_valid is high");
                end
                if (stream_stalled && (!cmb_valid || {cmb_eof, cmb_sof, cmb_data} !== stalled_word)) begin
                    fail($sformatf("combined word %08h flags %0d dropped or changed while cmb_ready was low",
                                   stalled_word[31:0], stalled_word[33:32]));
                end
                if (input_stalled && (!re_valid || {re_eof, re_sof, re_i, re_q} !== stalled_re)) begin
                    fail("testbench changed an RE while re_ready was low");
                end
                stream_stalled = cmb_valid && !cmb_ready;
                stalled_word = {cmb_eof, cmb_sof, cmb_data};
                input_stalled = re_valid && !re_ready;
                stalled_re = {re_eof, re_sof, re_i, re_q};
                if (cmb_valid && cmb_sof && !stream_open) begin
                    stream_open = 1'b1;
                    streams_started++;
                    if (ready_random && streams_started % 3 == 2) begin
                        stall_left = 2000 + draw(ready_state, 1000);
                    end
                end
                if (cmb_valid && cmb_ready) begin
                    take_word({cmb_eof, cmb_sof, cmb_data});
                end
                if (re_valid && re_ready) begin
                    accept_re();
                end
            end
        end
    end

    // cmb_ready pattern
    always @(negedge clk) begin
        if (ready_held) begin
            cmb_ready = 1'b0;
        end
        else if (!ready_random) begin
            cmb_ready = 1'b1;
        end
        else if (stall_left > 0) begin
            stall_left--;
            cmb_ready = 1'b0;
        end
        else begin
            cmb_ready = draw(ready_state, 4) != 0;
        end
    end

    // Resets assert asynchronously, so the outputs are checked just after the edge
    always @(negedge rst_n) begin
        #0.01;
        if (checks_on && (re_ready !== 1'b0 || cmb_valid !== 1'b0)) begin
            fail("re_ready or cmb_valid still high after rst_n fell");
        end
    end

    always @(negedge reg_rst_n) begin
        #0.01;
        if (checks_on && reg_ack !== 1'b0) begin
            fail("reg_ack still high after reg_rst_n fell");
        end
    end

    // ========================================================================
    // Register-port monitor
    // ========================================================================

    bit          history_valid;
    logic        ack_before;
    logic [31:0] rdata_before;
    logic [1:0]  req_history;
    logic        read_before;
    realtime     ack_rise_time;
    realtime     core_reset_time;
    realtime     reg_reset_time;

    always @(posedge reg_ack) begin
        ack_rise_time = $realtime;
        progress_cycle = clk_cycle;
        if (checks_on && !rst_n) begin
            fail("reg_ack rose while rst_n was low");
        end
    end

    always @(posedge reg_clk) begin
        if (checks_on) begin
            if ($isunknown({reg_ack, reg_irq})) begin
                fail("reg_ack or reg_irq unknown after reset");
            end
            if (!reg_rst_n) begin
                if (reg_ack) begin
                    fail("reg_ack high while reg_rst_n is low");
                end
            end
            else if (history_valid) begin
                if (!ack_before && reg_ack && req_history == 2'b00) begin
                    fail("reg_ack rose with no request");
                end
                if (ack_before && !reg_ack && req_history == 2'b11) begin
                    fail("reg_ack fell while reg_req was held");
                end
                if (ack_before && reg_ack && read_before && reg_rdata !== rdata_before) begin
                    fail("reg_rdata changed while reg_ack was high");
                end
            end
        end
        history_valid = reg_rst_n;
        ack_before = reg_ack;
        rdata_before = reg_rdata;
        read_before = !reg_write;
        req_history = {req_history[0], reg_req};
    end

    // ========================================================================
    // Register-port driver
    // ========================================================================

    // Every input changes on the falling edge of its clock and every output
    // is sampled on the rising edge. Verilator runs a nonblocking assignment
    // in an initial-block task as a blocking one, which would race the design.

    bit          port_taken;
    int          requests_raised;
    longint      raise_edge;
    realtime     raise_time;
    int          transfer_edges;
    bit          start_after_reset;
    logic [7:0]  irq_enable_shadow;
    bit          irq_enable_known;

    task automatic take_port();
        while (port_taken) begin
            @(negedge reg_clk);
        end
        port_taken = 1'b1;
    endtask

    task automatic release_port();
        port_taken = 1'b0;
    endtask

    // A processor in reset issues nothing, so the request waits for reg_rst_n.
    // Traffic cut off by a reset raises nothing more.
    task automatic raise_request(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output bit raised);
        @(negedge reg_clk);
        while (!reg_rst_n) begin
            @(negedge reg_clk);
        end
        raised = !abort_traffic;
        if (!raised) begin
            return;
        end
        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        raise_edge = reg_cycle;
        raise_time = $realtime;
        requests_raised++;
    endtask

    task automatic drop_request();
        reg_req   = 1'b0;
        reg_addr  = draw(stimulus_state, 256);
        reg_wdata = {draw(stimulus_state, 65536), draw(stimulus_state, 65536)};
    endtask

    // acknowledged is 0 when reg_rst_n cut the transfer short
    task automatic wait_ack(output bit acknowledged);
        int edges;
        edges = 0;
        acknowledged = 1'b0;
        forever begin
            @(negedge reg_clk);
            if (reg_ack === 1'b1) begin
                acknowledged = 1'b1;
                break;
            end
            if (!reg_rst_n) begin
                break;
            end
            edges++;
            if (edges > ACK_EDGES) begin
                fail($sformatf("no reg_ack within %0d reg_clk cycles (address %02h)", ACK_EDGES, reg_addr));
                break;
            end
        end
    endtask

    task automatic wait_ack_low();
        int edges;
        edges = 0;
        do begin
            @(negedge reg_clk);
            edges++;
            if (edges > ACK_EDGES) begin
                fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_EDGES));
                break;
            end
        end while (reg_ack !== 1'b0);
    endtask

    task automatic note_write(input logic [7:0] address, input logic [31:0] data, input bit acknowledged);
        if (address == ADDRESS_IRQ_ENABLE) begin
            if (!acknowledged && core_reset_time < raise_time) begin
                irq_enable_known = 1'b0;
            end
            else if (ack_rise_time > core_reset_time) begin
                irq_enable_shadow = data[7:0];
                irq_enable_known = 1'b1;
            end
        end
        if (address == ADDRESS_CTRL && data[0] && acknowledged && ack_rise_time > core_reset_time) begin
            start_after_reset = 1'b1;
        end
    endtask

    task automatic register_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                                     output logic [31:0] result, output bit acknowledged);
        bit raised;
        take_port();
        raise_request(write, address, data, raised);
        if (!raised) begin
            acknowledged = 1'b0;
            result = 32'h0;
            release_port();
            return;
        end
        wait_ack(acknowledged);
        result = reg_rdata;
        if (write) begin
            note_write(address, data, acknowledged);
        end
        drop_request();
        if (acknowledged) begin
            wait_ack_low();
        end
        transfer_edges = int'(reg_cycle - raise_edge);
        release_port();
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] result;
        bit          acknowledged;
        register_transfer(1'b1, address, data, result, acknowledged);
        if (!acknowledged) begin
            fail($sformatf("write of %02h cut short by reg_rst_n", address));
        end
    endtask

    task automatic register_check(input logic [7:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask, input string where);
        logic [31:0] result;
        bit          acknowledged;
        register_transfer(1'b0, address, 32'h0, result, acknowledged);
        if (!acknowledged) begin
            fail($sformatf("%s: read of %02h cut short by reg_rst_n", where, address));
        end
        else if (((result ^ expected) & mask) != 0) begin
            fail($sformatf("%s: register %02h read %08h, expected %08h under mask %08h",
                           where, address, result, expected, mask));
        end
    endtask

    // Doppler bins of the design as built
    localparam logic [7:0] BUILT_BINS = 8'd3;

    function automatic logic [31:0] reset_value(input logic [7:0] address);
        case (address)
            ADDRESS_ID:           return {24'h5243_01, BUILT_BINS};
            ADDRESS_LEVELS:       return 32'h0000_6543;
            ADDRESS_START_PERIOD: return 32'h0000_0008;
            default:              return 32'h0000_0000;
        endcase
    endfunction

    task automatic check_reset_state(input string where);
        for (int address = 0; address <= ADDRESS_LAST; address++) begin
            register_check(address[7:0], reset_value(address[7:0]), 32'hFFFF_FFFF, where);
        end
        if (reg_irq !== 1'b0) begin
            fail({where, ": reg_irq high in the reset state"});
        end
    endtask

    // ========================================================================
    // RE driver
    // ========================================================================

    bit          abort_traffic;
    bit          input_gaps;

    task automatic junk_re();
        re_i   = draw(stimulus_state, 256);
        re_q   = draw(stimulus_state, 256);
        re_sof = draw(stimulus_state, 2);
        re_eof = draw(stimulus_state, 2);
    endtask

    // The RE is taken at the rising edge after the falling edge at which
    // both re_valid and re_ready are seen high
    task automatic send_re(input logic [7:0] i_value, input logic [7:0] q_value, input logic [1:0] flags);
        int gap;
        @(negedge clk);
        gap = 0;
        if (input_gaps) begin
            if (draw(stimulus_state, 40) == 0) begin
                gap = 10 + draw(stimulus_state, 30);
            end
            else if (draw(stimulus_state, 3) == 0) begin
                gap = 1 + draw(stimulus_state, 3);
            end
        end
        repeat (gap) begin
            re_valid = 1'b0;
            junk_re();
            @(negedge clk);
        end
        re_valid = 1'b1;
        re_i     = i_value;
        re_q     = q_value;
        re_sof   = flags[0];
        re_eof   = flags[1];
        while (re_ready !== 1'b1 || !rst_n) begin
            @(negedge clk);
            if (abort_traffic) begin
                re_valid = 1'b0;
                return;
            end
        end
    endtask

    task automatic stop_re();
        if (re_valid) begin
            @(negedge clk);
            re_valid = 1'b0;
        end
        sof_chain = 1'b0;
    endtask

    // ========================================================================
    // Script commands
    // ========================================================================

    // Q: every RE accepted, then STATUS polled until PHASE is 0 or 1 and
    // STREAMING is 0, starting 64 cycles after the last accepted RE
    task automatic settle();
        longint      start_cycle;
        logic [31:0] status;
        bit          acknowledged;
        stop_re();
        while (clk_cycle < last_accept_cycle + SETTLE_CYCLES) begin
            @(negedge clk);
        end
        start_cycle = clk_cycle;
        forever begin
            if (abort_traffic) begin
                return;
            end
            register_transfer(1'b0, ADDRESS_STATUS, 32'h0, status, acknowledged);
            if (acknowledged && status[6:4] <= 3'd1 && !status[1]) begin
                break;
            end
            if (clk_cycle - start_cycle > SETTLE_LIMIT) begin
                fail($sformatf("Q: block not settled after %0d cycles, STATUS %08h", SETTLE_LIMIT, status));
                return;
            end
        end
    endtask

    task automatic pause(input int unsigned cycles);
        stop_re();
        repeat (cycles) begin
            @(negedge clk);
            progress_cycle = clk_cycle;
            if (abort_traffic) begin
                return;
            end
        end
    endtask

    task automatic script_read(input command_t command);
        logic [31:0] result;
        bit          acknowledged;
        bit          expected_irq;
        register_transfer(1'b0, command.first[7:0], 32'h0, result, acknowledged);
        if (!acknowledged || abort_traffic) begin
            return;
        end
        if (((result ^ command.second) & command.third) != 0) begin
            fail($sformatf("%s.stim line %0d: register %02h read %08h, expected %08h under mask %08h",
                           case_name, command.line, command.first[7:0], result, command.second, command.third));
            return;
        end

        // Reads follow Q, so EVENTS is stable and reg_irq has settled
        if (command.first[7:0] == ADDRESS_EVENTS && command.third[7:0] == 8'hFF && irq_enable_known) begin
            expected_irq = |(result[7:0] & irq_enable_shadow);
            if (reg_irq !== expected_irq) begin
                fail($sformatf("%s.stim line %0d: reg_irq is %b with EVENTS %02h and IRQ_ENABLE %02h",
                               case_name, command.line, reg_irq, result[7:0], irq_enable_shadow));
            end
        end
    endtask

    task automatic run_script();
        logic [31:0] result;
        bit          acknowledged;
        for (int index = 0; index < script.size(); index++) begin
            if (abort_traffic || failed) begin
                break;
            end
            case (script[index].kind)
                "E": begin
                    send_re(script[index].first[7:0], script[index].second[7:0], script[index].third[1:0]);
                end
                "W": begin
                    stop_re();
                    register_transfer(1'b1, script[index].first[7:0], script[index].second, result, acknowledged);
                end
                "R": begin
                    stop_re();
                    script_read(script[index]);
                end
                "Q": begin
                    settle();
                end
                "P": begin
                    pause(script[index].first);
                end
                default: begin
                    fail("unknown script command");
                end
            endcase
        end
        stop_re();
    endtask

    // Replay the loaded case and compare every combined word
    task automatic replay();
        word_mode = WORDS_EXPECTED;
        expected_index = 0;
        run_script();
        if (failed || script.size() == 0) begin
            return;
        end
        if (script[script.size() - 1].kind == "E") begin
            settle();
        end
        if (!failed && expected_index != expected_words.size()) begin
            fail($sformatf("%s: %0d combined words received, %0d expected",
                           case_name, expected_index, expected_words.size()));
        end
        word_mode = WORDS_NONE;
    endtask

    // A replay leaves its search open, and a second replay on top of it
    // would have its configuration ignored
    task automatic end_search();
        logic [31:0] status;
        bit          acknowledged;
        register_transfer(1'b0, ADDRESS_STATUS, 32'h0, status, acknowledged);
        if (!status[0]) begin
            return;
        end
        register_write(ADDRESS_CTRL, CTRL_STOP);
        for (int poll = 0; status[0]; poll++) begin
            if (poll == 100) begin
                fail($sformatf("STOP: STATUS.BUSY still set, STATUS %08h", status));
                return;
            end
            register_transfer(1'b0, ADDRESS_STATUS, 32'h0, status, acknowledged);
        end
        register_write(ADDRESS_EVENTS, 32'h0000_00FF);
    endtask

    // ========================================================================
    // STOP in mid-search
    // ========================================================================

    // Level 1 and a start every subframe, so each entry is tested once, in
    // the subframe after its start, and a slot is open in every pass
    task automatic start_single_level(input logic [31:0] threshold);
        end_search();
        register_write(ADDRESS_EVENTS, 32'h0000_00FF);
        register_write(ADDRESS_LEVELS, 32'h0000_0001);
        register_write(ADDRESS_START_PERIOD, 32'h0000_0001);
        register_write(ADDRESS_BIN_STEP, 32'h0000_0140);
        register_write(ADDRESS_THRESH, threshold);
        register_write(ADDRESS_CTRL, CTRL_START);
    endtask

    task automatic send_subframe(input int length);
        for (int index = 0; index < length; index++) begin
            send_re(draw(stimulus_state, 256), draw(stimulus_state, 256), {index == length - 1, index == 0});
        end
        stop_re();
    endtask

    task automatic wait_phase(input logic [2:0] phase, input string where);
        logic [31:0] status;
        bit          acknowledged;
        for (int poll = 0; ; poll++) begin
            register_transfer(1'b0, ADDRESS_STATUS, 32'h0, status, acknowledged);
            if (status[6:4] == phase) begin
                break;
            end
            if (poll == 200) begin
                fail($sformatf("%s: STATUS.PHASE never %0d, STATUS %08h", where, phase, status));
                break;
            end
        end
    endtask

    // The ended search keeps its SUBFRAME, and nothing but SEARCH_END and the
    // events of its updates is raised
    task automatic check_stopped(input int subframes, input logic [31:0] events, input string where);
        logic [31:0] status;
        bit          acknowledged;
        for (int poll = 0; ; poll++) begin
            register_transfer(1'b0, ADDRESS_STATUS, 32'h0, status, acknowledged);
            if (!status[0]) begin
                break;
            end
            if (poll == 100) begin
                fail($sformatf("%s: STATUS.BUSY still set, STATUS %08h", where, status));
                return;
            end
        end
        register_check(ADDRESS_STATUS, 32'h0, 32'h0000_0073, where);
        register_check(ADDRESS_EVENTS, events | EVENT_SEARCH_END, 32'hFFFF_FFFF, where);
        register_check(ADDRESS_SUBFRAME, subframes, 32'hFFFF_FFFF, where);
        if (re_ready !== 1'b0) begin
            fail({where, ": re_ready high after the search ended"});
        end
    endtask

    task automatic stop_in_each_phase();
        int words_before;

        // update of subframe 1, reached a few cycles after its last RE
        word_mode = WORDS_NONE;
        start_single_level(32'h00FF_FFFF);
        send_subframe(16);
        send_subframe(16);
        register_write(ADDRESS_CTRL, CTRL_STOP);
        check_stopped(2, 32'h0, "STOP in the update");

        // coherent pass of subframe 1
        start_single_level(32'h00FF_FFFF);
        send_subframe(432);
        send_subframe(432);
        wait_phase(3'd3, "STOP in the coherent pass");
        register_write(ADDRESS_CTRL, CTRL_STOP);
        check_stopped(2, 32'h0, "STOP in the coherent pass");

        // The stream of subframe 1 is held by cmb_ready, so the pass of
        // subframe 2 waits for it. The stream completes after the STOP.
        word_mode = WORDS_ANY;
        ready_held = 1'b1;
        start_single_level(32'h0000_0000);
        send_subframe(432);
        send_subframe(432);
        send_subframe(432);
        wait_phase(3'd5, "STOP while the pass waits for a stream");
        words_before = words_taken;
        register_write(ADDRESS_CTRL, CTRL_STOP);
        register_check(ADDRESS_STATUS, 32'h0000_0043, 32'h0000_0073, "STOP while the pass waits for a stream");
        ready_held = 1'b0;
        check_stopped(3, 32'h0000_0003, "STOP while the pass waits for a stream");
        if (words_taken - words_before != 432 || stream_open) begin
            fail($sformatf("STOP while the pass waits for a stream: %0d of 432 words after the STOP, stream %s",
                           words_taken - words_before, stream_open ? "still open" : "closed"));
        end
        word_mode = WORDS_NONE;
    endtask

    // Level 4 and a start every third subframe, so that slot 1 is open
    // alone in the coherent pass of subframe 4 after slot 0 is released
    task automatic slot_one_alone();
        end_search();
        word_mode = WORDS_NONE;
        register_write(ADDRESS_EVENTS, 32'h0000_00FF);
        register_write(ADDRESS_LEVELS, 32'h0000_0002);
        register_write(ADDRESS_START_PERIOD, 32'h0000_0003);
        register_write(ADDRESS_BIN_STEP, 32'h0000_0140);
        register_write(ADDRESS_THRESH, 32'h00FF_FFFF);
        register_write(ADDRESS_CTRL, CTRL_START);
        for (int subframe = 0; subframe < 6; subframe++) begin
            send_subframe(16);
        end
        settle();
        register_check(ADDRESS_SUBFRAME, 32'd6, 32'hFFFF_FFFF, "slot 1 alone");
        end_search();
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic pulse_core_reset();
        rst_n = 1'b0;
        core_reset_time = $realtime;
        word_mode = WORDS_NONE;
        sof_chain = 1'b0;
        irq_enable_shadow = 8'h00;
        irq_enable_known = 1'b1;
        start_after_reset = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
    endtask

    task automatic pulse_both_resets();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        core_reset_time = $realtime;
        reg_reset_time = $realtime;
        word_mode = WORDS_NONE;
        sof_chain = 1'b0;
        irq_enable_shadow = 8'h00;
        irq_enable_known = 1'b1;
        start_after_reset = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
    endtask

    // A write is offered while the register domain is in reset and
    // withdrawn before its end. It must never reach the core.
    task automatic pulse_reg_reset(input logic [7:0] probe_address, input logic [31:0] probe_data);
        reg_rst_n = 1'b0;
        reg_reset_time = $realtime;
        wait (!port_taken);
        port_taken = 1'b1;
        @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_write = 1'b1;
        reg_addr  = probe_address;
        reg_wdata = probe_data;
        repeat (3) begin
            @(negedge reg_clk);
        end
        drop_request();
        if ($realtime - reg_reset_time > RESET_NS - 2.0 * reg_period_ns) begin
            fail("register probe ran past the reset");
        end
        #(RESET_NS - ($realtime - reg_reset_time));
        reg_rst_n = 1'b1;
        port_taken = 1'b0;
    endtask

    // Resets are asserted at least a tenth of a cycle away from either
    // reg_clk edge, so that each falls clearly before or after an acknowledge
    task automatic clear_of_reg_edges();
        real offset;
        offset = fraction(0.1, 0.4);
        if (draw(stimulus_state, 2) != 0) begin
            offset += 0.5;
        end
        #(offset * reg_period_ns);
    endtask

    task automatic reset_point();
        @(negedge reg_clk);
        clear_of_reg_edges();
    endtask

    // Requests are raised on a falling edge of reg_clk
    task automatic wait_into_transfer(input int raised_before, input int edges);
        wait (requests_raised != raised_before);
        repeat (edges) begin
            @(negedge reg_clk);
        end
        clear_of_reg_edges();
    endtask

    // ------------------------------------------------------------------------
    // rst_n alone
    // ------------------------------------------------------------------------

    // After a reset in mid-traffic the replay has finished its own transfer.
    // A START that the core performed after the reset leaves a search open.
    task automatic recover_core_reset(input string where);
        abort_traffic = 1'b0;
        stop_re();
        if (start_after_reset) begin
            register_check(ADDRESS_STATUS, 32'h0000_0011, 32'h0000_007F, where);
            register_check(ADDRESS_EVENTS, 32'h0000_0000, 32'hFFFF_FFFF, where);
            register_write(ADDRESS_CTRL, CTRL_STOP);
            register_check(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_007F, where);
            register_write(ADDRESS_EVENTS, 32'h0000_00FF);
        end
        else begin
            register_check(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_007F, where);
            register_check(ADDRESS_EVENTS, 32'h0000_0000, 32'hFFFF_FFFF, where);
        end
        if (reg_irq !== 1'b0) begin
            fail({where, ": reg_irq high after rst_n"});
        end
    endtask

    task automatic core_reset_in_traffic(input longint span);
        int at;
        end_search();
        at = 1 + draw(stimulus_state, int'(span));
        fork
            begin
                word_mode = WORDS_EXPECTED;
                expected_index = 0;
                run_script();
            end
            begin
                repeat (at) begin
                    @(negedge clk);
                end
                reset_point();
                abort_traffic = 1'b1;
                pulse_core_reset();
            end
        join
        recover_core_reset($sformatf("rst_n at cycle %0d of the replay", at));
    endtask

    // An access not yet acknowledged is performed after the reset on the
    // reset state. One acknowledged before it is not performed again.
    task automatic core_reset_in_transfer(input bit write, input int edges);
        logic [31:0] value;
        logic [31:0] result;
        bit          acknowledged;
        bit          acknowledged_first;
        int          raised_before;
        string       where;

        value = 1 + draw(stimulus_state, 65535);
        if (!write) begin
            register_write(ADDRESS_BIN_STEP, value);
        end
        raised_before = requests_raised;
        fork
            begin
                register_transfer(write, ADDRESS_BIN_STEP, value, result, acknowledged);
            end
            begin
                wait_into_transfer(raised_before, edges);
                pulse_core_reset();
            end
        join
        acknowledged_first = ack_rise_time < core_reset_time;
        where = $sformatf("rst_n %0d reg_clk cycles into a %s", edges, write ? "write" : "read");
        if (write) begin
            register_check(ADDRESS_BIN_STEP, acknowledged_first ? 32'h0 : value, 32'hFFFF_FFFF, where);
        end
        else if (result !== (acknowledged_first ? value : 32'h0)) begin
            fail($sformatf("%s: BIN_STEP read %08h, expected %08h", where, result,
                           acknowledged_first ? value : 32'h0));
        end
        register_check(ADDRESS_STATUS, 32'h0, 32'h0000_007F, where);
    endtask

    // The request stays high across the reset, so reg_ack must stay high and
    // the write must not be performed a second time
    task automatic core_reset_held_request(input logic [7:0] address, input logic [31:0] data);
        bit    acknowledged;
        bit    raised;
        string where;

        where = $sformatf("rst_n under a held write of %02h", address);
        take_port();
        raise_request(1'b1, address, data, raised);
        wait_ack(acknowledged);
        repeat (draw(stimulus_state, 4)) begin
            @(negedge reg_clk);
        end
        clear_of_reg_edges();
        pulse_core_reset();
        repeat (2 + draw(stimulus_state, 10)) begin
            @(negedge reg_clk);
        end
        if (reg_ack !== 1'b1) begin
            fail({where, ": reg_ack fell before reg_req"});
        end
        drop_request();
        wait_ack_low();
        release_port();
        register_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, where);
        register_check(ADDRESS_EVENTS, 32'h0, 32'hFFFF_FFFF, where);
        register_check(address, reset_value(address), 32'hFFFF_FFFF, where);
    endtask

    // The register domain is idle when rst_n rises, so the read below is
    // raised on the first reg_clk edge after it
    task automatic core_reset_then_access();
        register_write(ADDRESS_LEVELS, 32'h0000_0021);
        register_write(ADDRESS_BIN_STEP, 1 + draw(stimulus_state, 65535));
        register_write(ADDRESS_IRQ_ENABLE, 32'h0000_00FF);
        repeat (draw(stimulus_state, 20)) begin
            @(negedge clk);
        end
        reset_point();
        pulse_core_reset();
        check_reset_state("first access after rst_n");
    endtask

    task automatic test_reset_core();
        longint start_cycle;
        longint span;
        int     edges;

        load_case("short");
        start_cycle = clk_cycle;
        replay();
        span = clk_cycle - start_cycle;

        // mid-traffic
        repeat (5) begin
            core_reset_in_traffic(span);
        end

        // each cycle of a write and of a read
        end_search();
        register_check(ADDRESS_ID, reset_value(ADDRESS_ID), 32'hFFFF_FFFF, "transfer length");
        edges = transfer_edges;
        for (int offset = 0; offset <= edges; offset++) begin
            core_reset_in_transfer(1'b1, offset);
            core_reset_in_transfer(1'b0, offset);
        end

        // request held across the reset
        core_reset_held_request(ADDRESS_CTRL, CTRL_START);
        core_reset_held_request(ADDRESS_BIN_STEP, 32'h0000_1357);

        core_reset_then_access();
        replay();
    endtask

    // ------------------------------------------------------------------------
    // reg_rst_n alone
    // ------------------------------------------------------------------------

    // The core keeps running through each reset, so the replay must still
    // match the model in full
    task automatic reg_reset_in_traffic(input longint span);
        end_search();
        fork
            replay();
            begin
                repeat (3) begin
                    repeat (1 + draw(stimulus_state, int'(span / 3))) begin
                        @(negedge clk);
                    end
                    take_port();
                    reset_point();
                    release_port();
                    pulse_reg_reset(ADDRESS_CTRL, CTRL_STOP);
                end
            end
        join
    endtask

    // A request in flight is never acknowledged and may or may not reach the
    // core. The probe written during the reset must not reach it.
    task automatic reg_reset_in_transfer(input bit write, input int edges);
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] probe_old;
        logic [31:0] result;
        logic [31:0] read_back;
        bit          acknowledged;
        bit          read_done;
        int          raised_before;
        string       where;

        old_value = draw(stimulus_state, 32768);
        value = 32768 + draw(stimulus_state, 32768);
        probe_old = draw(stimulus_state, 65536);
        register_write(ADDRESS_BIN_STEP, old_value);
        register_write(ADDRESS_THRESH + 8'd1, probe_old);
        raised_before = requests_raised;
        fork
            begin
                if (write) begin
                    register_transfer(1'b1, ADDRESS_BIN_STEP, value, result, acknowledged);
                end
                else begin
                    register_transfer(1'b0, ADDRESS_ID, 32'h0, result, acknowledged);
                end
            end
            begin
                wait_into_transfer(raised_before, edges);
                pulse_reg_reset(ADDRESS_THRESH + 8'd1, 32'h00AB_CDEF);
            end
        join
        where = $sformatf("reg_rst_n %0d reg_clk cycles into a %s", edges, write ? "write" : "read");

        // first access after the reset
        register_transfer(1'b0, ADDRESS_BIN_STEP, 32'h0, read_back, read_done);
        if (!read_done) begin
            fail({where, ": first read after the reset not acknowledged"});
        end
        else if (write && acknowledged && read_back !== value) begin
            fail($sformatf("%s: BIN_STEP read %08h after an acknowledged write of %08h", where, read_back, value));
        end
        else if (write && !acknowledged && read_back !== value && read_back !== old_value) begin
            fail($sformatf("%s: BIN_STEP read %08h, neither %08h nor %08h", where, read_back, old_value, value));
        end
        else if (!write && read_back !== old_value) begin
            fail($sformatf("%s: BIN_STEP read %08h, expected %08h", where, read_back, old_value));
        end
        if (!write && acknowledged && result !== reset_value(ADDRESS_ID)) begin
            fail($sformatf("%s: ID read %08h", where, result));
        end
        register_check(ADDRESS_THRESH + 8'd1, probe_old, 32'hFFFF_FFFF, {where, ", write offered during the reset"});

        // SLOT0_OPEN and SLOT1_OPEN of the stopped search stay readable
        register_check(ADDRESS_STATUS, 32'h0, 32'h0000_0073, where);
    endtask

    task automatic test_reset_reg();
        longint start_cycle;
        longint span;
        int     edges;

        load_case("short");
        start_cycle = clk_cycle;
        replay();
        span = clk_cycle - start_cycle;

        reg_reset_in_traffic(span);

        end_search();
        register_check(ADDRESS_ID, reset_value(ADDRESS_ID), 32'hFFFF_FFFF, "transfer length");
        edges = transfer_edges;
        for (int offset = 0; offset <= edges; offset++) begin
            reg_reset_in_transfer(1'b1, offset);
            reg_reset_in_transfer(1'b0, offset);
        end

        end_search();
        replay();
    endtask

    // ------------------------------------------------------------------------
    // Both resets
    // ------------------------------------------------------------------------

    task automatic random_traffic();
        int          length;
        int          choice;
        logic [31:0] result;
        bit          acknowledged;
        logic [1:0]  flags;

        word_mode = WORDS_ANY;
        length = 1 + draw(stimulus_state, 48);
        while (!abort_traffic && !failed) begin
            choice = draw(stimulus_state, 10);
            if (choice < 6) begin
                for (int index = 0; index < length && !abort_traffic; index++) begin
                    flags = {index == length - 1, index == 0};
                    if (draw(stimulus_state, 50) == 0) begin
                        flags = draw(stimulus_state, 4);
                    end
                    send_re(draw(stimulus_state, 256), draw(stimulus_state, 256), flags);
                end
            end
            else if (choice < 8) begin
                stop_re();
                register_transfer(1'b0, draw(stimulus_state, 32), 32'h0, result, acknowledged);
            end
            else if (choice < 9) begin
                stop_re();
                register_transfer(1'b1, ADDRESS_IRQ_ENABLE + draw(stimulus_state, 8),
                                  {draw(stimulus_state, 65536), draw(stimulus_state, 65536)}, result, acknowledged);
            end
            else begin
                pause(draw(stimulus_state, 60));
            end
        end
        stop_re();
    endtask

    task automatic random_start();
        logic [31:0] levels;
        levels = 32'h0000_0021 + (draw(stimulus_state, 3) << 8);
        register_write(ADDRESS_IRQ_ENABLE, draw(stimulus_state, 256));
        register_write(ADDRESS_LEVELS, levels);
        register_write(ADDRESS_START_PERIOD, 1 + draw(stimulus_state, 4));
        register_write(ADDRESS_BIN_STEP, draw(stimulus_state, 65536));
        for (int index = 0; index < 4; index++) begin
            register_write(ADDRESS_THRESH + index[7:0], draw(stimulus_state, 2000));
        end
        register_write(ADDRESS_CTRL, CTRL_START);
    endtask

    task automatic test_reset_both();
        load_case("short");
        replay();
        for (int round = 0; round < 4; round++) begin
            end_search();
            random_start();
            ready_random = 1'b1;
            input_gaps = round[0];
            fork
                random_traffic();
                begin
                    repeat (200 + draw(stimulus_state, 5000)) begin
                        @(negedge clk);
                    end
                    reset_point();
                    abort_traffic = 1'b1;
                    pulse_both_resets();
                end
            join
            abort_traffic = 1'b0;
            ready_random = 1'b0;
            input_gaps = 1'b0;
            check_reset_state($sformatf("first access after both resets, round %0d", round));
        end
        replay();
    endtask

    // ========================================================================
    // STOP after the search has ended
    // ========================================================================

    localparam [7:0] ADDRESS_FRAME      = 8'h0C;
    localparam [7:0] ADDRESS_DETECT     = 8'h14;
    localparam [7:0] ADDRESS_DETECT_MAG = 8'h18;

    localparam [31:0] STATUS_INPUT_OWING = 32'h0000_001F;
    localparam [31:0] STATUS_ENDED_OWING = 32'h0000_004F;

    typedef enum int {
        PLAN_RE,
        PLAN_AFTER_GO,
        PLAN_AT_EDGE
    } plan_kind_t;

    typedef struct {
        plan_kind_t kind;
        logic [7:0] i_value;
        logic [7:0] q_value;
        logic [1:0] flags;
    } planned_re_t;

    typedef enum int {
        END_BY_ERROR_EOF,
        END_BY_STOP,
        END_BY_ERROR_DISCARD
    } end_kind_t;

    // Subframe t is SCALE[t] times one pattern, so the differential sum of
    // two subframes shows which two met
    localparam int PATTERN_I[5] = '{7, -5, 4, -9, 6};
    localparam int PATTERN_Q[5] = '{-3, 6, 8, -2, -7};
    localparam int SCALE[5]     = '{5, 9, 11, 13, 3};

    planned_re_t plan[$];
    bit          plan_go;
    bit          plan_done;
    longint      plan_edge;
    longint      plan_taken_edge;
    int          plan_fillers;
    int          res_taken;
    bit          ended_watch;
    string       ended_case;
    logic        ready_before;
    longint      ready_fall_edge;
    longint      request_edges[3];
    int          stop_edge_phase;
    longint      stop_edge_latency;
    int          stops_right_after;

    always @(posedge clk) begin
        if (checks_on && rst_n) begin
            if (ended_watch && re_ready === 1'b1) begin
                fail($sformatf("%s: re_ready high after the search had ended (%0d REs taken), where a STOP has no effect",
                               ended_case, res_taken));
            end
            if (re_valid && re_ready) begin
                res_taken++;
            end
        end
    end

    always @(negedge clk) begin
        if (ready_before === 1'b1 && re_ready === 1'b0) begin
            ready_fall_edge = clk_cycle - 1;
        end
        ready_before = re_ready;
    end

    function automatic logic [7:0] pattern_value(input int tag, input int index, input bit quadrature);
        return 8'(SCALE[tag] * (quadrature ? PATTERN_Q[index] : PATTERN_I[index]));
    endfunction

    task automatic plan_re(input plan_kind_t kind, input logic [7:0] i_value, input logic [7:0] q_value,
                           input logic [1:0] flags);
        planned_re_t entry;
        entry.kind    = kind;
        entry.i_value = i_value;
        entry.q_value = q_value;
        entry.flags   = flags;
        plan.push_back(entry);
    endtask

    task automatic plan_subframe(input int tag, input int length);
        for (int index = 0; index < length; index++) begin
            plan_re(PLAN_RE, pattern_value(tag, index, 1'b0), pattern_value(tag, index, 1'b1),
                    {index == length - 1, index == 0});
        end
    endtask

    // mag(d(1)) of a search whose subframes 0 and 1 are tags previous and current
    function automatic int unsigned pair_magnitude(input int previous, input int current, input int length);
        longint total_i;
        longint total_q;
        longint x;
        longint y;
        logic signed [7:0] a;
        logic signed [7:0] b;
        logic signed [7:0] c;
        logic signed [7:0] d;

        total_i = 0;
        total_q = 0;
        for (int index = 0; index < length; index++) begin
            a = pattern_value(current, index, 1'b0);
            b = pattern_value(current, index, 1'b1);
            c = pattern_value(previous, index, 1'b0);
            d = pattern_value(previous, index, 1'b1);
            total_i += a * c + b * d;
            total_q += b * c - a * d;
        end
        x = (total_i + 256) >>> 9;
        y = (total_q + 256) >>> 9;
        x = x < 0 ? -x : x;
        y = y < 0 ? -y : y;
        return x > y ? x + ((3 * y + 4) >> 3) : y + ((3 * x + 4) >> 3);
    endfunction

    task automatic offer_re(input logic [7:0] i_value, input logic [7:0] q_value, input logic [1:0] flags);
        re_valid = 1'b1;
        re_i     = i_value;
        re_q     = q_value;
        re_sof   = flags[0];
        re_eof   = flags[1];
        while (re_ready !== 1'b1) begin
            @(negedge clk);
        end
    endtask

    // An RE is offered in every cycle. PLAN_AFTER_GO waits for plan_go with
    // re_valid low, and unflagged REs fill the discard until the RE of
    // PLAN_AT_EDGE can be taken at edge plan_edge.
    task automatic drive_plan();
        planned_re_t entry;
        plan_done = 1'b0;
        while (plan.size() > 0) begin
            entry = plan.pop_front();
            @(negedge clk);
            if (entry.kind == PLAN_AFTER_GO) begin
                re_valid = 1'b0;
                while (!plan_go) begin
                    @(negedge clk);
                end
            end
            if (entry.kind == PLAN_AT_EDGE) begin
                while (plan_edge < 0 || clk_cycle < plan_edge) begin
                    offer_re(8'h00, 8'h00, 2'b00);
                    plan_fillers++;
                    @(negedge clk);
                end
            end
            offer_re(entry.i_value, entry.q_value, entry.flags);
            if (entry.kind == PLAN_AT_EDGE) begin
                plan_taken_edge = clk_cycle;
            end
        end
        @(negedge clk);
        re_valid = 1'b0;
        plan_done = 1'b1;
    endtask

    task automatic wait_taken(input int count, input string where);
        for (int cycle = 0; res_taken < count; cycle++) begin
            if (cycle == 20000) begin
                fail($sformatf("%s: %0d REs taken, %0d expected", where, res_taken, count));
            end
            @(negedge clk);
        end
    endtask

    // clk edge indices just after the first three rising edges of reg_clk
    // that follow the next raised request
    task automatic time_request(input int raised_before);
        wait (requests_raised != raised_before);
        for (int edge_index = 0; edge_index < 3; edge_index++) begin
            @(posedge reg_clk);

            // read 1 ps late, after a clk edge of the same time has counted
            #0.001;
            request_edges[edge_index] = clk_cycle;
        end
    endtask

    // A STOP ends a search that waits for its first RE at once, so the fall
    // of re_ready shows the clk edge at which a STOP acts. That edge is found
    // as a fixed count of clk edges after one rising edge of reg_clk, the
    // same in every trial.
    task automatic calibrate_stop(input int trials);
        longint latency[3][16];
        int     raised_before;
        bit     steady;
        int     steady_phases;

        for (int trial = 0; trial < trials; trial++) begin
            register_write(ADDRESS_CTRL, CTRL_START);
            for (int cycle = 0; re_ready !== 1'b1; cycle++) begin
                if (cycle == 200) begin
                    fail("STOP timing: re_ready never rose after START");
                end
                @(negedge clk);
            end
            // The port takes a request only once the previous one has been
            // withdrawn on both sides, which would delay a STOP raised soon
            // after START
            repeat (10) begin
                @(negedge reg_clk);
            end
            repeat (draw(stimulus_state, 9)) begin
                @(negedge clk);
            end
            raised_before = requests_raised;
            ready_fall_edge = -1;
            fork
                register_write(ADDRESS_CTRL, CTRL_STOP);
                time_request(raised_before);
            join
            if (ready_fall_edge < 0) begin
                fail("STOP timing: re_ready still high after a STOP of a search waiting for its first RE");
            end
            for (int edge_index = 0; edge_index < 3; edge_index++) begin
                latency[edge_index][trial] = ready_fall_edge - request_edges[edge_index];
            end
            register_check(ADDRESS_STATUS, 32'h0, 32'h0000_0073, "STOP timing");
        end
        register_write(ADDRESS_EVENTS, 32'h0000_00FF);

        // steady latency
        stop_edge_phase = -1;
        steady_phases = 0;
        for (int edge_index = 0; edge_index < 3; edge_index++) begin
            steady = 1'b1;
            for (int trial = 1; trial < trials; trial++) begin
                if (latency[edge_index][trial] != latency[edge_index][0]) begin
                    steady = 1'b0;
                end
            end
            if (steady) begin
                steady_phases++;
                if (stop_edge_phase < 0) begin
                    stop_edge_phase = edge_index;
                    stop_edge_latency = latency[edge_index][0];
                end
            end
        end
        if (stop_edge_phase < 0) begin
            $display("STOP timing: no steady latency over %0d trials, the sweep below is not labelled", trials);
        end
        else begin
            $display("STOP timing: a STOP acts %0d clk edges after rising edge %0d of reg_clk after its request",
                     stop_edge_latency, stop_edge_phase + 1);
            if (steady_phases > 1) begin
                $display("STOP timing: %0d edges of reg_clk fit, the first is taken", steady_phases);
            end
        end
    endtask

    // The discard's re_eof is taken after_eof edges before the edge at which
    // the next STOP acts, as timed by calibrate_stop. That edge is known
    // four edges ahead at the earliest, so after_eof is at most 3.
    task automatic place_discard_end(input int raised_before, input int after_eof);
        wait (requests_raised != raised_before);
        if (stop_edge_phase < 0) begin
            plan_edge = clk_cycle + 8 - after_eof;
            return;
        end
        repeat (stop_edge_phase + 1) begin
            @(posedge reg_clk);
        end
        #0.001;
        plan_edge = clk_cycle + stop_edge_latency - after_eof;
        if (plan_edge <= clk_cycle) begin
            fail($sformatf("STOP at the end of a discard: re_eof+%0d cannot be placed", after_eof));
        end
    endtask

    task automatic arm_after_held(input string where);
        wait (plan_taken_edge >= 0);
        while (clk_cycle < plan_taken_edge + 2) begin
            @(negedge clk);
        end
        if (re_ready !== 1'b0) begin
            fail({where, ": re_ready still high two edges after the discard's re_eof"});
        end
        ended_case = where;
        ended_watch = 1'b1;
    endtask

    // Subframes 0 and 1 of a search with a stream held back by cmb_ready,
    // then subframe 2 ended by kind while the demapper offers subframes 2
    // and 3 of the pattern. Once the search has ended, the intake holds RE 0
    // of tag 2, and a STOP must leave it there: the next search must take
    // tags 2 and 3 as its subframes 0 and 1.
    task automatic stop_after_end(input end_kind_t kind, input int length, input int after_eof);
        string       where;
        int          words_before;
        int          taken_before;
        int          held_count;
        int          planned;
        int          planned_held;
        int          raised_before;
        string       label;
        logic [31:0] events;
        logic [2:0]  cause;

        case (kind)
            END_BY_ERROR_EOF: begin
                where = $sformatf("STOP after a framing error with re_eof, N = %0d", length);
            end
            END_BY_STOP: begin
                where = $sformatf("second STOP, N = %0d", length);
            end
            default: begin
                where = $sformatf("STOP at the end of a discard, %0d edges after the re_eof", after_eof);
            end
        endcase

        end_search();
        register_write(ADDRESS_EVENTS, 32'h0000_00FF);
        register_write(ADDRESS_LEVELS, 32'h0000_0001);
        register_write(ADDRESS_START_PERIOD, 32'h0000_0001);
        register_write(ADDRESS_BIN_STEP, 32'h0000_0000);
        register_write(ADDRESS_THRESH, 32'h0000_0000);
        ready_held = 1'b1;
        word_mode = WORDS_ANY;
        register_write(ADDRESS_CTRL, CTRL_START);
        words_before = words_taken;
        taken_before = res_taken;

        // offered REs
        plan.delete();
        plan_go = 1'b0;
        plan_edge = -1;
        plan_taken_edge = -1;
        plan_fillers = 0;
        plan_subframe(0, length);
        plan_subframe(1, length);
        case (kind)
            END_BY_ERROR_EOF: begin
                plan_re(PLAN_RE, 8'h10, 8'h20, 2'b01);
                plan_re(PLAN_RE, 8'h30, 8'h40, 2'b11);
                events = 32'h0000_0007;
                cause = 3'd2;
            end
            END_BY_STOP: begin
                for (int index = 0; index < length; index++) begin
                    plan_re(index == 2 ? PLAN_AFTER_GO : PLAN_RE, pattern_value(4, index, 1'b0),
                            pattern_value(4, index, 1'b1), {index == length - 1, index == 0});
                end
                events = 32'h0000_0003;
                cause = 3'd0;
            end
            default: begin
                for (int index = 0; index < length; index++) begin
                    plan_re(PLAN_RE, pattern_value(4, index, 1'b0), pattern_value(4, index, 1'b1),
                            {1'b0, index == 0});
                end
                plan_re(PLAN_AT_EDGE, 8'h50, 8'h60, 2'b10);
                events = 32'h0000_0007;
                cause = 3'd4;
            end
        endcase
        plan_subframe(2, length);
        plan_subframe(3, length);
        planned = plan.size();

        fork
            drive_plan();
            begin
                // end of the search, RE 0 of tag 2 held
                case (kind)
                    END_BY_ERROR_EOF: begin
                        wait_taken(taken_before + 2 * length + 3, where);
                        register_check(ADDRESS_STATUS, STATUS_ENDED_OWING, 32'h0000_007F, {where, ", ended"});
                        ended_case = where;
                        ended_watch = 1'b1;
                        repeat (5) begin
                            @(negedge clk);
                        end
                    end
                    END_BY_STOP: begin
                        wait_taken(taken_before + 2 * length + 2, where);
                        repeat (4) begin
                            @(negedge clk);
                        end
                        register_check(ADDRESS_STATUS, STATUS_INPUT_OWING, 32'h0000_007F, {where, ", input pass"});
                        register_write(ADDRESS_CTRL, CTRL_STOP);
                        register_check(ADDRESS_STATUS, STATUS_ENDED_OWING, 32'h0000_007F, {where, ", discard"});
                        plan_go = 1'b1;
                        wait_taken(taken_before + 3 * length + 1, where);
                        repeat (2) begin
                            @(negedge clk);
                        end
                        register_check(ADDRESS_STATUS, STATUS_ENDED_OWING, 32'h0000_007F, {where, ", ended"});
                        ended_case = where;
                        ended_watch = 1'b1;
                    end
                    default: begin
                        wait_taken(taken_before + 3 * length, where);
                        raised_before = requests_raised;
                        fork
                            register_write(ADDRESS_CTRL, CTRL_STOP);
                            begin
                                place_discard_end(raised_before, after_eof);
                                if (stop_edge_phase < 0) begin
                                    label = "not timed";
                                end
                                else if (after_eof <= 0) begin
                                    label = "during the discard";
                                end
                                else if (after_eof == 1) begin
                                    label = "at the edge that takes the held RE";
                                end
                                else if (after_eof == 2) begin
                                    label = "at the first edge after the held RE";
                                end
                                else begin
                                    label = "later";
                                end
                                $display("%s: STOP acts %s", where, label);
                            end
                            arm_after_held(where);
                        join
                        if (plan_taken_edge != plan_edge) begin
                            fail($sformatf("%s: re_eof taken %0d edges late", where, plan_taken_edge - plan_edge));
                        end
                        if (stop_edge_phase >= 0 && after_eof == 2) begin
                            stops_right_after++;
                        end
                    end
                endcase
                held_count = res_taken;
                case (kind)
                    END_BY_ERROR_EOF: planned_held = 2 * length + 3;
                    END_BY_STOP:      planned_held = 3 * length + 1;
                    default:          planned_held = 3 * length + plan_fillers + 2;
                endcase
                if (held_count - taken_before != planned_held) begin
                    fail($sformatf("%s: %0d REs taken by the end of the search, %0d expected", where,
                                   held_count - taken_before, planned_held));
                end

                // STOP with no search active
                if (kind != END_BY_ERROR_DISCARD) begin
                    register_write(ADDRESS_CTRL, CTRL_STOP);
                end
                repeat (40) begin
                    @(negedge clk);
                end
                register_check(ADDRESS_STATUS, STATUS_ENDED_OWING, 32'h0000_007F, {where, ", after the STOP"});
                if (res_taken != held_count) begin
                    fail($sformatf("%s: %0d REs taken after the search had ended", where, res_taken - held_count));
                end

                // stream of subframe 1 ends the search
                ready_held = 1'b0;
                check_stopped(2, events, where);
                register_check(ADDRESS_FRAME, {13'h0, cause, 7'h0, 9'(length)}, 32'h0007_01FF, where);
                if (words_taken - words_before != length) begin
                    fail($sformatf("%s: %0d combined words from the ended search, %0d expected",
                                   where, words_taken - words_before, length));
                end
                if (res_taken != held_count) begin
                    fail($sformatf("%s: %0d REs taken after the search had ended", where, res_taken - held_count));
                end
                register_write(ADDRESS_EVENTS, 32'h0000_00FF);
                ended_watch = 1'b0;

                // next search starts with the held RE
                words_before = words_taken;
                register_write(ADDRESS_CTRL, CTRL_START);
                wait (plan_done);
                settle();
                where = {where, ", next search"};
                register_check(ADDRESS_FRAME, 9'(length), 32'h0007_01FF, where);
                register_check(ADDRESS_SUBFRAME, 32'd2, 32'hFFFF_FFFF, where);
                register_check(ADDRESS_DETECT, 32'hB000_0001, 32'hFFFF_FFFF, where);
                register_check(ADDRESS_DETECT_MAG, pair_magnitude(2, 3, length), 32'hFFFF_FFFF, where);
                register_check(ADDRESS_EVENTS, 32'h0000_0003, 32'hFFFF_FFFF, where);
                if (words_taken - words_before != length) begin
                    fail($sformatf("%s: %0d combined words, %0d expected", where, words_taken - words_before, length));
                end
                if (res_taken - taken_before != planned + plan_fillers) begin
                    fail($sformatf("%s: %0d REs taken in all", where, res_taken - taken_before));
                end
            end
        join
        end_search();
        word_mode = WORDS_NONE;
    endtask

    task automatic test_stop_after_end();
        end_search();
        register_write(ADDRESS_LEVELS, 32'h0000_0001);
        register_write(ADDRESS_START_PERIOD, 32'h0000_0001);
        register_write(ADDRESS_THRESH, 32'h0000_0000);
        calibrate_stop(12);

        stop_after_end(END_BY_ERROR_EOF, 2, 0);
        stop_after_end(END_BY_STOP, 3, 0);
        stop_after_end(END_BY_STOP, 5, 0);

        // The write is performed at an edge that the port cannot place
        // exactly, so the discard's re_eof is moved past it one edge at a time
        stops_right_after = 0;
        for (int after_eof = -3; after_eof <= 3; after_eof++) begin
            stop_after_end(END_BY_ERROR_DISCARD, 4, after_eof);
        end
        if (stop_edge_phase >= 0 && stops_right_after == 0) begin
            fail("STOP at the end of a discard: no STOP of the sweep acted at the first edge after the held RE");
        end
    endtask

    // ========================================================================
    // DETECT reads across the update
    // ========================================================================

    localparam int          DETECT_SUBFRAMES = 8;
    localparam int          DETECT_DRAIN     = 120;
    localparam logic [31:0] DETECT_BEST_BIN  = 32'h001C_0000;

    // 8-RE tone that turns by 45 degrees from one subframe to the next, so
    // that every d(n) is the same and mag(S) grows with m
    localparam int TONE_I[8] = '{100, 71, 0, -71, -100, -71, 0, 71};
    localparam int TONE_Q[8] = '{0, 71, 100, 71, 0, -71, -100, -71};

    // Expected records of each entry, BEST_BIN aside, from the cleared one
    logic [31:0] detect_records[4][DETECT_SUBFRAMES + 1];
    int          detect_record_subframes[4][DETECT_SUBFRAMES + 1];
    int          detect_record_count[4];

    // per source (0 port reads, 1 core read lines): record index and BEST_BIN seen
    int          detect_seen[2][4];
    logic [2:0]  detect_bin_seen[2][4];
    int          detect_changes[2];
    int          detect_reads;
    int          detect_searches;
    int          detect_subframes;
    int          detect_bins;
    bit          detect_reading;
    realtime     detect_eof_time[DETECT_SUBFRAMES];
    realtime     detect_pass_time[DETECT_SUBFRAMES];
    int          detect_eof_count;
    int          detect_pass_count;
    logic        detect_ready_before;

    // Subframe n ends its input pass with its re_eof, and re_ready rises
    // again once its coherent pass has read the last RE from the buffer
    always @(posedge clk) begin
        if (checks_on && rst_n && detect_reading && re_valid && re_ready && re_eof
            && detect_eof_count < DETECT_SUBFRAMES) begin
            detect_eof_time[detect_eof_count] = $realtime;
            detect_eof_count++;
        end
    end

    always @(negedge clk) begin
        if (checks_on && rst_n && detect_reading && detect_ready_before === 1'b0 && re_ready === 1'b1
            && detect_pass_count < detect_eof_count) begin
            detect_pass_time[detect_pass_count] = $realtime - clk_period_ns / 2.0;
            detect_pass_count++;
        end
        detect_ready_before = re_ready;
    end

    // Entries, slots and passes by the rules of the screen, with every
    // threshold 0 and mag(S) growing with m
    task automatic model_detect(input logic [15:0] levels, input int start_period, input int subframes);
        bit          valid[4];
        int          start[4];
        int          count[4];
        bit          has_slot[4];
        bit          slot[4];
        bit          slot_busy[2];
        bit          releasing[4];
        int          passed[4];
        int          last_field;
        int          chosen;
        int          field;
        logic [31:0] word;

        last_field = 0;
        for (int position = 0; position < 4; position++) begin
            if (levels[4 * position +: 4] != 4'd0) begin
                last_field = position;
            end
        end
        slot_busy = '{1'b0, 1'b0};
        for (int entry = 0; entry < 4; entry++) begin
            valid[entry] = 1'b0;
            detect_records[entry][0] = 32'h0;
            detect_record_subframes[entry][0] = -1;
            detect_record_count[entry] = 1;
        end

        for (int n = 0; n < subframes; n++) begin
            // sums and level tests
            chosen = -1;
            for (int entry = 0; entry < 4; entry++) begin
                releasing[entry] = 1'b0;
                passed[entry] = -1;
                if (!valid[entry]) begin
                    continue;
                end
                if (start[entry] < n) begin
                    count[entry]++;
                end
                for (int position = 0; position < 4; position++) begin
                    field = levels[4 * position +: 4];
                    if (field != 0 && count[entry] == (1 << field) - 1) begin
                        passed[entry] = position;
                        releasing[entry] = position == last_field;
                    end
                end
                if (passed[entry] >= 0 && has_slot[entry]
                    && (chosen < 0 || count[entry] > count[chosen]
                        || (count[entry] == count[chosen] && slot[entry] < slot[chosen]))) begin
                    chosen = entry;
                end
            end

            // records
            for (int entry = 0; entry < 4; entry++) begin
                if (passed[entry] >= 0) begin
                    word = 32'(n & 16'hFFFF) | (32'(passed[entry]) << 16) | 32'h1000_0000;
                    if (has_slot[entry]) begin
                        word |= 32'h2000_0000 | (32'(slot[entry]) << 30);
                    end
                    if (entry == chosen) begin
                        word |= 32'h8000_0000;
                    end
                    detect_records[entry][detect_record_count[entry]] = word;
                    detect_record_subframes[entry][detect_record_count[entry]] = n;
                    detect_record_count[entry]++;
                end
            end

            // start candidate
            if (n % start_period == 0) begin
                for (int entry = 0; entry < 4; entry++) begin
                    if (!valid[entry]) begin
                        valid[entry] = 1'b1;
                        start[entry] = n;
                        count[entry] = 0;
                        has_slot[entry] = !slot_busy[0] || !slot_busy[1];
                        slot[entry] = slot_busy[0];
                        if (has_slot[entry]) begin
                            slot_busy[slot[entry]] = 1'b1;
                        end
                        break;
                    end
                end
            end

            // release
            for (int entry = 0; entry < 4; entry++) begin
                if (releasing[entry]) begin
                    valid[entry] = 1'b0;
                    if (has_slot[entry]) begin
                        slot_busy[slot[entry]] = 1'b0;
                    end
                end
            end
        end
    endtask

    // A value read from DETECT must be a whole record of its entry, never
    // older than one already seen, and BEST_BIN may only move from 0 to the
    // best bin of a streamed record after its coherent pass. The value was
    // sampled between earliest and latest.
    function automatic void judge_detect(input int source, input int entry, input logic [31:0] value,
                                         input realtime earliest, input realtime latest, input string how);
        int          index;
        int          seen;
        int          subframe;
        int          passes_done;
        int          required;
        logic [2:0]  bin;
        logic [31:0] old_record;
        logic [31:0] new_record;

        seen = detect_seen[source][entry];
        old_record = detect_records[entry][seen];
        new_record = seen + 1 < detect_record_count[entry] ? detect_records[entry][seen + 1] : old_record;
        bin = value[20:18];
        index = -1;
        for (int record = 0; record < detect_record_count[entry]; record++) begin
            if ((value & ~DETECT_BEST_BIN) == detect_records[entry][record]) begin
                index = record;
            end
        end
        if (index < 0) begin
            fail($sformatf("%s: DETECT%0d read %08h, neither the old record %08h nor the new %08h (BEST_BIN aside)",
                           how, entry, value, old_record, new_record));
            return;
        end
        subframe = detect_record_subframes[entry][index];

        // order and BEST_BIN
        if (index < seen) begin
            fail($sformatf("%s: DETECT%0d read %08h, older than the record %08h already read",
                           how, entry, value, old_record));
        end
        if (bin != 3'd0 && !value[31]) begin
            fail($sformatf("%s: DETECT%0d read %08h, BEST_BIN %0d in the record of a pass that was not streamed",
                           how, entry, value, bin));
        end
        if (bin >= detect_bins) begin
            fail($sformatf("%s: DETECT%0d read %08h, BEST_BIN %0d with %0d bins", how, entry, value, bin, detect_bins));
        end
        if (bin != 3'd0 && (detect_pass_count <= subframe || detect_pass_time[subframe] >= latest)) begin
            fail($sformatf("%s: DETECT%0d read %08h, BEST_BIN %0d before the coherent pass of subframe %0d had read its last RE",
                           how, entry, value, bin, subframe));
        end
        if (index == seen && detect_bin_seen[source][entry] != 3'd0 && bin != detect_bin_seen[source][entry]) begin
            fail($sformatf("%s: DETECT%0d read %08h after BEST_BIN %0d of the same record",
                           how, entry, value, detect_bin_seen[source][entry]));
        end

        // written at the update, so after the last RE and before the coherent pass
        if (subframe >= 0 && (detect_eof_count <= subframe || detect_eof_time[subframe] >= latest)) begin
            fail($sformatf("%s: DETECT%0d read %08h, the record of subframe %0d before its last RE was taken",
                           how, entry, value, subframe));
        end
        passes_done = 0;
        for (int n = 0; n < detect_pass_count; n++) begin
            if (detect_pass_time[n] < earliest) begin
                passes_done = n + 1;
            end
        end
        required = 0;
        for (int record = 0; record < detect_record_count[entry]; record++) begin
            if (detect_record_subframes[entry][record] >= 0 && detect_record_subframes[entry][record] < passes_done) begin
                required = record;
            end
        end
        if (index < required) begin
            fail($sformatf("%s: DETECT%0d read %08h after the update that wrote %08h",
                           how, entry, value, detect_records[entry][required]));
        end

        if (index != seen) begin
            detect_changes[source]++;
            detect_bin_seen[source][entry] = 3'd0;
        end
        detect_seen[source][entry] = index;
        if (bin != 3'd0) begin
            detect_bin_seen[source][entry] = bin;
        end
    endfunction

    // One search of the tone. The reads start on a fixed reg_clk edge and
    // the REs delay clk cycles later, so that a sweep of delay over one read
    // period moves every cycle of each update under some read.
    task automatic detect_search(input logic [15:0] levels, input int start_period, input int register_index,
                                 input int subframes, input int delay);
        string       where;
        logic [31:0] result;
        bit          acknowledged;
        int          entry;
        int          turn;

        if (register_index < 0) begin
            where = $sformatf("DETECT, START_PERIOD %0d, every record in turn, delay %0d", start_period, delay);
        end
        else begin
            where = $sformatf("DETECT, START_PERIOD %0d, record %0d, delay %0d", start_period, register_index, delay);
        end
        register_write(ADDRESS_CTRL, CTRL_STOP);
        for (int poll = 0; ; poll++) begin
            register_transfer(1'b0, ADDRESS_STATUS, 32'h0, result, acknowledged);
            if (!result[0]) begin
                break;
            end
            if (poll == 100) begin
                fail($sformatf("%s: STATUS.BUSY still set, STATUS %08h", where, result));
                return;
            end
        end

        model_detect(levels, start_period, subframes);
        detect_subframes = subframes;
        detect_eof_count = 0;
        detect_pass_count = 0;
        for (int source = 0; source < 2; source++) begin
            for (int index = 0; index < 4; index++) begin
                detect_seen[source][index] = 0;
                detect_bin_seen[source][index] = 3'd0;
            end
        end
        register_write(ADDRESS_CTRL, CTRL_START);

        @(negedge reg_clk);
        detect_reading = 1'b1;
        fork
            begin
                repeat (delay) begin
                    @(negedge clk);
                end
                for (int n = 0; n < subframes; n++) begin
                    for (int k = 0; k < 8; k++) begin
                        send_re(8'(TONE_I[(k + n) % 8]), 8'(TONE_Q[(k + n) % 8]), {k == 7, k == 0});
                    end
                end
                stop_re();
                repeat (DETECT_DRAIN) begin
                    @(negedge clk);
                end
                detect_reading = 1'b0;
            end
            begin
                turn = 0;
                while (detect_reading) begin
                    entry = register_index < 0 ? turn % 4 : register_index;
                    turn++;
                    register_transfer(1'b0, ADDRESS_DETECT + 8'(entry), 32'h0, result, acknowledged);
                    judge_detect(0, entry, result, raise_time, ack_rise_time, where);
                    detect_reads++;
                end
            end
        join
        detect_searches++;

        // settled records
        for (int index = 0; index < 4; index++) begin
            register_transfer(1'b0, ADDRESS_DETECT + 8'(index), 32'h0, result, acknowledged);
            judge_detect(0, index, result, raise_time, ack_rise_time, {where, ", settled"});
            if (detect_seen[0][index] != detect_record_count[index] - 1) begin
                fail($sformatf("%s, settled: DETECT%0d read %08h, expected %08h (BEST_BIN aside)", where, index,
                               result, detect_records[index][detect_record_count[index] - 1]));
            end
        end
        register_check(ADDRESS_SUBFRAME, subframes, 32'hFFFF_FFFF, where);
    endtask

`ifdef GATE_WINDOW_CHECKS
    // The register file takes a DETECT read from these lines in one cycle,
    // and the register port is too slow to sample every cycle, so the RTL
    // build also judges them at every edge
    always @(posedge clk) begin
        if (checks_on && rst_n && detect_reading) begin
            for (int entry = 0; entry < 4; entry++) begin
                judge_detect(1, entry, dut.u_regs.detect_info[32 * entry +: 32], $realtime, $realtime,
                             "DETECT lines of the register file");
            end
        end
    end
`endif

    task automatic test_detect_read();
        logic [31:0] result;
        bit          acknowledged;
        realtime     first_raise;
        int          period;
        string       summary;

        end_search();
        word_mode = WORDS_ANY;
        register_transfer(1'b0, ADDRESS_ID, 32'h0, result, acknowledged);
        detect_bins = result[7:0];
        register_write(ADDRESS_EVENTS, 32'h0000_00FF);
        register_write(ADDRESS_LEVELS, 32'h0000_0021);
        register_write(ADDRESS_BIN_STEP, 32'd3000);
        for (int index = 0; index < 4; index++) begin
            register_write(ADDRESS_THRESH + 8'(index), 32'h0);
        end

        // read period in clk cycles
        register_transfer(1'b0, ADDRESS_DETECT, 32'h0, result, acknowledged);
        first_raise = raise_time;
        register_transfer(1'b0, ADDRESS_DETECT, 32'h0, result, acknowledged);
        period = int'((raise_time - first_raise) / clk_period_ns) + 1;

        // entry 0 streams in subframes 1, 3 and 7 and not in 5, entry 1 in 5 but not in 3 and 7
        register_write(ADDRESS_START_PERIOD, 32'd2);
        for (int register_index = 0; register_index < 2; register_index++) begin
            for (int delay = 0; delay <= period + 3; delay++) begin
                detect_search(16'h0021, 2, register_index, 6, delay);
            end
        end

        // every subframe streams, and entries 2 and 3 are screen-only
        end_search();
        register_write(ADDRESS_START_PERIOD, 32'd1);
        for (int delay = 0; delay <= period + 3; delay++) begin
            detect_search(16'h0021, 1, -1, DETECT_SUBFRAMES, delay);
        end
        end_search();
        word_mode = WORDS_NONE;

        summary = $sformatf("DETECT: %0d reads over %0d searches with %0d bins, read period %0d cycles, %0d record changes read",
                            detect_reads, detect_searches, detect_bins, period, detect_changes[0]);
`ifdef GATE_WINDOW_CHECKS
        summary = {summary, $sformatf(", %0d seen on the register file's lines", detect_changes[1])};
`endif
        $display("%s", summary);
    endtask

    // ========================================================================
    // Clock-gate windows
    // ========================================================================

    // These checks read gate enables and operand registers inside the design,
    // which exist only in the RTL. The RTL build of tb/gating.mk defines
    // GATE_WINDOW_CHECKS, and netlist builds leave the block out.
`ifdef GATE_WINDOW_CHECKS

    localparam int RESET_SETTLE = 4;
    localparam int UNIT_DRAIN   = 8;
    localparam int LANE_DRAIN   = 20;
    localparam int NEVER        = 1 << 30;

    // Search state from the STATUS fields and the SUBFRAME count
    wire [2:0]  status_phase     = dut.u_regs.phase;
    wire [1:0]  status_slots     = dut.u_regs.slot_open;
    wire        status_streaming = dut.u_regs.streaming;
    wire [15:0] status_subframe  = dut.u_regs.subframe_count;

    logic [2:0] phase_before;
    logic [1:0] slots_before;
    int         reset_since;
    int         input_since;
    int         update_since;
    int         screen_since;
    int         output_since;
    int         lane_since[2];
    int         pass_since;
    int         pass_end_since;
    bit         pass_streams;
    bit         pass_abandoned;
    bit [1:0]   energy_ran;

    function automatic int aged(input int since, input bit window);
        return window ? 0 : (since >= NEVER ? NEVER : since + 1);
    endfunction

    task automatic gate_check(input string unit, input string gate, input logic enable,
                              input int since, input int drain);
        if (enable !== 1'b0 && since > drain + 1 && reset_since > RESET_SETTLE) begin
            fail($sformatf("gating: %s gate %s enabled %0d cycles outside its window (PHASE %0d, slots %b, STREAMING %b)",
                           unit, gate, since, status_phase, status_slots, status_streaming));
        end
    endtask

    // Gate enables by unit
    wire [3:0] diff_enable = {dut.u_diff.u_unit_gate.enable, dut.u_diff.u_pair_gate.enable,
                              dut.u_diff.u_product_gate.enable, dut.u_diff.u_sum_gate.enable};
    wire [5:0] screen_enable = {dut.u_screen.u_unit_gate.enable, dut.u_screen.u_entry_gate.enable,
                                dut.u_screen.g_detect[0].u_detect_gate.enable,
                                dut.u_screen.g_detect[1].u_detect_gate.enable,
                                dut.u_screen.g_detect[2].u_detect_gate.enable,
                                dut.u_screen.g_detect[3].u_detect_gate.enable};
    wire [1:0] bcast_enable = {dut.u_ctrl.u_bcast_gate1.enable, dut.u_ctrl.u_bcast_gate0.enable};
    wire [6:0] output_enable = {dut.u_output.u_unit_gate.enable,
                                dut.u_output.g_queue[0].u_entry_gate.enable,
                                dut.u_output.g_queue[1].u_entry_gate.enable,
                                dut.u_output.g_queue[2].u_entry_gate.enable,
                                dut.u_output.g_queue[3].u_entry_gate.enable,
                                dut.u_output.g_queue[4].u_entry_gate.enable,
                                dut.u_output.g_queue[5].u_entry_gate.enable};

    wire [5:0]   phasor_enable[BUILT_BINS];
    wire [6:0]   lane_enable[BUILT_BINS][2];
    wire [2:0]   energy_enable[BUILT_BINS][2];
    wire [1:0]   capture_enable[BUILT_BINS];
    wire         bank_enable[BUILT_BINS];
    wire         sequencer_enable = dut.u_bank_seq.u_seq_gate.enable;
    wire [191:0] lane_operands[BUILT_BINS][2];
    wire [19:0]  phasor_operands[BUILT_BINS][2];

    for (genvar b = 0; b < BUILT_BINS; b++) begin : g_gating
        assign phasor_enable[b] = {dut.g_bin[b].u_bin.u_phasor.u_phasor_gate.enable,
                                   dut.g_bin[b].u_bin.u_phasor.u_frequency_gate.enable,
                                   dut.g_bin[b].u_bin.u_phasor.u_phase0_gate.enable,
                                   dut.g_bin[b].u_bin.u_phasor.u_phase1_gate.enable,
                                   dut.g_bin[b].u_bin.u_phasor.u_output0_gate.enable,
                                   dut.g_bin[b].u_bin.u_phasor.u_output1_gate.enable};
        assign capture_enable[b] = {dut.g_bin[b].u_bin.u_bank.u_high_capture_gate.enable,
                                    dut.g_bin[b].u_bin.u_bank.u_low_capture_gate.enable};
        assign bank_enable[b] = dut.g_bin[b].u_bin.u_bank.u_control_gate.enable;
        assign phasor_operands[b][0] = {dut.g_bin[b].u_bin.u_phasor.cos0, dut.g_bin[b].u_bin.u_phasor.sin0};
        assign phasor_operands[b][1] = {dut.g_bin[b].u_bin.u_phasor.cos1, dut.g_bin[b].u_bin.u_phasor.sin1};

        `define LANE_GATES(lane) \
            {lane.u_slot_gate.enable, lane.u_operand_gate.enable, lane.u_product_gate.enable, \
             lane.u_round_i_gate.enable, lane.u_round_q_gate.enable, lane.u_read_gate.enable, \
             lane.u_write_gate.enable}
        `define ENERGY_GATES(lane) \
            {lane.u_metric_gate.enable, lane.u_square_gate.enable, lane.u_energy_gate.enable}
        `define LANE_OPERANDS(lane) \
            192'({lane.re_i, lane.re_q, lane.product_cos, lane.product_sin, lane.rotated_i, \
                  lane.rotated_q, lane.read_i, lane.read_q, lane.write_word, lane.metric, \
                  lane.square_high, lane.square_cross, lane.square_low})

        assign lane_enable[b][0]   = `LANE_GATES(dut.g_bin[b].u_bin.u_lane0);
        assign lane_enable[b][1]   = `LANE_GATES(dut.g_bin[b].u_bin.u_lane1);
        assign energy_enable[b][0] = `ENERGY_GATES(dut.g_bin[b].u_bin.u_lane0);
        assign energy_enable[b][1] = `ENERGY_GATES(dut.g_bin[b].u_bin.u_lane1);
        assign lane_operands[b][0] = `LANE_OPERANDS(dut.g_bin[b].u_bin.u_lane0);
        assign lane_operands[b][1] = `LANE_OPERANDS(dut.g_bin[b].u_bin.u_lane1);

        `undef LANE_GATES
        `undef ENERGY_GATES
        `undef LANE_OPERANDS
    end

    localparam string DIFF_GATES[4]   = '{"u_unit_gate", "u_pair_gate", "u_product_gate", "u_sum_gate"};
    localparam string SCREEN_GATES[6] = '{"u_unit_gate", "u_entry_gate", "g_detect[0]", "g_detect[1]",
                                          "g_detect[2]", "g_detect[3]"};
    localparam string PHASOR_GATES[6] = '{"u_phasor_gate", "u_frequency_gate", "u_phase0_gate",
                                          "u_phase1_gate", "u_output0_gate", "u_output1_gate"};
    localparam string LANE_GATES[7]   = '{"u_slot_gate", "u_operand_gate", "u_product_gate", "u_round_i_gate",
                                          "u_round_q_gate", "u_read_gate", "u_write_gate"};
    localparam string ENERGY_GATES[3] = '{"u_metric_gate", "u_square_gate", "u_energy_gate"};

    logic [3:0] diff_held;
    logic [5:0] screen_held;
    logic [1:0] bcast_held;
    logic [6:0] output_held;
    logic [5:0] phasor_held[BUILT_BINS];
    logic [6:0] lane_held[BUILT_BINS][2];
    logic [2:0] energy_held[BUILT_BINS][2];
    logic [1:0] capture_held[BUILT_BINS];
    logic       bank_held[BUILT_BINS];
    logic       sequencer_held;

    logic [15:0]  bcast_before[2];
    logic [191:0] lane_before[BUILT_BINS][2];
    logic [19:0]  phasor_before[BUILT_BINS][2];

    initial begin
        diff_held      = '0;
        screen_held    = '0;
        bcast_held     = '0;
        output_held    = '0;
        phase_before   = 3'd0;
        slots_before   = 2'b00;
        reset_since    = 0;
        input_since    = NEVER;
        update_since   = NEVER;
        screen_since   = NEVER;
        output_since   = NEVER;
        lane_since     = '{NEVER, NEVER};
        pass_since     = NEVER;
        sequencer_held = 1'b0;
        pass_end_since = NEVER;
        pass_streams   = 1'b0;
        pass_abandoned = 1'b0;
        energy_ran     = 2'b00;
    end

    // Sampled on the falling edge, when every enable and register has settled.
    // Each enable is judged one cycle late, against windows that include the
    // present cycle, because a gate opens with the command that changes PHASE.
    always @(negedge clk) begin
        reset_since = !rst_n ? 0 : aged(reset_since, 1'b0);

        // coherent pass ends, and whether each owes a stream
        if (phase_before == 3'd3 && status_phase != 3'd3) begin
            pass_end_since = 0;
            pass_streams = 1'b0;
            pass_abandoned = status_phase == 3'd4;
        end
        else if (pass_end_since < NEVER) begin
            pass_end_since++;
        end
        if (pass_end_since <= 2 && status_streaming) begin
            pass_streams = 1'b1;
        end

        // windows of the gated-unit table
        input_since  = aged(input_since, status_phase == 3'd1 && status_subframe != 16'd0);
        update_since = aged(update_since, status_phase == 3'd2 || (status_phase != 3'd0 && phase_before == 3'd0));

        // The screen also runs at the end of a pass that owes a stream, to
        // write BEST_BIN into the DETECT record as the register map requires.
        screen_since = aged(screen_since, update_since == 0 || (pass_streams && pass_end_since <= LANE_DRAIN));
        output_since = aged(output_since, status_streaming);
        for (int j = 0; j < 2; j++) begin
            lane_since[j] = aged(lane_since[j], status_phase == 3'd3 && status_slots[j]);
        end
        pass_since = aged(pass_since, status_phase == 3'd3);

        if (checks_on) begin
            for (int g = 0; g < 4; g++) begin
                gate_check("differential unit", DIFF_GATES[g], diff_held[3 - g], input_since, UNIT_DRAIN);
            end
            for (int g = 0; g < 6; g++) begin
                gate_check("screen", SCREEN_GATES[g], screen_held[5 - g], screen_since, UNIT_DRAIN);
            end
            for (int j = 0; j < 2; j++) begin
                gate_check($sformatf("slot %0d RE operand register", j), $sformatf("u_bcast_gate%0d", j),
                           bcast_held[j], lane_since[j], UNIT_DRAIN);
            end
            for (int g = 0; g < 7; g++) begin
                gate_check("output unit", g == 0 ? "u_unit_gate" : $sformatf("g_queue[%0d]", g - 1),
                           output_held[6 - g], output_since, UNIT_DRAIN);
            end
            gate_check("bank sequencer", "u_seq_gate", sequencer_held, pass_since, LANE_DRAIN);
            for (int b = 0; b < BUILT_BINS; b++) begin
                gate_check($sformatf("bank pin registers of bin %0d", b), "u_control_gate", bank_held[b],
                           pass_since < output_since ? pass_since : output_since, LANE_DRAIN);
                for (int g = 0; g < 6; g++) begin
                    gate_check($sformatf("phasor generator of bin %0d", b), PHASOR_GATES[g],
                               phasor_held[b][5 - g], update_since, UNIT_DRAIN);
                end
                gate_check($sformatf("stream capture of bin %0d", b), "u_low_capture_gate",
                           capture_held[b][0], output_since, UNIT_DRAIN);
                gate_check($sformatf("stream capture of bin %0d", b), "u_high_capture_gate",
                           capture_held[b][1], output_since, UNIT_DRAIN);
                for (int j = 0; j < 2; j++) begin
                    for (int g = 0; g < 7; g++) begin
                        gate_check($sformatf("lane of slot %0d in bin %0d", j, b), LANE_GATES[g],
                                   lane_held[b][j][6 - g], lane_since[j], LANE_DRAIN);
                    end
                    for (int g = 0; g < 3; g++) begin
                        gate_check($sformatf("energy metric of slot %0d in bin %0d", j, b), ENERGY_GATES[g],
                                   energy_held[b][j][2 - g], lane_since[j], LANE_DRAIN);
                    end
                end
            end
        end

        diff_held    = diff_enable;
        screen_held  = screen_enable;
        bcast_held   = bcast_enable;
        output_held  = output_enable;
        phasor_held  = phasor_enable;
        lane_held    = lane_enable;
        energy_held  = energy_enable;
        capture_held = capture_enable;
        bank_held    = bank_enable;
        sequencer_held = sequencer_enable;

        // Energy metrics run only in the pass that owes a stream, and only in
        // one slot. The stream is known once the pass has ended.
        for (int b = 0; b < BUILT_BINS; b++) begin
            for (int j = 0; j < 2; j++) begin
                if (energy_enable[b][j] != 3'b000) begin
                    energy_ran[j] = 1'b1;
                end
            end
        end
        if (pass_end_since == LANE_DRAIN) begin
            if (checks_on && reset_since > RESET_SETTLE && !pass_abandoned) begin
                if (energy_ran != 2'b00 && !pass_streams) begin
                    fail($sformatf("gating: energy metric of slots %b ran in a coherent pass that owes no stream", energy_ran));
                end
                if (energy_ran == 2'b11) begin
                    fail("gating: energy metrics of both slots ran in one coherent pass");
                end
            end
            energy_ran = 2'b00;
        end
        if (status_phase == 3'd3 && phase_before != 3'd3) begin
            energy_ran = 2'b00;
        end

        // A closed slot's operands hold through the coherent pass
        for (int j = 0; j < 2; j++) begin
            if (checks_on && reset_since > RESET_SETTLE && status_phase == 3'd3 && phase_before == 3'd3
                && !status_slots[j] && !slots_before[j]) begin
                if ((j == 0 ? dut.u_ctrl.bcast_re0 : dut.u_ctrl.bcast_re1) !== bcast_before[j]) begin
                    fail($sformatf("gating: RE operand register of closed slot %0d changed in the coherent pass", j));
                end
                for (int b = 0; b < BUILT_BINS; b++) begin
                    if (lane_operands[b][j] !== lane_before[b][j]) begin
                        fail($sformatf("gating: lane operands of closed slot %0d in bin %0d changed in the coherent pass", j, b));
                    end
                    if (phasor_operands[b][j] !== phasor_before[b][j]) begin
                        fail($sformatf("gating: phasor of closed slot %0d in bin %0d changed in the coherent pass", j, b));
                    end
                end
            end
        end
        bcast_before[0] = dut.u_ctrl.bcast_re0;
        bcast_before[1] = dut.u_ctrl.bcast_re1;
        lane_before     = lane_operands;
        phasor_before   = phasor_operands;

        phase_before = status_phase;
        slots_before = status_slots;
    end

    // ------------------------------------------------------------------------
    // Register-port decisions
    // ------------------------------------------------------------------------

    // A zero-delay run cannot place a reset inside a setup window, so the
    // signals that decide a transfer are held to reg_clk edges instead. Only
    // reg_rst_n, which clears their domain, may move them between edges.
    wire port_ack_seen = dut.u_regport.ack_seen;
    wire port_take     = dut.u_regport.take;
    wire port_answer   = dut.u_regport.answer;

    realtime port_edge_time = -1.0;
    realtime port_reset_time = -1.0;

    always @(posedge reg_clk) begin
        port_edge_time = $realtime;
    end

    always @(negedge reg_rst_n) begin
        port_reset_time = $realtime;
    end

    always @(port_ack_seen or port_take or port_answer) begin
        if (checks_on && reg_rst_n === 1'b1 && $realtime != port_edge_time && $realtime != port_reset_time) begin
            fail($sformatf("register port: ack_seen %b, take %b, answer %b changed between reg_clk edges",
                           port_ack_seen, port_take, port_answer));
        end
    end

`endif

    // ========================================================================
    // DETECT records and queued best bins
    // ========================================================================

    // Every search of this run enables levels 2 and 4, so an entry is tested
    // in the first and the third subframe after its start and never in two
    // consecutive subframes.
    localparam [7:0]  RECORD_ADDRESS           = 8'h14;
    localparam [7:0]  RECORD_MAGNITUDE_ADDRESS = 8'h18;
    localparam [31:0] RECORD_LEVELS            = 32'h0000_0021;
    localparam int    RECORD_LENGTH            = 4;
    localparam real   RECORD_AMPLITUDE         = 100.0;
    localparam int    SWEEP_SUBFRAMES          = 32;
    localparam int    SWEEP_DELAYS             = 12;

    // Expected screen state
    int          screen_start[4];
    bit          screen_open[4];
    int          screen_slot[4];
    int          screen_count[4];
    int          screen_sum_i[4];
    int          screen_sum_q[4];
    bit          screen_slot_taken[2];
    int          screen_period;
    int          screen_threshold;
    int          screen_subframe;
    int          screen_phase;
    int          screen_re_i;
    int          screen_re_q;

    // Expected records, BEST_BIN apart
    logic [31:0] record_word[4];
    logic [23:0] record_magnitude[4];
    logic [2:0]  record_bin[4];
    bit          record_bin_due[4];
    int          record_stream;
    int          record_owed[$];
    bit          record_stream_ended;

    function automatic int screen_magnitude(input int x, input int y);
        int larger;
        int smaller;
        larger = x < 0 ? -x : x;
        smaller = y < 0 ? -y : y;
        if (smaller > larger) begin
            smaller = larger;
            larger = y < 0 ? -y : y;
        end
        return larger + ((3 * smaller + 4) >>> 3);
    endfunction

    function automatic logic [31:0] record_expected(input int entry);
        return record_word[entry] | (record_bin_due[entry] ? {11'd0, record_bin[entry], 18'd0} : 32'd0);
    endfunction

    task automatic record_start(input int period, input logic [31:0] bin_step, input int threshold);
        end_search();
        register_write(ADDRESS_EVENTS, 32'h0000_00FF);
        register_write(ADDRESS_LEVELS, RECORD_LEVELS);
        register_write(ADDRESS_START_PERIOD, period);
        register_write(ADDRESS_BIN_STEP, bin_step);
        register_write(ADDRESS_THRESH, threshold);
        register_write(ADDRESS_THRESH + 8'd1, threshold);
        register_write(ADDRESS_CTRL, CTRL_START);

        screen_period = period;
        screen_threshold = threshold;
        screen_subframe = 0;
        screen_phase = 0;
        screen_slot_taken = '{1'b0, 1'b0};
        for (int entry = 0; entry < 4; entry++) begin
            screen_open[entry] = 1'b0;
            record_word[entry] = 32'h0;
            record_magnitude[entry] = 24'h0;
            record_bin[entry] = 3'd0;
            record_bin_due[entry] = 1'b0;
        end
        record_stream = -1;
        record_stream_ended = 1'b0;
        record_owed.delete();
    endtask

    // Expected screen update of one subframe
    task automatic record_update(input int difference_i, input int difference_q, input logic [2:0] best_bin);
        int level[4];
        int value[4];
        bit passing[4];
        bit releasing[4];
        int chosen;
        int n;

        n = screen_subframe;
        record_pass_ended();

        // sums and level tests
        for (int entry = 0; entry < 4; entry++) begin
            level[entry] = -1;
            value[entry] = 0;
            passing[entry] = 1'b0;
            releasing[entry] = 1'b0;
            if (screen_open[entry] && screen_start[entry] < n) begin
                screen_sum_i[entry] += difference_i;
                screen_sum_q[entry] += difference_q;
                screen_count[entry]++;
                if (screen_count[entry] == 1) begin
                    level[entry] = 0;
                end
                else if (screen_count[entry] == 3) begin
                    level[entry] = 1;
                    releasing[entry] = 1'b1;
                end
                if (level[entry] >= 0) begin
                    value[entry] = screen_magnitude(screen_sum_i[entry], screen_sum_q[entry]);
                    passing[entry] = value[entry] >= screen_threshold;
                end
            end
        end

        // stream choice
        chosen = -1;
        for (int entry = 0; entry < 4; entry++) begin
            if (passing[entry] && screen_slot[entry] >= 0
                && (chosen < 0 || value[entry] > value[chosen]
                    || (value[entry] == value[chosen] && screen_slot[entry] < screen_slot[chosen]))) begin
                chosen = entry;
            end
        end

        // records
        for (int entry = 0; entry < 4; entry++) begin
            if (passing[entry]) begin
                record_word[entry] = {chosen == entry, screen_slot[entry] == 1, screen_slot[entry] >= 0, 1'b1,
                                      7'd0, 3'd0, level[entry][1:0], n[15:0]};
                record_magnitude[entry] = value[entry][23:0];
                record_bin[entry] = chosen == entry ? best_bin : 3'd0;
                record_bin_due[entry] = 1'b0;
            end
        end
        record_stream = chosen;
        record_stream_ended = 1'b0;

        // start candidate, then the releases at the end of the subframe
        if (n % screen_period == 0) begin
            for (int entry = 0; entry < 4; entry++) begin
                if (!screen_open[entry]) begin
                    screen_open[entry] = 1'b1;
                    screen_start[entry] = n;
                    screen_count[entry] = 0;
                    screen_sum_i[entry] = 0;
                    screen_sum_q[entry] = 0;
                    screen_slot[entry] = !screen_slot_taken[0] ? 0 : !screen_slot_taken[1] ? 1 : -1;
                    if (screen_slot[entry] >= 0) begin
                        screen_slot_taken[screen_slot[entry]] = 1'b1;
                    end
                    break;
                end
            end
        end
        for (int entry = 0; entry < 4; entry++) begin
            if (releasing[entry]) begin
                screen_open[entry] = 1'b0;
                if (screen_slot[entry] >= 0) begin
                    screen_slot_taken[screen_slot[entry]] = 1'b0;
                end
            end
        end
        screen_subframe++;
    endtask

    // Every RE of a subframe has one value, turned by phase_step from the
    // subframe before. re_valid stays high on the last RE for the caller.
    task automatic record_subframe(input int phase_step, input logic [2:0] best_bin);
        int  previous_i;
        int  previous_q;
        int  product_i;
        int  product_q;
        real angle;

        previous_i = screen_re_i;
        previous_q = screen_re_q;
        screen_phase = (screen_phase + phase_step) & 32'hFFFF;
        angle = 2.0 * 3.14159265358979 * real'(screen_phase) / 65536.0;
        screen_re_i = int'(RECORD_AMPLITUDE * $cos(angle));
        screen_re_q = int'(RECORD_AMPLITUDE * $sin(angle));
        for (int index = 0; index < RECORD_LENGTH; index++) begin
            send_re(screen_re_i[7:0], screen_re_q[7:0], {index == RECORD_LENGTH - 1, index == 0});
        end

        product_i = screen_re_i * previous_i + screen_re_q * previous_q;
        product_q = screen_re_q * previous_i - screen_re_i * previous_q;
        record_update((RECORD_LENGTH * product_i + 256) >>> 9, (RECORD_LENGTH * product_q + 256) >>> 9, best_bin);
    endtask

    task automatic record_check(input string where);
        logic [31:0] result;
        logic [31:0] expected;
        bit          acknowledged;
        for (int entry = 0; entry < 4; entry++) begin
            expected = record_expected(entry);
            register_transfer(1'b0, RECORD_ADDRESS + entry[7:0], 32'h0, result, acknowledged);
            if (result !== expected) begin
                fail($sformatf("%s: DETECT%0d read %08h, expected %08h", where, entry, result, expected));
            end
            register_check(RECORD_MAGNITUDE_ADDRESS + entry[7:0], {8'd0, record_magnitude[entry]}, 32'hFFFF_FFFF, where);
        end
    endtask

    // The read is offered delay cycles after the last RE, so that over the
    // sweep the core takes it in each cycle of the update. In any cycle the
    // record must read whole, as before the update or as after it with
    // BEST_BIN still 0, since its coherent pass has not ended.
    task automatic record_probe(input int entry, input int delay, input logic [31:0] previous, input string where);
        logic [31:0] result;
        bit          acknowledged;
        stop_re();
        repeat (delay) begin
            @(negedge clk);
        end
        register_transfer(1'b0, RECORD_ADDRESS + entry[7:0], 32'h0, result, acknowledged);
        if (result !== previous && result !== record_word[entry]) begin
            fail($sformatf("%s: DETECT%0d read %08h during the update, neither %08h before it nor %08h after it",
                           where, entry, result, previous, record_word[entry]));
        end
    endtask

    // BEST_BIN is written when the pass's stream starts. While cmb_ready is
    // held the streams queue behind the one on the port, which starts at once
    // only when none is owed.
    task automatic record_pass_ended();
        if (record_stream >= 0 && !record_stream_ended) begin
            record_stream_ended = 1'b1;
            if (!ready_held) begin
                record_bin_due[record_stream] = 1'b1;
            end
            else begin
                if (record_owed.size() == 0) begin
                    record_bin_due[record_stream] = 1'b1;
                end
                record_owed.push_back(record_stream);
            end
        end
    endtask

    task automatic record_settle(input string where);
        settle();
        record_pass_ended();
        record_check(where);
    endtask

    task automatic record_wait(input logic [2:0] phase, input string where);
        stop_re();
        while (clk_cycle < last_accept_cycle + SETTLE_CYCLES) begin
            @(negedge clk);
        end
        wait_phase(phase, where);
    endtask

    // cmb_ready rises until the oldest stream has been taken
    task automatic record_release(input string where);
        int target;
        target = words_taken + RECORD_LENGTH;
        ready_held = 1'b0;
        for (int cycle = 0; words_taken < target; cycle++) begin
            if (cycle == SETTLE_LIMIT) begin
                fail($sformatf("%s: held stream not taken", where));
                return;
            end
            @(negedge clk);
        end
        ready_held = 1'b1;
        void'(record_owed.pop_front());
        if (record_owed.size() != 0) begin
            record_bin_due[record_owed[0]] = 1'b1;
        end
    endtask

    // One rotation throughout, so the centre bin is best in every stream.
    // Entry 0 passes in odd subframes and entry 1 in even ones, each with
    // the stream, and the probe reads the one that changes.
    task automatic record_sweep();
        int          entry;
        logic [31:0] previous;
        string       where;
        record_start(1, 32'h0000_0800, 64);
        for (int n = 0; n < SWEEP_SUBFRAMES; n++) begin
            where = $sformatf("sweep, subframe %0d", n);
            entry = n % 2 == 1 ? 0 : 1;
            previous = record_expected(entry);
            record_subframe(4096, 3'd1);
            record_probe(entry, n % SWEEP_DELAYS, previous, where);
            record_settle(where);
        end
    endtask

    // Entry 0 passes level 2 in subframe 1 with the stream and level 4 in
    // subframe 3, where entry 1 passes level 2 with a larger magnitude and
    // takes it. Entry 1 keeps the stream at its level 4 in subframe 5.
    task automatic record_variants();
        // phase steps in 1/65536 turn, and the best bin of each stream from the reference model
        int          phase_steps[6] = '{0, -2048, -18432, 20480, -28672, -28672};
        logic [2:0]  best_bins[6]  = '{3'd0, 3'd1, 3'd0, 3'd1, 3'd0, 3'd2};
        string       where;
        record_start(2, 32'h0000_1000, 32);
        for (int n = 0; n < 6; n++) begin
            where = $sformatf("variants, subframe %0d", n);
            record_subframe(phase_steps[n], best_bins[n]);
            record_settle(where);

            // The expectation must follow the scenario, or a variant goes untested
            if ((n == 3 && (record_word[0] !== 32'h3001_0003 || record_stream != 1))
                || (n == 5 && (record_word[1] !== 32'hF001_0005 || record_stream != 1))) begin
                fail({where, ": expected records differ from the scenario"});
            end
        end
    endtask

    // cmb_ready holds every stream, so the stream of subframe n-1 is still on
    // the port when the update of subframe n+1 has chosen its own and two
    // best bins are owed. Each stream is then taken alone.
    task automatic record_held_streams();
        // phase steps in 1/65536 turn, and the best bin of each stream from the reference model
        int          phase_steps[6] = '{0, -14336, 0, -8192, 16384, -8192};
        logic [2:0]  best_bins[6]  = '{3'd0, 3'd1, 3'd2, 3'd1, 3'd2, 3'd1};
        string       where;
        record_start(1, 32'h0000_1000, 64);
        ready_held = 1'b1;
        for (int n = 0; n < 6; n++) begin
            where = $sformatf("held streams, subframe %0d", n);
            record_subframe(phase_steps[n], best_bins[n]);
            if (n < 3) begin
                record_wait(3'd1, where);
                record_pass_ended();
                record_check(where);
            end
            else begin
                record_wait(3'd5, where);
                record_check(where);
                record_release(where);
                wait_phase(3'd1, where);
                repeat (SETTLE_CYCLES) begin
                    @(negedge clk);
                end
                record_pass_ended();
                record_check({where, ", one stream released"});
            end
        end
        ready_held = 1'b0;
        foreach (record_owed[index]) begin
            record_bin_due[record_owed[index]] = 1'b1;
        end
        record_owed.delete();
        record_settle("held streams, all released");
    endtask

    task automatic test_detect_queue();
        word_mode = WORDS_ANY;
        screen_re_i = 0;
        screen_re_q = 0;
        record_sweep();
        record_variants();
        record_held_streams();
        end_search();
        word_mode = WORDS_NONE;
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    initial begin
        clocks_on = 1'b0;
        checks_on = 1'b0;
        failed = 1'b0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        re_valid = 1'b0;
        re_i = 8'h00;
        re_q = 8'h00;
        re_sof = 1'b0;
        re_eof = 1'b0;
        cmb_ready = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'h00;
        reg_wdata = 32'h0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h00;
        clk_cycle = 0;
        reg_cycle = 0;
        progress_cycle = 0;
        word_mode = WORDS_NONE;
        expected_index = 0;
        stream_stalled = 1'b0;
        input_stalled = 1'b0;
        last_accept_cycle = 0;
        last_sof_cycle = 0;
        sof_chain = 1'b0;
        longest_subframe = 0;
        subframe_intervals = 0;
        ready_random = 1'b0;
        ready_held = 1'b0;
        words_taken = 0;
        stream_open = 1'b0;
        streams_started = 0;
        stall_left = 0;
        history_valid = 1'b0;
        ack_before = 1'b0;
        req_history = 2'b00;
        ack_rise_time = 0.0;
        core_reset_time = 0.0;
        reg_reset_time = 0.0;
        port_taken = 1'b0;
        requests_raised = 0;
        raise_edge = 0;
        raise_time = 0.0;
        transfer_edges = 0;
        start_after_reset = 1'b0;
        irq_enable_shadow = 8'h00;
        irq_enable_known = 1'b1;
        abort_traffic = 1'b0;
        input_gaps = 1'b0;
        plan_go = 1'b0;
        plan_done = 1'b0;
        plan_edge = -1;
        plan_taken_edge = -1;
        plan_fillers = 0;
        res_taken = 0;
        ended_watch = 1'b0;
        ready_before = 1'b0;
        ready_fall_edge = -1;
        stop_edge_phase = -1;
        stop_edge_latency = 0;
        stops_right_after = 0;
        detect_reading = 1'b0;
        detect_reads = 0;
        detect_searches = 0;
        detect_changes = '{0, 0};
        detect_subframes = 0;
        detect_bins = BUILT_BINS;
        detect_eof_count = 0;
        detect_pass_count = 0;
        detect_ready_before = 1'b0;

        // plusargs
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 8.695;
        end
        stimulus_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
        ready_state = 32'h7F4A_7C15 ^ (seed * 32'h0002_1A2B);
        void'(draw(stimulus_state, 2));
        void'(draw(ready_state, 2));
        reg_period_ns = REG_PERIOD_NS * (1.0 + real'(int'(draw(stimulus_state, 41)) - 20) * 0.0001);
        reg_phase_ns = fraction(0.0, 1.0) * REG_PERIOD_NS;
        $display("run %s, seed %0d, clk %0.3f ns, reg_clk %0.4f ns from %0.3f ns",
                 test_name, seed, clk_period_ns, reg_period_ns, reg_phase_ns);

        // both resets, then checks from their release
        clocks_on = 1'b1;
        #1.0;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        core_reset_time = $realtime;
        reg_reset_time = $realtime;
        checks_on = 1'b1;
        progress_cycle = clk_cycle;

        case (test_name)
            "workload": begin
                load_case("workload");
                replay();
                if (subframe_intervals == 0) begin
                    fail("workload: no two consecutive subframes were timed");
                end
                $display("FIGURE subframe_cycles %0d", longest_subframe);
                if (longest_subframe > SUBFRAME_BUDGET) begin
                    fail($sformatf("subframe interval of %0d cycles is over %0d", longest_subframe, SUBFRAME_BUDGET));
                end
            end
            "idle", "onestart", "saturation", "wrap", "regport": begin
                load_case(test_name);
                replay();
            end
            "contention": begin
                load_case("contention");
                replay();
                slot_one_alone();
            end
            "framing": begin
                load_case("framing");
                replay();
                stop_in_each_phase();
            end
            "backpressure": begin
                load_case("backpressure");
                input_gaps = 1'b1;
                ready_random = 1'b1;
                replay();
                if (streams_started < 2) begin
                    fail("backpressure: fewer than two streams, so no stall met a due coherent pass");
                end
            end
            "reset_core": begin
                test_reset_core();
            end
            "reset_reg": begin
                test_reset_reg();
            end
            "reset_both": begin
                test_reset_both();
            end
            "stop_after_end": begin
                test_stop_after_end();
            end
            "detect_read": begin
                test_detect_read();
            end
            "detect_queue": begin
                test_detect_queue();
            end
            default: begin
                fail({"unknown test ", test_name});
            end
        endcase

        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
