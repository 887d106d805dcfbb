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
