# ============================================================================
# scan_stitch.tcl  --  scan chains by clock domain and placement
# ============================================================================

# Chains are stitched once the flops have a place, so that each chain runs
# through neighbours. A synchronizer's two stages stay together in one unit,
# so that no chain ends on a first stage.
set block      [ord::get_db_block]
set db         [ord::get_db]
set max_length $::env(SCAN_MAX_LENGTH)
lassign $::env(SCAN_BITS) first_bit last_bit

# ---- flops by clock domain -------------------------------------------------
set domain_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -clock $clock_name -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock_name} {
      utl::error FLW 911 "$name is clocked by [dict get $domain_of $name] and $clock_name"
    }
    dict set domain_of $name $clock_name
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    utl::error FLW 912 "$name is clocked by no clock of the constraints"
  }
  dict lappend flops [dict get $domain_of $name] $inst
}

# ---- units: single flops and synchronizer pairs ----------------------------
proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains       {}
set bits_left    [expr {$last_bit - $first_bit + 1}]
set chain_counts [dict create]
dict for {clock_name members} $flops {
  dict set chain_counts $clock_name [expr {max(1, int(ceil([llength $members] / double($max_length))))}]
}

# Spare ports go to the domain with the longest chains.
set used [tcl::mathop::+ {*}[dict values $chain_counts]]
if {$used > $bits_left} {
  utl::error FLW 913 "$used chains of at most $max_length flops need more than $bits_left scan ports"
}
while {$used < $bits_left} {
  set longest ""
  set longest_length 0
  dict for {clock_name members} $flops {
    set length [expr {[llength $members] / double([dict get $chain_counts $clock_name])}]
    if {$length > $longest_length} {
      set longest $clock_name
      set longest_length $length
    }
  }
  if {$longest_length <= 1} break
  dict incr chain_counts $longest
  incr used
}

dict for {clock_name members} $flops {
  # A first stage goes with the flop that its Q drives on D, whatever name
  # synthesis gave that second stage.
  set second_of [dict create]
  foreach inst $members {
    if {![string match *sync_stage1* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        dict set second_of [$inst getName] [$iterm getInst]
      }
    }
  }
  set seconds [dict create]
  dict for {first second} $second_of { dict set seconds [$second getName] 1 }

  set units {}
  foreach inst $members {
    set name [$inst getName]
    if {[dict exists $seconds $name]} continue
    if {[dict exists $second_of $name]} {
      lappend units [list $inst [dict get $second_of $name]]
    } else {
      lappend units [list $inst]
    }
  }

  # Columns of equal length across the domain's flops, west to east. Each
  # chain runs south in the west half of its column and back north in the
  # east half, so that both ends lie near the scan pins on the north edge.
  set entries {}
  foreach unit $units {
    lappend entries [list {*}[unit_location $unit] $unit]
  }
  set entries [lsort -integer -index 0 $entries]
  set count   [dict get $chain_counts $clock_name]
  set total   [llength $members]
  set column  {}
  set filled  0
  set index   0
  foreach entry $entries {
    lappend column $entry
    incr filled [llength [lindex $entry 2]]
    if {$filled < ($index + 1) * $total / double($count) && $entry ne [lindex $entries end]} continue

    set half  [expr {[llength $column] / 2}]
    set west  [lsort -integer -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set east  [lsort -integer -index 1 [lrange $column $half end]]
    set order {}
    set x_sum 0
    foreach member [concat $west $east] {
      lappend order {*}[lindex $member 2]
      incr x_sum [lindex $member 0]
    }
    lappend chains [list [expr {$x_sum / [llength $column]}] $clock_name $order]
    set column {}
    incr index
  }
}

# ---- ports, west to east ---------------------------------------------------
set bits {}
for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
  lassign [$scan_in getFirstPinLocation] placed pin_x pin_y
  lappend bits [list $pin_x $bit]
}
set bits   [lsort -integer -index 0 $bits]
set chains [lsort -integer -index 0 $chains]
if {[llength $chains] > [llength $bits]} {
  utl::error FLW 914 "[llength $chains] chains for [llength $bits] scan ports"
}

# ---- stitching -------------------------------------------------------------
proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst bterm} {
  lassign [$bterm getFirstPinLocation] placed pin_x pin_y
  set core   [[ord::get_db_block] getCoreArea]
  set inside [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $inside)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $inside)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster sg13g2_buf_2]
set gate_master   [$db findMaster sg13g2_and2_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" port domain flops "first ... last"]
foreach chain $chains bit_entry [lrange $bits 0 [expr {[llength $chains] - 1}]] {
  lassign $chain x_mean clock_name order
  set bit [lindex $bit_entry 1]
  set scan_in  [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$bit\]"]

  # The RTL passes scan_in to scan_out until this step: drop those buffers.
  set net [$scan_out getNet]
  set passed [list $net [$scan_in getNet]]
  while {$net ne "NULL" && $net ne [$scan_in getNet]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 915 "scan_out\[$bit\] is not a buffered copy of scan_in\[$bit\]"
    }
    set inst [$driver getInst]
    set net [[$inst findITerm A] getNet]
    lappend passed $net
    odb::dbInst_destroy $inst
  }
  $scan_in disconnect
  $scan_out disconnect
  foreach old [lsort -unique $passed] {
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  # Port buffers, as every other port has. The input net keeps the port's
  # own name, because write_verilog joins an input port only to its
  # namesake net.
  set in_net  [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$bit\]"]
  if {$in_net eq "NULL"} {
    utl::error FLW 916 "net $::env(SCAN_IN_PORT)\[$bit\] still exists after the pass-through was removed"
  }
  $scan_in connect $in_net
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_input_$bit"]
  [$in_buffer findITerm A] connect $in_net
  set chain_net [odb::dbNet_create $block "scan_chain_${bit}_0"]
  [$in_buffer findITerm X] connect $chain_net
  place_beside $in_buffer $scan_in

  foreach inst $order {
    [$inst findITerm SCD] connect $chain_net
    set chain_net [net_of $block [$inst findITerm Q]]
  }

  # The chain's end reaches its port only while scan_en is high, so that in
  # functional mode no register of a word-clock domain drives a pin that is
  # timed against core_clk, and no synchronizer source fans out to a pin.
  set gated_net [odb::dbNet_create $block "scan_chain_${bit}_end"]
  set gate [odb::dbInst_create $block $gate_master "scan_output_gate_$bit"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect [[[lindex $order 0] findITerm SCE] getNet]
  [$gate findITerm X] connect $gated_net
  place_beside $gate $scan_out

  set out_net [odb::dbNet_create $block "${::env(SCAN_OUT_PORT)}_$bit"]
  $scan_out connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_output_$bit"]
  [$out_buffer findITerm A] connect $gated_net
  [$out_buffer findITerm X] connect $out_net
  place_beside $out_buffer $scan_out

  puts $report [format "%-6s %-10s %6d  %s ... %s" $bit $clock_name [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
global_connect
utl::info FLW 916 "stitched [llength $chains] scan chains"
