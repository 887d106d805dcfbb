# ============================================================================
# clock_wire.tcl : routed clock wire of a database, by layer and level
# ============================================================================
#
# CLOCK_WIRE_ODB  routed database
# CLOCK_WIRE_OUT  folder for nets.tsv (one row a clock net) and layers.tsv
#
# A clock net is a net of a clock port or one driven by a clock gate or by a
# cell of the clock network (tree buffers, dummy loads, delay buffers, the
# SRAM clock buffers). A leaf net drives a register, latch or macro; an
# upper net drives only buffers and gates. Lengths are those of the routed
# segments, vias left out.

read_db $::env(CLOCK_WIRE_ODB)
set out $::env(CLOCK_WIRE_OUT)
file mkdir $out

proc rcb_is_clock_driver {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^(clkbuf|clkload|delaybuf|clk_macro_buf)} [$inst getName]]} {
    return 1
  }
  return [string match *gcp* [[$inst getMaster] getName]]
}

set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach level {upper leaf} {
  foreach layer $layers {
    set length($level,$layer) 0.0
  }
  set count($level) 0
}
set unrouted 0

set nets_file [open $out/nets.tsv w]
puts $nets_file "net\tlevel\trule\tsinks\tlength_um"
foreach net [[ord::get_db_block] getNets] {
  set clock 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk reg_clk}} {
      set clock 1
    }
  }
  set registers 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [rcb_is_clock_driver $iterm]} {
      set clock 1
    }
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[regexp {^(sg13g2_sdf|sg13g2_df|sg13g2_dl|RM_IHPSG13_)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
  }
  if {!$clock} {
    continue
  }
  set level [expr {$registers > 0 ? "leaf" : "upper"}]
  incr count($level)
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  set total 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
  } else {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set path_shape [odb::dbWirePathShape]
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set dx [$shape getDX]
        set dy [$shape getDY]
        set segment [expr {(max($dx, $dy) - min($dx, $dy)) / 1000.0}]
        set length($level,$layer) [expr {$length($level,$layer) + $segment}]
        set total [expr {$total + $segment}]
      }
    }
  }
  puts $nets_file "[$net getName]\t$level\t$rule_name\t$sinks\t[format %.1f $total]"
}
close $nets_file

set layers_file [open $out/layers.tsv w]
puts $layers_file "level\tlayer\tlength_um"
foreach level {upper leaf} {
  foreach layer $layers {
    puts $layers_file "$level\t$layer\t[format %.1f $length($level,$layer)]"
  }
}
close $layers_file
puts "clock_wire: $count(upper) upper and $count(leaf) leaf clock nets, $unrouted without wire"
if {$unrouted > 0} {
  error "clock_wire: $unrouted clock nets have no routed wire"
}
