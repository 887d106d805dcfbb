# ============================================================================
# handoff_spef.tcl : parasitics of the final layout
# ============================================================================

source [file join [file dirname [info script]] handoff_ports.tcl]

set rules  [handoff_file [handoff_setting RCX_RULES]]
set target [handoff_setting HANDOFF_TARGET]

read_db [handoff_file [handoff_setting HANDOFF_ODB]]

# The rules hold no via resistance, and the flow's database carries the
# platform's estimate, so each cut takes the value of the technology LEF.
set channel [open [handoff_file [handoff_setting TECH_LEF]]]
set lef [regsub -all -line {#.*$} [read $channel] ""]
close $channel
set layer ""
set cut 0
set cuts 0
foreach line [split $lef "\n"] {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr cuts
    } elseif {[regexp "^\\s*END\\s+$layer\\M" $line]} {
        set layer ""
    }
}
if {$cuts == 0} {
    puts "HANDOFF ERROR: no cut resistance in the technology LEF"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $target

# Instance names of the flat layout hold a literal slash, which the file
# would take for its divider. The divider becomes a bar in place, since the
# two lines have one length.
set slash 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string first / [$inst getName]] >= 0} {
        set slash 1
        break
    }
}
if {$slash} {
    set channel [open $target r+]
    set head [read $channel 4096]
    set offset [string first "*DIVIDER /" $head]
    if {$offset < 0} {
        puts "HANDOFF ERROR: $target has no divider line"
        exit 1
    }
    seek $channel $offset
    puts -nonewline $channel "*DIVIDER |"
    close $channel
}
puts "handoff: parasitics from [file tail [file normalize $rules]], $cuts cut layers, in $target"
