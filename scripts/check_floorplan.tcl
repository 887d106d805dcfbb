# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Run in openroad with CHECK_ODB naming the placed database and CHECK_CONFIG
# the flow settings (flow/config.mk by default).

set odb_file    $::env(CHECK_ODB)
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set halo_um     15.0
set chain_count 8
set tail_chain  7

set failures 0
proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts "PASS  $name  $text"
    } else {
        puts "FAIL  $name  $text"
        incr failures
    }
}

if {![file readable $odb_file]} {
    puts "FAIL  database  $odb_file cannot be read"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The specification's 56% holds on the routed design. The tree and hold
# repair add about 15% of cell area after placement, so the placed design
# is held to a band below it.
set utilization_band {0.48 0.58}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_band low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; band %.0f%% to %.0f%%)" \
        [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
        [expr {$core_area / $dbu / $dbu}] [expr {100 * $low}] [expr {100 * $high}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set banks {}
set buffers {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_512x64_c2_bm_bist {
            if {[regexp {bin[^0-9/]*([0-9]+)} [$inst getName] -> bin]} {
                dict set banks $bin $inst
            } else {
                verdict macros/bin 0 "no bin index in [$inst getName]"
            }
        }
        RM_IHPSG13_2P_512x16_c2_bm_bist {
            lappend buffers $inst
        }
    }
}
set bins [dict size $banks]
verdict macros/count [expr {[llength $buffers] == 1 && $bins >= 3 && $bins <= 5}] "$bins banks, [llength $buffers] RE buffer"

set slack_dbu [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc near {a b} {
    global slack_dbu
    return [expr {abs($a - $b) <= $slack_dbu}]
}

# Rows of banks face the channel, north in R0 and south in MX, in two
# columns against the east edge. A fifth bank stands in the channel in R0.
foreach bin [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bin]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    switch $bin {
        0 - 1   { set ok [expr {$orient eq "R0" && [near [$box yMax] [$core yMax]]}] ; set want "R0 on the north edge" }
        2 - 3   { set ok [expr {$orient eq "MX" && [near [$box yMin] [$core yMin]]}] ; set want "MX on the south edge" }
        default { set ok [expr {$orient eq "R0" && [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]}] ; set want "R0 in the channel" }
    }
    verdict macros/bank$bin $ok "$orient at [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}], wanted $want"
}
if {[dict exists $banks 1]} {
    set east [[[dict get $banks 1] getBBox] xMax]
    verdict macros/east [near $east [$core xMax]] "bank 1 ends [expr {([$core xMax] - $east) / double($dbu)}] um from the east edge"
}
foreach {upper lower} {0 2 1 3} {
    if {[dict exists $banks $upper] && [dict exists $banks $lower]} {
        set x0 [[[dict get $banks $upper] getBBox] xMin]
        set x1 [[[dict get $banks $lower] getBBox] xMin]
        verdict macros/column$upper$lower [expr {$x0 == $x1}] "banks $upper and $lower at x [expr {$x0 / $dbu}] and [expr {$x1 / $dbu}]"
    }
}
foreach inst $buffers {
    set box [$inst getBBox]
    verdict macros/buffer [expr {[$inst getOrient] eq "R0" && [near [$box xMin] [$core xMin]] \
                                 && [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]}] \
        "[$inst getOrient] at [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}], wanted R0 on the west edge in the channel"
}

set macros [concat [dict values $banks] $buffers]
set overlaps 0
foreach a $macros {
    foreach b $macros {
        set p [$a getBBox]
        set q [$b getBBox]
        if {$a ne $b && [$p xMax] > [$q xMin] && [$p xMin] < [$q xMax] && [$p yMax] > [$q yMin] && [$p yMin] < [$q yMax]} {
            incr overlaps
        }
    }
}
verdict macros/overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"

set outside 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
verdict macros/core [expr {$outside == 0}] "$outside macros beyond the core"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_dbu [expr {round($halo_um * $dbu)}]
set short 0
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
        incr short
    }
}
verdict keepout/halo [expr {$short == 0}] "[expr {[llength $macros] - $short}] of [llength $macros] macros carry a $halo_um um halo"

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $halo_dbu && [$box xMin] < [$zone xMax] + $halo_dbu &&
            [$box yMax] > [$zone yMin] - $halo_dbu && [$box yMin] < [$zone yMax] + $halo_dbu} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keepout/cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a halo [lrange $intruders 0 4]"

set hard 0
set soft 0
set partial 0
set window_blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    } elseif {[$blockage getMaxDensity] > 0} {
        incr partial
    } else {
        incr hard
        if {[dict exists $banks 2]} {
            set box [$blockage getBBox]
            set south_top [[[dict get $banks 2] getBBox] yMax]
            set gap_x0 [[[dict get $banks 2] getBBox] xMax]
            set gap_x1 [expr {[dict exists $banks 3] ? [[[dict get $banks 3] getBBox] xMin] : [$core xMax]}]
            if {[$box yMin] < $south_top && [$box xMax] > $gap_x0 && [$box xMin] < $gap_x1} {
                incr window_blocked
            }
        }
    }
}
verdict keepout/blockages [expr {$hard >= 1 && $soft >= 1}] "$hard hard, $soft soft, $partial partial"
verdict keepout/window [expr {$window_blocked == 0}] "$window_blocked hard blockages in the south pin window"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    global block
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin]} { return [list west $box] }
        if {[$box xMax] >= [$die xMax]} { return [list east $box] }
        if {[$box yMin] <= [$die yMin]} { return [list south $box] }
        if {[$box yMax] >= [$die yMax]} { return [list north $box] }
        return [list inside $box]
    }
    return [list none {}]
}

# The south window lies east of bank 2, up to bank 3 where there is one.
set window_x0 [$die xMin]
set window_x1 [$die xMax]
set south_x0  [$die xMax]
if {[dict exists $banks 2]} {
    set window_x0 [[[dict get $banks 2] getBBox] xMax]
    set south_x0  [[[dict get $banks 2] getBBox] xMin]
}
if {[dict exists $banks 3]} {
    set window_x1 [[[dict get $banks 3] getBBox] xMin]
}

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob $name {
        re_*    { set want west ; set span {} }
        cmb_*   { set want east ; set span {} }
        reg_clk - reg_rst_n - clk - rst_n { set want south ; set span [list $window_x0 $window_x1] }
        reg_*   { set want south ; set span [list $window_x0 $window_x1] }
        scan_*  { set want south ; set span [list [$die xMin] $south_x0] }
        default { set want unknown ; set span {} }
    }
    lassign [pin_side $bterm] side box
    set ok [expr {$side eq $want}]
    if {$ok && [llength $span] == 2} {
        set ok [expr {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]}]
    }
    if {!$ok} {
        lappend wrong "$name:$side"
    }
    incr counted
}
verdict pins/sides [expr {[llength $wrong] == 0 && $counted > 0}] "[expr {$counted - [llength $wrong]}] of $counted pins on their edge and window [lrange $wrong 0 7]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [$tech findLayer TopMetal1]
set max_level [$block getMaxRoutingLayer]
verdict layers/max_routing [expr {$max_level == [$top_layer getRoutingLevel]}] \
    "database routes up to level $max_level, TopMetal1 is [$top_layer getRoutingLevel]"

set setting ""
set channel [open $config_file]
foreach line [split [read $channel] \n] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> setting
}
close $channel
verdict layers/setting [expr {$setting eq "TopMetal1"}] "MAX_ROUTING_LAYER is '$setting' in $config_file"

set top2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top2
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr top2
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top2
            }
        }
    }
}
verdict layers/topmetal2 [expr {$top2 == 0}] "$top2 shapes on TopMetal2"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is followed from scan_in through each SCD, across the buffers that
# repair inserted, to scan_out. A lockup latch passes from D to Q, and the
# output gate from A to X where its B input is scan_mode.
proc passes_through {inst} {
    return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc output_gate {inst pin} {
    set scan_mode [[[ord::get_db_block] findBTerm scan_mode] getNet]
    return [expr {$pin eq "A" && [string match scan_out_gate_* [$inst getName]] \
        && [[$inst getMaster] getName] eq "sg13g2_and2_1" && [[$inst findITerm B] getNet] eq $scan_mode}]
}

proc successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
                lappend found [list lockup $inst]
            } elseif {[passes_through $inst] || [output_gate $inst $pin]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}

set lengths {}
set lockups 0
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm [format {scan_in[%d]} $chain]]
    set scan_out [format {scan_out[%d]} $chain]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set length 0
    set ending "no scan_in"
    while {$net ne "NULL"} {
        set next [successors $net]
        if {[llength $next] != 1} {
            set ending "[llength $next] successors after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set ending [expr {[$object getName] eq $scan_out ? "ok" : "reaches [$object getName]"}]
            break
        }
        if {$kind eq "lockup"} {
            incr lockups
            set tie [[$object findITerm RESET_B] getNet]
            set tied 0
            if {$tie ne "NULL"} {
                foreach iterm [$tie getITerms] {
                    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
                        set tied 1
                    }
                }
            }
            verdict scan/lockup_reset $tied "lockup latch [$object getName] on chain $chain, RESET_B tied high: $tied"
            set net [[$object findITerm Q] getNet]
            continue
        }
        if {[dict get $scan_flops $object]} {
            set ending "loops at [$object getName]"
            break
        }
        dict set scan_flops $object 1
        incr length
        incr chained
        set net [[$object findITerm Q] getNet]
    }
    lappend lengths $length
    verdict scan/chain$chain [expr {$ending eq "ok"}] "$length flops, $ending"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan/balance [expr {$spread <= 1}] "lengths $lengths"
verdict scan/coverage [expr {$chained == [dict size $scan_flops]}] "$chained of [dict size $scan_flops] scan flops on a chain"
verdict scan/lockup [expr {$lockups == 1}] "$lockups lockup latches"

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        incr plain
    }
}
verdict scan/replaced [expr {$plain == 0}] "$plain flops without scan"

# scan_en reaches SCE through the buffer tree that repair built.
set enable_net [[$block findBTerm scan_en] getNet]
set reached {}
set nets [list $enable_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            dict set reached $inst 1
        } elseif {[passes_through $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}
set missing 0
foreach inst [dict keys $scan_flops] {
    if {![dict exists $reached $inst]} {
        incr missing
    }
}
verdict scan/enable [expr {$missing == 0}] "$missing scan flops without scan_en on SCE"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
