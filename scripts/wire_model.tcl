# ============================================================================
# wire_model.tcl : extracted load of every routed signal net
# ============================================================================

set out $::env(WIRE_MODEL_OUT)
set corner slow_1p08V_125C
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $sram/${macro}_$corner.lib
}
read_db $::env(WIRE_MODEL_ODB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(WIRE_MODEL_SPEF)] 1]
read_spef $::env(WIRE_MODEL_SPEF)
sta::set_path_divider /

# Wire capacitance in farads, without pins
set scene [sta::cmd_scene]
set channel [open $out w]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} {
    continue
  }
  puts $channel "[get_full_name $net]\t[$net wire_capacitance $scene max]"
}
close $channel
