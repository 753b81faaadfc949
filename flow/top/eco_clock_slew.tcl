# ============================================================================
# eco_clock_slew.tcl  --  repeaters on slow clock leaf nets
# ============================================================================

# Timing repair leaves clock nets alone, so a leaf net whose driver was
# placed far from its registers keeps its slow edge. Its loads are taken in
# groups of at most eight, the kit's fanout limit, in order along x, and
# each group gets a repeater at its centre.
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set slew_limit [expr {$::env(ECO_CLOCK_SLEW_NS) * 1e-9}]
set repeater   [lindex [get_lib_cells */sg13g2_buf_8] 0]
set group_size 8

set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {[get_property $pin slew_max] * 1e-9}]
  if {$slew > $slew_limit} {
    lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
  }
}

set inserted 0
foreach net_name [lsort -unique $slow_nets] {
  set net   [sta::sta_to_db_net [get_nets $net_name]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set loads [lsort -integer -index 0 $loads]

  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach load $group {
      lassign $load load_x load_y pin_name
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend pins [sta::find_pin $pin_name]
    }
    set location [list [expr {$x / [llength $group] / double($units)}] [expr {$y / [llength $group] / double($units)}]]
    insert_buffer -buffer_cell $repeater -net [get_nets $net_name] -load_pins $pins -location $location \
      -buffer_name clock_repeater_$inserted -net_name clock_repeater_net_$inserted
    utl::info FLW 961 "clock repeater on $net_name ([llength $group] loads) at $location"
    incr inserted
  }
}
utl::info FLW 962 "clock leaf repeaters: $inserted"
