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
    # The functional SDC leaves the clocks ideal, and the estimate skips
    # the nets of an ideal clock, so the clock wire of a built tree read
    # zero and the estimate at the tree fell a point or more short of the
    # final layout. The clocks are propagated for the estimate only, so the
    # timing view stays that of the final measurement.
    source $::env(POWER_RC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    unset_propagated_clock [all_clocks]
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
        # The dummy loads of the clock tree leave their outputs unconnected.
        if {[[sta::sta_to_db_pin [get_pins $listed]] getNet] eq "NULL"} {
            continue
        }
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
proc rcb_unit_of {name} {
    set path [split $name /]
    if {[llength $path] == 1} {
        set unit "top level"
    } elseif {[string match g_bin* [lindex $path 0]] && [llength $path] > 2} {
        set unit [join [lrange $path 0 1] /]
    } else {
        set unit [lindex $path 0]
    }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
}

# Cells of the clock network: the tree builder's buffers, dummy loads and
# delay buffers, and the buffers of the SRAM clock branch.
proc rcb_is_clock_cell {name} {
    return [regexp {^(clkbuf|clkload|delaybuf|clk_macro_buf)} $name]
}

# A clock network cell is charged to the unit of the clock gate that drives
# its branch, found by walking up through the clock network cells, or to the
# trunk when no gate lies above it, so that the report shows which branches
# run in each run.
proc rcb_clock_branch {cell} {
    set cur $cell
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [get_pins -quiet -of_objects $cur -filter "direction==input"]
        if {[llength $input] != 1} {
            return "clock tree, trunk"
        }
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"]
        if {[llength $driver] != 1} {
            return "clock tree, trunk"
        }
        set above [get_cells -of_objects $driver]
        if {[string match *gcp* [get_property $above ref_name]]} {
            return "clock tree, [rcb_unit_of [get_full_name $above]]"
        }
        if {![rcb_is_clock_cell [get_full_name $above]]} {
            return "clock tree, trunk"
        }
        set cur $above
    }
    error "power: the clock branch of [get_full_name $cell] is deeper than 64 cells"
}

set scene [sta::cmd_scene]
array set unit_power {}
foreach cell [get_cells *] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        continue
    }
    set name [get_full_name $cell]
    if {[rcb_is_clock_cell $name]} {
        set unit [rcb_clock_branch $cell]
    } else {
        set unit [rcb_unit_of $name]
    }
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
