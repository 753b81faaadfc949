# ============================================================================
# eco.tcl  --  timing repair on a routed database
# ============================================================================

# The routed run's written constraints are not read. OpenSTA crashes when
# a port's input delay is set again against another reference pin, which a
# change of the constraints since routing does.
source $::env(SCRIPTS_DIR)/load.tcl
set empty_sdc [open $::env(RESULTS_DIR)/5_4_eco_empty.sdc w]
close $empty_sdc
load_design 5_route.odb 5_4_eco_empty.sdc

set block [ord::get_db_block]

# A level's SDC may leave its port budgets to this script, naming their file
# in eco_deferred_sdc; they are read after the edit scripts below.
set ::eco_deferred_sdc ""
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ---- parasitics ------------------------------------------------------------
# Each corner reads its copy of the routed wires from eco_extract.tcl, with
# the capacitance scaled as sign-off scales it. A net that the repair
# changes loses its extracted wires, and without an estimate the resizer
# would see it bare (EST-0027). Such nets are estimated from placement,
# on wires scaled alike. The final report extracts the repaired database.
set distance_unit    [sta::unit_scale distance]
set resistance_unit  [sta::unit_scale resistance]
set capacitance_unit [sta::unit_scale capacitance]
foreach {corner scale} $::env(ECO_CAP_SCALE) {
  set scene [sta::find_scene $corner]
  set_wire_rc -signal -corner $corner \
    -resistance  [expr {[est::wire_signal_resistance $scene] * $distance_unit / $resistance_unit}] \
    -capacitance [expr {[est::wire_signal_capacitance $scene] * $distance_unit / $capacitance_unit * $scale}]
}
# A later round makes only its edits, and times nothing: an edit after an
# estimate on a database that an ECO had written stopped with EST-0104.
set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {$eco_repair} {
  estimate_parasitics -placement
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$corner.spef
  }
}
remove_fillers
if {$eco_repair} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ---- net signatures --------------------------------------------------------
# A net is routed again when any of its pins changed cell, master or place.
# The edit scripts are sourced in this scope, so this script's own state
# has names of its own: in r11f and r12e an edit script set 'before', and
# every net was routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

set eco_nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set eco_nets_before [$net getName] [net_signature $net]
}

# Each cell's master and place before the repair.
set eco_cells_before [dict create]
foreach inst [$block getInsts] {
  dict set eco_cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ---- repair ----------------------------------------------------------------
global_route -start_incremental
if {[info exists ::env(ECO_EDITS_TCL)]} {
  foreach script $::env(ECO_EDITS_TCL) {
    source $script
  }
}
# Port budgets count from the register nearest the clock's mean arrival,
# which sign-off picks on the final tree. Read before the edits and before
# the parasitics, they counted from slice_count[0] at 4.27 ns (slow), while
# after the edits sign-off's pick stood near 4.40 ns, so that the repair
# saw the decoder outputs meet hold by 0.11 ns where sign-off found them
# 0.19 ns short (r12 and r12e). They are read here, once, since OpenSTA
# can't set a port's input delay again against another reference pin.
if {$::eco_deferred_sdc ne ""} {
  source $::eco_deferred_sdc
  utl::info FLW 960 "port budgets read after the edits: $::eco_deferred_sdc"
}
if {$eco_repair} {
  repair_design -slew_margin 30 -cap_margin 30
  set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$setup_options
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  # Scripts that mend what the repair left, such as eco_hold_cells.tcl.
  if {[info exists ::env(ECO_FINISH_TCL)]} {
    foreach script $::env(ECO_FINISH_TCL) {
      source $script
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
# ---- legalization ----------------------------------------------------------
# Detailed placement after the repair moved 53,000 cells by 1.3 um on
# average (r11f, r12e), so that nearly every net was routed again and came
# out unlike the repair's estimate. Cells that the repair left as they were
# are locked while it runs, so that only new and resized cells move.
set eco_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $eco_cells_before $name]} continue
  if {[dict get $eco_cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend eco_locked $inst
}
utl::info FLW 957 "cells locked during legalization: [llength $eco_locked]"
detailed_placement
foreach inst $eco_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $eco_nets_before $name] && [dict get $eco_nets_before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 951 "nets routed again: $changed"
global_route -end_incremental

# ---- checkpoint ------------------------------------------------------------
# Detailed routing runs from this database in eco_route.tcl, so that a
# routing run that is stopped restarts without the repair.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_groute.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
utl::info FLW 958 "ECO placement and global route written"
