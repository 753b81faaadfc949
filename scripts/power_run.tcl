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
# Like the power check of sign-off, the run must give the activity of 95%
# of the pins, or the power rests on default activities.
read_saif -scope dsirx_tb/dut/u_netlist $::env(POWER_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
if {$annotated == 0 || $annotated < 0.95 * ($annotated + $unannotated)} {
  fail "the SAIF file gives the activity of $annotated pins, $unannotated are left without"
}
puts "POWER_RUN $::env(POWER_RUN)"
report_power -digits 6
puts "POWER_END"
