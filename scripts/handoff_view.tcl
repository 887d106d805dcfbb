# ============================================================================
# handoff_view.tcl : timing view of one corner against the layout
# ============================================================================

source [file join [file dirname [info script]] handoff_ports.tcl]

set corner    [handoff_setting HANDOFF_CORNER]
set results   [handoff_setting RESULTS_DIR]
set view      [handoff_file $results/[handoff_setting DESIGN_NAME]_$corner.lib]
set tolerance 0.010

set channel [open [handoff_file $results/check.figures]]
set figures_of_layout [read $channel]
close $channel
set layout  [dict get $figures_of_layout plain]
set derated [dict get $figures_of_layout derated]

# Early and late insertion delay of a clock pin, from the view's clock tree
# arcs.
proc clock_tree_span {lib pin} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        return none
    }
    set kind ""
    set early {}
    set late {}
    set lines [lrange [split [string range $text $start end] "\n"] 1 end]
    foreach line $lines {
        if {[regexp {^\s*pin\("} $line]} {
            break
        }
        if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
            continue
        }
        if {[regexp {values\("([0-9.eE+-]+)"\)} $line -> value]} {
            if {$kind eq "min"} {
                lappend early $value
            } elseif {$kind eq "max"} {
                lappend late $value
            }
        }
    }
    if {![llength $early] || ![llength $late]} {
        return none
    }
    return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The abstract and the view are read as the chip reads them, so a pin that
# the two disagree on stops the link.
read_lef [handoff_file [handoff_setting TECH_LEF]]
read_lef [handoff_file $results/[handoff_setting DESIGN_NAME].lef]
read_liberty $view
read_verilog [handoff_file $results/check_wrapper.v]
link_design rcb_view_check

# Clocks and output loads as the layout was timed with them.
foreach {name command} [sdc_commands $results/check_layout.sdc] {
    if {$name in {create_clock set_clock_uncertainty set_load}} {
        eval $command
    }
}
set_propagated_clock [all_clocks]

set figures [measure_ports]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# An output has one clock-to-output arc in the view, the late one, so its
# hold slack in the view exceeds the layout's by the spread between early
# and late arrival. That spread is reported as the hold allowance of the
# outputs and not judged.
set failures 0
set compared 0
set worst 0.0
set allowance 0.0
set row "%-16s %-5s %10s %10s %10s  %s"
set lines [list [format $row Port Check Layout View Difference Verdict]]
dict for {name values} $layout {
    foreach delay {max min} check {setup hold} {
        set expected [dict get $values $delay]
        if {[dict exists $figures $name]} {
            set found [dict get $figures $name $delay]
        } else {
            set found missing
        }
        if {$expected eq "none" && $found eq "none"} {
            continue
        }
        if {![string is double -strict $expected] || ![string is double -strict $found]} {
            lappend lines [format $row $name $check $expected $found "" FAIL]
            incr failures
            continue
        }
        set difference [expr {$found - $expected}]
        if {$check eq "hold" && [dict get $values direction] eq "output"} {
            set allowance [expr {max($allowance, $difference)}]
            set verdict "late arc"
        } else {
            set worst [expr {max($worst, abs($difference))}]
            incr compared
            set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                incr failures
            }
        }
        lappend lines [format $row $name $check $expected $found [format %.4f $difference] $verdict]
    }
}
if {$compared == 0} {
    lappend lines "no port path was compared"
    incr failures
}

# Slack that the derates of the constraints take from each kind of port
# path in the layout. The view holds no derate, and a cell delay derate at
# the chip does not reach its check arcs.
set margin [dict create]
foreach kind {input,setup input,hold output,setup output,hold} {
    dict set margin $kind 0.0
}
dict for {name values} $layout {
    foreach delay {max min} check {setup hold} {
        set plain_slack [dict get $values $delay]
        set derated_slack [dict get $derated $name $delay]
        if {![string is double -strict $plain_slack] || ![string is double -strict $derated_slack]} {
            continue
        }
        set kind [dict get $values direction],$check
        dict set margin $kind [expr {max([dict get $margin $kind], $plain_slack - $derated_slack)}]
    }
}

lappend lines ""
lappend lines [format "%s: %d port checks, largest difference %.4f ns, tolerance %.3f ns" \
    $corner $compared $worst $tolerance]
lappend lines [format "%s: output hold allowance %.4f ns" $corner $allowance]
lappend lines [format "%s: derate margin at inputs %.4f ns setup, %.4f ns hold; at outputs %.4f ns setup, %.4f ns hold" \
    $corner [dict get $margin input,setup] [dict get $margin input,hold] \
    [dict get $margin output,setup] [dict get $margin output,hold]]
lappend lines [format "%s: clk insertion delay %s ns, reg_clk %s ns (view, early to late)" $corner \
    [clock_tree_span $view clk] [clock_tree_span $view reg_clk]]
lappend lines [expr {$failures ? "HANDOFF CHECK FAIL ($failures)" : "HANDOFF CHECK PASS"}]

set channel [open $results/check.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {$failures ? 1 : 0}]
