# ============================================================================
# slice_bank_shift.sdc  --  slice bank constraints, scan shift mode
# ============================================================================

# ---- clock -----------------------------------------------------------------
create_clock -name core_clk -period 50.000 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- case analysis ---------------------------------------------------------
# Shift runs in test mode with scan enable high, so every flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/bank/slice_bank_interface.sdc
