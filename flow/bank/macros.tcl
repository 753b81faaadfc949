# ============================================================================
# macros.tcl  --  slice bank SRAM placement and keep-outs
# ============================================================================

# The two SRAMs sit back to back across the middle of the core. u_sram_even
# is mirrored about x so that its pins face the write side in the north
# band, and u_sram_odd keeps R0 with its pins facing the read side in the
# south band. Neither is ever rotated by 90 degrees.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The gap keeps the p-well between the two SRAMs' n-wells at rule NW.b1's
# 1.8 um, which 1.68 um broke 260 times (run r11e).
set gap       2.52
set pin_halo  7.56
set side_halo 3.78

proc find_sram {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set even [find_sram $block *u_sram_even*]
set odd  [find_sram $block *u_sram_odd*]

set width  [expr {[[$even getMaster] getWidth] / double($units)}]
set height [expr {[[$even getMaster] getHeight] / double($units)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set x      [expr {0.48 * round((([$core xMin] + [$core xMax]) / 2.0 / $units - $width / 2) / 0.48)}]

place_macro -macro_name [$odd getName]  -location [list $x [expr {$middle - $gap / 2 - $height}]] -orientation R0
place_macro -macro_name [$even getName] -location [list $x [expr {$middle + $gap / 2}]] -orientation MX

# ---- keep-outs -------------------------------------------------------------
# A wider keep-out on the pin edge leaves room for the pins' fan-out on
# Metal2 and Metal3. The gap between the two SRAMs takes no cells. The
# margins beside the SRAMs carry the wires between the bands and take no
# cells either, so each keep-out spans the core's width.
foreach inst [list $odd $even] south [list $pin_halo $side_halo] north [list $side_halo $pin_halo] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$core xMin] / double($units)}] [expr {[$box yMin] / double($units) - $south}] \
    [expr {[$core xMax] / double($units)}] [expr {[$box yMax] / double($units) + $north}]]
}
