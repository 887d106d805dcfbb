# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8
set tail_chain  7

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_flops     [scan_flops_of clk]
set register_flops [scan_flops_of reg_clk]
set total [expr {[llength $core_flops] + [llength $register_flops]}]

set clock_of {}
foreach inst $core_flops {
    dict set clock_of $inst clk
}
foreach inst $register_flops {
    dict set clock_of $inst reg_clk
}
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    if {![dict exists $clock_of $inst]} {
        incr other
    }
}
if {$other > 0} {
    utl::error FLW 911 "$other scan flops are clocked by neither clk nor reg_clk"
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# The lengths differ by one flop at most. The tail chain holds every reg_clk
# flop and makes up its length with clk flops.
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
    lappend lengths [expr {$total / $chain_count + ($i < $total % $chain_count ? 1 : 0)}]
}
set tail_core [expr {[lindex $lengths $tail_chain] - [llength $register_flops]}]
if {$tail_core < 1} {
    utl::error FLW 912 "[llength $register_flops] reg_clk flops do not fit one chain of [lindex $lengths $tail_chain]"
}

# ----------------------------------------------------------------------------
# Stripes from west to east
# ----------------------------------------------------------------------------

set placed {}
foreach inst $core_flops {
    lappend placed [list {*}[centre $inst] $inst]
}
set placed [lsort -integer -index 0 $placed]

set register_x 0
foreach inst $register_flops {
    incr register_x [lindex [centre $inst] 0]
}
set register_x [expr {$register_x / max(1, [llength $register_flops])}]
set west_of_register 0
foreach item $placed {
    if {[lindex $item 0] < $register_x} {
        incr west_of_register
    }
}

# The stripe that holds the reg_clk flops' mean x becomes the tail chain, and
# the others are numbered from the west.
set tail_stripe [expr {min($chain_count - 1, $west_of_register * $chain_count / max(1, [llength $placed]))}]
set stripe_chain {}
set number 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    if {$stripe == $tail_stripe} {
        lappend stripe_chain $tail_chain
    } else {
        lappend stripe_chain $number
        incr number
    }
}

set start 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set chain [lindex $stripe_chain $stripe]
    set size [expr {$chain == $tail_chain ? $tail_core : [lindex $lengths $chain]}]
    set stripes($chain) [lrange $placed $start [expr {$start + $size - 1}]]
    incr start $size
}

# ----------------------------------------------------------------------------
# Order within a stripe
# ----------------------------------------------------------------------------

# A chain runs north along the west half of its stripe and back south along
# the east half, so both ends lie near the scan pins on the south edge. Each
# half is walked in bands of four rows, alternating direction.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {items band upward} {
    set keyed {}
    foreach item $items {
        lassign $item x y inst
        set row [expr {$y / $band}]
        set x_key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $x_key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc out_and_back {items band} {
    set items [lsort -integer -index 0 $items]
    set half [expr {[llength $items] / 2}]
    return [concat [serpentine [lrange $items 0 [expr {$half - 1}]] $band 1] \
                   [serpentine [lrange $items $half end] $band 0]]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order($chain) [out_and_back $stripes($chain) $band]
}

set register_placed {}
foreach inst $register_flops {
    lappend register_placed [list {*}[centre $inst] $inst]
}
set register_order [out_and_back $register_placed $band]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A synchronizer's first stage drives only the next stage, and a chain that
# ended on it would give it a second load. Such a flop is moved away from
# the end of its chain.
proc first_stage {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [[$q getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [[$q getNet] getBTerms]] > 0} {
        return 0
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [[$next getMaster] findMTerm SCD] eq "NULL"} {
        return 0
    }
    return [expr {[file dirname [$inst getName]] eq [file dirname [$next getName]]}]
}

proc end_clear {order} {
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
        if {![first_stage [lindex $order $k]]} {
            return [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        }
    }
    utl::error FLW 913 "every flop of a chain is a synchronizer's first stage"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain != $tail_chain} {
        set order($chain) [end_clear $order($chain)]
    }
}
set register_order [end_clear $register_order]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

proc link {net inst} {
    [$inst findITerm SCD] connect $net
}

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set and_master    [$db findMaster sg13g2_and2_1]
set buf_master    [$db findMaster sg13g2_buf_2]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
    utl::error FLW 916 "scan_mode has no net"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm [format {scan_in[%d]} $chain]]
    set scan_out [$block findBTerm [format {scan_out[%d]} $chain]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 914 "scan_in or scan_out of chain $chain is missing"
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [format {scan_in[%d]} $chain]]
        $scan_in connect $net
    }
    foreach inst $order($chain) {
        link $net $inst
        set net [output_net $inst]
    }

    # The lockup latch is open while clk is low, so the first reg_clk flop
    # sees the last clk flop's data half a period later.
    if {$chain == $tail_chain} {
        set last [lindex $order($chain) end]
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_latch]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
        set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
        set lockup_net [odb::dbNet_create $block scan_lockup_q]
        lassign [centre $last] x y
        $lockup setLocation $x $y
        $tie setLocation $x $y
        [$tie findITerm L_HI] connect $tie_net
        [$lockup findITerm RESET_B] connect $tie_net
        [$lockup findITerm D] connect $net
        [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        [$lockup findITerm Q] connect $lockup_net
        set net $lockup_net
        foreach inst $register_order {
            link $net $inst
            set net [output_net $inst]
        }
        set order($chain) [concat $order($chain) [list $lockup] $register_order]
    }

    # The chain's last flop has no reset, so scan_out passes an AND with
    # scan_mode. Outside test the port then stays low after reset, as the
    # RTL's tie does. The tie and its net go once the port is moved.
    set last [lindex $order($chain) end]
    set gate [odb::dbInst_create $block $and_master [format {scan_out_gate_%d} $chain]]
    set gated_net [odb::dbNet_create $block [format {scan_out_gated_%d} $chain]]
    lassign [centre $last] x y
    $gate setLocation $x $y
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gated_net
    # The port gets its own buffer, kept from the placer's buffer removal.
    # scan_mode is held by case analysis in the flow, so the port buffering
    # of global placement passes over this port.
    set buffer [odb::dbInst_create $block $buf_master [format {scan_out_buf_%d} $chain]]
    set port_net [odb::dbNet_create $block [format {scan_out_port_%d} $chain]]
    $buffer setLocation $x $y
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $port_net
    set tie_net [$scan_out getNet]
    $scan_out connect $port_net
    $buffer setDoNotTouch 1
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tposition\tinstance\tclock\tkind"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    set flops 0
    foreach inst $order($chain) {
        if {[$inst getName] eq "scan_lockup_latch"} {
            puts $file "$chain\t-\t[$inst getName]\tclk\tlockup"
            continue
        }
        puts $file "$chain\t$position\t[$inst getName]\t[dict get $clock_of $inst]\tflop"
        incr position
    }
    utl::info FLW 915 "Scan chain $chain: $position flops."
}
close $file
