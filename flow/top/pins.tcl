# ============================================================================
# pins.tcl  --  dsirx pin placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/common/pins.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set lists $::env(PROJECT_DIR)/flow/pins

# ---- south edge, west column -----------------------------------------------
# Both PPIs in the PHY macros' order, port A at the west end, then the PPS
# read port at the west end of the decoder group. All of them lie below
# the west column, which holds the front ends.
set west_column [concat \
  [pin_list $lists/phy_ppi_ports.txt ppia_] \
  [pin_list $lists/phy_ppi_ports.txt ppib_] \
  pps_addr\[0\] pps_addr\[1\] pps_addr\[2\] pps_addr\[3\] pps_addr\[4\]]
for {set bit 0} {$bit < 32} {incr bit} { lappend west_column "pps_data\[$bit\]" }
for {set bit 0} {$bit < 4} {incr bit} { lappend west_column "pps_seq\[$bit\]" }
place_row $west_column south [expr {[$core xMin] / double($units) + 1.44}] 1.44 Metal2

# ---- south edge, decoders --------------------------------------------------
# Each decoder pin lies straight below the bank pin that drives it.
foreach bank_index {0 1 2 3} {
  set bank [$block findInst u_bank$bank_index]
  foreach name [pin_list $lists/decoder_ports.txt dec_] {
    set box [[$bank findITerm $name] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    place_row [list [regsub {^dec_} $name "dec${bank_index}_"]] south $x 0 Metal2
  }
}

# ---- north edge ------------------------------------------------------------
# core_clk enters at the middle, between the FIFO SRAM pairs. The free edge
# west of FIFO A's SRAMs takes the reset, the test controls and the chains
# of banks 0 and 1 and of the top, and the free edge east of FIFO B's takes
# the chains of banks 2 and 3 and the BIST and status pins, so that each
# bank's chains stay short.
set middle [expr {0.48 * round(([$core xMin] + [$core xMax]) / 2.0 / $units / 0.48)}]
place_row core_clk north $middle 0 Metal2

set west_north {core_rst_n test_mode scan_en}
for {set bit 0} {$bit < 52} {incr bit} {
  if {$bit >= 16 && $bit < 32} continue
  lappend west_north "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_row $west_north north [expr {[$core xMin] / double($units) + 3.84}] 3.84 Metal2

set east_north {}
for {set bit 16} {$bit < 32} {incr bit} { lappend east_north "scan_in\[$bit\]" "scan_out\[$bit\]" }
lappend east_north bist_start bist_done bist_fail
for {set bit 0} {$bit < 5} {incr bit} { lappend east_north "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend east_north "reg_rdata\[$bit\]" }
place_row $east_north north [expr {[$core xMax] / double($units) - [llength $east_north] * 3.84}] 3.84 Metal2
