# ============================================================================
# keepouts.tcl  --  dsirx placement keep-outs at the macros and below the banks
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

# ---- decoder strip ---------------------------------------------------------
# The rows below the banks are for the decoder port buffers. Port B's logic
# otherwise spreads along them under the whole row of banks, and the clock
# tree then finds no room for its buffers there (DPL-0036 in the tree step),
# so the strip is blocked outside a window below each bank's decoder pins.
set window_margin 24.00
set core          [$block getCoreArea]
set strip_bottom  [$core yMin]
set strip_top     [$core yMax]
set row_west      [$core xMax]
set windows       {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_bank* [$inst getName]]} continue
  set box       [$inst getBBox]
  set strip_top [expr {min($strip_top, [$box yMin])}]
  set row_west  [expr {min($row_west, [$box xMin])}]
  set west      [$box xMax]
  set east      [$box xMin]
  foreach iterm [$inst getITerms] {
    if {![string match dec_* [[$iterm getMTerm] getName]]} continue
    set west [expr {min($west, [[$iterm getBBox] xMin])}]
    set east [expr {max($east, [[$iterm getBBox] xMax])}]
  }
  lappend windows [list [expr {$west / double($units) - $window_margin}] [expr {$east / double($units) + $window_margin}]]
}

set x [expr {$row_west / double($units)}]
foreach window [lsort -real -index 0 $windows] {
  create_blockage -region [list $x [expr {$strip_bottom / double($units)}] [lindex $window 0] [expr {$strip_top / double($units)}]]
  set x [lindex $window 1]
}
create_blockage -region [list $x [expr {$strip_bottom / double($units)}] \
  [expr {[$core xMax] / double($units)}] [expr {$strip_top / double($units)}]]
