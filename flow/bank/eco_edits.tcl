# ============================================================================
# eco_edits.tcl  --  slice bank port buffers
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc eco_is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc eco_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc eco_is_diode {inst} {
  return [string match *ANTENNACELL [[$inst getMaster] getType]]
}

# ---- port buffers ----------------------------------------------------------
# buffer_ports skips an input under case analysis, so bist_run, which the
# functional constraints hold at 0, met its flop with no buffer. Every port
# whose net reaches logic directly gets one beside its pin.
set port_buffer  [lindex [get_lib_cells */[lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]] 0]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
}

set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in $clock_ports} continue
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT}} continue

  set bare  0
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[eco_is_diode $inst]} continue
    if {![eco_is_buffer $inst]} { set bare 1 }
    if {[$iterm isInputSignal]} { lappend loads [eco_pin $iterm] }
  }
  if {!$bare} continue

  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($units)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($units)}]
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
  # An input diode stays on the port's own net.
  set sta_net [sta::find_net [$net getName]]
  if {$direction eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net $sta_net -load_pins $loads \
      -location [list $x $y] -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
  } else {
    insert_buffer -buffer_cell $port_buffer -net $sta_net \
      -location [list $x $y] -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
  }
  utl::info FLW 971 "port buffer on [$bterm getName]"
  incr buffered
}
utl::info FLW 972 "ports buffered: $buffered"

# Scan shift leaves bist_run free, and its path into bist_run_q needs hold
# repair there. The functional constant hides that path, so it is lifted
# for the repair. The port feeds only that flop, so no setup path opens.
unset_case_analysis [get_ports bist_run]
