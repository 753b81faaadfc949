# ============================================================================
# eco_route.tcl  --  detailed routing of a repaired database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_groute.odb 5_4_eco.sdc

# ---- detailed routing ------------------------------------------------------
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_droute.odb

# ---- antenna repair --------------------------------------------------------
# The nets that get a diode are routed again whole. Routed on from their
# old wires in runs r12f and r12g, they kept 55 shorts that only a
# guide-tile iteration reached, and that iteration spent over an hour
# initializing one worker.
set block [ord::get_db_block]
set iterations 0
while {[check_antennas] && $iterations < 3} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  repair_antennas
  set diode_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend diode_nets $net
      }
    }
  }
  foreach net [lsort -unique $diode_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 959 "nets with new diodes routed again: [llength [lsort -unique $diode_nets]]"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr iterations
}

# ---- fill ------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 952 "ECO database written"
