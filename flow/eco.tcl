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
  set slow $::env(RESULTS_DIR)/5_4_eco_slow.spef
  set fast $::env(RESULTS_DIR)/5_4_eco_fast.spef
  file delete $slow $fast
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF_SLOW=$slow ECO_EXTRACT_SPEF_FAST=$fast \
    $::env(OPENROAD_EXE) -no_splash -no_init -exit -threads 1 $::env(RCB_FLOW)/eco_extract.tcl \
    > $::env(LOG_DIR)/5_4_eco_extract.log 2>@1
  read_spef -corner slow $slow
  read_spef -corner fast $fast
  puts "eco: parasitics extracted from $odb with $::env(RCX_RULES), capacitance x 1.12 slow and x 0.88 fast"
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

# SRAM input slew
# The SRAM inputs allow 0.5952 ns at the slow corner, and sign-off reads
# that corner with 12% more capacitance than this extraction, so their pins
# are held to ECO_MACRO_SLEW here. Tie nets are left out.
set macro_slew [expr {[info exists ::env(ECO_MACRO_SLEW)] ? $::env(ECO_MACRO_SLEW) : 0.50}]
set slow_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*" *] -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $macro_slew} { continue }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
  if {$driver eq "" || [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  puts [format "eco: %s slew %.3f ns, driven by %s" [get_full_name $pin] $slew [get_full_name $driver]]
  lappend slow_pins $pin
}

# Capacitance
# A port buffer left at sg13g2_buf_1 far from its pin read 314 fF at sign-off
# in run c10, against its 300 fF, so every driver over its limit on this
# extraction is sized up below. In run c13 a repair buffer under its limit
# here read 307 fF at sign-off, after the ECO's routing and antenna diodes,
# so a buffer is sized up from ECO_CAP_MARGIN (10%) below its limit: the
# design-wide limit is set to that share of each size's Liberty limit in
# turn, and the pins that break it on a buffer of that size are taken.
set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 0.10}]
proc rcb_cap_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}
set heavy_pins {}
foreach name [rcb_cap_violators] {
  lappend heavy_pins $name
  puts "eco: $name over its capacitance limit"
}
# Liberty limits of the buffer outputs at the slow corner, in pF
set buffer_cap_limits {sg13g2_buf_1 0.3 sg13g2_buf_2 0.6 sg13g2_buf_4 1.2}
dict for {master limit} $buffer_cap_limits {
  set_max_capacitance [expr {$limit * (1.0 - $cap_margin)}] [current_design]
  foreach name [rcb_cap_violators] {
    if {[get_property [get_cells -of_objects [get_pins $name]] ref_name] ne $master} { continue }
    if {[lsearch -exact $heavy_pins $name] >= 0} { continue }
    lappend heavy_pins $name
    puts "eco: $name within [expr {round($cap_margin * 100)}]% of its capacitance limit"
  }
}
# A design-wide limit above every Liberty limit leaves those in force.
set_max_capacitance 1000 [current_design]

# Port registers
source $::env(RCB_FLOW)/port_skew.tcl
set port_skew_limit [expr {[info exists ::env(ECO_PORT_SKEW)] ? $::env(ECO_PORT_SKEW) : 0.45}]

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02}]
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set port_clocks [rcb_size_late_port_clocks $port_skew_limit]
puts "eco: $port_clocks clock buffers sized up for port registers"
set port_early [rcb_pad_early_port_clocks $port_skew_limit 0]
puts "eco: $port_early leaf nets with port registers over $port_skew_limit ns early"
if {$setup >= $setup_margin && $hold >= $hold_margin && [llength $slow_pins] == 0 && [llength $heavy_pins] == 0 \
    && $port_clocks == 0 && $port_early == 0} {
  puts "eco: no violation, the routed database is kept"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Edits

# The routed database keeps no global route, and without guides the router
# treats the untouched wires as strays. A global route of the whole design
# gives every net its guides again before the incremental one.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# A slow SRAM input gets a larger driver where that is a buffer, and a
# buffer of its own beside the pin otherwise.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set resized {}
set count 0
foreach pin $slow_pins {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  if {[dict exists $resized [get_full_name $driver]]} { continue }
  if {[regexp {^sg13g2_buf_([124])$} [get_property $driver ref_name] -> size]} {
    set master sg13g2_buf_[expr {min(4 * $size, 8)}]
    replace_cell $driver [lindex [get_lib_cells */$master] 0]
    dict set resized [get_full_name $driver] $master
    puts "eco: [get_full_name $driver] sized to $master"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -load_pins $pin \
    -location [list $x $y] -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  puts "eco: eco_slew_$count ahead of [get_full_name $pin]"
  incr count
}

# Drivers over their capacitance limit
foreach name $heavy_pins {
  set driver [get_cells -of_objects [get_pins $name]]
  if {[dict exists $resized [get_full_name $driver]]} { continue }
  if {![regexp {^sg13g2_buf_([124])$} [get_property $driver ref_name] -> size]} {
    puts "eco: [get_full_name $driver] is no buffer and keeps its load"
    continue
  }
  set master sg13g2_buf_[expr {min(4 * $size, 8)}]
  replace_cell $driver [lindex [get_lib_cells */$master] 0]
  dict set resized [get_full_name $driver] $master
  puts "eco: [get_full_name $driver] sized to $master"
}

# Early port registers get clock buffers ahead of them, as after the tree
set port_pads 0
for {set round 1} {$round <= 4} {incr round} {
  set padded [rcb_pad_early_port_clocks $port_skew_limit]
  if {$padded == 0} { break }
  incr port_pads $padded
}
puts "eco: $port_pads clock buffers ahead of early port registers"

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
    # A macro's origin can lie hundreds of microns from its pin, and the
    # delay cell's weak output must not drive that far.
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$inst getLocation] x y
    }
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
# The routing of this stage and its diodes can take a buffer over its
# capacitance limit after all (a port buffer under 90% before the route
# read over 100% after it on the database of run c13). The routed patch is
# extracted, and a buffer over its limit is sized up and its nets routed
# again, twice at most.
for {set round 1} {$round <= 2} {incr round} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  rcb_read_parasitics $::env(RESULTS_DIR)/5_4_eco.odb
  set over {}
  foreach name [rcb_cap_violators] {
    set driver [get_cells -of_objects [get_pins $name]]
    if {![regexp {^sg13g2_buf_([124])$} [get_property $driver ref_name] -> size]} {
      puts "eco: routed, $name over its capacitance limit, no buffer"
      continue
    }
    lappend over $driver
  }
  if {[llength $over] == 0} { break }
  global_route -start_incremental
  set moved [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set moved [$inst getName] [$inst getLocation]
  }
  foreach driver $over {
    regexp {^sg13g2_buf_([124])$} [get_property $driver ref_name] -> size
    set master sg13g2_buf_[expr {min(4 * $size, 8)}]
    replace_cell $driver [lindex [get_lib_cells */$master] 0]
    puts "eco: routed, round $round, [get_full_name $driver] sized to $master"
  }
  detailed_placement
  check_placement -verbose
  set again [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set sized [expr {[lsearch -exact [lmap d $over {get_full_name $d}] $name] >= 0}]
    if {!$sized && [dict exists $moved $name] && [dict get $moved $name] eq [$inst getLocation]} { continue }
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      dict set again [$net getName] $net
    }
  }
  puts "eco: routed, round $round, [dict size $again] nets to route again"
  dict for {name net} $again {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  rcb_eco_route $drc_report
  for {set antenna 1} {$antenna <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr antenna} {
    if {![check_antennas]} { break }
    puts "eco: routed, round $round, antenna repair $antenna"
    if {![repair_antennas]} { break }
    rcb_eco_route $drc_report
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
rcb_read_parasitics $::env(RESULTS_DIR)/5_4_eco.odb
lassign [rcb_slacks] setup hold
puts [format "eco: after, setup %.3f ns, hold %.3f ns" $setup $hold]
foreach name [rcb_cap_violators] {
  puts "eco: after, $name over its capacitance limit"
}
report_tns
