# ============================================================================
# dsirx_func.sdc  --  dsirx constraints, functional mode
# ============================================================================

# ---- clocks ----------------------------------------------------------------
create_clock -name core_clk -period 7.500  [get_ports core_clk]
create_clock -name ppia_clk -period 10.667 [get_ports ppia_clk]
create_clock -name ppib_clk -period 10.667 [get_ports ppib_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {ppia_clk ppib_clk}]
set_clock_uncertainty -hold  0.30 [get_clocks {ppia_clk ppib_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- case analysis ---------------------------------------------------------
# Functional mode runs with every BIST enable low: the banks' BIST request
# and the BIST enables of the CDC FIFO SRAMs.
set_case_analysis 0 [get_pins {u_bank*/bist_run}]
set_case_analysis 0 [get_pins -hierarchical {*u_sram_lo*/A_BIST_EN *u_sram_hi*/A_BIST_EN}]

# Sign-off holds the test controls low in this mode. The flow leaves them
# free, so that the scan shift paths get their hold repair as well, and
# bounds them at 20 ns, since they switch only between shift and capture.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_max_delay 20.0 -from [get_ports {test_mode scan_en}]
}

# ---- port budgets and crossings --------------------------------------------
# The ECO (flow/common/eco.tcl) reads these after its clock edits, so that
# the budgets count from the tree as it will stand; any other reader takes
# them here.
if {[info exists ::eco_deferred_sdc]} {
  set ::eco_deferred_sdc flow/top/dsirx_interface.sdc
} else {
  source flow/top/dsirx_interface.sdc
}
