# ============================================================================
# power_run.tcl  --  power of one bench run on the final netlist
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "power-run: $message"
  puts "FAIL"
  exit 1
}

foreach name {POWER_RUN POWER_NETLISTS POWER_TOP POWER_SPEF POWER_SDC POWER_SAIF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set blocks [expr {[info exists ::env(POWER_BLOCKS)] ? $::env(POWER_BLOCKS) : ""}]

# ---- design at the typical corner ------------------------------------------
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

read_spef $::env(POWER_SPEF)
foreach block $blocks {
  lassign [split $block =] instance spef
  read_spef -path $instance $spef
}

set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ---- activity and power ----------------------------------------------------
read_saif -scope dsirx_tb/dut $::env(POWER_SAIF)
report_activity_annotation
puts "POWER_RUN $::env(POWER_RUN)"
report_power -digits 6
puts "POWER_END"
