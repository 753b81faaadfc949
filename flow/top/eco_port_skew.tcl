# ============================================================================
# eco_port_skew.tcl  --  core_clk port registers moved to the mean arrival
# ============================================================================

# Port budgets count from the mean clock arrival at the port registers, and
# the PPS registers sat on a short branch of the tree, 0.67 ns early (run
# r10f). Each port register that arrives more than ECO_PORT_SKEW_NS before
# the mean gets a delay cell on its own clock pin, the longest of the list
# that does not take it past the mean.
set block       [ord::get_db_block]
set units       [$block getDbUnitsPerMicron]
set skew_limit  $::env(ECO_PORT_SKEW_NS)
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set port_clock  core_clk

proc port_register {pin} {
  if {[get_property $pin lib_pin_name] ni {D Q CLK}} {
    return ""
  }
  set inst [get_cells -of_objects $pin]
  if {![regexp {^sg13g2_s?df} [get_property $inst ref_name]]} {
    return ""
  }
  return [get_full_name $inst]
}

proc clock_arrival {register} {
  return [get_property [get_pins $register/CLK] arrival_max_rise]
}

# ---- port registers of core_clk ---------------------------------------------
set registers {}
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    lappend registers [port_register $pin]
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    lappend registers [port_register $pin]
  }
}

set clocked {}
foreach register [lsort -unique $registers] {
  if {$register eq ""} continue
  foreach clock [get_property [get_pins $register/CLK] clocks] {
    if {[get_name $clock] eq $port_clock} {
      lappend clocked $register
      break
    }
  }
}
if {[llength $clocked] == 0} {
  utl::error FLW 981 "no port register of $port_clock found"
}

set total 0.0
foreach register $clocked {
  set total [expr {$total + [clock_arrival $register]}]
}
set mean [expr {$total / [llength $clocked]}]
utl::info FLW 982 "[llength $clocked] port registers of $port_clock, mean clock arrival [format %.3f $mean] ns"

# ---- delay cells -----------------------------------------------------------
set delayed 0
foreach register $clocked {
  set arrival [clock_arrival $register]
  if {$arrival >= $mean - $skew_limit} continue

  set clock_pin [get_pins $register/CLK]
  set box       [[sta::sta_to_db_inst [get_cells $register]] getBBox]
  set location  [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  set buffer    [insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells 0]] 0] \
    -load_pins $clock_pin -location $location \
    -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_net_$delayed]
  foreach cell [lrange $delay_cells 1 end] {
    if {[clock_arrival $register] <= $mean} break
    replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
  }
  set cell [get_property $buffer ref_name]
  utl::info FLW 983 "$register clock from [format %.3f $arrival] to [format %.3f [clock_arrival $register]] ns by $cell"
  incr delayed
}
utl::info FLW 984 "port registers delayed: $delayed"
