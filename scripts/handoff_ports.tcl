# ============================================================================
# handoff_ports.tcl : port timing shared by the hand-off sessions
# ============================================================================

# A missing setting or file ends the session with an error, never a pass.
proc handoff_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HANDOFF ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc handoff_file {path} {
    if {![file readable $path]} {
        puts "HANDOFF ERROR: $path not found"
        exit 1
    }
    return $path
}

# Liberty of the session's corner: by name, or the typical LIB_FILES when
# ORFS runs with no corner.
proc handoff_libraries {} {
    if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
        if {[llength $::env(CORNERS)] != 1} {
            puts "HANDOFF ERROR: one corner per session, not $::env(CORNERS)"
            exit 1
        }
        return [handoff_setting [string toupper $::env(CORNERS)]_LIB_FILES]
    }
    return [handoff_setting LIB_FILES]
}

# Names of the flat layout hold a literal slash, so the reader splits paths
# on the divider that the file declares. Every driver that stays without
# parasitics must then be one whose net has no wire, since a name that the
# reader missed would leave its net unannotated without an error.
proc read_parasitics {spef args} {
    set channel [open [handoff_file $spef]]
    set head [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
        puts "HANDOFF ERROR: $spef has no divider line"
        exit 1
    }
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /

    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        puts "HANDOFF ERROR: the parasitic annotation of $spef cannot be read"
        exit 1
    }
    set wireless 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                incr wireless
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getWire] eq "NULL"} {
            incr wireless
        }
    }
    if {$partial > 0 || $unannotated > $wireless} {
        puts "HANDOFF ERROR: $spef leaves $unannotated drivers unannotated and $partial in part,\
            where $wireless drive no wire"
        exit 1
    }
}

# Commands of a constraint file as {name text} pairs, continuation lines
# joined. A command is not a well-formed list, so its name is cut off the
# text.
proc sdc_commands {path} {
    set channel [open [handoff_file $path]]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set commands {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([a-z_]+)} $line -> name]} {
            lappend commands $name [string trim $line]
        }
    }
    return $commands
}

proc write_sdc_without {source target names} {
    set channel [open $target w]
    foreach {name command} [sdc_commands $source] {
        if {$name ni $names} {
            puts $channel $command
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Data ports
# ----------------------------------------------------------------------------

# Resets, scan and clock ports are left out, since their paths carry
# exceptions or case analysis rather than a port budget.
proc data_port {name} {
    if {$name in {reg_clk reg_rst_n}} {
        return 0
    }
    return [regexp {^(re|cmb|reg)_} $name]
}

proc port_clock {name} {
    if {[string match reg_* $name]} {
        return reg_clk
    }
    return clk
}

# Direction, and worst setup and hold slack against the port's clock at
# the pin with no external delay.
proc measure_ports {} {
    set ports {}
    foreach port [get_ports *] {
        if {[data_port [get_full_name $port]]} {
            lappend ports $port
        }
    }
    foreach port $ports {
        set clock [get_clocks [port_clock [get_full_name $port]]]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
        }
    }

    set result [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        dict set result $name direction $direction
        set way [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set paths [find_timing_paths $way $port -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} {
                dict set result $name $delay none
            } else {
                dict set result $name $delay [format %.4f [get_property [lindex $paths 0] slack]]
            }
        }
    }
    return $result
}
