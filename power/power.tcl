# ============================================================================
# power.tcl : typical-corner power of one testbench run
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]

read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(POWER_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_saif -scope rcb_power_tb/bench/dut $::env(POWER_SAIF)

set run_dir $::env(POWER_RUN_DIR)
report_activity_annotation -report_unannotated > $run_dir/annotation.txt
report_power > $run_dir/power.txt
report_power -instances [get_cells -filter "ref_name=~RM_IHPSG13_*" *] > $run_dir/macros.txt

# design_power gives internal, switching, leakage and total for the whole
# design and then for each group, in this order.
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
set figures [open $run_dir/figures.txt w]
foreach group $groups {
    puts $figures "$group [lrange $values 0 3]"
    set values [lrange $values 4 end]
}
close $figures
