# ============================================================================
# check_ir.tcl  --  static IR drop of one level at one run's activity
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "ir-run: $message"
  puts "FAIL"
  exit 1
}

foreach name {IR_RUN IR_LEVEL IR_DB IR_SDC IR_SAIF IR_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# ---- design at the typical corner ------------------------------------------
read_db $::env(IR_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
}

set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)

# ---- drop on each rail -----------------------------------------------------
# The supply pins of the level are its feed points: the five TopMetal2 taps a
# rail at the top, and the TopMetal1 straps of a bank.
foreach net {VDD VSS} {
  puts "IR_RUN $::env(IR_RUN) $::env(IR_LEVEL) $net"
  analyze_power_grid -net $net
  puts "IR_END"
}
