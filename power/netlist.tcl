# ============================================================================
# netlist.tcl : simulation netlist and gated-flop share
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]

set out_dir $::env(POWER_OUT)
puts "renamed [rename_slashed_instances] instances"

# Fill and decap cells have no signal pin and would only slow the build.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Clock source of every flop
# ----------------------------------------------------------------------------

# The walk goes back from a clock pin through buffers and inverters and
# stops at the first other driver, which is a clock gate for a gated flop.
proc clock_source {pin} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return "unconnected"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            return "port"
        }
        set cell [get_cells -of_objects $driver]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set pin [get_pins -of_objects $cell -filter "direction==input"]
            continue
        }
        return [get_property $cell ref_name]
    }
    return "loop"
}

set flops 0
set gated 0
set listing [open $out_dir/flops.txt w]

foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    if {![string match sg13g2_* [get_property $cell ref_name]]} {
        continue
    }
    incr flops
    set source [clock_source $clock_pin]
    if {[regexp {^sg13g2_s?lgcp_} $source]} {
        incr gated
    } else {
        puts $listing "ungated [get_full_name $cell] $source"
    }
}

puts $listing "flops $flops"
puts $listing "gated $gated"
close $listing
