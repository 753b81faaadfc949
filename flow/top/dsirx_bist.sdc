# ============================================================================
# dsirx_bist.sdc  --  dsirx constraints, memory BIST mode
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
# BIST runs at speed with the test controls low and every BIST enable high.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins {u_bank*/bist_run}]
set_case_analysis 1 [get_pins -hierarchical {*u_sram_lo*/A_BIST_EN *u_sram_hi*/A_BIST_EN}]

# ---- port budgets and crossings --------------------------------------------
# The ECO (flow/common/eco.tcl) reads these after its clock edits, so that
# the budgets count from the tree as it will stand; any other reader takes
# them here.
if {[info exists ::eco_deferred_sdc]} {
  set ::eco_deferred_sdc flow/top/dsirx_interface.sdc
} else {
  source flow/top/dsirx_interface.sdc
}
