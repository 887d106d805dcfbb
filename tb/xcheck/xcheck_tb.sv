// ============================================================================
// xcheck_tb.sv : four-state reset check of rcb_top
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam real RESET_NS      = 200.0;
    localparam int  BEFORE_CYCLES = 3;
    localparam int  IDLE_CYCLES   = 40;
    localparam int  ACK_CYCLES    = 100;

    localparam [7:0]  ADDRESS_IRQ_ENABLE = 8'h04;
    localparam [31:0] WRITE_VALUE        = 32'h0000_00A5;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic        clk       = 1'b0;
    logic        reg_clk   = 1'b0;
    logic        rst_n     = 1'b1;
    logic        reg_rst_n = 1'b1;

    logic        reg_req   = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr  = 8'd0;
    logic [31:0] reg_wdata = 32'd0;

    wire         re_ready;
    wire         cmb_valid;
    wire  [31:0] cmb_data;
    wire         cmb_sof;
    wire         cmb_eof;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         reg_irq;
    wire  [7:0]  scan_out;

    rcb_top dut (
        .clk       (clk),
        .reg_clk   (reg_clk),
        .rst_n     (rst_n),
        .reg_rst_n (reg_rst_n),
        .re_valid  (1'b0),
        .re_ready  (re_ready),
        .re_i      (8'd0),
        .re_q      (8'd0),
        .re_sof    (1'b0),
        .re_eof    (1'b0),
        .cmb_valid (cmb_valid),
        .cmb_ready (1'b1),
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
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // 8.695 ns and 20 ns, with reg_clk started off the core clock's edges
    always begin
        #4.348 clk = 1'b1;
        #4.347 clk = 1'b0;
    end

    initial begin
        #3.1;
        forever begin
            #10.0 reg_clk = ~reg_clk;
        end
    end

    // ========================================================================
    // Unknown outputs
    // ========================================================================

    // Control outputs only. cmb_data is bank data, valid only with cmb_valid,
    // and the banks have no reset. reg_rdata is held read data without a
    // reset, so it is checked only while reg_ack is high after a read.
    localparam int CONTROLS = 14;

    wire [CONTROLS-1:0] controls = {scan_out, reg_irq, reg_ack, cmb_eof, cmb_sof, cmb_valid, re_ready};

    function automatic string control_name(input int index);
        case (index)
            0:       return "re_ready";
            1:       return "cmb_valid";
            2:       return "cmb_sof";
            3:       return "cmb_eof";
            4:       return "reg_ack";
            5:       return "reg_irq";
            default: return $sformatf("scan_out[%0d]", index - 6);
        endcase
    endfunction

    bit      checking = 1'b0;
    realtime release_time;
    int      unknown_cycles [CONTROLS];
    realtime first_unknown  [CONTROLS];
    int      checked_cycles = 0;
    int      errors = 0;
    string   phase = "reset";

    task automatic check_controls();
        if (!checking) begin
            return;
        end
        checked_cycles++;
        for (int index = 0; index < CONTROLS; index++) begin
            if ($isunknown(controls[index])) begin
                if (unknown_cycles[index] == 0) begin
                    first_unknown[index] = $realtime;
                    $display("XCHECK unknown %s at %0.3f ns, %s", control_name(index), $realtime, phase);
                end
                unknown_cycles[index]++;
            end
        end
    endtask

    // every cycle of either clock, midway between its rising edges
    always @(negedge clk) begin
        check_controls();
    end

    always @(negedge reg_clk) begin
        check_controls();
    end

    // ========================================================================
    // Register transfer
    // ========================================================================

    // Inputs change on the falling edge of reg_clk, where the block samples
    // none of them.
    task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
        int cycles;

        @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;

        cycles = 0;
        while (reg_ack !== 1'b1 && cycles < ACK_CYCLES) begin
            @(negedge reg_clk);
            cycles++;
        end
        if (reg_ack !== 1'b1) begin
            $display("XCHECK FAIL no reg_ack within %0d reg_clk cycles, %s", ACK_CYCLES, phase);
            errors++;
        end
        read_data = reg_rdata;

        reg_req = 1'b0;
        cycles = 0;
        while (reg_ack !== 1'b0 && cycles < ACK_CYCLES) begin
            @(negedge reg_clk);
            cycles++;
        end
        if (reg_ack !== 1'b0) begin
            $display("XCHECK FAIL reg_ack still high %0d reg_clk cycles after reg_req fell, %s", ACK_CYCLES, phase);
            errors++;
        end
        reg_write = 1'b0;
        reg_addr  = 8'd0;
        reg_wdata = 32'd0;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [31:0] read_data;

    initial begin
        for (int index = 0; index < CONTROLS; index++) begin
            unknown_cycles[index] = 0;
        end

        // clocks run on an unknown state, then both resets for the minimum
        repeat (BEFORE_CYCLES) @(posedge reg_clk);
        #1.0;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        #(RESET_NS);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        checking  = 1'b1;
        release_time = $realtime;

        phase = "idle after reset";
        repeat (IDLE_CYCLES) @(posedge clk);

        phase = "register write";
        transfer(1'b1, ADDRESS_IRQ_ENABLE, WRITE_VALUE, read_data);

        phase = "register read";
        transfer(1'b0, ADDRESS_IRQ_ENABLE, 32'd0, read_data);
        if ($isunknown(read_data)) begin
            $display("XCHECK FAIL reg_rdata %h unknown while reg_ack is high", read_data);
            errors++;
        end else if (read_data !== WRITE_VALUE) begin
            $display("XCHECK FAIL IRQ_ENABLE read %h, %h written", read_data, WRITE_VALUE);
            errors++;
        end

        phase = "idle after the transfers";
        repeat (IDLE_CYCLES) @(posedge clk);

        // --------------------------------------------------------------------
        // Verdict
        // --------------------------------------------------------------------

        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_cycles[index] != 0) begin
                $display("XCHECK FAIL %s unknown in %0d checks from %0.3f ns", control_name(index),
                         unknown_cycles[index], first_unknown[index]);
                errors++;
            end
        end
        $display("XCHECK %0d checks of %0d control outputs, from %0.3f ns to %0.3f ns",
                 checked_cycles, CONTROLS, release_time, $realtime);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
