# ============================================================================
# route.tcl  --  dsirx antenna diodes at the bank edges
# ============================================================================

# The banks' abstracts state no antenna area, so the top's antenna repair
# cannot see a gate that a bank output drives. Each such gate gets a diode
# beside it before global routing.
set block [ord::get_db_block]
set db    [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]
set core  [$block getCoreArea]

set diodes 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock] || ![string match u_bank* [$bank getName]]} continue
  foreach output [$bank getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ name
      set inst [odb::dbInst_create $block $diode "bank_output_diode_$name"]
      [$inst findITerm A] connect $net
      lassign [$iterm getAvgXY] found x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr diodes
    }
  }
}
utl::info FLW 961 "bank output diodes: $diodes"

# ---- bank input diodes -----------------------------------------------------
# A bank's own input diode lies 20 to 33 um from its pin, behind the hold
# cells of its pin row, and its router joins it on Metal3 or Metal4. A long
# top wire into the pin then reached the hold cell's gate with no diffusion
# on Metal2 or Metal3 (ratios up to 456 in the strict antenna deck, r13i).
# Each bank input therefore also gets a diode on the top's side of its pin.
set diodes 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock] || ![string match u_bank* [$bank getName]]} continue
  set outline [$bank getBBox]
  foreach input [$bank getITerms] {
    if {![$input isInputSignal]} continue
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    regsub -all {[^A-Za-z0-9_]} "[$bank getName]_[[$input getMTerm] getName]" _ name
    set inst [odb::dbInst_create $block $diode "bank_input_diode_$name"]
    [$inst findITerm A] connect $net
    lassign [$input getAvgXY] found x y
    # Every bank pin lies on its north or south edge.
    if {$y > ([$outline yMin] + [$outline yMax]) / 2} {
      set y [$outline yMax]
    } else {
      set y [expr {[$outline yMin] - [$diode getHeight]}]
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
  }
}
utl::info FLW 962 "bank input diodes: $diodes"

# ---- SRAM input diodes -----------------------------------------------------
# An SRAM input's gate is 0.2 um2, so about 200 um of one layer joined to it
# below the driver's diffusion exceeds the strict antenna deck's ratio. On
# r15p one net into FIFO B's SRAM reached 238.8 on Metal3, with its driver
# joined only on Metal4, and the top's repair did not see it since the
# kit's deck counts the driver's diffusion wherever it joins. Each SRAM
# input whose net spans more than 80 um (half perimeter) gets a diode on the
# top's side of its pin, below the macro's south pin edge; shorter nets
# carry too little metal to come near the ratio.
set span_limit [expr {80.0 * [$block getDbUnitsPerMicron]}]
set diodes 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || [string match u_bank* [$sram getName]]} continue
  set outline [$sram getBBox]
  foreach input [$sram getITerms] {
    if {![$input isInputSignal] || [string match *CLK [[$input getMTerm] getName]]} continue
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $span_limit} continue
    regsub -all {[^A-Za-z0-9_]} "[$sram getName]_[[$input getMTerm] getName]" _ name
    set inst [odb::dbInst_create $block $diode "sram_input_diode_$name"]
    [$inst findITerm A] connect $net
    lassign [$input getAvgXY] found x y
    # Every SRAM pin lies on its south edge.
    set y [expr {[$outline yMin] - [$diode getHeight]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
  }
}
utl::info FLW 963 "SRAM input diodes: $diodes"

# ---- routing capacity ------------------------------------------------------
# Metal2 carries the cells' pin access, and a crowded Metal2 slows detailed
# routing most, so global routing leaves it half free. Metal4 and Metal5
# reach no cell pin and keep a small reserve.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---- legalize --------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose
