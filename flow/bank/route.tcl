# ============================================================================
# route.tcl  --  slice bank routing capacity and antenna diodes
# ============================================================================

set block [ord::get_db_block]

# ---- routing capacity ------------------------------------------------------
# Only the margins carry vertical wires between the bands, on Metal2 and
# Metal4. Metal4 reaches no cell pin there, so it keeps a small reserve
# instead of the 30% that Metal2 needs for pin access.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.30

# ---- input diodes ----------------------------------------------------------
# The abstract that the top reads states no antenna area for the bank's
# inputs, so the top's antenna repair cannot see the gates behind them.
# Each input therefore gets a diode beside its pin inside the bank, and
# one beside each gate that it drives.
source [file join [file dirname [file dirname [file normalize [info script]]]] common diodes.tcl]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set diodes 0
set gate_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {![diode_signal_net $net]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  diode_place "input_diode_[$bterm getName]" $net $pin_x $pin_y
  incr diodes
  incr gate_diodes [diode_at_gates input_gate_diode $net]
}
utl::info FLW 941 "input diodes: $diodes at pins, $gate_diodes at gates"

# ---- SRAM diodes -----------------------------------------------------------
# The SRAM's own wire behind an input pin takes up to 41% of the antenna
# limit, and the repair after global routing leaves some of these nets
# over it (u_sram_odd A_ADDR[7] at 252 on Metal4 in the strict deck, r21).
# Every SRAM input gets a diode at its pin, and every gate that an SRAM
# output drives one beside it.
set diodes 0
set gate_diodes 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach iterm [$sram getITerms] {
    if {![diode_signal_net [$iterm getNet]]} continue
    if {[$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]]} {
      incr diodes [diode_at_macro_pin sram_input_diode $iterm]
    } elseif {[$iterm isOutputSignal]} {
      incr gate_diodes [diode_at_gates sram_output_diode [$iterm getNet]]
    }
  }
}
utl::info FLW 942 "SRAM diodes: $diodes at inputs, $gate_diodes at gates that outputs drive"

# ---- legalize --------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose
