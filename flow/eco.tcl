# ============================================================================
# eco.tcl : last timing repairs on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(RCB_SDC)
set_propagated_clock [all_clocks]

# Parasitics
proc rcb_read_parasitics {} {
  if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    puts "eco: parasitics from $::env(ECO_SPEF_SLOW) and $::env(ECO_SPEF_FAST)"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    puts "eco: parasitics extracted with $::env(RCX_RULES)"
  }
}
rcb_read_parasitics

# Worst slack in ns; the timer gives seconds.
proc rcb_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

lassign [rcb_slacks] setup hold
puts [format "eco: before, setup %.3f ns, hold %.3f ns" $setup $hold]
report_tns
report_worst_slack -max
report_worst_slack -min

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "eco: no violation, the routed database is kept"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Edits
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin [expr {$hold_margin + 0.02}] -skip_buffer_removal -verbose
}
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -verbose
}
detailed_placement
check_placement -verbose

set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set changed [$net getName] $net
  }
}
puts "eco: [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

rcb_read_parasitics
lassign [rcb_slacks] setup hold
puts [format "eco: after, setup %.3f ns, hold %.3f ns" $setup $hold]
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
