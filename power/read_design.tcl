# ============================================================================
# read_design.tcl : database and typical Liberty views
# ============================================================================

read_db $::env(POWER_ODB)

set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Macro views follow the masters that the database holds, so a missing
# typical Liberty stops the run instead of leaving a macro unpowered.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} {
            continue
        }
        set macro_lib $kit_libs/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
        if {![file exists $macro_lib]} {
            error "no typical Liberty for macro [$master getName]"
        }
        read_liberty $macro_lib
    }
}

# ----------------------------------------------------------------------------
# Names for the activity file
# ----------------------------------------------------------------------------

# Clock tree cells are named after the nets they drive, with a literal slash
# that an activity file cannot express, so the slash becomes a dot. Extracted
# parasitics carry the layout's names and are read before this.
proc rename_slashed_instances {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string first "\\/" $name] >= 0} {
            $inst rename [string map {"\\/" "."} $name]
            incr count
        }
    }
    return $count
}
