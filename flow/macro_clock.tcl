# ============================================================================
# macro_clock.tcl : clock the SRAM macros early from the built trunk
# ============================================================================

# Sourced by post_cts.tcl once the tree is built. For each macro, the
# macro's clock pins get a local sg13g2_buf_8 beside them, fed from the
# unbuffered-by-gate trunk of clk: the trunk net whose arrival lies at or
# below the registers' mean arrival less RCB_MACRO_LEAD (less one buffer)
# and whose driver is nearest to the macro. The lead is measured again on
# the final layout by scripts/clock_report.tcl.

proc rcb_trunk_nets {root_net} {
  # Nets reached from the root through buffers only: the ungated trunk.
  set result {}
  set todo [list $root_net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend result $net
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} { continue }
      set inst [$it getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { continue }
      if {[string match sg13g2_inv_* $master]} { continue }
      foreach ot [$inst getITerms] {
        if {[$ot isOutputSignal] && [$ot getNet] ne "NULL"} {
          lappend todo [$ot getNet]
        }
      }
    }
  }
  return $result
}

proc rcb_net_loads {net} {
  set n 0
  foreach it [$net getITerms] { if {[$it isInputSignal]} { incr n } }
  return $n
}

proc rcb_net_driver {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
  return "NULL"
}

proc rcb_clock_macros_early {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set lead  $::env(RCB_MACRO_LEAD)
  set buf_delay 0.30
  set buf_master [$db findMaster sg13g2_buf_8]

  estimate_parasitics -placement

  # Mean arrival at the clk registers' clock pins (latest corner).
  set sum 0.0
  set n 0
  foreach p [all_registers -clock clk -clock_pins] {
    set a [get_property $p arrival_max_rise]
    if {$a eq "" || [string match *INF* $a]} { continue }
    set sum [expr {$sum + $a}]
    incr n
  }
  if {$n == 0} { error "macro_clock: no clk register arrival" }
  set mean [expr {$sum / $n}]
  set target [expr {$mean - $lead - $buf_delay}]
  puts [format "macro_clock: %d clk register pins, mean arrival %.3f ns, tap target %.3f ns" $n $mean $target]

  # Candidate taps on the trunk, with their driver's arrival and place.
  set groups [dict create]
  foreach entry $::rcb_macro_clk {
    lassign $entry inst_name pin net_name
    dict lappend groups [list $inst_name $net_name] $pin
  }
  set k 0
  dict for {key pins} $groups {
    lassign $key inst_name net_name
    set root [$block findNet $net_name]
    if {$root eq "NULL"} { error "macro_clock: net $net_name is gone" }
    set inst [$block findInst $inst_name]
    set it0 [$inst findITerm [lindex $pins 0]]
    set box [$it0 getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    set best "NULL"
    set best_d 1e18
    set best_a 0
    foreach net [rcb_trunk_nets $root] {
      if {[rcb_net_loads $net] >= 8} { continue }
      set drv [rcb_net_driver $net]
      if {$drv eq "NULL"} {
        # The port net: arrival 0 at the port.
        set a 0.0
        set bt [lindex [$net getBTerms] 0]
        set loc [$bt getFirstPinLocation]
        set dx [lindex $loc 1]
        set dy [lindex $loc 2]
      } else {
        set sp [get_pins [[$drv getInst] getName]/[[$drv getMTerm] getName]]
        set a [get_property $sp arrival_max_rise]
        set loc [[$drv getInst] getLocation]
        set dx [lindex $loc 0]
        set dy [lindex $loc 1]
      }
      if {$a > $target} { continue }
      set d [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$d < $best_d} { set best $net; set best_d $d; set best_a $a }
    }
    if {$best eq "NULL"} { error "macro_clock: no trunk net for $inst_name" }

    # Local buffer beside the pins, outside the halo.
    set mbox [$inst getBBox]
    set by [expr {(abs($py - [$mbox yMin]) < abs($py - [$mbox yMax])) ? [$mbox yMin] - 25000 : [$mbox yMax] + 25000}]
    set buf [odb::dbInst_create $block $buf_master "clk_macro_buf_$k"]
    $buf setLocation $px $by
    $buf setPlacementStatus PLACED
    set out [odb::dbNet_create $block "clk_macro_$k"]
    $out setSigType CLOCK
    [$buf findITerm A] connect $best
    [$buf findITerm X] connect $out
    foreach pin $pins { [$inst findITerm $pin] connect $out }
    global_connect
    puts [format "macro_clock: %s %s from %s (arrival %.3f ns, %.0f um away)" \
      $inst_name $pins [$best getName] $best_a [expr {$best_d / 1000.0}]]
    incr k
  }
  detailed_placement
  estimate_parasitics -placement
  foreach entry $::rcb_macro_clk {
    lassign $entry inst_name pin net_name
    set a [get_property [get_pins $inst_name/$pin] arrival_max_rise]
    puts [format "macro_clock: %s/%s arrival %.3f ns, %.3f ns before the register mean" $inst_name $pin $a [expr {$mean - $a}]]
  }
}
