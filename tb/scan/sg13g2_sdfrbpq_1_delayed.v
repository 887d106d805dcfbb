// ============================================================================
// sg13g2_sdfrbpq_1_delayed.v : kit scan flop with a clock-to-Q delay
// ============================================================================

`timescale 1ns/10ps

`ifndef GATESIM_Q_DELAY
`define GATESIM_Q_DELAY 0.1
`endif

// The kit's model has no delay, and in Icarus a flop behind a deeper clock
// branch then samples the new value of a flop behind a shallower one. The
// netlist is simulated with its flops renamed to this wrapper.
module sg13g2_sdfrbpq_1_delayed (Q, CLK, D, RESET_B, SCD, SCE);

    output Q;
    input  CLK;
    input  D;
    input  RESET_B;
    input  SCD;
    input  SCE;

    wire state;

    sg13g2_sdfrbpq_1 u_cell (
        .Q       (state),
        .CLK     (CLK),
        .D       (D),
        .RESET_B (RESET_B),
        .SCD     (SCD),
        .SCE     (SCE)
    );

    assign #(`GATESIM_Q_DELAY) Q = state;

endmodule
