# ============================================================================
# post_cts.tcl  --  slice bank SRAM clock taps, margin repeaters, repair
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---- SRAM band -------------------------------------------------------------
set band_bottom [$core yMax]
set band_top    [$core yMin]
set band_west   [$core xMax]
set band_east   [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top    [expr {max($band_top, [$box yMax])}]
  set band_west   [expr {min($band_west, [$box xMin])}]
  set band_east   [expr {max($band_east, [$box xMax])}]
}

proc band_side {y bottom top units} {
  if {$y >= $top - $units} { return north }
  if {$y <= $bottom + $units} { return south }
  return margin
}

# ---- SRAM clock taps -------------------------------------------------------
# The SRAMs' clock pins move to a net of the ungated tree that arrives about
# 0.7 ns ahead of the registers' mean, so that read data leave the SRAM
# early. The tree builder balances them with the registers instead.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set arrival_sum [expr {$arrival_sum + $arrival}]
  incr arrival_count
}
set register_mean [expr {$arrival_sum / $arrival_count}]
set sram_target   [expr {$register_mean - 0.7}]

set root_net [[$block findITerm u_root_gate.u_cell/GCLK] getNet]
set tap_nets [list $root_net]
set pending  [list $root_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lappend tap_nets $output
    lappend pending $output
  }
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e9
  foreach net $tap_nets {
    if {$net eq $root_net} continue
    lassign [[$net getFirstOutput] getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > 250 * $units} continue
    set error [expr {abs([driver_arrival $net] + 0.05 - $sram_target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 944 "no clock tap within 250 um of [$inst getName]"
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best

  # Buffers that drove only the SRAM are removed.
  while {[llength [$old_net getITerms]] == 1} {
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
}

estimate_parasitics -placement
foreach pin [get_pins -hierarchical */A_CLK] {
  utl::info FLW 943 "[get_full_name $pin] arrives at [format %.3f [get_property $pin arrival_max_rise]] ns,\
    registers at [format %.3f $register_mean] ns on average"
}

# ---- margin repeaters ------------------------------------------------------
# Over the SRAMs no vertical layer is free, so a net between the north and
# south bands must run through a margin, and the margins take no cells.
# Every such net, clock nets included, gets a repeater in the nearer
# margin's mouth that drives its pins on the far side. The estimate of the
# net into the repeater then follows the route that the router will take,
# so that the repairs below see the real wire. It runs after the tree is
# built and before repair, so that hold repair balances the clock nets that
# cross.
set signal_buffer [$db findMaster sg13g2_buf_4]
set clock_buffer  [$db findMaster sg13g2_buf_16]
set margin_west   [expr {([$core xMin] + $band_west) / 2}]
set margin_east   [expr {($band_east + [$core xMax]) / 2}]
set middle        [expr {([$core xMin] + [$core xMax]) / 2}]

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} continue
  set driver_side [band_side $driver_y $band_bottom $band_top $units]
  if {$driver_side eq "margin"} continue

  set far {}
  set x_sum $driver_x
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    set side [band_side $y $band_bottom $band_top $units]
    if {$side ne "margin" && $side ne $driver_side} {
      lappend far $iterm
      set x_sum [expr {$x_sum + $x}]
    }
  }
  if {[llength $far] == 0} continue
  set margin [expr {$x_sum / ([llength $far] + 1) < $middle ? "west" : "east"}]
  set far_side [expr {$driver_side eq "north" ? "south" : "north"}]
  lappend crossing [list $net $driver $far [list $margin $far_side]]
}

# Each repeater sits in the far band just beyond the mouth of its margin,
# so that its own net stays in that band and only its input runs down the
# margin.
set placed [dict create]
set count  [dict create]
foreach entry $crossing {
  dict incr count [lindex $entry 3]
  dict set placed [lindex $entry 3] 0
}

set index 0
foreach entry $crossing {
  lassign $entry net driver far key
  lassign $key margin far_side
  set clock    [expr {[$net getSigType] eq "CLOCK"}]
  set repeater [odb::dbInst_create $block [expr {$clock ? $clock_buffer : $signal_buffer}] "margin_repeater_$index"]
  set far_net  [odb::dbNet_create $block "margin_repeater_${index}_out"]
  if {$clock} { $far_net setSigType CLOCK }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }

  # The repeaters of one margin mouth spread over 60 um beyond the pin
  # keep-out, so that legalizing them moves none far.
  set slot   [dict get $placed $key]
  set step   [expr {60.0 * $units / [dict get $count $key]}]
  set offset [expr {7.56 * $units + ($slot + 0.5) * $step}]
  set y [expr {round($far_side eq "south" ? $band_bottom - $offset : $band_top + $offset)}]
  set x [expr {round($margin eq "west" ? $margin_west : $margin_east)}]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  dict incr placed $key
  incr index
}
utl::info FLW 942 "margin repeaters: $index"

# ---- repair ----------------------------------------------------------------
global_connect
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl

