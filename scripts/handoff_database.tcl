# ============================================================================
# handoff_database.tcl : names, netlist and parasitics of the final layout
# ============================================================================

source [file join [file dirname [info script]] handoff_ports.tcl]
source $::env(SCRIPTS_DIR)/load.tcl

set results [handoff_setting RESULTS_DIR]
set rules   [handoff_file [handoff_setting RCX_RULES]]

foreach lib [handoff_libraries] {
    read_liberty [handoff_file $lib]
}
read_db [handoff_file [handoff_setting HANDOFF_ODB]]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The clock tree builder names its cells and nets after the net they drive
# and escapes the slash of that name, while every other name of the flat
# layout holds the slash plainly. No parasitics reader finds both kinds, so
# the escaped slash is made plain.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] < 0} {
        continue
    }
    set plain [string map {"\\/" "/"} $name]
    if {[$block findInst $plain] ne "NULL" || [$block findNet $plain] ne "NULL"} {
        puts "HANDOFF ERROR: $name cannot become $plain, which is taken"
        exit 1
    }
    $object rename $plain
    incr renamed
}
puts "handoff: $renamed names with an escaped slash made plain"

write_db $results/rcb.odb
write_verilog -remove_cells [find_physical_only_masters] $results/rcb.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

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

set spef $results/rcb_typ.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef

# A name that holds a slash would be taken for a path, so the file's
# divider becomes a bar. It is changed in place, since the two lines have
# one length.
set slash 0
foreach inst [$block getInsts] {
    if {[string first / [$inst getName]] >= 0} {
        set slash 1
        break
    }
}
if {$slash} {
    set channel [open $spef r+]
    set head [read $channel 4096]
    set offset [string first "*DIVIDER /" $head]
    if {$offset < 0} {
        puts "HANDOFF ERROR: $spef has no divider line"
        exit 1
    }
    seek $channel $offset
    puts -nonewline $channel "*DIVIDER |"
    close $channel
}
puts "handoff: parasitics from [file tail [file normalize $rules]], $cuts cut layers, in $spef"
