# ============================================================================
# eco_clock_edits.tcl  --  clock edits listed by eco_clock_plan.tcl
# ============================================================================

# This round times nothing (EST-0104), so each edit is taken as listed.
set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set stream  [open $::env(RESULTS_DIR)/5_eco_clock_edits.txt r]
set counts  [dict create delay 0 hold 0 move 0 clone 0]
set serial  0

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::units)}] [expr {[$box yMin] / double($::units)}]]
}

while {[gets $stream line] >= 0} {
  if {$line eq ""} continue
  set kind [lindex $line 0]
  switch -- $kind {
    delay -
    hold {
      lassign $line kind pin_name cell
      set pin [get_pins $pin_name]
      set location [place_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin -location $location \
        -buffer_name close_${kind}_$serial -net_name close_${kind}_net_$serial
    }
    move {
      lassign $line kind pin_name net_name
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      set net   [$block findNet $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 1046 "no net $net_name for $pin_name"
      }
      $iterm disconnect
      $iterm connect $net
    }
    clone {
      set net_name [lindex $line 1]
      set db_net   [$block findNet $net_name]
      set driver   [[$db_net getFirstOutput] getInst]
      set pins     [lmap pin_name [lrange $line 2 end] {get_pins $pin_name}]
      # insert_buffer makes the names unique, so the copy is taken as returned.
      set copy [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] \
        -net [get_nets $net_name] -load_pins $pins -location [place_of $driver] \
        -buffer_name close_clone_$serial -net_name close_clone_net_$serial]]
      set input [$copy findITerm A]
      $input disconnect
      $input connect [[$driver findITerm A] getNet]
      [[$copy findITerm X] getNet] setSigType CLOCK
    }
    default {
      utl::error FLW 1047 "unknown clock edit: $line"
    }
  }
  dict incr counts $kind
  incr serial
  utl::info FLW 1048 "clock edit: $line"
}
close $stream
utl::info FLW 1049 "clock edits: $counts"
