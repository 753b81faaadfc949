# ============================================================================
# dsirx_shift.sdc  --  dsirx constraints, scan shift mode
# ============================================================================

# ---- clocks ----------------------------------------------------------------
# The tester shifts every chain at 20 MHz.
create_clock -name core_clk -period 50.000 [get_ports core_clk]
create_clock -name ppia_clk -period 50.000 [get_ports ppia_clk]
create_clock -name ppib_clk -period 50.000 [get_ports ppib_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {ppia_clk ppib_clk}]
set_clock_uncertainty -hold  0.30 [get_clocks {ppia_clk ppib_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- case analysis ---------------------------------------------------------
# Shift runs in test mode with scan enable high, so every flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset inactive while it shifts.
set_case_analysis 1 [get_ports {core_rst_n ppia_rst_n ppib_rst_n}]

# ---- port budgets and crossings --------------------------------------------
# The ECO (flow/common/eco.tcl) reads these after its clock edits, so that
# the budgets count from the tree as it will stand; any other reader takes
# them here.
if {[info exists ::eco_deferred_sdc]} {
  set ::eco_deferred_sdc flow/top/dsirx_interface.sdc
} else {
  source flow/top/dsirx_interface.sdc
}
