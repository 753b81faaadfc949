# ============================================================================
# eco_clock_plan.tcl  --  clock edits of the closing round, as a list
# ============================================================================

# Sourced by eco_last_check.tcl in its func session, after the resizes. It
# writes 5_eco_clock_edits.txt, which eco_clock_edits.tcl applies as
# written, since the round times nothing after its edits. Each line is one
# of:
#   delay REGISTER/CLK CELL      a cell on the clock pin, for setup
#   hold  REGISTER/SCD CELL      a cell on the scan input of such a register
#   move  REGISTER/CLK NET       the clock pin one level up its branch
#   clone NET PIN ...            a copy of NET's driver takes these loads
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set edits      [open [list_path clock_edits] w]
set hold_floor [expr {min([worst_hold], $hold_margin)}]

# ---- hold slack near each pin, every mode ------------------------------------
# Endpoints that no list names have at least ECO_NEAR_HOLD ns of hold
# slack in every mode.
set near_bound $::env(ECO_NEAR_HOLD)
set near_pin   [dict create]
set near_from  [dict create]
set near_start [dict create]
foreach other $::env(ECO_MODES) {
  set stream [open [list_path near_$other] r]
  while {[gets $stream line] >= 0} {
    lassign $line pin_name slack start
    if {![dict exists $near_pin $pin_name] || [dict get $near_pin $pin_name] > $slack} {
      dict set near_pin $pin_name $slack
    }
    if {![dict exists $near_from $start] || [dict get $near_from $start] > $slack} {
      dict set near_from $start $slack
    }
    dict lappend near_start $start [list $pin_name $slack]
  }
  close $stream
}

proc hold_into {register skip} {
  set worst $::near_bound
  foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] in [concat CLK $skip]} continue
    if {[dict exists $::near_pin $pin_name]} {
      set worst [expr {min($worst, [dict get $::near_pin $pin_name])}]
    }
  }
  return $worst
}

proc hold_from {register} {
  set worst $::near_bound
  if {[dict exists $::near_from $register]} {
    set worst [dict get $::near_from $register]
  }
  foreach path [find_timing_paths -path_delay min -from [get_cells $register] -group_path_count 1 \
                  -endpoint_path_count 1] {
    set worst [expr {min($worst, [end_slack $path])}]
  }
  return $worst
}

proc setup_into {register} {
  set worst 1e3
  foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set worst [expr {min($worst, [pin_slack $pin max])}]
  }
  return $worst
}

proc setup_from {register} {
  set worst 1e3
  foreach path [find_timing_paths -path_delay max -from [get_cells $register] -group_path_count 1 \
                  -endpoint_path_count 1] {
    set worst [expr {min($worst, [end_slack $path])}]
  }
  return $worst
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [get_property $inst ref_name]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---- port registers ------------------------------------------------------------
# Registers whose data or scan input an input port reaches, or whose output
# reaches an output port. Reset and enable pins do not count. Sign-off
# counts the head of a scan chain as a port register (r13g: port B skew at
# u_parser_b.g_refill[48].source[5], which scan_in[36] feeds).
proc port_registers {} {
  set registers {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ni {D SCD}} continue
      set inst [get_cells -of_objects $pin]
      if {[is_register $inst]} { lappend registers [get_full_name $inst] }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "CLK"} continue
      set inst [get_cells -of_objects $pin]
      if {[is_register $inst]} { lappend registers [get_full_name $inst] }
    }
  }
  return [lsort -unique $registers]
}
set port_set [dict create]
foreach register [port_registers] {
  dict set port_set $register 1
}
utl::info FLW 1030 "port registers: [dict size $port_set]"

# ---- clock pin delay cells -----------------------------------------------------
# A cell's delay on a clock pin is taken from its instances in this layout
# that drive one pin over a short wire (under 10 fF at the slow corner):
# the lower quartile at the slow corner counts as its gain for setup, the
# 90th percentile as its cost to hold.
proc quantile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

set slow_scene  [sta::find_scene slow]
set clock_cells {}
set cell_gain [dict create]
set cell_cost [dict create]
foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
  set delays {}
  foreach inst [get_cells -hierarchical -filter "ref_name == $cell"] {
    set output [get_pins [get_full_name $inst]/X]
    set net    [get_nets -of_objects $output]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} continue
    if {[$net capacitance $slow_scene max] > 10e-15} continue
    set input [get_pins [get_full_name $inst]/A]
    foreach edge {rise fall} {
      set delay [edge_delay $output $input max $edge]
      if {$delay ne ""} { lappend delays $delay }
    }
  }
  if {[llength $delays] < 20} {
    utl::warn FLW 1031 "$cell: [llength $delays] timed edges with one load, left out of the clock cells"
    continue
  }
  lappend clock_cells $cell
  dict set cell_gain $cell [quantile $delays 0.25]
  dict set cell_cost $cell [quantile $delays 0.90]
  utl::info FLW 1032 "$cell on one pin: gain [format %.3f [dict get $cell_gain $cell]],\
    cost [format %.3f [dict get $cell_cost $cell]] ns"
}

# ---- later capture clock for setup ---------------------------------------------
# A register whose data input stays under ECO_SKEW_SETUP_TARGET after the
# resizes gets its clock later by a cell on its clock pin, where its other
# inputs keep their hold margin and the paths that it starts keep the setup
# margin. Its scan input gets a cell of the same kind when the scan link
# would lose its margin. Port registers are passed over, since their clock
# counts towards the port skew.
set skew_target $::env(ECO_SKEW_SETUP_TARGET)
set delayed {}
set late_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $skew_target -sort_by_slack] {
  lappend late_ends [list [get_full_name [$path pin]] [end_slack $path]]
}
foreach entry $late_ends {
  lassign $entry pin_name slack
  # An output port has no pin (r25: dec0_data[21] stopped this round).
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    utl::warn FLW 1033 "$pin_name ([format %.3f $slack] ns): not a register's data input, left as it is"
    continue
  }
  set inst [get_cells -of_objects $pin]
  set register [get_full_name $inst]
  if {[get_property $pin is_port] || ![is_register $inst] || [get_property $pin lib_pin_name] ne "D"} {
    utl::warn FLW 1033 "$pin_name ([format %.3f $slack] ns): not a register's data input, left as it is"
    continue
  }
  if {$register in $delayed} continue
  if {[dict exists $port_set $register]} {
    utl::warn FLW 1034 "$pin_name ([format %.3f $slack] ns): a port register, left as it is"
    continue
  }
  set need [expr {$skew_target - [setup_into $register]}]
  set pick [lindex $clock_cells end]
  foreach cell $clock_cells {
    if {[dict get $cell_gain $cell] >= $need} {
      set pick $cell
      break
    }
  }
  set cost   [dict get $cell_cost $pick]
  set hold   [hold_into $register SCD]
  set out    [hold_from $register]
  set launch [setup_from $register]
  if {$hold < $cost + $hold_margin || $out < $hold_floor || $launch < $cost + $setup_margin} {
    utl::warn FLW 1035 "$register: no later clock, hold in [format %.3f $hold], hold out [format %.3f $out],\
      setup out [format %.3f $launch] ns against $pick"
    continue
  }
  puts $edits "delay $register/CLK $pick"
  set scan_pin $register/SCD
  set scan_hold $near_bound
  if {[dict exists $near_pin $scan_pin]} {
    set scan_hold [dict get $near_pin $scan_pin]
  }
  if {[llength [get_pins -quiet $scan_pin]] > 0 && $scan_hold < $cost + $hold_margin} {
    puts $edits "hold $scan_pin $pick"
  }
  lappend delayed $register
  utl::info FLW 1036 "$register: $pick on its clock for setup [format %.3f $slack] ns, hold in\
    [format %.3f $hold], setup out [format %.3f $launch], scan link [format %.3f $scan_hold] ns"
}
utl::info FLW 1037 "registers with a later clock: [llength $delayed]"

# ---- late port registers -------------------------------------------------------
# Sign-off allows 0.5 ns between a port register's clock and the mean over
# all registers of its clock. A port register later than that mean by more
# than ECO_PORT_LATE_NS moves to the input net of the buffer that drives it,
# where that net's driver lies within ECO_MOVE_REACH_UM and the paths into
# it keep the setup margin. Each endpoint of a path from it that would lose
# its hold margin gets a hold cell, where the endpoint's setup allows one
# (r13g: the scan link from the refill register had 0.107 ns).

# Hold cells for the endpoints of paths from a register whose clock comes
# earlier by gain, as a list of edits, or "" where one can't be placed.
proc hold_cells_after {register gain} {
  set endpoints [dict create]
  if {[dict exists $::near_start $register]} {
    foreach entry [dict get $::near_start $register] {
      lassign $entry pin_name slack
      if {![dict exists $endpoints $pin_name] || [dict get $endpoints $pin_name] > $slack} {
        dict set endpoints $pin_name $slack
      }
    }
  }
  foreach path [find_timing_paths -path_delay min -from [get_cells $register] -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max [expr {$gain + $::hold_margin}]] {
    set pin_name [get_full_name [$path pin]]
    set slack [end_slack $path]
    if {![dict exists $endpoints $pin_name] || [dict get $endpoints $pin_name] > $slack} {
      dict set endpoints $pin_name $slack
    }
  }
  set cells {}
  dict for {pin_name slack} $endpoints {
    set need [expr {$gain + $::hold_margin - $slack}]
    if {$need <= 0} continue
    set pick [lindex $::delay_cells end]
    foreach cell $::delay_cells {
      if {[dict get $::delay_min $cell] >= $need} {
        set pick $cell
        break
      }
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [dict get $::delay_min $pick] < $need || [get_property $pin is_port] || \
        [pin_slack $pin max] < [dict get $::delay_max $pick] + $::setup_margin} {
      return ""
    }
    lappend cells "hold $pin_name $pick"
  }
  return [list ok {*}$cells]
}
set late_limit $::env(ECO_PORT_LATE_NS)
set move_reach [expr {$::env(ECO_MOVE_REACH_UM) * $units}]
set clock_registers [dict create]
foreach clock_pin [get_pins -hierarchical */CLK] {
  if {![is_register [get_cells -of_objects $clock_pin]]} continue
  foreach clock [get_property $clock_pin clocks] {
    dict lappend clock_registers [get_name $clock] [get_property $clock_pin arrival_max_rise]
  }
}
set moved 0
foreach clock [all_clocks] {
  if {![dict exists $clock_registers [get_name $clock]]} continue
  set arrivals [dict get $clock_registers [get_name $clock]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set members {}
  dict for {register flag} $port_set {
    set clock_pin [get_pins $register/CLK]
    if {[get_name $clock] ni [lmap found [get_property $clock_pin clocks] {get_name $found}]} continue
    lappend members [list $register [get_property $clock_pin arrival_max_rise]]
  }
  utl::info FLW 1038 "[get_name $clock]: [llength $arrivals] registers, mean clock arrival [format %.3f $mean] ns,\
    [llength $members] port registers"
  foreach member $members {
    lassign $member register arrival
    if {$arrival - $mean <= $late_limit} continue
    set iterm  [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 1039 "$register: [format %.3f [expr {$arrival - $mean}]] ns late, not driven by a buffer"
      continue
    }
    set buffer [$driver getInst]
    set up_net [[$buffer findITerm A] getNet]
    set up_driver [$up_net getFirstOutput]
    lassign [centre [sta::sta_to_db_inst [get_cells $register]]] register_x register_y
    if {$up_driver eq "NULL"} {
      utl::warn FLW 1050 "$register: [format %.3f [expr {$arrival - $mean}]] ns late, [$up_net getName] has no driver in the block"
      continue
    }
    lassign [centre [$up_driver getInst]] up_x up_y
    if {abs($up_x - $register_x) + abs($up_y - $register_y) > $move_reach} {
      utl::warn FLW 1051 "$register: [format %.3f [expr {$arrival - $mean}]] ns late, [$up_net getName] is driven from too far"
      continue
    }
    set gain [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] - \
      [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    set setup [setup_into $register]
    set hold  [hold_from $register]
    set cells [hold_cells_after $register $gain]
    if {$setup < $gain + $setup_margin || $cells eq ""} {
      utl::warn FLW 1040 "$register: [format %.3f [expr {$arrival - $mean}]] ns late, kept, setup in\
        [format %.3f $setup], hold out [format %.3f $hold] ns"
      continue
    }
    puts $edits "move $register/CLK [$up_net getName]"
    foreach cell [lrange $cells 1 end] {
      puts $edits $cell
      utl::info FLW 1052 "$register: $cell after the move"
    }
    utl::info FLW 1041 "$register: [format %.3f [expr {$arrival - $mean}]] ns late, moves above\
      [$buffer getName] ([format %.3f $gain] ns), setup in [format %.3f $setup], hold out [format %.3f $hold] ns"
    incr moved
  }
}
utl::info FLW 1042 "late port registers moved: $moved"

# ---- clock drivers over the fanout limit -----------------------------------------
# The tree builder can leave a root buffer driving the sixteen buffers of a
# small H-tree (r13e, r13g: clkbuf_0__28590_). The loads are taken in groups
# of at most ECO_CLOCK_FANOUT, in order along x, and each group but the
# first gets a copy of the driver beside it, fed from the same net, so that
# the loads keep their depth.
set fanout_limit $::env(ECO_CLOCK_FANOUT)
set cloned 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set loads {}
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    # An antenna diode is not counted, and stays with the wire that it guards.
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    incr count
    lassign [centre [$iterm getInst]] x y
    lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  if {$count <= $fanout_limit} continue
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 1043 "[$net getName]: [llength $loads] loads, its driver is not a buffer, left as it is"
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first $size} {$first < [llength $loads]} {incr first $size} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      lassign $load x y inst pin
      lappend pins [$inst getName]/$pin
    }
    puts $edits [list clone [$net getName] {*}$pins]
    incr cloned
  }
  utl::info FLW 1044 "[$net getName]: [llength $loads] loads in $groups groups"
}
utl::info FLW 1045 "clock driver copies: $cloned"
close $edits
