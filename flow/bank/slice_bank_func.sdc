# ============================================================================
# slice_bank_func.sdc  --  slice bank constraints, functional mode
# ============================================================================

# ---- clock -----------------------------------------------------------------
create_clock -name core_clk -period 7.500 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- case analysis ---------------------------------------------------------
# Functional mode runs with the BIST request low.
set_case_analysis 0 [get_ports bist_run]

# Sign-off holds the test controls low in this mode. The flow leaves them
# free, so that the scan shift paths get their hold repair as well, and
# bounds them at 20 ns, since they switch only between shift and capture.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_max_delay 20.0 -from [get_ports {test_mode scan_en}]
}

source flow/bank/slice_bank_interface.sdc
