# ============================================================================
# keepouts.tcl  --  dsirx placement keep-outs around the macros
# ============================================================================

# The keep-outs follow the macro placer, which counts existing blockages as
# taken twice and then finds no room for the cells (MPL-0065). The pin edge
# of each macro gets a wider keep-out for the pins' fan-out.
set block     [ord::get_db_block]
set units     [$block getDbUnitsPerMicron]
set pin_halo  7.56
set side_halo 3.78

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_bank* [$inst getName]]} {
    lassign [list 0 $pin_halo] south north
  } else {
    lassign [list $pin_halo 0] south north
  }
  create_blockage -region [list \
    [expr {[$box xMin] / double($units) - $side_halo}] [expr {[$box yMin] / double($units) - $south}] \
    [expr {[$box xMax] / double($units) + $side_halo}] [expr {[$box yMax] / double($units) + $north}]]
}
