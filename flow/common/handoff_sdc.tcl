# ============================================================================
# handoff_sdc.tcl  --  stand-alone constraints of one mode and corner
# ============================================================================

# One session a mode and corner, since the port budgets take their reference
# register from the latencies of the loaded corner.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ---- constraints -----------------------------------------------------------
# Written from the mode's own SDC as sign-off reads it, or read back from the
# written file in a session without the sign-off installation's procedures.
if {[info exists ::env(HANDOFF_READ_SDC)]} {
  read_sdc $::env(HANDOFF_READ_SDC)
} else {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  source $::env(HANDOFF_MODE_SDC)
  write_sdc -no_timestamp $::env(HANDOFF_SDC)
}

# ---- slack figures ---------------------------------------------------------
set figures {}
foreach side {max min} {
  lappend figures \
    "${side}_wns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]" \
    "${side}_tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]" \
    "${side}_violations [sta::endpoint_violation_count $side]"
}

if {[info exists ::env(HANDOFF_READ_SDC)]} {
  set channel [open $::env(HANDOFF_FIGURES)]
  set written [split [string trim [read $channel]] "\n"]
  close $channel
  if {$written ne $figures} {
    utl::error FLW 1108 "[file tail $::env(HANDOFF_READ_SDC)] times differently: [join $figures {, }] against [join $written {, }]"
  }
  utl::info FLW 1109 "[file tail $::env(HANDOFF_READ_SDC)] read alone: [join $figures {, }]"
} else {
  set channel [open $::env(HANDOFF_FIGURES) w]
  puts $channel [join $figures "\n"]
  close $channel
  utl::info FLW 1110 "[file tail $::env(HANDOFF_SDC)] written: [join $figures {, }]"
}
