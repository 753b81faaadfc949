# ============================================================================
# post_cts.tcl  --  dsirx CDC SRAM clock taps, then repair
# ============================================================================

# Each clock pin of the FIFO SRAMs moves to the net of its own branch of
# the tree whose driver arrives closest to 0.7 ns ahead of the registers
# that drive that port. The tree builder balances the pins with those
# registers, and with the inputs' hold of up to 1.05 ns at the slow corner
# A_DIN then missed hold by up to 0.94 ns before repair (run r11). A pin
# moves only within the branch below its own clock gate.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

set sram_lead      0.7
set ::tap_reach    250
set ::units        $units

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  return [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The branch of a net: up through buffers to the first other driver, then
# every net below that reached through buffers alone.
proc branch_nets {net} {
  set net     [branch_root $net]
  set nets    [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending next]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      lappend pending $output
    }
  }
  return $nets
}

# A clock gate of the SRAMs' own, with no register below it.
proc sram_gate {net} {
  set driver [[branch_root $net] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach branch [branch_nets $net] {
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal] || [is_clock_buffer [$iterm getInst]]} continue
      if {![[[$iterm getInst] getMaster] isBlock]} {
        return ""
      }
    }
  }
  return [$driver getInst]
}

# The net of a branch whose driver arrives closest to a target, within
# reach of a point.
proc best_tap {nets target x y} {
  set best       ""
  set best_error 1e9
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $::tap_reach * $::units} continue
    set error [expr {abs([driver_arrival $net] + 0.05 - $target)}]
    if {$error < $best_error} {
      set best       $net
      set best_error $error
    }
  }
  return $best
}

# ---- taps ------------------------------------------------------------------
# A pin behind a gate of its own keeps its gate, and the gate's clock input
# moves instead, by the same lead.
set ports {
  A_CLK      {A_MEN A_WEN A_ADDR* A_DIN*}
  A_BIST_CLK {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR* A_BIST_DIN*}
  B_CLK      {B_MEN B_REN B_ADDR*}
}

set moved       0
set gates_moved {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_fifo_* [$inst getName]]} continue
  foreach {clock_name inputs} $ports {
    set clock_pin [$inst findITerm $clock_name]
    set old_net   [$clock_pin getNet]
    if {$old_net eq "NULL"} continue

    set input_pins {}
    foreach pattern $inputs {
      foreach pin [get_pins -quiet [$inst getName]/$pattern] {
        lappend input_pins $pin
      }
    }
    set sum   0.0
    set count 0
    foreach start [get_fanin -to $input_pins -startpoints_only -flat] {
      if {[get_property $start direction] ne "input" || ![regexp {/CLK$} [get_full_name $start]]} continue
      set sum [expr {$sum + [pin_arrival $start]}]
      incr count
    }
    if {$count == 0} {
      utl::warn FLW 945 "no register drives [$inst getName]/$clock_name, left on its net"
      continue
    }
    set target [expr {$sum / $count - $sram_lead}]

    set gate [sram_gate $old_net]
    if {$gate ne ""} {
      set gate_pin [get_pins [$gate getName]/CLK]
      set offset   [expr {[pin_arrival [get_pins [$inst getName]/$clock_name]] - [pin_arrival $gate_pin]}]
      set target   [expr {$target - $offset}]
      set clock_pin [$gate findITerm CLK]
      set old_net   [$clock_pin getNet]
      if {[lsearch -exact $gates_moved [$gate getName]] >= 0} continue
      lappend gates_moved [$gate getName]
    }

    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best [best_tap [branch_nets $old_net] $target $pin_x $pin_y]
    if {$best eq "" || $best eq $old_net} continue

    $clock_pin disconnect
    $clock_pin connect $best
    incr moved

    # Buffers that drove only this pin are removed.
    while {[llength [$old_net getITerms]] == 1} {
      set driver [$old_net getFirstOutput]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
      set buffer    [$driver getInst]
      set input_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $input_net
    }
  }
}
utl::info FLW 946 "SRAM clock pins moved to a tap: $moved"

estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_fifo_* [$inst getName]]} continue
  foreach {clock_name inputs} $ports {
    set pin [get_pins [$inst getName]/$clock_name]
    utl::info FLW 947 "[get_full_name $pin] arrives at [format %.3f [pin_arrival $pin]] ns"
  }
}

# ---- repair ----------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
