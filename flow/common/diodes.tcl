# ============================================================================
# diodes.tcl  --  antenna diodes beside macro pins and gates
# ============================================================================

# Placed before global routing and legalized with the rest of the cells.
# The strict antenna deck counts a diode only from the metal that joins it,
# so each diode goes as near as the rows allow to the pin it protects.
proc diode_place {name net x y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]

  regsub -all {[^A-Za-z0-9_]} $name _ name
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A macro's signal net, that is neither supply, clock nor a constant
proc diode_signal_net {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Beside every standard-cell input on the net
proc diode_at_gates {prefix net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    diode_place "${prefix}_[$inst getName]_[[$iterm getMTerm] getName]" $net $x $y
    incr count
  }
  return $count
}

# Beside a macro pin, just outside the macro's edge that is nearest the pin
proc diode_at_macro_pin {prefix iterm} {
  set box   [[$iterm getInst] getBBox]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return 0 }

  set distances [list \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
    [expr {$x - [$box xMin]}] west  [expr {[$box xMax] - $x}] east]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  switch $side {
    south { set y [expr {[$box yMin] - [$diode getHeight]}] }
    north { set y [$box yMax] }
    west  { set x [expr {[$box xMin] - [$diode getWidth]}] }
    east  { set x [$box xMax] }
  }
  diode_place "${prefix}_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" [$iterm getNet] $x $y
  return 1
}
