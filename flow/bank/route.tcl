# ============================================================================
# route.tcl  --  slice bank routing capacity and input diodes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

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
