# ============================================================================
# pins.tcl  --  slice bank pin placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/common/pins.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch 3.84
set middle [expr {0.48 * round(([$die xMin] + [$die xMax]) / 2.0 / $units / 0.48)}]

# ---- north edge ------------------------------------------------------------
# The write side, release, BIST and test pins face the band of the top.
# core_clk sits at the middle with the root clock gate's enable beside it.
set west {}
for {set bit 0} {$bit < 8} {incr bit} { lappend west "scan_in\[$bit\]" }
lappend west test_mode scan_en bist_run bist_select bist_done bist_fail table_clear core_rst_n
for {set bit 0} {$bit < 32} {incr bit} { lappend west "wr_data\[$bit\]" }
lappend west clk_enable

set east {release_line line_done slot_free wr_valid wr_first wr_last wr_lost}
for {set bit 0} {$bit < 11} {incr bit} { lappend east "wr_line\[$bit\]" }
for {set bit 32} {$bit < 64} {incr bit} { lappend east "wr_data\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend east "scan_out\[$bit\]" }

place_row $west north [expr {$middle - [llength $west] * $pitch}] $pitch Metal2
place_row core_clk north $middle $pitch Metal2
place_row $east north [expr {$middle + $pitch}] $pitch Metal2

# ---- south edge ------------------------------------------------------------
# The decoder port in the decoder cluster's order, centred on the bank, so
# that the top's decoder pins lie straight below.
set decoder [pin_list $::env(PROJECT_DIR)/flow/pins/decoder_ports.txt dec_]
place_row $decoder south [expr {$middle - ([llength $decoder] - 1) * $pitch / 2}] $pitch Metal2
