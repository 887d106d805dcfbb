# ============================================================================
# eco.tcl : last timing repairs on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(RCB_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The extraction runs in a session of its own on the written database,
# because extract_parasitics drops the router's patches from the database
# it runs on, and the timer reads coupling capacitance only from a file.
proc rcb_read_parasitics {odb} {
  if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    puts "eco: parasitics from $::env(ECO_SPEF_SLOW) and $::env(ECO_SPEF_FAST)"
    return
  }
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  file delete $spef
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -no_splash -no_init -exit -threads 1 $::env(RCB_FLOW)/eco_extract.tcl \
    > $::env(LOG_DIR)/5_4_eco_extract.log 2>@1
  read_spef $spef
  puts "eco: parasitics extracted from $odb with $::env(RCX_RULES)"
}
rcb_read_parasitics $::env(RESULTS_DIR)/5_route.odb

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
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02}]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "eco: no violation, the routed database is kept"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Edits
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The routed database keeps no global route, and without guides the router
# treats the untouched wires as strays. A global route of the whole design
# gives every net its guides again before the incremental one.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# The resizer's hold repair inserted nothing on the extracted database, so
# each hold miss gets a delay cell ahead of its endpoint pin, where the
# pin's setup slack can carry it.
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set count 0
for {set round 1} {$round <= 3} {incr round} {
  set misses 0
  set pins {}
  foreach pin [all_registers -data_pins] {
    set pin_hold [get_property $pin slack_min]
    if {$pin_hold eq "" || [string match *INF* $pin_hold] || $pin_hold >= $hold_margin} { continue }
    incr misses
    set pin_setup [get_property $pin slack_max]
    if {$pin_setup eq "" || $pin_setup < 2.0} {
      puts "eco: [get_full_name $pin] keeps its hold miss, setup slack $pin_setup ns"
      continue
    }
    lappend pins $pin
  }
  if {$misses == 0} { break }
  puts "eco: round $round, $misses hold misses, [llength $pins] delay cells"
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
  if {[llength $pins] == 0} { break }
}
puts "eco: $count delay cells"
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
# The router cannot read back the jogs it left at the off-grid macro and
# port pins (DRT-1010), so those nets are routed again too.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
  set off_grid [expr {[llength [$net getBTerms]] > 0}]
  foreach it [$net getITerms] {
    if {[[[$it getInst] getMaster] isBlock]} { set off_grid 1 }
  }
  if {$off_grid} { dict set changed [$net getName] $net }
}
puts "eco: [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental -allow_congestion
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
# A patch that the router leaves with violations is not kept.
proc rcb_eco_route {drc_report} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 930 "eco: the detailed route left violations, see $drc_report"
  }
}
rcb_eco_route $drc_report

# The nets routed again can break the antenna rule (four did in the trial
# on the layout of run c6), so diodes are repaired as in the route stage.
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {![check_antennas]} { break }
  puts "eco: antenna repair, round $round"
  if {![repair_antennas]} { break }
  rcb_eco_route $drc_report
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
rcb_read_parasitics $::env(RESULTS_DIR)/5_4_eco.odb
lassign [rcb_slacks] setup hold
puts [format "eco: after, setup %.3f ns, hold %.3f ns" $setup $hold]
report_tns
