# ============================================================================
# floorplan_check.tcl  --  placed design against the floorplan and scan rules
# ============================================================================

# CHECK_LEVEL=bank|top CHECK_ODB=placed.odb openroad -exit scripts/floorplan_check.tcl

set level    $::env(CHECK_LEVEL)
set root     [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc rule {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc setting {level name} {
  global root
  set channel [open [file join $root flow $level config.mk]]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} { return "" }
  return [string trim $value]
}

# Names from a pin list file, with the prefix, and name[a:b] expanded.
source [file join $root flow common pins.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---- utilization -----------------------------------------------------------
# Standard cells, scan, clock gates and buffers over the core less the
# macros, without fill. The partition's outline is sized for 52% after
# placement. The die follows from the bank row and its aspect ratio, so the
# top's own utilization is printed and not judged.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free        [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
if {$level eq "bank"} {
  rule utilization [expr {$utilization >= 47.0 && $utilization <= 57.0}] \
    [format "%.1f%% of %.0f um2 (47%% to 57%%)" $utilization $free]
} else {
  rule utilization 1 [format "%.1f%% of %.0f um2 (not judged at the top)" $utilization $free]
}

# ---- macros ----------------------------------------------------------------
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# The edge that a macro's signal pins face, from where they lie in its box.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set y_sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    incr y_sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr count
  }
  return [expr {$y_sum / $count < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
}

set rotated {}
foreach inst [macro *] {
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend rotated "[$inst getName] [$inst getOrient]" }
}
rule macro_rotation [expr {[llength $rotated] == 0}] \
  [expr {[llength $rotated] ? [join $rotated ", "] : "no macro turned by 90 degrees"}]

# Every macro needs a hard keep-out beyond its box, wider on its pin edge,
# and no cell may sit inside it.
proc keep_out_ok {inst side pin_side} {
  set block [ord::get_db_block]
  set box   [$inst getBBox]
  set edge  [pin_edge $inst]
  set need  [list [expr {$edge eq "south" ? $pin_side : 0}] [expr {$edge eq "north" ? $pin_side : 0}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[um [expr {[$box xMin] - [$area xMin]}]] >= $side - 0.01 &&
        [um [expr {[$area xMax] - [$box xMax]}]] >= $side - 0.01 &&
        [um [expr {[$box yMin] - [$area yMin]}]] >= [lindex $need 0] - 0.01 &&
        [um [expr {[$area yMax] - [$box yMax]}]] >= [lindex $need 1] - 0.01} {
      set covered 1
      set keep $area
    }
  }
  if {!$covered} { return 0 }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > [$keep xMin] && [$cell xMin] < [$keep xMax] &&
        [$cell yMax] > [$keep yMin] && [$cell yMin] < [$keep yMax]} { return 0 }
  }
  return 1
}

# ---- pins ------------------------------------------------------------------
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return [list none 0] }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$die yMax]} { return [list north $x] }
  if {[$box yMin] == [$die yMin]} { return [list south $x] }
  return [list side $x]
}

# Pins on one edge, west to east in the order given.
proc in_order {names edge} {
  set last -1
  foreach name $names {
    lassign [pin_place $name] side x
    if {$side ne $edge || $x <= $last} { return "$name is out of order or not on the $edge edge" }
    set last $x
  }
  return ""
}

set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
  }
}

# ---- routing layers --------------------------------------------------------
set layers_ok [expr {[setting $level MIN_ROUTING_LAYER] eq "Metal2" && [setting $level MAX_ROUTING_LAYER] eq "Metal5"}]
foreach layer [dict keys $pin_layers] {
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { set layers_ok 0 }
}
rule routing_layers $layers_ok "signals on [setting $level MIN_ROUTING_LAYER] to [setting $level MAX_ROUTING_LAYER], pins on [join [dict keys $pin_layers] {, }]"

# ---- scan chains -----------------------------------------------------------
# The source of a net through buffers, inverters and clock gates.
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# The scan flop that a net feeds on SCD, through buffers only.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} { return $inst }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Through buffers, and through the AND gate that holds the port low while
# scan_en is low.
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate|and2)} [[$inst getMaster] getName]] &&
        [reaches_port [[$inst findITerm X] getNet] $port]} { return 1 }
  }
  return 0
}

proc check_chains {first last} {
  set block [ord::get_db_block]
  set on_chain [dict create]
  set problems {}
  set longest 0
  for {set bit $first} {$bit <= $last} {incr bit} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set domains [dict create]
    set flop [next_flop $net]
    set previous ""
    while {$flop ne ""} {
      if {[dict exists $on_chain [$flop getName]]} { lappend problems "scan_in\[$bit\] loops"; break }
      dict set on_chain [$flop getName] $bit
      dict set domains [source_of [[$flop findITerm CLK] getNet]] 1
      incr length
      set previous $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} break
      set flop [next_flop $net]
    }
    set longest [expr {max($longest, $length)}]
    if {$length == 0 || $length > 600} { lappend problems "chain $bit has $length flops" }
    if {[dict size $domains] != 1} { lappend problems "chain $bit spans [join [dict keys $domains] {, }]" }
    if {$previous ne "" && [string match *sync_stage1* [$previous getName]]} {
      lappend problems "chain $bit ends on the first stage [$previous getName]"
    }
    if {$previous ne "" && ![reaches_port [[$previous findITerm Q] getNet] "scan_out\[$bit\]"]} {
      lappend problems "chain $bit does not reach scan_out\[$bit\]"
    }
  }
  foreach net [$block getNets] {
    set inputs 0
    foreach iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "SCD"} { incr inputs } }
    if {$inputs > 1} { lappend problems "[$net getName] feeds $inputs scan inputs" }
  }
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { incr loose }
  }
  if {$loose} { lappend problems "$loose scan flops on no chain" }
  rule scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "[expr {$last - $first + 1}] chains, longest $longest flops, [dict size $on_chain] flops"}]
}

# ============================================================================
# slice bank
# ============================================================================
if {$level eq "bank"} {
  set even [macro *u_sram_even*]
  set odd  [macro *u_sram_odd*]
  rule sram_count [expr {[llength $even] == 1 && [llength $odd] == 1}] "u_sram_even and u_sram_odd"

  rule sram_even_orientation [expr {[$even getOrient] eq "MX" && [pin_edge $even] eq "north"}] \
    "[$even getOrient], pins facing [pin_edge $even] (MX, north)"
  rule sram_odd_orientation [expr {[$odd getOrient] eq "R0" && [pin_edge $odd] eq "south"}] \
    "[$odd getOrient], pins facing [pin_edge $odd] (R0, south)"

  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set gap    [um [expr {[[$even getBBox] yMin] - [[$odd getBBox] yMax]}]]
  set across [expr {[[$odd getBBox] yMax] <= $middle && [[$even getBBox] yMin] >= $middle}]
  set centre [um [expr {abs(([[$odd getBBox] xMin] + [[$odd getBBox] xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2)}]]
  rule sram_back_to_back [expr {$across && $gap >= 0 && $gap <= 4.0 && $centre <= 1.0}] \
    [format "gap %.2f um across the middle, %.2f um off centre" $gap $centre]

  foreach inst [list $even $odd] {
    rule "keep_out [lindex [split [$inst getName] .] 0]" [keep_out_ok $inst 3.78 7.56] "3.78 um, 7.56 um on the pin edge, no cell inside"
  }

  # No vertical layer crosses the SRAMs, so every net between the north and
  # south bands runs through the two margins on Metal2 and Metal4. The
  # margins take no cells, and their tracks, less the router's 30% reserve,
  # must hold the crossing nets.
  set sram_box [$odd getBBox]
  set margin   [um [expr {min([$sram_box xMin] - [$core xMin], [$core xMax] - [$sram_box xMax])}]]
  set band_middle [expr {([[$odd getBBox] yMax] + [[$even getBBox] yMin]) / 2}]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sides {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      dict set sides [expr {[$box yMin] + [$box yMax] > 2 * $band_middle ? "north" : "south"}] 1
    }
    foreach bterm [$net getBTerms] {
      dict set sides [lindex [pin_place [$bterm getName]] 0] 1
    }
    if {[dict exists $sides north] && [dict exists $sides south]} { incr crossing }
  }
  set tracks [expr {int(2 * 2 * floor($margin / 0.48 + 0.01) * 0.70)}]
  set empty  [expr {[keep_out_ok $odd $margin 7.56] && [keep_out_ok $even $margin 7.56]}]
  rule sram_margins [expr {$empty && $crossing <= $tracks}] \
    [format "%.2f um a side, %s, %d tracks for %d crossing nets" $margin \
      [expr {$empty ? "no cell inside" : "not kept free of cells"}] $tracks $crossing]

  set north {}
  set others {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match dec_* [$bterm getName]]} continue
    if {[lindex [pin_place [$bterm getName]] 0] ne "north"} { lappend others [$bterm getName] }
  }
  rule pins_north [expr {[llength $others] == 0}] \
    [expr {[llength $others] ? "not north: [lrange $others 0 4]" : "write side, release, BIST and test pins"}]
  set order [in_order [pin_list [file join $root flow pins decoder_ports.txt] dec_] south]
  rule pins_south_order [expr {$order eq ""}] [expr {$order eq "" ? "decoder order, west to east" : $order}]
  set clock_x [um [expr {[lindex [pin_place core_clk] 1] - ([$die xMin] + [$die xMax]) / 2}]]
  rule core_clk_middle [expr {abs($clock_x) <= 2.0}] [format "%.2f um from the middle" $clock_x]

  check_chains 0 7
}

# ============================================================================
# top
# ============================================================================
if {$level eq "top"} {
  set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro u_bank*]]

  # The bank's abstract must carry the outline of the bank's own settings,
  # and the top's die and core those of its settings, with x on the 0.48 um
  # site grid and the core a whole number of 3.78 um rows.
  set master      [[lindex $banks 0] getMaster]
  set bank_size   [list [format %.2f [um [$master getWidth]]] [format %.2f [um [$master getHeight]]]]
  set bank_config [lrange [setting bank DIE_AREA] 2 3]
  rule bank_outline [expr {abs([lindex $bank_size 0] - [lindex $bank_config 0]) < 0.01 &&
                           abs([lindex $bank_size 1] - [lindex $bank_config 1]) < 0.01}] \
    "abstract [join $bank_size { x }] um, bank settings [join $bank_config { x }] um"

  set placed_die  [list 0 0 [um [$die dx]] [um [$die dy]]]
  set placed_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set outline_ok 1
  foreach placed [concat $placed_die $placed_core] given [concat [setting top DIE_AREA] [setting top CORE_AREA]] {
    if {$given eq "" || abs($placed - $given) > 0.005} { set outline_ok 0 }
  }
  foreach x [list [lindex $placed_die 2] [lindex $placed_core 0] [lindex $placed_core 2]] {
    if {abs($x / 0.48 - round($x / 0.48)) > 0.001} { set outline_ok 0 }
  }
  set rows [expr {[um [$core dy]] / 3.78}]
  if {abs($rows - round($rows)) > 0.001} { set outline_ok 0 }
  rule die_outline $outline_ok [format "%.2f x %.2f um (%.2f to 1), %.2f rows, %s" \
    [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] $rows \
    [expr {$outline_ok ? "as set, on the grid" : "not as set or off the grid"}]]

  # Channels between the banks and the strip east of bank 3 carry wires only.
  set row_ok [expr {[llength $banks] == 4}]
  set channels {}
  set pitches  {}
  set previous ""
  foreach bank $banks {
    set box [$bank getBBox]
    set above [um [expr {[$box yMin] - [$core yMin]}]]
    if {[$bank getOrient] ne "R0" || $above < 0 || $above > 15.12} { set row_ok 0 }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      lappend channels [format %.2f $channel]
      lappend pitches [format %.2f [um [expr {[$box xMin] - [[$previous getBBox] xMin]}]]]
      if {$channel < 19.0 || $channel > 30.0} { set row_ok 0 }
    }
    set previous $bank
  }
  set strip [um [expr {[$core xMax] - [[$previous getBBox] xMax]}]]
  if {$strip < 19.0 || $strip > 30.0} { set row_ok 0 }
  if {[llength [lsort -unique $pitches]] != 1} { set row_ok 0 }
  set west_column [um [expr {[[[lindex $banks 0] getBBox] xMin] - [$core xMin]}]]
  rule bank_row $row_ok [format "R0 at most 15.12 um above the core edge, pitch %s um, channels %s um, east strip %.2f um (19 to 30), west column %.2f um" \
    [join [lsort -unique $pitches] {, }] [join $channels {, }] $strip $west_column]

  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set srams_ok 1
  foreach sram [macro *u_sram_*] {
    set box [$sram getBBox]
    set west [expr {[$box xMax] <= $middle}]
    if {[$sram getOrient] ne "R0" || [pin_edge $sram] ne "south" || [$box yMax] != [$core yMax]} { set srams_ok 0 }
    if {[string match u_fifo_a* [$sram getName]] != $west} { set srams_ok 0 }
  }
  rule fifo_srams $srams_ok "R0 along the north edge, pins facing south, FIFO A west and FIFO B east of the middle"

  foreach inst [macro *] {
    rule "keep_out [$inst getName]" [keep_out_ok $inst 3.78 7.56] "3.78 um, 7.56 um on the pin edge, no cell inside"
  }

  set lists [file join $root flow pins]
  set south [concat [pin_list $lists/phy_ppi_ports.txt ppia_] [pin_list $lists/phy_ppi_ports.txt ppib_] \
    pps_addr\[0\] pps_addr\[4\] pps_data\[0\] pps_data\[31\] pps_seq\[0\] pps_seq\[3\]]
  set order [in_order $south south]
  rule pins_phy_pps_order [expr {$order eq ""}] [expr {$order eq "" ? "PHY A, PHY B, then PPS at the west end" : $order}]

  set decoders_ok 1
  foreach bank $banks index {0 1 2 3} {
    set box   [$bank getBBox]
    set names [pin_list $lists/decoder_ports.txt dec${index}_]
    if {[in_order $names south] ne ""} { set decoders_ok 0 }
    foreach name $names {
      set x [lindex [pin_place $name] 1]
      if {$x < [$box xMin] || $x > [$box xMax]} { set decoders_ok 0 }
    }
  }
  rule pins_decoders $decoders_ok "each decoder in order below its bank"

  set north_ok 1
  foreach bterm [$block getBTerms] {
    if {[regexp {^(core_clk|core_rst_n|bist_|reg_|scan_|test_mode)} [$bterm getName]] &&
        [lindex [pin_place [$bterm getName]] 0] ne "north"} { set north_ok 0 }
  }
  rule pins_north $north_ok "core_clk, core_rst_n, bist_, reg_, scan_ and test_mode"
  set clock_x [um [expr {[lindex [pin_place core_clk] 1] - ([$die xMin] + [$die xMax]) / 2}]]
  rule core_clk_middle [expr {abs($clock_x) <= 2.0}] [format "%.2f um from the middle" $clock_x]

  check_chains 32 51
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
