# ============================================================================
# scan_order.tcl : scan chains reordered by clock branch
# ============================================================================

# Chains are stitched by location before the tree exists, so neighbours on
# a chain often sit on branches whose arrivals differ, and nearly every
# scan hop then needs a delay cell for hold. Once the tree is built, each
# chain keeps its flops but visits them branch by branch: by the clock gate
# above them, then by leaf net, each group in nearest-neighbour order. The
# ends of every chain stay in place, with the lockup latch and the reg_clk
# flops of the tail chain.

set block [ord::get_db_block]

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Gate above a clock net, or the clock root, through buffers
proc scan_branch_root {net} {
  while 1 {
    set driver "NULL"
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [$inst getName] }
  }
}

# Nearest-neighbour walk over items {key x y payload} from a start point
proc scan_walk {items start} {
  set ordered {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance -1
    for {set k 0} {$k < [llength $items]} {incr k} {
      set d [scan_distance $here [lrange [lindex $items $k] 1 2]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $k
        set best_distance $d
      }
    }
    set item [lindex $items $best]
    lappend ordered $item
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $ordered
}

proc scan_group_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [scan_centre $inst] ix iy
    incr x $ix
    incr y $iy
  }
  set n [llength $insts]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
set channel [open $chain_file]
set header [gets $channel]
set rows {}
while {[gets $channel line] >= 0} {
  if {$line ne ""} { lappend rows [split $line "\t"] }
}
close $channel

set chains {}
foreach row $rows {
  lassign $row chain position name clock kind
  dict lappend chains $chain [list $position $name $clock $kind]
}

# ----------------------------------------------------------------------------
# New order of each chain's clk flops
# ----------------------------------------------------------------------------

set hops_before 0
set hops_after 0
set moved_buffers 0
dict for {chain entries} $chains {
  # The clk flops ahead of any lockup latch
  set core {}
  set rest {}
  set in_core 1
  foreach entry $entries {
    lassign $entry position name clock kind
    if {$kind ne "flop" || $clock ne "clk"} { set in_core 0 }
    if {$in_core} { lappend core $name } else { lappend rest $entry }
  }
  if {[llength $core] < 4} {
    set new_rows {}
    foreach entry $entries { lappend new_rows [list $chain {*}$entry] }
    dict set chains $chain $new_rows
    continue
  }

  set insts {}
  foreach name $core {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 931 "scan flop $name of chain $chain is missing" }
    lappend insts $inst
  }
  set first [lindex $insts 0]
  set last  [lindex $insts end]
  set middle [lrange $insts 1 end-1]

  # Flops by gate, then by leaf net
  set by_root {}
  foreach inst $middle {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend by_root [scan_branch_root $leaf] $inst
  }
  set root_items {}
  dict for {root members} $by_root {
    lappend root_items [list $root {*}[scan_group_centre $members] $members]
  }
  set ordered {}
  set here [scan_centre $first]
  foreach root_item [scan_walk $root_items $here] {
    set by_leaf {}
    foreach inst [lindex $root_item 3] {
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaf_items {}
    dict for {leaf members} $by_leaf {
      lappend leaf_items [list $leaf {*}[scan_group_centre $members] $members]
    }
    foreach leaf_item [scan_walk $leaf_items $here] {
      set flop_items {}
      foreach inst [lindex $leaf_item 3] {
        lappend flop_items [list [$inst getName] {*}[scan_centre $inst] $inst]
      }
      foreach flop_item [scan_walk $flop_items $here] {
        lappend ordered [lindex $flop_item 3]
        set here [lrange $flop_item 1 2]
      }
    }
  }
  set new_order [concat [list $first] $ordered [list $last]]

  # Hops whose two flops sit on different leaf nets
  foreach order_list [list $insts $new_order] counter {hops_before hops_after} {
    for {set k 1} {$k < [llength $order_list]} {incr k} {
      set a [[[lindex $order_list [expr {$k - 1}]] findITerm CLK] getNet]
      set b [[[lindex $order_list $k] findITerm CLK] getNet]
      if {$a ne $b} { incr $counter }
    }
  }

  # Stitch again, straight from each Q to the next SCD
  for {set k 1} {$k < [llength $new_order]} {incr k} {
    set scd [[lindex $new_order $k] findITerm SCD]
    set old_net [$scd getNet]
    set q_net [[[lindex $new_order [expr {$k - 1}]] findITerm Q] getNet]
    if {$q_net eq "NULL"} { utl::error FLW 932 "[[lindex $new_order [expr {$k - 1}]] getName] has no Q net" }
    if {$old_net ne $q_net} {
      $scd connect $q_net
    }
  }

  # Rows of the new order
  set position 0
  set new_rows {}
  foreach inst $new_order {
    lappend new_rows [list $chain $position [$inst getName] clk flop]
    incr position
  }
  foreach entry $rest {
    lassign $entry old_position name clock kind
    if {$kind eq "lockup"} {
      lappend new_rows [list $chain - $name $clock $kind]
    } else {
      lappend new_rows [list $chain $position $name $clock $kind]
      incr position
    }
  }
  dict set chains $chain $new_rows
}

# Buffers left without a load by the new stitching
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
    if {[$inst isDoNotTouch]} { continue }
    set out [[$inst findITerm X] getNet]
    set loads 0
    if {$out ne "NULL"} {
      foreach it [$out getITerms] {
        if {[$it isInputSignal]} { incr loads }
      }
      incr loads [llength [$out getBTerms]]
    }
    if {$loads > 0} { continue }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    incr removed
    incr moved_buffers
  }
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

set channel [open $chain_file w]
puts $channel $header
dict for {chain new_rows} $chains {
  foreach row $new_rows {
    puts $channel [join $row "\t"]
  }
}
close $channel

puts "scan_order: hops across leaf nets $hops_before before, $hops_after after, $moved_buffers unloaded buffers removed"
