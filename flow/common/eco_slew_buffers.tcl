# ============================================================================
# eco_slew_buffers.tcl  --  buffers after drivers with a slow edge
# ============================================================================

# The first ECO round reads the nets that it makes from their placement,
# and one bank net came out of the router with a 3.40 ns edge at its
# driver against 2.51 ns (run r14e). A second round puts a buffer beside
# each driver that eco_extract.tcl found slower than ECO_SLEW_NS on the
# extracted wires, and the buffer then drives the whole net.
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set buffer   [lindex [get_lib_cells */sg13g2_buf_4] 0]
set listing  [open $::env(RESULTS_DIR)/5_eco_slow_drivers.txt r]
set drivers  [split [string trim [read $listing]] "\n"]
close $listing

set inserted 0
foreach line $drivers {
  if {$line eq ""} continue
  lassign $line inst_name pin_name slew
  set inst     [sta::sta_to_db_inst [get_cells $inst_name]]
  set box      [$inst getBBox]
  set location [list [expr {[$box xMax] / double($units)}] [expr {[$box yMin] / double($units)}]]
  set pin      [sta::find_pin $inst_name/$pin_name]
  insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -location $location \
    -buffer_name slew_buffer_$inserted -net_name slew_buffer_net_$inserted
  utl::info FLW 991 "$inst_name/$pin_name at $slew ns buffered"
  incr inserted
}
utl::info FLW 992 "slow drivers buffered: $inserted"
