# ============================================================================
# power.tcl : typical-corner power of one testbench run
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]

read_sdc $::env(POWER_SDC)
set run_dir $::env(POWER_RUN_DIR)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
}

# Drivers of loaded nets that have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> listed]} {
        continue
    }
    if {[get_pins -quiet $listed] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $listed]]
    } elseif {[get_ports -quiet $listed] ne ""} {
        set net [get_nets -quiet $listed]
    } else {
        error "report_parasitic_annotation lists $listed, which is no pin"
    }
    if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction==input"] ne ""} {
        lappend unannotated $listed
    }
}
set channel [open $run_dir/parasitics.txt w]
puts $channel "unannotated [llength $unannotated]"
foreach name $unannotated {
    puts $channel " $name"
}
close $channel

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

rename_slashed_instances
read_saif -scope rcb_power_tb/bench/dut $::env(POWER_SAIF)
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

# ----------------------------------------------------------------------------
# Standard-cell power by unit
# ----------------------------------------------------------------------------

# Instance names keep the RTL hierarchy, so the first level names the unit
# and, inside a bin, the second level names its lane, phasor or bank port.
set scene [sta::cmd_scene]
array set unit_power {}
foreach cell [get_cells *] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        continue
    }
    set path [split [get_full_name $cell] /]
    if {[regexp {^clk(buf|load)} [lindex $path 0]]} {
        set unit "clock tree"
    } elseif {[llength $path] == 1} {
        set unit "top level"
    } elseif {[string match g_bin* [lindex $path 0]] && [llength $path] > 2} {
        set unit [join [lrange $path 0 1] /]
    } else {
        set unit [lindex $path 0]
    }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    set total [lindex [sta::instance_power $cell $scene] 3]
    if {[info exists unit_power($unit)]} {
        set unit_power($unit) [expr {$unit_power($unit) + $total}]
    } else {
        set unit_power($unit) $total
    }
}
set units [open $run_dir/units.txt w]
foreach unit [lsort [array names unit_power]] {
    puts $units "$unit\t$unit_power($unit)"
}
close $units
