# ============================================================================
# pins.tcl  --  pin lists and rows of pins along an edge
# ============================================================================

# Names from a port list file, with the prefix, and name[a:b] expanded.
proc pin_list {file prefix} {
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> base from to]} {
      set step [expr {$to >= $from ? 1 : -1}]
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$prefix$base\[$bit\]"
      }
    } else {
      lappend names "$prefix$line"
    }
  }
  close $channel
  return $names
}

# Pins west to east on the north or south edge, from x_start on, one pitch
# apart. Vertical layers only, so that the wires leave the edge straight.
proc place_row {names edge x_start pitch layer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set y [expr {$edge eq "north" ? [$die yMax] / double($units) : [$die yMin] / double($units)}]
  set x $x_start
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 931 "port $name of the pin list is not in the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.20 1.00} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}
