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
