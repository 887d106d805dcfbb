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
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $results/rcb.v
write_verilog -include_pwr_gnd -remove_cells $physical $results/rcb_powered.v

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

# A name that holds a slash would be taken for a path, so the divider of
# each file becomes a bar. It is changed in place, since the two lines have
# one length.
set slash 0
foreach inst [$block getInsts] {
    if {[string first / [$inst getName]] >= 0} {
        set slash 1
        break
    }
}

proc write_parasitics {spef slash} {
    write_spef $spef
    if {!$slash} {
        return
    }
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

# The platform ships nominal rules only. Slow and fast scale the ground and
# coupling capacitance by 1.12 and 0.88, as the block's sign-off and clock
# report do, and leave the resistance nominal. The factors of adjust_rc
# count from the extracted values, not from the previous call.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

set source_name [file tail [file normalize $rules]]
set notes {}
foreach {corner scale} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_parasitics $results/rcb_$corner.spef $slash
    lappend notes [format "%-5s %-5s %s" $corner $scale $source_name]
}

set channel [open $results/parasitics.txt w]
puts $channel [join $notes "\n"]
close $channel
puts "handoff: parasitics from $source_name, $cuts cut layers, in $results"
