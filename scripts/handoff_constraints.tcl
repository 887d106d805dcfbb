# ============================================================================
# handoff_constraints.tcl : delivered constraints on the delivered netlist
# ============================================================================

# Run by OpenSTA with HANDOFF_SDC, HANDOFF_NETLIST and PDK_ROOT set. Every
# finding is printed as one line for the caller to judge.
foreach name {HANDOFF_SDC HANDOFF_NETLIST PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HANDOFF ERROR: $name is not set"
        exit 1
    }
}
set sdc     $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Commands of the file
# ----------------------------------------------------------------------------

# The file is evaluated in an interpreter that knows the SDC commands and
# nothing else, so a helper script, a proc or any other Tcl is caught
# wherever it stands, inside brackets too.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
    current_design current_instance expr get_cells get_clocks get_lib_cells get_lib_pins
    get_libs get_nets get_pins get_ports group_path list set set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
    set_driving_cell set_false_path set_fanout_load set_hierarchy_separator
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
    set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
    set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
    set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
    set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}

set counts  [dict create]
set foreign {}
proc count_command {name args} {
    dict incr ::counts $name
    return ""
}
proc foreign_command {name args} {
    lappend ::foreign $name
    return ""
}

set reader [interp create]
foreach command [$reader eval {info commands}] {
    if {$command ne "rename"} {
        $reader eval [list rename $command {}]
    }
}
$reader eval {rename rename {}}
foreach command $sdc_commands {
    interp alias $reader $command {} count_command $command
}
interp alias $reader unknown {} foreign_command

set channel [open $sdc]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
    puts "SDC TEXT ERROR [string map {"\n" " "} $message]"
    exit 1
}
interp delete $reader

set total 0
dict for {name count} $counts {
    incr total $count
}
puts "SDC COMMANDS $total"
puts "SDC FOREIGN [llength $foreign] [lsort -unique $foreign]"

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design rcb_top

puts "SDC BEGIN"
read_sdc $sdc
puts "SDC END"

puts "SETUP BEGIN"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "SETUP END"
puts "REPORT COMPLETE"
