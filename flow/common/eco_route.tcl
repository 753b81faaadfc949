# ============================================================================
# eco_route.tcl  --  detailed routing of a repaired database
# ============================================================================

# The first pass over the nets that the repair changed. Antenna repair and
# fill follow in eco_antenna.tcl, in a session of their own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_groute.odb 5_4_eco.sdc

set_propagated_clock [all_clocks]
# A round whose edits changed no net leaves every wire in place (eco.tcl
# destroys the wires of each net whose pins changed). A routing call would
# still take the whole die again, about 33 minutes at the top on six
# threads (r18), so such a round keeps the routed database as it is.
if {[design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_droute.odb
  utl::info FLW 935 "ECO routing pass written: no net lost its wires, routing skipped"
} else {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_droute.odb
  utl::info FLW 935 "ECO routing pass written: [detailed_route_num_drvs] violations"
}
