# ============================================================================
# post_cts.tcl  --  constraints on the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean arrival of the tree, which exists only
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
