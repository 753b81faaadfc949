# ============================================================================
# eco_antenna.tcl  --  antenna repair and fill of an ECO's routed database
# ============================================================================

# Runs in a session of its own on the first routing pass of eco_route.tcl,
# so that a stopped antenna pass restarts without that pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_droute.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_eco_drc.rpt

# ---- routing until clean ---------------------------------------------------
# The nets named in the router's violation report.
proc drc_nets {report} {
  set block [ord::get_db_block]
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach word $sources {
      if {![string match net:* $word]} continue
      set name [string map {\\ {}} [string range $word 4 end]]
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend names $name
    }
  }
  close $stream
  return [lsort -unique $names]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The first call runs the router's whole schedule. Its first three
# iterations alone leave a few violations that only its fourth clears: on
# the bank of run r18 a call capped at three iterations left 3 violations
# (a short at a new diode's pin and a Metal1 spacing at a clock gate's
# output), the same 3 after each of four rounds that routed those nets again
# whole, and the whole schedule that followed those rounds kept them through
# 64 iterations, while one uncapped call on the same repair ended with 0
# after five iterations (602, 346, 342, 3, 0). The r17 top's 26 Metal2
# spacings at clock buffer pins also stood after capped calls. The cap was
# set after the fourth iteration stalled in one worker in runs r12f, r12i
# and a make signoff run of r12's flow; an uncapped call brings that risk
# back, and a stalled pass is stopped and its round restarted. Nets
# that an uncapped call leaves with a violation lose their wires and are
# routed again, up to twice; what remains is reported, and sign-off's DRC
# judges the written database.
proc route_clean {report} {
  for {set round 1} {$round <= 3} {incr round} {
    file delete -force $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    set names [drc_nets $report]
    utl::info FLW 933 "routing round $round: $violations violations on [llength $names] nets"
    if {$violations == 0} {
      return
    }
    if {[llength $names] == 0} {
      utl::error FLW 934 "$violations violations, but no net in $report"
    }
    if {$round < 3} {
      destroy_wires $names
    }
  }
  utl::warn FLW 936 "antenna pass left $violations routing violations; see $report"
}

# ---- antenna repair --------------------------------------------------------
# The nets that get a diode are routed again whole. Routed on from their
# old wires in runs r12f and r12g, they kept 55 shorts through 64 iterations.
# Each repair is one routing call of the whole die, 12 to 33 minutes at the
# top for two or three nets (r18b2, r19), so the top's rounds before its
# last leave their antenna violations to the last round's pass
# (ECO_ANTENNA_REPAIR=0), which repairs them all at once.
set antenna_repair [expr {![info exists ::env(ECO_ANTENNA_REPAIR)] || $::env(ECO_ANTENNA_REPAIR)}]
if {!$antenna_repair} {
  utl::info FLW 963 "antenna repair left to the last round: [check_antennas] nets in violation"
}
set iterations 0
while {$antenna_repair && [check_antennas] && $iterations < 3} {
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
        lappend diode_nets [$net getName]
      }
    }
  }
  set diode_nets [lsort -unique $diode_nets]
  destroy_wires $diode_nets
  utl::info FLW 959 "nets with new diodes routed again: [llength $diode_nets]"
  route_clean $report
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
