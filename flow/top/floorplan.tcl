# ============================================================================
# floorplan.tcl  --  dsirx macro placement and scan cells
# ============================================================================

source $::env(PROJECT_DIR)/flow/common/scan_replace.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set channel        20.16
set decoder_strip  15.12
set sram_gap       10.08
set clock_gap      40.32

proc macros_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 941 "no macro matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ---- slice banks -----------------------------------------------------------
# Bank k at the south edge, bank 0 at the west end of the row, east of the
# west column. The 20 um channels between banks carry no wide bus. Rows
# below the banks hold the buffers of the decoder ports.
set core_x0 [expr {[$core xMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

set banks      [macros_matching $block u_bank*]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($units)}]
set row_width  [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $channel}]
set x          [expr {$core_x1 - $channel - $row_width}]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x [expr {$core_y0 + $decoder_strip}]] -orientation R0
  set x [expr {$x + $bank_width + $channel}]
}

# ---- CDC FIFO SRAMs --------------------------------------------------------
# Along the north edge with their pins facing south into the band. FIFO A's
# pair lies west of the die's middle and FIFO B's east of it, and core_clk
# enters in the gap between them.
set middle [expr {0.48 * round(($core_x0 + $core_x1) / 2 / 0.48)}]
foreach fifo {u_fifo_a u_fifo_b} side {-1 1} {
  set pair [macros_matching $block "${fifo}.*"]
  set sram_width  [expr {[[[lindex $pair 0] getMaster] getWidth] / double($units)}]
  set sram_height [expr {[[[lindex $pair 0] getMaster] getHeight] / double($units)}]
  set y [expr {$core_y1 - $sram_height}]
  set edge [expr {$middle + $side * $clock_gap / 2}]
  foreach sram $pair {
    set x [expr {$side < 0 ? $edge - $sram_width : $edge}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0
    set edge [expr {$side < 0 ? $x - $sram_gap : $x + $sram_width + $sram_gap}]
  }
}
