# ============================================================================
# port_skew.tcl : clock arrival of the registers on port paths
# ============================================================================

# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean arrival at the registers, since the port budgets count from that mean.
# The reset, clock and scan-control ports have no budget and are left out.
proc rcb_port_registers {} {
  set skip {clk reg_clk rst_n reg_rst_n scan_en scan_mode}
  set registers [dict create]
  foreach port [all_inputs] {
    if {[get_name $port] in $skip} { continue }
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set registers [get_full_name $cell] $cell
      }
    }
  }
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 100000] {
      set pin [get_property $path startpoint]
      if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set registers [get_full_name $cell] $cell
      }
    }
  }
  return $registers
}

# The clock buffer ahead of each port register that is later than limit
# (ns, slow corner, late arrival) after its clock's mean gets the next size
# up. Returns the number of buffers sized.
proc rcb_size_late_port_clocks {limit} {
  set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  set registers [rcb_port_registers]
  set drivers [dict create]
  foreach clock {clk reg_clk} {
    set sum 0.0
    set count 0
    set members [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || [string match *INF* $arrival]} { continue }
      set sum [expr {$sum + $arrival}]
      incr count
      dict set members [get_full_name $pin] $arrival
    }
    if {$count == 0} { continue }
    set mean [expr {$sum / $count}]

    dict for {name cell} $registers {
      foreach pin [get_pins -quiet -of_objects $cell] {
        if {![dict exists $members [get_full_name $pin]]} { continue }
        set late [expr {[dict get $members [get_full_name $pin]] - $mean}]
        if {$late <= $limit} { continue }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set buffer [get_cells -quiet -of_objects $driver]
        set master [expr {$buffer eq "" ? "" : [get_property $buffer ref_name]}]
        puts [format "port_skew: %s %.3f ns after the mean of %s, clocked by %s" $name $late $clock $master]

        # A leaf buffer at the largest size passes the step to the one above.
        while {$buffer ne "" && $master eq "sg13g2_buf_8"} {
          set input [get_pins -of_objects $buffer -filter "direction==input"]
          set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
          set buffer [get_cells -quiet -of_objects $driver]
          set master [expr {$buffer eq "" ? "" : [get_property $buffer ref_name]}]
        }
        if {[dict exists $next_size $master]} {
          dict set drivers [get_full_name $buffer] $buffer
        }
      }
    }
  }
  dict for {name buffer} $drivers {
    set master [dict get $next_size [get_property $buffer ref_name]]
    replace_cell $buffer [lindex [get_lib_cells */$master] 0]
  }
  return [dict size $drivers]
}

# Port registers earlier than limit (ns, slow corner) before their clock's
# mean get an sg13g2_buf_2 ahead of their clock pins, one a call, shared by
# the early registers of one leaf net. With the tree's latency padding taken
# out, the registers on shallow branches come up to 1.7 ns early. Returns
# the number of buffers inserted, or with apply 0 the number it would insert.
proc rcb_pad_early_port_clocks {limit {apply 1}} {
  set registers [rcb_port_registers]
  set groups [dict create]
  foreach clock {clk reg_clk} {
    set sum 0.0
    set count 0
    set members [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || [string match *INF* $arrival]} { continue }
      set sum [expr {$sum + $arrival}]
      incr count
      dict set members [get_full_name $pin] $arrival
    }
    if {$count == 0} { continue }
    set mean [expr {$sum / $count}]

    dict for {name cell} $registers {
      foreach pin [get_pins -quiet -of_objects $cell] {
        if {![dict exists $members [get_full_name $pin]]} { continue }
        set early [expr {$mean - [dict get $members [get_full_name $pin]]}]
        if {$early <= $limit} { continue }
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }

  if {!$apply} {
    return [dict size $groups]
  }
  set buffer_cell [lindex [get_lib_cells */sg13g2_buf_2] 0]
  dict for {net pins} $groups {
    set index [incr ::rcb_port_pad_count]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -buffer_name delaybuf_port_$index -net_name delaynet_port_$index
  }
  return [dict size $groups]
}
