# ============================================================================
# check_flat_timing.tcl  --  flat setup and hold across the hierarchy
# ============================================================================

# One session times one mode. Each block's SPEF is read onto every instance
# of it, which FLAT_BLOCKS lists as instance=spef.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "check-flat-timing: $message"
  puts "FAIL"
  exit 1
}

foreach name {FLAT_MODE FLAT_NETLISTS FLAT_TOP FLAT_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(FLAT_MODE)
set blocks [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : ""}]
set files [concat $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
foreach block $blocks {
  lappend files [lindex [split $block =] 1]
}
foreach file $files {
  if {![file readable $file]} { fail "$mode: no file $file" }
}

# ---- corners ---------------------------------------------------------------
define_corners slow fast
set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_suffix   {slow slow_1p08V_125C fast fast_1p32V_m55C}
foreach {corner suffix} $corner_suffix {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
}
foreach {corner suffix} $sram_suffix {
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$suffix.lib
  }
}

# ---- design and parasitics -------------------------------------------------
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLAT_SPEF)
  foreach block $blocks {
    lassign [split $block =] instance spef
    if {[get_cells -quiet $instance] eq ""} { fail "$mode: no instance $instance" }
    read_spef -corner $corner -path $instance $spef
  }
}

report_parasitic_annotation

# ---- constraints -----------------------------------------------------------
# The mode files keep their sign-off settings behind these two switches.
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---- slack -----------------------------------------------------------------
set setup     [sta::worst_slack -corner slow -max]
set hold_slow [sta::worst_slack -corner slow -min]
set hold_fast [sta::worst_slack -corner fast -min]

puts [format "%-6s %-14s %10s" mode check "slack (ns)"]
puts [format "%-6s %-14s %10.3f" $mode "setup slow" $setup]
puts [format "%-6s %-14s %10.3f" $mode "hold slow" $hold_slow]
puts [format "%-6s %-14s %10.3f" $mode "hold fast" $hold_fast]

set worst [expr {min($setup, $hold_slow, $hold_fast)}]
if {$worst < 0.0} {
  report_checks -path_delay min_max -group_path_count 1 -format end
  puts [format "check-flat-timing: %s has negative slack (%.3f ns)" $mode $worst]
  puts "FAIL"
  exit 1
}
puts "check-flat-timing: $mode meets setup and hold flat"
puts "PASS"
exit 0
