# ============================================================================
# eco_hold_cells.tcl  --  delay cells on endpoints that hold repair left
# ============================================================================

# Sourced by eco.tcl after repair_timing -hold. The repair can give up on
# an endpoint with setup slack to spare (RSZ-0064): in r11e it left
# pps_data[8]/D at -0.26 ns with 1.8 ns of setup slack. Each input pin that
# still misses hold gets delay cells on its own pin, the smallest first,
# until it has the hold margin. Each step is kept only while the pin keeps
# the ECO's setup margin, and a pin gets at most ECO_HOLD_CELLS_MAX cells
# in series. Only the ECO_HOLD_ENDPOINTS_MAX worst endpoints are taken:
# more than that means that the repair itself failed.
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_keep   $::env(ECO_SETUP_MARGIN)
set cells_max    $::env(ECO_HOLD_CELLS_MAX)
set endpoint_max $::env(ECO_HOLD_ENDPOINTS_MAX)
set delay_cells  {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_block   [ord::get_db_block]
set hold_units   [$hold_block getDbUnitsPerMicron]

proc hold_slack {pin} {
  return [get_property $pin slack_min]
}

proc setup_slack {pin} {
  return [get_property $pin slack_max]
}

set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0.0 -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    utl::warn FLW 975 "[get_full_name $pin]: an output port, left to the repair"
    continue
  }
  lappend endpoints [get_full_name $pin]
}
utl::info FLW 971 "endpoints that miss hold after the repair: [llength $endpoints]"
if {[llength $endpoints] > $endpoint_max} {
  utl::warn FLW 976 "only the $endpoint_max worst endpoints get delay cells"
  set endpoints [lrange $endpoints 0 [expr {$endpoint_max - 1}]]
}

set added 0
set mended 0
foreach pin_name $endpoints {
  set pin    [get_pins $pin_name]
  set start  [hold_slack $pin]
  set inst   [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box    [$inst getBBox]
  set location [list [expr {[$box xMin] / double($hold_units)}] [expr {[$box yMin] / double($hold_units)}]]
  set cells 0
  while {[hold_slack $pin] < $hold_margin && $cells < $cells_max} {
    if {[setup_slack $pin] < $setup_keep} break
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells 0]] 0] \
      -load_pins $pin -location $location \
      -buffer_name hold_cell_$added -net_name hold_cell_net_$added]
    incr added
    incr cells
    set size 0
    if {[setup_slack $pin] < $setup_keep} {
      utl::warn FLW 972 "$pin_name: even [lindex $delay_cells 0] leaves setup below [format %.3f $setup_keep] ns"
      break
    }
    while {[hold_slack $pin] < $hold_margin && $size < [llength $delay_cells] - 1} {
      incr size
      replace_cell $buffer [lindex [get_lib_cells */[lindex $delay_cells $size]] 0]
      if {[setup_slack $pin] < $setup_keep} {
        incr size -1
        replace_cell $buffer [lindex [get_lib_cells */[lindex $delay_cells $size]] 0]
        break
      }
    }
    if {$size < [llength $delay_cells] - 1 && [hold_slack $pin] < $hold_margin} break
  }
  if {[hold_slack $pin] >= 0} {
    incr mended
  }
  utl::info FLW 973 "$pin_name hold [format %.3f $start] -> [format %.3f [hold_slack $pin]] ns,\
    setup [format %.3f [setup_slack $pin]] ns, $cells cells"
}
utl::info FLW 974 "hold cells added: $added, endpoints mended: $mended of [llength $endpoints]"
