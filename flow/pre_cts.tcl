# ============================================================================
# pre_cts.tcl : take the SRAM clock pins out of the tree builder's sinks
# ============================================================================

# The macros are clocked early against the registers at their pins
# (specification, section on the clock tree). The tree builder would
# balance them with the registers, so their clock pins leave the clock net
# here, and post_cts.tcl hangs them on the built trunk at the chosen lead.

set ::rcb_macro_clk {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach it [$inst getITerms] {
    set pin [[$it getMTerm] getName]
    if {$pin ne "A_CLK" && $pin ne "B_CLK"} { continue }
    set net [$it getNet]
    if {$net eq "NULL"} { continue }
    lappend ::rcb_macro_clk [list [$inst getName] $pin [$net getName]]
    $it disconnect
  }
}
puts "pre_cts: [llength $::rcb_macro_clk] macro clock pins taken off the tree"
if {[llength $::rcb_macro_clk] == 0} {
  error "pre_cts: no macro clock pin found"
}

# ----------------------------------------------------------------------------
# Clock gates at the centre of their flops
# ----------------------------------------------------------------------------

# The placer pulls a gate towards its enable logic, since the gated clock
# net counts as one net among many. Each gate goes to the centre of the
# pins it drives, so that its branch stays short, and is legalized below.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { continue }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} { continue }
    set box [[$it getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} { continue }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
detailed_placement
puts "pre_cts: $moved clock gates moved to the centre of their loads"
