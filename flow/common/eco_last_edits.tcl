# ============================================================================
# eco_last_edits.tcl  --  hold cells and resizes from eco_last_check.tcl
# ============================================================================

# This round times nothing (EST-0104), so each edit is taken as the check
# session listed it on the extracted wires.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---- resizes ---------------------------------------------------------------
set stream [open $::env(RESULTS_DIR)/5_eco_resize.txt r]
set resized 0
while {[gets $stream line] >= 0} {
  if {$line eq ""} continue
  lassign $line inst_name master
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
  incr resized
}
close $stream
utl::info FLW 1021 "cells resized: $resized"

# ---- hold cells ------------------------------------------------------------
# The first cell of a chain goes next to the pin, and each further one
# between the last and the pin. A macro's cells go at the pin itself,
# since its corner can be far from it.
set stream [open $::env(RESULTS_DIR)/5_eco_hold_cells.txt r]
set added 0
while {[gets $stream line] >= 0} {
  if {$line eq ""} continue
  set pin_name [lindex $line 0]
  set pin      [get_pins $pin_name]
  set inst     [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box      [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  foreach cell [lrange $line 1 end] {
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin -location $location \
      -buffer_name last_hold_cell_$added -net_name last_hold_cell_net_$added
    incr added
  }
}
close $stream
utl::info FLW 1022 "hold cells added: $added"

# ---- clock gate enable taps ----------------------------------------------------
# Each listed input moves to the net named and gets a buffer of its own at
# the place listed, halfway between that net's driver and the input.
set stream [open $::env(RESULTS_DIR)/5_eco_taps.txt r]
set tapped 0
while {[gets $stream line] >= 0} {
  if {$line eq ""} continue
  lassign $line pin_name net_name x y cell
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 1115 "no net $net_name for $pin_name"
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  $iterm disconnect
  $iterm connect $net
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name last_tap_$tapped -net_name last_tap_net_$tapped
  incr tapped
}
close $stream
utl::info FLW 1116 "clock gate enables tapped: $tapped"

# ---- partition outputs -----------------------------------------------------------
set stream [open $::env(RESULTS_DIR)/5_eco_block_drivers.txt r]
set buffered 0
while {[gets $stream line] >= 0} {
  if {$line eq ""} continue
  set pin [get_pins [lindex $line 0]]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -net [get_nets -of_objects $pin] \
    -location $location -buffer_name last_pin_buffer_$buffered -net_name last_pin_buffer_net_$buffered
  incr buffered
}
close $stream
utl::info FLW 1118 "partition outputs buffered: $buffered"

# ---- buffer chains ---------------------------------------------------------
# Each chain listed goes whole: its last buffer's load moves to the first
# buffer's input net, and the buffers and their nets are removed.
# remove_buffers stopped the incremental global route with GRT-0703 (r21).
set stream [open $::env(RESULTS_DIR)/5_eco_bypass.txt r]
set bypassed 0
while {[gets $stream line] >= 0} {
  if {$line eq ""} continue
  set in_net [[[$block findInst [lindex $line 0]] findITerm A] getNet]
  set out_net [[[$block findInst [lindex $line end]] findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  foreach inst_name $line {
    set inst [$block findInst $inst_name]
    set net [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr bypassed
  }
}
close $stream
utl::info FLW 1065 "chain buffers taken out: $bypassed"

