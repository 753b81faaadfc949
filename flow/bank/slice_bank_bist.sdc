# ============================================================================
# slice_bank_bist.sdc  --  slice bank constraints, memory BIST mode
# ============================================================================

# ---- clock -----------------------------------------------------------------
create_clock -name core_clk -period 7.500 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- case analysis ---------------------------------------------------------
# BIST runs at speed with the test controls low and the BIST request high.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_run]

source flow/bank/slice_bank_interface.sdc
