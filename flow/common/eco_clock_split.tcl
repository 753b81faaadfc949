# ============================================================================
# eco_clock_split.tcl  --  repeaters for far groups of a spread clock leaf
# ============================================================================

# eco_last_check.tcl lists each group of a spread clock leaf that lies far
# from its driver and whose registers have the margins for a later clock,
# with the group's centre. Each group gets a sg13g2_buf_8 there, which then
# drives the group's pins (an antenna diode of the group goes with it). The
# session times nothing (EST-0104): the list is taken as written.
set repeater [lindex [get_lib_cells */sg13g2_buf_8] 0]
set stream   [open $::env(RESULTS_DIR)/5_eco_clock_split.txt r]
set split    0
while {[gets $stream line] >= 0} {
  if {$line eq ""} continue
  set net_name [lindex $line 0]
  set location [lrange $line 1 2]
  set pins {}
  foreach pin_name [lrange $line 3 end] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 1023 "$net_name: no pin $pin_name"
    }
    lappend pins $pin
  }
  insert_buffer -buffer_cell $repeater -net [get_nets $net_name] -load_pins $pins -location $location \
    -buffer_name clock_split_$split -net_name clock_split_net_$split
  utl::info FLW 1024 "$net_name: [llength $pins] pins behind a repeater at $location"
  incr split
}
close $stream
utl::info FLW 1025 "clock leaf groups split: $split"
