# ============================================================================
# clock_report.tcl : clock trees, macro lead and utilization of a layout
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A missing input or a value that cannot be read ends the run at once.
proc stop {text} {
    puts "CLOCK REPORT ERROR: $text"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        stop "$path not found"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Corner, mode and inputs
# ----------------------------------------------------------------------------

set corner [setting CLOCK_CORNER ""]
set mode   [setting CLOCK_MODE ""]
set odb    [setting CLOCK_ODB build/rcb/results/ihp-sg13g2/rcb/base/6_final.odb]
set out    [setting CLOCK_OUT build/measure/clock]

# The platform's extraction rules are nominal. Slow and fast scale the
# capacitance by the spread of the kit's minimum and maximum rule sets,
# about 12% either way, as sign-off does.
switch -- $corner {
    slow {
        set cell_lib      sg13g2_stdcell_slow_1p08V_125C.lib
        set macro_suffix  _slow_1p08V_125C.lib
        set lead_limit    0.80
        set rc_scale      1.12
        set spef          [setting CLOCK_SPEF_SLOW ""]
    }
    fast {
        set cell_lib      sg13g2_stdcell_fast_1p32V_m40C.lib
        set macro_suffix  _fast_1p32V_m55C.lib
        set lead_limit    0.35
        set rc_scale      0.88
        set spef          [setting CLOCK_SPEF_FAST ""]
    }
    default {
        stop "CLOCK_CORNER must be slow or fast, not '$corner'"
    }
}
switch -- $mode {
    func    { set sdc [setting CLOCK_SDC flow/rcb_func.sdc] }
    shift   { set sdc [setting CLOCK_SDC flow/rcb_shift.sdc] }
    default { stop "CLOCK_MODE must be func or shift, not '$mode'" }
}

need_file $odb
need_file $sdc
if {$spef ne ""} {
    need_file $spef
}
set rules [need_file [setting CLOCK_RCX_RULES $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]]
file mkdir $out
set name ${corner}_$mode

# ----------------------------------------------------------------------------
# Liberty and database
# ----------------------------------------------------------------------------

suppress_message STA 1212
read_liberty [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib]
read_db $odb
set block [ord::get_db_block]

# Macro views follow the masters that the database holds.
set macro_libs {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]$macro_suffix
            read_liberty [need_file $view]
            lappend macro_libs [file tail $view]
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef ne ""} {
    set parasitics "read from $spef"
} elseif {[setting CLOCK_PARASITICS extract] eq "placement"} {
    # Only for a database without wires, and never for sign-off figures.
    source [need_file [file dirname [info script]]/../flow/layer_rc.tcl]
    estimate_parasitics -placement
    set parasitics "estimated from placement, not extracted"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor $rc_scale -gndc_factor $rc_scale
    set spef $out/$corner.spef
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
        stop "extraction found no routed net in $odb"
    }
    set parasitics "extracted from the database in this session ([file tail $rules], capacitance x $rc_scale), written to $spef"
}

if {$spef ne ""} {
    if {[catch {exec grep -q -m 1 {^\*D_NET} $spef}]} {
        stop "$spef holds no routed net"
    }
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A clock-path transition limit is recorded as the constraints set it.
set clock_slew_limits {}
rename set_max_transition real_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        set limit [lindex $values 0]
        foreach clock [lindex $values 1] {
            if {[catch {get_name $clock} clock_name]} {
                set clock_name $clock
            }
            dict set ::clock_slew_limits $clock_name $limit
        }
    }
    uplevel 1 [list real_set_max_transition {*}$args]
}

set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set clocks {clk reg_clk}
foreach clock_name $clocks {
    if {[get_clocks -quiet $clock_name] eq ""} {
        stop "$sdc defines no clock $clock_name"
    }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "report_parasitic_annotation could not be read"
}
# The report escapes names, so each one is looked up again.
set unannotated_pins [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> listed]} {
        set pin [get_pins -quiet $listed]
        if {$pin eq ""} {
            set pin [get_ports -quiet $listed]
        }
        if {$pin eq ""} {
            stop "report_parasitic_annotation lists $listed, which is no pin"
        }
        dict set unannotated_pins [get_full_name $pin] 1
    }
}
if {[dict size $unannotated_pins] != $unannotated} {
    stop "report_parasitic_annotation counts $unannotated drivers and lists [dict size $unannotated_pins]"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_utilization  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set total_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Skew as the timer reports it
# ----------------------------------------------------------------------------

# report_clock_skew takes clock gates, macros and uncertainty into account,
# so its figure is given beside the spread of the register arrivals.
foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -digits 3
    set text [sta::redirect_string_end]
    set clock_name ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock_name]} {
            continue
        }
        if {$clock_name ne "" && [regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value]} {
            set timer_skew($clock_name,$check) $value
        }
    }
    foreach clock_name $clocks {
        if {![info exists timer_skew($clock_name,$check)]} {
            stop "report_clock_skew -$check gives no figure for $clock_name"
        }
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

proc is_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [[$inst getMaster] isBlock]
}

proc pin_slew {pin} {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} {
        stop "no slew at [get_full_name $pin]"
    }
    return $value
}

# Latency of the active edge, midway between early and late arrival.
proc latency {pin edge edge_time} {
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0 - $edge_time}]
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set minimum [lindex $sorted 0]
    set maximum [lindex $sorted end]
    return [list $minimum [expr {$sum / [llength $values]}] $maximum [expr {$maximum - $minimum}]]
}

# The timer marks the clock network once timing is updated.
sta::worst_slack_cmd max

foreach clock_name $clocks {
    set clock [get_clocks $clock_name]
    set fall_time [sta::time_sta_ui [[sta::find_clock $clock_name] time fall]]

    # Walk from the source through every cell whose output carries the clock.
    set tree_pins {}
    set cells [dict create]
    set todo [get_property $clock sources]
    set seen [dict create]
    set dummy_loads [dict create]
    while {[llength $todo]} {
        set pin [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} {
            continue
        }
        dict set seen $pin_name 1
        lappend tree_pins $pin
        if {[$pin is_top_level_port]} {
            set port_net [[$::block findBTerm $pin_name] getNet]
            set net [get_nets -quiet [$port_net getName]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set load_name [get_full_name $load]
            if {[dict exists $seen $load_name]} {
                continue
            }
            dict set seen $load_name 1
            lappend tree_pins $load
            set cell [get_cells -of_objects $load]
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                if {![sta::is_clock $output]} {
                    continue
                }
                # The tree builder balances branches with cells that drive
                # nothing, so their outputs carry no slew worth reporting.
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net eq "" || [get_pins -quiet -of_objects $output_net -filter "direction==input"] eq ""} {
                    dict set dummy_loads [get_full_name $cell] 1
                } else {
                    dict set cells [get_full_name $cell] [get_property $cell ref_name]
                    lappend todo $output
                }
            }
        }
    }

    # Cells of the tree by kind.
    set count($clock_name,buffers)    0
    set count($clock_name,inverters)  0
    set count($clock_name,gates)      0
    set count($clock_name,other)      0
    set other_cells {}
    dict for {cell_name master} $cells {
        set lib_cell [get_lib_cells -of_objects [get_cells $cell_name]]
        if {[get_property $lib_cell is_buffer]} {
            incr count($clock_name,buffers)
        } elseif {[get_property $lib_cell is_inverter]} {
            incr count($clock_name,inverters)
        } elseif {[string match *lgcp* $master]} {
            incr count($clock_name,gates)
        } else {
            incr count($clock_name,other)
            lappend other_cells "$cell_name ($master)"
        }
    }
    set other_tree_cells($clock_name) $other_cells
    set count($clock_name,dummies) [dict size $dummy_loads]

    # Register clock pins by active edge, macros and clock gates left out.
    set register_latency [dict create]
    foreach edge {rise fall} edge_time [list 0.0 $fall_time] {
        foreach pin [all_registers -${edge}_clock $clock_name -clock_pins] {
            if {[is_macro $pin]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set clocked_output 0
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                if {[sta::is_clock $output]} {
                    set clocked_output 1
                }
            }
            if {$clocked_output} {
                continue
            }
            dict set register_latency [get_full_name $pin] [latency $pin $edge $edge_time]
        }
    }
    if {[dict size $register_latency] == 0} {
        stop "no register clock pin of $clock_name has an arrival"
    }
    set register_count($clock_name) [dict size $register_latency]
    set arrival($clock_name) [statistics [dict values $register_latency]]

    # Macro clock pins and the worst slew along the tree.
    set macro_pins($clock_name) {}
    set worst_slew($clock_name) 0.0
    set worst_slew_pin($clock_name) ""
    set worst_sink_slew($clock_name) 0.0
    set unannotated_tree($clock_name) {}
    foreach pin $tree_pins {
        set pin_name [get_full_name $pin]
        if {[get_property $pin direction] eq "input" && [is_macro $pin]} {
            lappend macro_pins($clock_name) [list $pin_name [latency $pin rise 0.0]]
        }
        if {[$pin is_top_level_port]} {
            continue
        }
        set slew [pin_slew $pin]
        if {$slew > $worst_slew($clock_name)} {
            set worst_slew($clock_name) $slew
            set worst_slew_pin($clock_name) $pin_name
        }
        if {[dict exists $register_latency $pin_name] || [is_macro $pin]} {
            set worst_sink_slew($clock_name) [expr {max($worst_sink_slew($clock_name), $slew)}]
        }
        if {[dict exists $unannotated_pins $pin_name]} {
            lappend unannotated_tree($clock_name) $pin_name
        }
    }
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures {}
set rows {}
proc figure {name value unit {limit ""} {verdict ""}} {
    lappend ::rows [join [list $::corner $::mode $name $value $unit $limit $verdict] "\t"]
}
proc check {name value unit limit ok text} {
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    figure $name $value $unit $limit $verdict
    if {!$ok} {
        lappend ::failures $text
    }
    return $verdict
}

figure utilization_cells_over_free_core_pct [format %.2f $free_utilization] %
figure utilization_cells_and_macros_over_core_pct [format %.2f $total_utilization] %
figure core_area_um2 [format %.0f $core_area] um2
figure cell_area_um2 [format %.0f $cell_area] um2
figure macro_area_um2 [format %.0f $macro_area] um2

foreach clock_name $clocks {
    lassign $arrival($clock_name) minimum mean maximum spread
    figure ${clock_name}_register_pins $register_count($clock_name) count
    figure ${clock_name}_arrival_min_ns [format %.3f $minimum] ns
    figure ${clock_name}_arrival_mean_ns [format %.3f $mean] ns
    figure ${clock_name}_arrival_max_ns [format %.3f $maximum] ns
    figure ${clock_name}_arrival_spread_ns [format %.3f $spread] ns
    figure ${clock_name}_insertion_delay_ns [format %.3f $mean] ns
    figure ${clock_name}_report_clock_skew_setup_ns $timer_skew($clock_name,setup) ns
    figure ${clock_name}_report_clock_skew_hold_ns $timer_skew($clock_name,hold) ns
    figure ${clock_name}_tree_buffers $count($clock_name,buffers) count
    figure ${clock_name}_tree_inverters $count($clock_name,inverters) count
    figure ${clock_name}_tree_clock_gates $count($clock_name,gates) count
    figure ${clock_name}_tree_other_cells $count($clock_name,other) count
    figure ${clock_name}_tree_dummy_loads $count($clock_name,dummies) count
    figure ${clock_name}_sink_slew_max_ns [format %.3f $worst_sink_slew($clock_name)] ns

    set slew [format %.3f $worst_slew($clock_name)]
    if {[dict exists $clock_slew_limits $clock_name]} {
        set limit [dict get $clock_slew_limits $clock_name]
        set slew_verdict($clock_name) [check ${clock_name}_tree_slew_max_ns $slew ns $limit \
            [expr {$worst_slew($clock_name) <= $limit}] \
            "$clock_name tree slew $slew ns at $worst_slew_pin($clock_name) is over the limit of $limit ns"]
    } else {
        figure ${clock_name}_tree_slew_max_ns $slew ns
        set slew_verdict($clock_name) "no clock-path limit in the constraints"
    }

    set count_unannotated [llength $unannotated_tree($clock_name)]
    check ${clock_name}_tree_pins_unannotated $count_unannotated count 0 [expr {$count_unannotated == 0}] \
        "$count_unannotated pins of the $clock_name tree have no parasitics, for example [lindex $unannotated_tree($clock_name) 0]"
}

set clk_mean [lindex $arrival(clk) 1]
if {[llength $macro_pins(clk)] == 0} {
    stop "no macro clock pin is reached by clk"
}
set lead_minimum 1e9
foreach entry $macro_pins(clk) {
    lassign $entry pin_name macro_latency
    set lead [expr {$clk_mean - $macro_latency}]
    set lead_minimum [expr {min($lead_minimum, $lead)}]
    figure macro_arrival_ns:$pin_name [format %.3f $macro_latency] ns
    set macro_verdict($pin_name) [check macro_lead_ns:$pin_name [format %.3f $lead] ns $lead_limit \
        [expr {$lead >= $lead_limit}] \
        [format "%s is clocked %.3f ns before the clk register mean, less than %.2f ns" $pin_name $lead $lead_limit]]
}
figure macro_lead_min_ns [format %.3f $lead_minimum] ns $lead_limit [expr {$lead_minimum >= $lead_limit ? "pass" : "FAIL"}]
figure unannotated_drivers $unannotated count

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Clock report, $corner corner, $mode mode"
lappend lines ""
lappend lines [format "%-12s %s" database $odb]
lappend lines [format "%-12s %s" constraints $sdc]
lappend lines [format "%-12s %s" liberty [join [concat $cell_lib $macro_libs] ", "]]
lappend lines [format "%-12s %s" parasitics $parasitics]
lappend lines [format "%-12s %d drivers in the design without parasitics" annotation $unannotated]
lappend lines ""
lappend lines "1. Utilization"
lappend lines ""
lappend lines "Fill and decap cells are left out of the standard-cell area."
lappend lines ""
lappend lines [format "  %-52s %10.0f um2" "core area" $core_area]
lappend lines [format "  %-52s %10.0f um2" "macro area" $macro_area]
lappend lines [format "  %-52s %10.0f um2" "standard-cell area" $cell_area]
lappend lines [format "  %-52s %10.2f %%" "standard cells over core less macros" $free_utilization]
lappend lines [format "  %-52s %10.2f %%" "standard cells and macros over core" $total_utilization]
lappend lines ""
lappend lines "2. Clock trees"
lappend lines ""
lappend lines "Arrivals are latencies at the register clock pins, midway between early"
lappend lines "and late, with clock gates and macros left out. The insertion delay is"
lappend lines "their mean, and the spread is the largest less the smallest."
lappend lines ""
lappend lines [format "  %-36s %12s %12s" "" clk reg_clk]
foreach {label key} {
    "register clock pins"             pins
    "arrival, smallest (ns)"          min
    "arrival, mean (ns)"              mean
    "arrival, largest (ns)"           max
    "spread (ns)"                     spread
    "insertion delay (ns)"            mean
    "report_clock_skew, setup (ns)"   setup
    "report_clock_skew, hold (ns)"    hold
    "buffers"                         buffers
    "inverters"                       inverters
    "clock gates"                     gates
    "other cells"                     other
    "dummy loads"                     dummies
    "worst slew in the tree (ns)"     slew
    "worst slew at a sink (ns)"       sink
} {
    set cells {}
    foreach clock_name $clocks {
        lassign $arrival($clock_name) minimum mean maximum spread
        switch -- $key {
            pins      { lappend cells $register_count($clock_name) }
            min       { lappend cells [format %.3f $minimum] }
            mean      { lappend cells [format %.3f $mean] }
            max       { lappend cells [format %.3f $maximum] }
            spread    { lappend cells [format %.3f $spread] }
            setup     { lappend cells $timer_skew($clock_name,setup) }
            hold      { lappend cells $timer_skew($clock_name,hold) }
            slew      { lappend cells [format %.3f $worst_slew($clock_name)] }
            sink      { lappend cells [format %.3f $worst_sink_slew($clock_name)] }
            default   { lappend cells $count($clock_name,$key) }
        }
    }
    lappend lines [format "  %-36s %12s %12s" $label {*}$cells]
}
lappend lines ""
foreach clock_name $clocks {
    lappend lines "  $clock_name worst slew at $worst_slew_pin($clock_name): $slew_verdict($clock_name)"
    foreach cell $other_tree_cells($clock_name) {
        lappend lines "  $clock_name tree also passes $cell"
    }
}
lappend lines ""
lappend lines "3. Macro clock lead"
lappend lines ""
lappend lines [format "The lead is the clk register mean (%.3f ns) less the macro pin's latency," $clk_mean]
lappend lines [format "and must be at least %.2f ns at the %s corner." $lead_limit $corner]
lappend lines ""
lappend lines [format "  %-44s %10s %10s  %s" "Pin" "Latency" "Lead" "Verdict"]
foreach entry $macro_pins(clk) {
    lassign $entry pin_name macro_latency
    lappend lines [format "  %-44s %10.3f %10.3f  %s" $pin_name $macro_latency [expr {$clk_mean - $macro_latency}] $macro_verdict($pin_name)]
}
lappend lines ""
lappend lines "4. Verdict"
lappend lines ""
foreach text $failures {
    lappend lines "FAIL $text"
}
set result [expr {[llength $failures] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
lappend lines $result

set channel [open $out/$name.txt w]
puts $channel [join $lines "\n"]
close $channel
set channel [open $out/$name.tsv w]
puts $channel [join [list corner mode figure value unit limit verdict] "\t"]
puts $channel [join $rows "\n"]
close $channel

puts [join $lines "\n"]
if {[llength $failures]} {
    exit 1
}
