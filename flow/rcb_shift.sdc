# ============================================================================
# rcb_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clocks at one phase.
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n reg_rst_n scan_mode scan_en scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {re_valid re_i* re_q* re_sof re_eof}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports cmb_ready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {reg_req reg_write reg_addr* reg_wdata*}]

set_load 0.010 [get_ports {clk reg_clk rst_n reg_rst_n scan_mode scan_en scan_in* scan_out*}]
set_load 0.010 [get_ports re_*]
set_load 0.020 [get_ports cmb_*]
set_load 0.010 [get_ports reg_*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds both test controls high. scan_mode bypasses the reset
# synchronizers, and scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# RE input, clk, 10 ns
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

set re_inputs [get_ports {re_valid re_i* re_q* re_sof re_eof}]
set_input_delay  {*}$core_edge -min 0.0 $re_inputs
set_input_delay  {*}$core_edge -max 10.0 $re_inputs
set_output_delay {*}$core_edge -min 0.0 [get_ports re_ready]
set_output_delay {*}$core_edge -max 10.0 [get_ports re_ready]

# ----------------------------------------------------------------------------
# Combined output, clk, 10 ns
# ----------------------------------------------------------------------------

set cmb_outputs [get_ports {cmb_valid cmb_data* cmb_sof cmb_eof}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports cmb_ready]
set_input_delay  {*}$core_edge -max 10.0 [get_ports cmb_ready]
set_output_delay {*}$core_edge -min 0.0 $cmb_outputs
set_output_delay {*}$core_edge -max 10.0 $cmb_outputs

# ----------------------------------------------------------------------------
# Register port, reg_clk, 10 ns
# ----------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay  {*}$register_edge -min 0.0 $reg_inputs
set_input_delay  {*}$register_edge -max 10.0 $reg_inputs
set_output_delay {*}$register_edge -min 0.0 $reg_outputs
set_output_delay {*}$register_edge -max 10.0 $reg_outputs

# ----------------------------------------------------------------------------
# Scan data, 10 ns
# ----------------------------------------------------------------------------

# Every chain starts on clk flops. The reg_clk flops form the tail of the
# last chain, which therefore ends in reg_clk.
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports scan_in*]
set_input_delay  {*}$core_edge -max 10.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -min 0.0 $scan_clk_outputs
set_output_delay {*}$core_edge -max 10.0 $scan_clk_outputs
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -max 10.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The functional crossings stay in place in shift, where their flops take
# the scan input, so they keep the functional bound and no hold check. The
# one chain step from clk to reg_clk passes a lockup latch that holds its
# data for half a shift period, far beyond any skew between the trees.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n assert at any time and are released through the reset
# synchronizer of their domain, so their paths are bounded like a crossing.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
