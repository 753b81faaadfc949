# ============================================================================
# supply_taps.tcl  --  five TopMetal2 supply taps a rail on the north edge
# ============================================================================

# Supply enters only through these taps, which are the feed points of the
# IR-drop sign-off, so the straps themselves are not made pins.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set layer  [[ord::get_db_tech] findLayer TopMetal2]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set report [open $::env(REPORTS_DIR)/supply_taps.txt w]

foreach net_name {VDD VSS} kind {POWER GROUND} {
  set net [$block findNet $net_name]
  set strap ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {$strap eq "" || [$wire yMax] > [$strap yMax]} { set strap $wire }
    }
  }
  # The grid generator makes a pin wherever a strap meets the die edge.
  # Those are removed, so that the taps are the only way in.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType $kind
  $bterm setIoType INOUT
  for {set tap 0} {$tap < 5} {incr tap} {
    set x [expr {int([$core xMin] + ($tap + 0.5) * [$core dx] / 5)}]
    set x [expr {$x - $x % $grid}]
    set half [expr {5 * $units}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
    $bpin setPlacementStatus FIRM
    puts $report [format "%s TopMetal2 %.2f %.2f" $net_name [expr {$x / double($units)}] \
      [expr {([$strap yMin] + [$strap yMax]) / 2.0 / $units}]]
  }
}
close $report
