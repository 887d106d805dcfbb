# ============================================================================
# clock_ndr.tcl : double spacing for the upper levels of the clock tree
# ============================================================================

# On the extraction of run c12 the clock nets held 30.7 pF of wire, 14.2 pF
# of it coupling to neighbours. The nets above the leaves (685 nets, 74 mm,
# 5.0 pF of coupling) run between buffers and gates across the core, and
# most of them toggle in every run. Each net of the tree that drives no
# register, latch or macro gets a rule of twice the minimum spacing on Metal2 to Metal5.
# Metal1 and the pin access keep the default rule, and so do the leaf nets,
# which are most of the wire in the crowded areas around the registers. The
# tree builder's own rule on each root net stays.

create_ndr -name RCB_CLOCK_2S \
  -spacing {Metal1 *1 Metal2:Metal5 *2 TopMetal1 *1 TopMetal2 *1} \
  -width {*1}

# The padding chains of the port registers stand together at the root, so
# their nets are a few microns long and gain nothing from the spacing.
# Stacked in one global-route cell with the rule, they made the global
# router stop with GRT-0228 on an edge whose usage had wrapped below zero.
proc rcb_is_clock_driver {iterm} {
  set inst [$iterm getInst]
  if {[string match delaybuf_port* [$inst getName]]} {
    return 0
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|clk_macro_buf)} [$inst getName]]} {
    return 1
  }
  return [string match *gcp* [[$inst getMaster] getName]]
}

set assigned 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
  set clock 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk reg_clk}} {
      set clock 1
    }
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [rcb_is_clock_driver $iterm]} {
      set clock 1
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(sg13g2_sdf|sg13g2_df|sg13g2_dl|RM_IHPSG13_)} $master]} {
      incr registers
    }
  }
  if {!$clock || $registers > 0} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr kept
    continue
  }
  assign_ndr -ndr RCB_CLOCK_2S -net [$net getName]
  incr assigned
}
puts "clock_ndr: RCB_CLOCK_2S on $assigned clock nets above the leaves, $kept keep the tree builder's rule"
