# ============================================================================
# route.tcl  --  slice bank margin repeaters, capacity and input diodes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---- SRAM band -------------------------------------------------------------
set band_bottom [$core yMax]
set band_top    [$core yMin]
set band_west   [$core xMax]
set band_east   [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top    [expr {max($band_top, [$box yMax])}]
  set band_west   [expr {min($band_west, [$box xMin])}]
  set band_east   [expr {max($band_east, [$box xMax])}]
}

proc band_side {y bottom top units} {
  if {$y >= $top - $units} { return north }
  if {$y <= $bottom + $units} { return south }
  return margin
}

# ---- margin repeaters ------------------------------------------------------
# Over the SRAMs no vertical layer is free, so a net between the north and
# south bands must run through a margin. The global router leaves nets whose
# pins lie near the middle of the band straight across the SRAMs, so each
# such net gets a repeater in the nearer margin that drives its pins on the
# far side. Clock nets keep the tree as built, since a repeater on one
# branch skews it against the rest.
set signal_buffer [$db findMaster sg13g2_buf_4]
set margin_west   [expr {([$core xMin] + $band_west) / 2}]
set margin_east   [expr {($band_east + [$core xMax]) / 2}]
set middle        [expr {([$core xMin] + [$core xMax]) / 2}]

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} continue
  set driver_side [band_side $driver_y $band_bottom $band_top $units]
  if {$driver_side eq "margin"} continue

  set far {}
  set x_sum $driver_x
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    set side [band_side $y $band_bottom $band_top $units]
    if {$side ne "margin" && $side ne $driver_side} {
      lappend far $iterm
      set x_sum [expr {$x_sum + $x}]
    }
  }
  if {[llength $far] == 0} continue
  set margin [expr {$x_sum / ([llength $far] + 1) < $middle ? "west" : "east"}]
  set far_side [expr {$driver_side eq "north" ? "south" : "north"}]
  lappend crossing [list $net $driver $far [list $margin $far_side]]
}

# Each repeater sits in the far band just beyond the mouth of its margin,
# so that its own net stays in that band and only its input runs down the
# margin.
set placed [dict create]
set count  [dict create]
foreach entry $crossing {
  dict incr count [lindex $entry 3]
  dict set placed [lindex $entry 3] 0
}

set index 0
foreach entry $crossing {
  lassign $entry net driver far key
  lassign $key margin far_side
  set repeater [odb::dbInst_create $block $signal_buffer "margin_repeater_$index"]
  set far_net  [odb::dbNet_create $block "margin_repeater_${index}_out"]
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }

  # The repeaters of one margin mouth spread over 60 um beyond the pin
  # keep-out, so that legalizing them moves none far.
  set slot   [dict get $placed $key]
  set step   [expr {60.0 * $units / [dict get $count $key]}]
  set offset [expr {7.56 * $units + ($slot + 0.5) * $step}]
  set y [expr {round($far_side eq "south" ? $band_bottom - $offset : $band_top + $offset)}]
  set x [expr {round($margin eq "west" ? $margin_west : $margin_east)}]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  dict incr placed $key
  incr index
}
utl::info FLW 942 "margin repeaters: $index"

# ---- routing capacity ------------------------------------------------------
# Only the margins carry vertical wires between the bands, on Metal2 and
# Metal4. Metal4 reaches no cell pin there, so it keeps a small reserve
# instead of the 30% that Metal2 needs for pin access.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.30

# ---- input diodes ----------------------------------------------------------
# The abstract that the top reads states no antenna area for the bank's
# inputs, so the top's antenna repair cannot see the gates behind them.
# Each input therefore gets a diode beside its pin inside the bank.
set diode  [$db findMaster sg13g2_antennanp]
set width  [$diode getWidth]
set height [$diode getHeight]

set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
  set inst [odb::dbInst_create $block $diode "input_diode_$name"]
  [$inst findITerm A] connect $net

  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
utl::info FLW 941 "input diodes: $diodes"

# ---- legalize --------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose
