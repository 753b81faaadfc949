# ============================================================================
# eco_clock_slew.tcl  --  repeaters on slow clock leaf nets
# ============================================================================

# Timing repair leaves clock nets alone, so a leaf net whose driver was
# placed far from its registers keeps its slow edge. Such a net gets a
# repeater at the centre of its loads, which then drives them all.
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set slew_limit [expr {$::env(ECO_CLOCK_SLEW_NS) * 1e-9}]
set repeater   [lindex [get_lib_cells */sg13g2_buf_8] 0]

set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {[get_property $pin slew_max] * 1e-9}]
  if {$slew > $slew_limit} {
    set net [get_nets -of_objects $pin]
    if {[lsearch -exact $slow_nets [get_full_name $net]] < 0} {
      lappend slow_nets [get_full_name $net]
    }
  }
}

set inserted 0
foreach net_name $slow_nets {
  set net [$block findNet $net_name]
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr loads
  }
  if {$loads == 0} continue
  set location [list [expr {$x / $loads / double($units)}] [expr {$y / $loads / double($units)}]]
  insert_buffer -buffer_cell $repeater -net [get_nets $net_name] -location $location \
    -buffer_name clock_repeater_$inserted -net_name clock_repeater_net_$inserted
  utl::info FLW 961 "clock repeater on $net_name ($loads loads) at $location"
  incr inserted
}
utl::info FLW 962 "clock leaf nets repeated: $inserted"
