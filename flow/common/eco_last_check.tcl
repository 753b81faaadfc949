# ============================================================================
# eco_last_check.tcl  --  last misses of one mode on extracted wires
# ============================================================================

# The repair times the func mode only, so that hold at the scan links
# (shift) and at the BIST status (bist) went unseen until sign-off (r12i).
# This session times one mode on the routed wires and writes what the
# last round must mend. It edits nothing that it keeps: a round that edits
# after reading a SPEF stops with EST-0104, so the round's own session
# applies these lists and times nothing. The func session runs last and
# turns every mode's hold list into delay cells.
source $::env(SCRIPTS_DIR)/load.tcl
set empty_sdc [open $::env(RESULTS_DIR)/5_5_eco_empty.sdc w]
close $empty_sdc
load_design 5_route.odb 5_5_eco_empty.sdc

# The extracted wires are read before the mode's constraints and again
# after them, as sign-off reads them. The port budgets take their reference
# register from the latencies at the time the SDC is read. Read without
# wires, r21's pick had a late arrival of 4.73 ns on them, where the
# register nearest the mean on the wires has 4.31 ns, so dec_ready and
# reg_rdata read up to 0.42 ns short of setup and the inputs as much too
# long for hold.
proc read_wires {} {
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$corner.spef
  }
}
read_wires

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
read_wires

set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_LAST_SETUP_MARGIN)
report_worst_slack -max
report_worst_slack -min

proc list_path {name} {
  return $::env(RESULTS_DIR)/5_eco_$name.txt
}

# A pin's slack_min and slack_max properties stopped OpenSTA with an
# assertion on some endpoints of this design, so slacks are read from
# the path ends. A pin that no path of the kind reaches is far from it.
proc end_slack {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

proc pin_slack {pin delay} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e3
  }
  return [end_slack [lindex $ends 0]]
}

# ---- hold endpoints of this mode -------------------------------------------
# Paths from the ports that ECO_PORT_HOLD_PORTS names keep the wider
# ECO_PORT_HOLD_MARGIN when it is set (see flow.mk, closing round). When
# ECO_NEAR_HOLD is set, every endpoint within that much hold slack is also
# listed with the startpoint of its worst path, for the clock edits that
# the func session plans.
set port_margin   $hold_margin
set port_patterns {}
if {[info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
  set port_margin   $::env(ECO_PORT_HOLD_MARGIN)
  set port_patterns $::env(ECO_PORT_HOLD_PORTS)
}
set near_bound [expr {[info exists ::env(ECO_NEAR_HOLD)] ? $::env(ECO_NEAR_HOLD) : $hold_margin}]
set search_bound [expr {max($hold_margin, $port_margin, $near_bound)}]

proc start_name {path_end} {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return [get_full_name $start]
  }
  return [get_full_name [get_cells -of_objects $start]]
}

# A path end is freed by the next path search, so each is read out first.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $search_bound -sort_by_slack] {
  lappend hold_ends [list [get_full_name [$path pin]] [end_slack $path] [get_property [$path pin] is_port] \
    [start_name $path]]
}
# With ECO_OUTPUT_HOLD set, an output port short of hold gets its hold
# cells ahead of the port buffer that drives it.
set output_hold [expr {[info exists ::env(ECO_OUTPUT_HOLD)] && $::env(ECO_OUTPUT_HOLD)}]

proc output_buffer_input {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
    return [$inst getName]/A
  }
  return ""
}

set listing [open [list_path hold_$mode] w]
set near    [open [list_path near_$mode] w]
set count 0
foreach entry $hold_ends {
  lassign $entry pin_name slack is_port start
  puts $near "$pin_name $slack $start"
  set margin $hold_margin
  foreach pattern $port_patterns {
    if {[string match $pattern $start]} {
      set margin $port_margin
    }
  }
  if {$slack >= $margin} continue
  if {$is_port} {
    set buffer_input [output_buffer_input $pin_name]
    if {$output_hold && $buffer_input ne ""} {
      puts $listing "$buffer_input $slack [pin_slack [get_ports $pin_name] max] $margin"
      incr count
      continue
    }
    utl::warn FLW 1001 "$mode: $pin_name is an output port, left as it is"
    continue
  }
  puts $listing "$pin_name $slack [pin_slack [get_pins $pin_name] max] $margin"
  incr count
}
close $listing
close $near
utl::info FLW 1002 "$mode: endpoints under the hold margin: $count"

if {$mode ne "func"} {
  utl::info FLW 1009 "$mode: lists written"
  exit
}

# ---- delay cells -----------------------------------------------------------
# Each delay cell's delay is taken from its instances in this layout: the
# least one seen (fast corner) counts against hold, the greatest (slow
# corner) against setup. A pin that no clock reaches has an infinite
# arrival and is passed over, as is a cell with no instance.
proc edge_delay {output input kind edge} {
  if {[catch {expr {[get_property $output arrival_${kind}_$edge] - [get_property $input arrival_${kind}_$edge]}} delay]} {
    return ""
  }
  if {$delay <= 0 || $delay > 1e3} {
    return ""
  }
  return $delay
}

set delay_min [dict create]
set delay_max [dict create]
set delay_cells {}
foreach cell {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  set least 1e9
  set most  0.0
  foreach inst [get_cells -hierarchical -filter "ref_name == $cell"] {
    set input  [get_pins [get_full_name $inst]/A]
    set output [get_pins [get_full_name $inst]/X]
    foreach edge {rise fall} {
      set early [edge_delay $output $input min $edge]
      set late  [edge_delay $output $input max $edge]
      if {$early ne ""} { set least [expr {min($least, $early)}] }
      if {$late ne ""}  { set most  [expr {max($most, $late)}] }
    }
  }
  if {$least == 1e9 || $most == 0.0} {
    utl::warn FLW 1003 "no timed instance of $cell, left out of the hold cells"
    continue
  }
  lappend delay_cells $cell
  dict set delay_min $cell $least
  dict set delay_max $cell $most
  utl::info FLW 1004 "$cell delay [format %.3f $least] to [format %.3f $most] ns"
}
if {[llength $delay_cells] == 0} {
  utl::error FLW 1008 "no delay cell to take a delay from"
}

# ---- hold cells of every mode ----------------------------------------------
# The smallest cell that covers the deficit, or the largest and then again,
# at most ECO_HOLD_CELLS_MAX in series. The chain must leave the pin its
# setup margin in the mode that listed it and in func.
set cells_max $::env(ECO_HOLD_CELLS_MAX)
set deficits [dict create]
foreach other $::env(ECO_MODES) {
  set stream [open [list_path hold_$other] r]
  while {[gets $stream line] >= 0} {
    lassign $line pin_name slack setup margin
    set need [expr {$margin - $slack}]
    if {![dict exists $deficits $pin_name] || [lindex [dict get $deficits $pin_name] 0] < $need} {
      set setup_left $setup
      if {[dict exists $deficits $pin_name]} {
        set setup_left [expr {min($setup, [lindex [dict get $deficits $pin_name] 1])}]
      }
      dict set deficits $pin_name [list $need $setup_left $other]
    } else {
      lassign [dict get $deficits $pin_name] need_kept setup_kept mode_kept
      dict set deficits $pin_name [list $need_kept [expr {min($setup, $setup_kept)}] $mode_kept]
    }
  }
  close $stream
}

set listing [open [list_path hold_cells] w]
set chains 0
dict for {pin_name entry} $deficits {
  lassign $entry need setup_left worst_mode
  set func_setup [pin_slack [get_pins $pin_name] max]
  set setup_left [expr {min($setup_left, $func_setup)}]
  set chain {}
  set covered 0.0
  set added   0.0
  while {$covered < $need && [llength $chain] < $cells_max} {
    set pick [lindex $delay_cells end]
    foreach cell $delay_cells {
      if {[dict get $delay_min $cell] >= $need - $covered} {
        set pick $cell
        break
      }
    }
    if {$setup_left - $added - [dict get $delay_max $pick] < $setup_margin} break
    lappend chain $pick
    set covered [expr {$covered + [dict get $delay_min $pick]}]
    set added   [expr {$added + [dict get $delay_max $pick]}]
  }
  if {$covered < $need} {
    utl::warn FLW 1005 "$pin_name ($worst_mode): [format %.3f $need] ns short, cells cover [format %.3f $covered] ns"
  }
  if {[llength $chain] == 0} continue
  puts $listing "$pin_name $chain"
  utl::info FLW 1006 "$pin_name ($worst_mode) short [format %.3f $need] ns: $chain, setup left\
    [format %.3f [expr {$setup_left - $added}]] ns"
  incr chains
}
close $listing
utl::info FLW 1007 "pins that get hold cells: $chains"

# ---- next size up ----------------------------------------------------------
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> base size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger <= $size} continue
    set cells [get_lib_cells -quiet */$base$larger]
    if {[llength $cells] > 0} {
      return [lindex $cells 0]
    }
  }
  return ""
}

proc worst_hold {} {
  return [sta::worst_slack -min]
}

set resized [open [list_path resize] w]

# ---- buffer chains -----------------------------------------------------------
# repair_timing can leave a string of one-load buffers on a path, which then
# only delays it: on r21, 22 rebuffer cells within 20 um of each other took
# 2.6 ns ahead of u_router.fill_limit[4], at -0.12 ns of setup. A chain of
# ECO_CHAIN_MIN_BUFFERS or more on a path under the setup target is listed
# for eco_last_edits.tcl to take out whole, where the worst hold path
# through it at every corner keeps the hold margin without its delay.
package require json
set ::chain_min [expr {[info exists ::env(ECO_CHAIN_MIN_BUFFERS)] ? $::env(ECO_CHAIN_MIN_BUFFERS) : 4}]

proc chain_buffer {inst pin} {
  if {![string match rebuffer* [get_full_name $inst]]} {
    return 0
  }
  if {![string match sg13g2_buf_* [get_property $inst ref_name]]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  return [expr {[llength $loads] == 1}]
}

# A path lists its pins from the endpoint back, so a run is reversed to
# start at the buffer nearest the startpoint.
proc chain_keep {run} {
  if {[llength $run] >= $::chain_min} {
    dict set ::chains [lindex $run 0] $run
  }
}

# The hold slack that the worst path through the chain keeps without it,
# at one corner, from the path's own arrivals at both ends of the chain.
proc chain_hold_left {chain corner} {
  set file $::env(RESULTS_DIR)/5_eco_chain_min_$corner.json
  report_checks -path_delay min -through [get_pins [lindex $chain 0]/A] -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1 -format json > $file
  # The timer's warnings go to the same file, ahead of the report.
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    utl::error FLW 1064 "no path report in $file"
  }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  if {[llength $checks] == 0} {
    return 1e3
  }
  set check [lindex $checks 0]
  set arrivals [dict create]
  foreach point [dict get $check source_path] {
    dict set arrivals [dict get $point pin] [dict get $point arrival]
  }
  set first [lindex $chain 0]/A
  set last  [lindex $chain end]/X
  if {![dict exists $arrivals $first] || ![dict exists $arrivals $last]} {
    utl::error FLW 1062 "hold path through $first does not pass $last"
  }
  set delay [expr {[dict get $arrivals $last] - [dict get $arrivals $first]}]
  return [expr {([dict get $check slack] - $delay) * 1e9}]
}

proc chain_setup_delay {chain} {
  set first [get_pins [lindex $chain 0]/A]
  set last  [get_pins [lindex $chain end]/X]
  return [expr {[get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]}]
}

proc chains_write {} {
  set stream [open [list_path bypass] w]
  set listed 0
  dict for {first chain} $::chains {
    set left 1e3
    foreach {corner scale} $::env(ECO_CAP_SCALE) {
      set left [expr {min($left, [chain_hold_left $chain $corner])}]
    }
    set delay [chain_setup_delay $chain]
    if {$left < $::env(ECO_HOLD_MARGIN)} {
      utl::warn FLW 1061 "chain of [llength $chain] from $first kept: hold [format %.3f $left] ns without it"
      continue
    }
    puts $stream $chain
    incr listed
    utl::info FLW 1060 "chain of [llength $chain] from $first taken out: [format %.3f $delay] ns (slow),\
      hold [format %.3f $left] ns left"
  }
  close $stream
  utl::info FLW 1063 "buffer chains taken out: $listed"
}

# ---- setup endpoints -------------------------------------------------------
# Each cell along a path under the setup target is tried one size up, and
# kept where the endpoint gains and hold anywhere stays at its margin,
# until the endpoint has the setup margin.
set setup_target $::env(ECO_LAST_SETUP_TARGET)
set hold_floor [expr {min([worst_hold], $hold_margin)}]
set setup_ends {}
set ::chains [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                -slack_max $setup_target -sort_by_slack] {
  set drivers {}
  set run {}
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    lappend drivers [get_full_name $inst]
    if {[chain_buffer $inst $pin]} {
      lappend run [get_full_name $inst]
      continue
    }
    chain_keep [lreverse $run]
    set run {}
  }
  chain_keep [lreverse $run]
  lappend setup_ends [list [get_full_name [$path pin]] [end_slack $path] $drivers]
}
chains_write
foreach entry $setup_ends {
  lassign $entry endpoint_name before drivers
  # An endpoint may be an output port (r21: scan_out[51] stopped the
  # round's func check with STA-0511 when taken as a pin).
  set endpoint [get_pins -quiet $endpoint_name]
  if {$endpoint eq ""} {
    set endpoint [get_ports $endpoint_name]
  }
  foreach inst_name $drivers {
    if {[pin_slack $endpoint max] >= $setup_margin} break
    set inst [get_cells $inst_name]
    set master [get_property $inst ref_name]
    if {![string match sg13g2_* $master]} continue
    set larger [next_size $master]
    if {$larger eq ""} continue
    set slack [pin_slack $endpoint max]
    replace_cell $inst $larger
    if {[pin_slack $endpoint max] > $slack + 0.001 && [worst_hold] >= $hold_floor} {
      puts $resized "$inst_name [get_name $larger]"
      utl::info FLW 1010 "$inst_name $master -> [get_name $larger]: $endpoint_name\
        [format %.3f $slack] -> [format %.3f [pin_slack $endpoint max]] ns"
    } else {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }
  utl::info FLW 1011 "$endpoint_name setup [format %.3f $before] -> [format %.3f [pin_slack $endpoint max]] ns"
}

# ---- clock gate enables behind a buffer tree --------------------------------
# A clock gate stands near its clock's root, so its enable has less time
# than a register's input. On r25 the enable of u_gate_config took the core
# reset from the tenth buffer of that net's tree, 1.8 ns after the
# synchronizer, and read -0.49 ns after the first round, where resizing
# gains little. An enable under the setup target whose path runs through
# ECO_TAP_MIN_BUFFERS or more buffers in a row is listed for
# eco_last_edits.tcl: the cell input at the end of the run moves to the
# first buffer's output net, through a buffer of its own halfway along,
# where the hold paths through that input keep the margin without the
# delay taken out. The bank's rounds list none (ECO_GATE_TAPS=0).
set tap_min  [expr {[info exists ::env(ECO_TAP_MIN_BUFFERS)] ? $::env(ECO_TAP_MIN_BUFFERS) : 4}]
set tap_cell sg13g2_buf_8
set taps     [open [list_path taps] w]
set tapped   {}

proc tap_candidate {load chain} {
  if {$load eq "" || [llength $chain] < $::tap_min} return
  set root   [lindex $chain end]
  set before [expr {[get_property [get_pins $load] arrival_max_rise] - [get_property [get_pins $root/X] arrival_max_rise]}]
  if {![info exists ::tap_best] || $before > [lindex $::tap_best 2]} {
    set ::tap_best [list $load $root $before [llength $chain]]
  }
}

# The worst hold path through an input, read from a JSON report as for
# chains, at one corner.
proc hold_through {pin_name corner} {
  set file $::env(RESULTS_DIR)/5_eco_tap_min_$corner.json
  report_checks -path_delay min -through [get_pins $pin_name] -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1 -format json > $file
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    utl::error FLW 1119 "no path report in $file"
  }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  if {[llength $checks] == 0} {
    return 1e3
  }
  return [expr {[dict get [lindex $checks 0] slack] * 1e9}]
}

# Each path is read whole before anything is timed again, since a later
# timing query frees the path ends that find_timing_paths returned.
set gate_paths {}
if {![info exists ::env(ECO_GATE_TAPS)] || $::env(ECO_GATE_TAPS)} {
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max $setup_target -sort_by_slack] {
    set end [$path pin]
    if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "GATE"} continue
    if {![string match sg13g2_slgcp* [get_property [get_cells -of_objects $end] ref_name]]} continue
    set points {}
    foreach pin [[$path path] pins] {
      if {[get_property $pin is_port]} {
        lappend points [list port [get_full_name $pin] "" ""]
        continue
      }
      set inst [get_cells -of_objects $pin]
      lappend points [list [get_property $pin direction] [get_full_name $pin] [get_property $pin lib_pin_name] \
        [get_property $inst ref_name]]
    }
    lappend gate_paths [list [get_full_name $end] [end_slack $path] $points]
  }
}

foreach entry $gate_paths {
  lassign $entry end_name slack points
  # From the endpoint back each cell shows its output and then its input.
  unset -nocomplain ::tap_best
  set load  ""
  set chain {}
  foreach point $points {
    lassign $point direction pin_name lib_pin master
    if {$direction eq "port"} {
      tap_candidate $load $chain
      set load ""
      set chain {}
      continue
    }
    # The launch clock's tree ends the data path.
    if {$direction eq "input" && $lib_pin eq "CLK"} {
      tap_candidate $load $chain
      break
    }
    set buffer [string match sg13g2_buf_* $master]
    if {$direction eq "input"} {
      if {!$buffer} {
        tap_candidate $load $chain
        set load  $pin_name
        set chain {}
      }
      continue
    }
    if {$buffer && $load ne ""} {
      lappend chain [file dirname $pin_name]
      continue
    }
    tap_candidate $load $chain
    set load ""
    set chain {}
  }
  if {![info exists ::tap_best]} {
    utl::warn FLW 1111 "$end_name ([format %.3f $slack] ns): no run of $tap_min buffers on its path"
    continue
  }
  lassign $::tap_best load root before length
  if {$load in $tapped} continue
  set hold 1e3
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    set hold [expr {min($hold, [hold_through $load $corner])}]
  }
  if {$hold < $before + $hold_margin} {
    utl::warn FLW 1112 "$end_name: $load kept behind $length buffers, hold [format %.3f $hold] ns\
      against [format %.3f $before] ns taken out"
    continue
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set from [sta::sta_to_db_inst [get_cells $root]]
  set to   [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]]
  set x [expr {([[$from getBBox] xMin] + [[$to getBBox] xMin]) / 2.0 / $unit}]
  set y [expr {([[$from getBBox] yMin] + [[$to getBBox] yMin]) / 2.0 / $unit}]
  puts $taps "$load [get_full_name [get_nets -of_objects [get_pins $root/X]]] $x $y $tap_cell"
  lappend tapped $load
  utl::info FLW 1113 "$end_name setup [format %.3f $slack] ns: $load moves ahead of $length buffers\
    from $root ([format %.3f $before] ns), hold [format %.3f $hold] ns"
}
close $taps
utl::info FLW 1114 "clock gate enables tapped: [llength $tapped]"

# ---- slow clock pins -------------------------------------------------------
# The driver of each clock net with a pin slower than ECO_LAST_CLOCK_SLEW_NS
# (slow corner) is tried one and two sizes up, kept where the pins get
# faster and setup and hold stay at their margins.
set slew_limit $::env(ECO_LAST_CLOCK_SLEW_NS)
set clock_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $slew_limit} continue
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    lappend clock_drivers [get_full_name [get_cells -of_objects $driver]]
  }
  utl::info FLW 1012 "[get_full_name $pin] slew [format %.3f [get_property $pin slew_max]] ns"
}
set setup_floor [expr {min([sta::worst_slack -max], $setup_target)}]
foreach inst_name [lsort -unique $clock_drivers] {
  set inst   [get_cells $inst_name]
  set master [get_property $inst ref_name]
  set loads  [get_pins -of_objects [get_nets -of_objects [get_pins $inst_name/X]] -filter "direction == input"]
  set slowest 0.0
  foreach load $loads { set slowest [expr {max($slowest, [get_property $load slew_max])}] }
  set best $master
  set best_slew $slowest
  set trial $master
  foreach step {1 2} {
    set larger [next_size $trial]
    if {$larger eq ""} break
    set trial [get_name $larger]
    replace_cell $inst $larger
    set slew 0.0
    foreach load $loads { set slew [expr {max($slew, [get_property $load slew_max])}] }
    if {$slew < $best_slew - 0.005 && [worst_hold] >= $hold_floor && [sta::worst_slack -max] >= $setup_floor} {
      set best $trial
      set best_slew $slew
    }
  }
  replace_cell $inst [lindex [get_lib_cells */$best] 0]
  if {$best ne $master} {
    puts $resized "$inst_name $best"
  }
  utl::info FLW 1013 "$inst_name $master -> $best: pin slew [format %.3f $slowest] -> [format %.3f $best_slew] ns"
}
close $resized

# ---- spread clock leaves ---------------------------------------------------
# A leaf whose registers lie in groups far apart stays slow at its far end
# with any driver: in r12l one leaf served two registers 720 um west of its
# buf_16, two 390 um away and two 900 um east, and sign-off read 221.5 ps at
# the typical corner at the east pair. When ECO_CLOCK_SPLIT_UM is set, the
# loads of a leaf still over the limit after the resizes are taken in
# groups, a load joining a group when it lies within that distance of one
# of its members, and each group whose centre lies farther than that from
# the driver gets a repeater of its own at its centre (eco_clock_split.tcl).
# A repeater makes its registers' clock later, so a group is split only
# where every path into its registers keeps ECO_CLOCK_SPLIT_HOLD ns of hold
# slack and every path out of them ECO_CLOCK_SPLIT_SETUP ns of setup slack.
if {[info exists ::env(ECO_CLOCK_SPLIT_UM)]} {
  set units      [[ord::get_db_block] getDbUnitsPerMicron]
  set reach      [expr {$::env(ECO_CLOCK_SPLIT_UM) * $units}]
  set hold_keep  $::env(ECO_CLOCK_SPLIT_HOLD)
  set setup_keep $::env(ECO_CLOCK_SPLIT_SETUP)
  set split_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    lappend split_nets [get_full_name [get_nets -of_objects $pin]]
  }
  set splits [open [list_path clock_split] w]
  set groups_split 0
  foreach net_name [lsort -unique $split_nets] {
    set db_net [sta::sta_to_db_net [get_nets $net_name]]
    # Only registers and antenna diodes are taken in groups. Clock buffers,
    # clock gates and the tree's dummy loads stay on the driver, so that a
    # subtree below them keeps its skew. In r21 a dummy load beside the
    # driver kept a spread leaf whole (pps_data[29], 0.218 ns at the slow
    # corner), and a register on a net of leaf buffers stood 965 um from
    # their repeater (u_merge_a.read_index[7], 0.272 ns).
    set driver {}
    set loads {}
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      set box  [$inst getBBox]
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $centre
      } elseif {[string match "sg13g2_antenna*" $master] || [string match "sg13g2_*df*" $master]} {
        lappend loads [concat $centre [list [$inst getName] [[$iterm getMTerm] getName]]]
      }
    }
    if {[llength $driver] != 2} {
      utl::warn FLW 1016 "$net_name: no driver in the block, left as it is"
      continue
    }
    # Groups by single linkage over the Manhattan distance.
    set group_of {}
    for {set i 0} {$i < [llength $loads]} {incr i} { lappend group_of $i }
    for {set i 0} {$i < [llength $loads]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $loads]} {incr j} {
        lassign [lindex $loads $i] xi yi
        lassign [lindex $loads $j] xj yj
        if {abs($xi - $xj) + abs($yi - $yj) > $reach} continue
        set from [lindex $group_of $j]
        set to   [lindex $group_of $i]
        if {$from == $to} continue
        for {set k 0} {$k < [llength $group_of]} {incr k} {
          if {[lindex $group_of $k] == $from} { lset group_of $k $to }
        }
      }
    }
    lassign $driver driver_x driver_y
    foreach group [lsort -unique -integer $group_of] {
      set members {}
      set x 0
      set y 0
      for {set k 0} {$k < [llength $loads]} {incr k} {
        if {[lindex $group_of $k] != $group} continue
        lassign [lindex $loads $k] load_x load_y inst_name pin_name
        lappend members $inst_name/$pin_name
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
      if {$distance * $units <= $reach} continue
      set registers 0
      foreach member $members {
        if {![string match "sg13g2_antenna*" [get_property [get_cells [file dirname $member]] ref_name]]} {
          incr registers
        }
      }
      if {$registers == 0} continue
      if {$registers > 8} {
        utl::warn FLW 1017 "$net_name: a group of $registers registers $distance um away, over the fanout limit, left as it is"
        continue
      }
      # The margins of the group's registers; a diode has none. A path
      # between two registers of the group keeps its slack, since both
      # clocks move alike, and is passed over.
      set group_cells {}
      foreach member $members {
        lappend group_cells [get_full_name [get_cells [file dirname $member]]]
      }
      set hold_worst  1e3
      set setup_worst 1e3
      foreach member $members {
        set cell [get_cells [file dirname $member]]
        if {![string match "sg13g2_*df*" [get_property $cell ref_name]]} continue
        foreach data [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $data lib_pin_name] eq "CLK"} continue
          foreach path [find_timing_paths -path_delay min -to $data -group_path_count 20 -endpoint_path_count 20] {
            # A path lists its pins from the endpoint back, so the first of
            # them is the group's own register: until r21 every hold path was
            # passed over as one inside the group.
            if {[start_name $path] in $group_cells} continue
            set hold_worst [expr {min($hold_worst, [end_slack $path])}]
          }
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          foreach path [find_timing_paths -path_delay max -through $out -group_path_count 20 -endpoint_path_count 1] {
            set end ""
            catch {set end [get_full_name [get_cells -of_objects [$path pin]]]}
            if {$end in $group_cells} continue
            set setup_worst [expr {min($setup_worst, [end_slack $path])}]
          }
        }
      }
      if {$hold_worst < $hold_keep || $setup_worst < $setup_keep} {
        utl::warn FLW 1018 "$net_name: group of [llength $members] loads $distance um away kept on its driver,\
          hold [format %.3f $hold_worst] ns, setup [format %.3f $setup_worst] ns"
        continue
      }
      puts $splits [list $net_name [expr {$x / double($units)}] [expr {$y / double($units)}] {*}$members]
      utl::info FLW 1019 "$net_name: group of [llength $members] loads [format %.0f $distance] um away gets a repeater,\
        hold [format %.3f $hold_worst] ns, setup [format %.3f $setup_worst] ns"
      incr groups_split
    }
  }
  close $splits
  utl::info FLW 1020 "clock leaf groups to split: $groups_split"
}

# ---- clock edits of the closing round ----------------------------------------
if {[info exists ::env(ECO_CLOCK_PLAN)]} {
  source $::env(ECO_CLOCK_PLAN)
}

# ---- loaded drivers --------------------------------------------------------
# The kit's Liberty gives each output 0.3 pF of load per unit of drive at
# the slow corner (0.6 pF for a _2 cell). A driver over ECO_LAST_CAP_PF per
# unit is taken one size up where that size carries the load and hold
# anywhere stays at its floor. Otherwise it gets a buffer beside it from
# eco_slew_buffers.tcl, which then drives the whole net. Only the last
# round of the bank buffers; the top's rounds after its last round list
# the driver and leave it (r21: u_fifo_a.write_pointer[8] at 313.5 fF stood
# listed through two rounds and failed sign-off's capacitance check), so
# the resize comes first. A partition or SRAM output over ECO_LAST_CAP_PF
# gets a buffer at its pin in every round (r25: bank 0's dec_data[21] at
# 0.68 pF on a rerouted net, with a 4.8 ns edge). The bank's rounds buffer
# none (ECO_PIN_BUFFERS=0).
set cap_limit $::env(ECO_LAST_CAP_PF)
set slow_scene [sta::find_scene slow]
set drivers [open [list_path slow_drivers] w]
set block_drivers [open [list_path block_drivers] w]
set pin_buffers [expr {![info exists ::env(ECO_PIN_BUFFERS)] || $::env(ECO_PIN_BUFFERS)}]
set resized [open [list_path resize] a]
set loaded 0
set upsized 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND CLOCK}} continue
  set load [expr {[$net capacitance $slow_scene max] * 1e12}]
  if {$load <= $cap_limit} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      if {!$pin_buffers} continue
      puts $block_drivers "[get_full_name $driver] $load"
      utl::info FLW 1117 "[get_full_name $driver] ($master) drives [format %.3f $load] pF, gets a buffer at the pin"
      incr loaded
      continue
    }
    if {![regexp {^sg13g2_.*_(\d+)$} $master -> drive]} continue
    if {$load <= $cap_limit * $drive} continue
    utl::info FLW 1014 "[get_full_name $driver] ($master) drives [format %.3f $load] pF"
    set larger [next_size $master]
    if {$larger ne "" && [regexp {_(\d+)$} [get_name $larger] -> larger_drive] && $load <= $cap_limit * $larger_drive} {
      replace_cell $inst $larger
      if {[worst_hold] >= $hold_floor} {
        puts $resized "[get_full_name $inst] [get_name $larger]"
        utl::info FLW 1066 "[get_full_name $inst] $master -> [get_name $larger] for its load"
        incr upsized
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    puts $drivers "[get_full_name $inst] [get_property $driver lib_pin_name] $load"
    incr loaded
  }
}
close $resized
close $drivers
close $block_drivers
utl::info FLW 1015 "drivers over $cap_limit pF a unit of drive: $upsized resized, $loaded to buffer"
utl::info FLW 1009 "$mode: lists written"
exit
