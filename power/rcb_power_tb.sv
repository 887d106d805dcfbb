// ============================================================================
// rcb_power_tb.sv : testbench wrapper that records switching activity
// ============================================================================

module rcb_power_tb;

    rcb_tb bench ();

    initial begin
        string activity_file;
        if (!$value$plusargs("activity=%s", activity_file)) begin
            activity_file = "activity.saif";
        end
        $dumpfile(activity_file);
        $dumpvars(0, bench.dut);
    end

endmodule
