# ============================================================================
# rcb.toml : sign-off configuration of level rcb
# ============================================================================

include = "signoff/rcb.limits.toml"
design  = "design.json"

# DRC took 134 minutes in run c14, and in a trial beside other runs it did
# not end within the default limit of 180 minutes, so every time-out is
# taken four times.
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/rcb/results/ihp-sg13g2/rcb/base/1_2_yosys.v"
odb   = "build/rcb/results/ihp-sg13g2/rcb/base/$stage.odb"
gds   = "build/rcb/results/ihp-sg13g2/rcb/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Further runs of the testbench
# ----------------------------------------------------------------------------

# The bench holds its twelve runs at most, so the runs of STOP after the end
# of a search and of DETECT read during an update are a second list of the
# same testbench.
[[extra_bench]]
top      = "rcb_tb"
files    = ["tb/rcb_tb.sv"]
plusargs = ["+test=stop_after_end +seed=4", "+test=detect_read +seed=5", "+test=detect_queue"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/rcb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rcb_shift.sdc"]

# The specification budgets the scan ports in shift alone. In func they keep
# the shift minimum and the largest functional port budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Register crossing
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.cross_req"]
reason = "request level from reg_clk into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cross_ack"]
reason = "acknowledge level from the core into the reg_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.irq"]
reason = "interrupt level from the core into the reg_clk synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["u_regport.hold_write", "u_regport.hold_address", "u_regport.hold_wdata"]
gated_by = ["u_regs.u_request_sync.q"]
reason   = "held request, stable from before the request level rises until the acknowledge returns"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.cross_rdata"]
gated_by = ["u_regport.u_ack_sync.q"]
reason   = "read data held in the core from before the acknowledge level rises"

# Each raw reset reaches only the reset synchronizers that it clears.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.release_meta", "u_core_reset.release_q"]
modes  = ["func"]
reason = "the core reset asserts at once and is released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_ack_reset.release_meta", "u_ack_reset.release_q"]
modes  = ["func"]
reason = "the reg_clk copy of the core reset clears no flop and only blocks reg_ack, whose flop alone samples its assertion"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_port_reset.release_meta", "u_port_reset.release_q"]
modes  = ["func"]
reason = "the register reset asserts at once and is released through the reg_clk reset synchronizer"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets straight to the flops and holds them inactive while it shifts"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_latch"]
modes  = ["shift"]
reason = "the one chain step from clk to reg_clk passes a lockup latch open while clk is low, and both clocks come from the tester at one phase"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after the first placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "lockup latch between the clk and reg_clk parts of the last scan chain"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than 24 bits, so the top byte of the write data is never read"
