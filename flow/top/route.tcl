# ============================================================================
# route.tcl  --  dsirx antenna diodes at the bank outputs
# ============================================================================

# The banks' abstracts state no antenna area, so the top's antenna repair
# cannot see a gate that a bank output drives. Each such gate gets a diode
# beside it before global routing. The banks carry their own diodes at
# their inputs.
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
