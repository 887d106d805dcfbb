# ============================================================================
# handoff_layout.tcl : view constraints and port timing of one corner
# ============================================================================

source [file join [file dirname [info script]] handoff_ports.tcl]

set corner   [handoff_setting HANDOFF_CORNER]
set func_sdc [handoff_file [handoff_setting HANDOFF_FUNC_SDC]]
set results  [handoff_setting RESULTS_DIR]
set spef     [handoff_file $results/6_final.spef]

foreach lib [handoff_libraries] {
    read_liberty [handoff_file $lib]
}
read_db [handoff_file $results/6_final.odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints of the view
# ----------------------------------------------------------------------------

# The timing model counts a driving cell into every arc that starts at its
# port, and a port load into every arc that ends there. The view leaves
# both to the chip, which drives and loads the pins itself. The model takes
# nothing from the port delays, whose reference pins could not be found
# with the divider of the parasitics.
write_sdc_without $func_sdc $results/6_final.sdc {set_driving_cell set_load set_input_delay set_output_delay}

# ----------------------------------------------------------------------------
# Port timing of the layout
# ----------------------------------------------------------------------------

# Every port is timed at the pin from a sharp edge, as the view is. Loads
# must be set before the parasitics are read, or they are not counted.
set layout_sdc $results/check_layout.sdc
write_sdc_without $func_sdc $layout_sdc {set_driving_cell set_input_delay set_output_delay}
read_sdc $layout_sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

read_parasitics $spef
set plain [measure_ports]

# Timed again with the derates of the constraints, to give the margin that
# the view leaves out at its check arcs.
foreach {name command} [sdc_commands $layout_sdc] {
    if {$name eq "set_timing_derate"} {
        eval $command
    }
}
set derated [measure_ports]

set channel [open $results/check.figures w]
puts $channel [dict create plain $plain derated $derated]
close $channel

# ----------------------------------------------------------------------------
# Wrapper of the view
# ----------------------------------------------------------------------------

# One instance of the block with its ports by the same names, so that the
# view can be timed as the chip will time it.
set buses [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        set base $name
        dict set buses $base {}
    }
    dict set directions $base [string tolower [$bterm getIoType]]
}

set lines [list "module rcb_view_check ([join [dict keys $buses] {, }]);"]
set connections {}
dict for {base indices} $buses {
    set direction [dict get $directions $base]
    if {[llength $indices]} {
        set indices [lsort -integer $indices]
        lappend lines "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    } else {
        lappend lines "  $direction $base;"
    }
    lappend connections "    .$base\($base\)"
}
lappend lines "  [$block getName] u_block ("
lappend lines [join $connections ",\n"]
lappend lines "  );"
lappend lines "endmodule"

set channel [open $results/check_wrapper.v w]
puts $channel [join $lines "\n"]
close $channel
puts "handoff: $corner figures of [dict size $plain] data ports"
