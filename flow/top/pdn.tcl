# ============================================================================
# pdn.tcl  --  dsirx power grid
# ============================================================================

# ---- supply nets -----------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- top grid --------------------------------------------------------------
# TopMetal2 runs over the whole die. TopMetal1 feeds the rails of the top's
# own areas and the channels, and crosses the CDC SRAMs' Metal5 straps.
# TopMetal1 is the only layer that carries the supply south from the taps.
# It runs in wide pairs at a twelfth of the bank pitch, set midway between
# the channels, and in one narrower pair down the middle of each channel,
# which is as wide as the grid generator's keep-out beside the banks allows.
# The generator takes an offset as the first strap's centre line. TopMetal2
# runs in adjacent pairs, so that the decoder strip holds one of each rail.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set bank_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_bank* [$inst getName]]} {
    lappend bank_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set bank_edges [lsort -integer -index 0 $bank_edges]
if {[llength $bank_edges] != 4} {
  utl::error FLW 942 "expected four slice banks, found [llength $bank_edges]"
}

set feeder_width    8.00
set channel_width   5.00
set feeder_spacing  2.00
set bank_pitch      [expr {([lindex $bank_edges 1 0] - [lindex $bank_edges 0 0]) / double($units)}]
set feeder_pitch    [expr {$bank_pitch / 12}]
set channel_middle  [expr {([lindex $bank_edges 0 1] + [lindex $bank_edges 1 0]) / 2.0 / $units - [$core xMin] / double($units)}]
set feeder_offset   [expr {fmod($channel_middle + $feeder_pitch / 2 - $feeder_spacing / 2 - $feeder_width / 2, $feeder_pitch)}]
set channel_offset  [expr {$channel_middle - $feeder_spacing / 2 - $channel_width / 2}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $feeder_width -spacing $feeder_spacing \
  -pitch $feeder_pitch -offset $feeder_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $channel_width -spacing $feeder_spacing \
  -pitch $bank_pitch -offset $channel_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 6.00 -spacing 2.40 -pitch 25.20 -offset 0.36 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---- slice banks -----------------------------------------------------------
# The banks' supply pins are their TopMetal1 straps.
define_pdn_grid -name bank -macro -cells slice_bank -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

# ---- CDC FIFO SRAMs --------------------------------------------------------
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {3.78 3.78 3.78 3.78}
add_pdn_stripe -grid sram -layer Metal5 -width 2.40 -pitch 10.08 -offset 2.52
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
