# ============================================================================
# final_views.tcl  --  timing view and abstract of a routed block
# ============================================================================

# One session for each corner, with only that corner's Liberty loaded: with
# several corners in one session every view gets the slow clock-to-output.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# ---- constraints -----------------------------------------------------------
# write_timing_model counts the clock port's driving cell into every arc,
# which the top's own tree then counts again. The functional constraints are
# read with the driving cell kept off the clock ports.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $::env(VIEW_CLOCK_PORTS)} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set ::clock_tree_built 1
source $::env(VIEW_SDC)

# The top derates the view's arcs as cell delays, so the block's own 5% is
# taken out here to avoid counting it twice.
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---- views -----------------------------------------------------------------
file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
