# ============================================================================
# eco_clock_slew.tcl  --  repeaters on slow clock leaf nets
# ============================================================================

# Timing repair leaves clock nets alone, so a leaf net whose driver was
# placed far from its registers keeps its slow edge. Its loads are taken in
# groups of at most eight, the kit's fanout limit, in order along x, and
# each group gets a repeater at its centre. Where the driver stands more
# than ECO_REPEATER_REACH_UM from that centre, the repeater goes halfway
# along: at the centre it drove only the short end, its input was left at
# the end of the long wire, and it made the leaf up to 0.47 ns later at the
# fast corner (r11e, pps_data[8], which then missed hold by 0.27 ns).
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set slew_limit [expr {$::env(ECO_CLOCK_SLEW_NS) * 1e-9}]
set repeater   [lindex [get_lib_cells */sg13g2_buf_8] 0]
set group_size 8
set reach      [expr {$::env(ECO_REPEATER_REACH_UM) * $units}]

set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {[get_property $pin slew_max] * 1e-9}]
  if {$slew > $slew_limit} {
    lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
  }
}

set inserted 0
foreach net_name [lsort -unique $slow_nets] {
  set net    [sta::sta_to_db_net [get_nets $net_name]]
  set loads  {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      continue
    }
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
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {[llength $driver] == 2} {
      lassign $driver driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
    }
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    set arrival_before [get_property [lindex $pins 0] arrival_max_rise]
    insert_buffer -buffer_cell $repeater -net [get_nets $net_name] -load_pins $pins -location $location \
      -buffer_name clock_repeater_$inserted -net_name clock_repeater_net_$inserted
    set after [get_property [lindex $pins 0] arrival_max_rise]
    utl::info FLW 961 "clock repeater on $net_name ([llength $group] loads) at $location,\
      [get_full_name [lindex $pins 0]] from [format %.3f $arrival_before] to [format %.3f $after] ns"
    incr inserted
  }
}
utl::info FLW 962 "clock leaf repeaters: $inserted"
