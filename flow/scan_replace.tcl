# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

# The kit's scan_replace crashes once the power grid exists, so the swap is
# done here in the database, ahead of the grid. Each scan flop keeps the
# name and connections of the flop it replaces, takes scan_en on SCE, and
# gets SCD when the chains are stitched after the first placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net in the netlist"
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![dict exists $scan_twin [$old_master getName]]} continue
    set new_master [$db findMaster [dict get $scan_twin [$old_master getName]]]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

utl::info FLW 902 "Scan replace: $swapped flops swapped."
