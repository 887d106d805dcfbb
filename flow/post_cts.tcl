# ============================================================================
# post_cts.tcl : macro clock branch, constraints on the built tree, repair
# ============================================================================

# ----------------------------------------------------------------------------
# Latency padding out of the trunk
# ----------------------------------------------------------------------------

# The tree builder pads the shallow gated branches with delay buffers above
# their gates, where they toggle in every cycle, idle included (about 1 mW
# in run c8). They go, and the paths that then miss are repaired below.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} { continue }
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input_net }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "post_cts: $removed delay buffers taken out of the tree"

source $::env(RCB_FLOW)/macro_clock.tcl
rcb_clock_macros_early

# The port delays count from the mean arrival of the built tree, so the
# constraints are read again before repair. The flow has unset SDC_FILE here.
set ::clock_tree_built 1
source $::env(RCB_SDC)
estimate_parasitics -placement

# Leaf buffers of sg13g2_buf_2 and _4 left some clock pins at 204 ps at the
# typical corner, against sign-off's 150 ps. The driver of every clock pin
# whose edge is slower than 0.20 ns (slow corner, about 0.125 ns typical)
# gets the next size up, twice at most, here and again once the early port
# registers have their clock buffers.
proc rcb_size_slow_clock_pins {} {
  set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= 0.20} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if {[dict exists $next_size [get_property $cell ref_name]]} {
          dict set drivers [get_full_name $cell] $cell
        }
      }
    }
    puts "post_cts: round $round, [dict size $drivers] clock buffers sized up"
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name cell} $drivers {
      replace_cell $cell [lindex [get_lib_cells */[dict get $next_size [get_property $cell ref_name]]] 0]
    }
    estimate_parasitics -placement
  }
}
rcb_size_slow_clock_pins

# The head of a scan chain deep in a lane's gated tree came 0.501 ns after
# the mean arrival in run c7, against sign-off's 0.5 ns for port registers.
source $::env(RCB_FLOW)/port_skew.tcl
for {set round 1} {$round <= 2} {incr round} {
  set sized [rcb_size_late_port_clocks 0.40]
  puts "post_cts: port skew round $round, $sized clock buffers sized up"
  if {$sized == 0} {
    break
  }
  estimate_parasitics -placement
}

for {set round 1} {$round <= 20} {incr round} {
  set padded [rcb_pad_early_port_clocks 0.30]
  puts "post_cts: early port registers round $round, $padded clock buffers inserted"
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

rcb_size_slow_clock_pins

source $::env(RCB_FLOW)/scan_order.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

source $::env(RCB_FLOW)/clock_ndr.tcl
