# ============================================================================
# pin_table.tcl  --  port positions of a routed level
# ============================================================================

read_db $::env(PIN_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---- ports on the die edge -------------------------------------------------
# Supply ports have several taps and are left out of the table.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    utl::error FLW 1104 "port $name has [llength $pins] pins"
  }
  set pin [lindex $pins 0]
  if {[$pin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
    utl::error FLW 1105 "port $name is not placed"
  }
  set box [lindex [$pin getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    utl::error FLW 1106 "port $name lies off the die edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  lappend rows [list $name $edge [[$box getTechLayer] getName] $x $y]
}

# ---- order along each edge -------------------------------------------------
# North and south run west to east, east and west run south to north.
set table [open $::env(PIN_TABLE) w]
puts $table "port\tedge\tlayer\tx_um\ty_um\torder"
foreach edge {north east south west} {
  set index [expr {$edge in {north south} ? 3 : 4}]
  set order 0
  foreach row [lsort -real -index $index [lsearch -all -inline -index 1 $rows $edge]] {
    lassign $row name edge layer x y
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%d" $name $edge $layer $x $y [incr order]]
  }
}
close $table
utl::info FLW 1107 "[llength $rows] ports in [file tail $::env(PIN_TABLE)]"
