# ============================================================================
# route_antennas.tcl  --  antenna repair with margin at global route
# ============================================================================

# The stock round repairs only nets over the limit. A second round with a
# 30% margin leaves fewer nets for the repairs after detailed routing, each
# of which reruns the router.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
