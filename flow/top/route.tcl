# ============================================================================
# route.tcl  --  dsirx antenna diodes at the macro edges
# ============================================================================

set block [ord::get_db_block]
source [file join [file dirname [file dirname [file normalize [info script]]]] common diodes.tcl]

# ---- macro output diodes ---------------------------------------------------
# The banks' abstracts and the SRAMs' LEF state no antenna area for their
# outputs, so the top's antenna repair cannot see a gate that one drives.
# Each such gate gets a diode beside it.
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach output [$macro getITerms] {
    if {![$output isOutputSignal] || ![diode_signal_net [$output getNet]]} continue
    incr diodes [diode_at_gates macro_output_diode [$output getNet]]
  }
}
utl::info FLW 961 "macro output diodes: $diodes"

# ---- bank input diodes -----------------------------------------------------
# A bank's own input diode lies 20 to 33 um from its pin, behind the hold
# cells of its pin row, and its router joins it on Metal3 or Metal4. A long
# top wire into the pin then reached the hold cell's gate with no diffusion
# on Metal2 or Metal3 (ratios up to 456 in the strict antenna deck, r13i).
# Each bank input therefore also gets a diode on the top's side of its pin.
# Every bank pin lies on its north or south edge.
set diodes 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock] || ![string match u_bank* [$bank getName]]} continue
  foreach input [$bank getITerms] {
    if {![$input isInputSignal] || ![diode_signal_net [$input getNet]]} continue
    incr diodes [diode_at_macro_pin bank_input_diode $input]
  }
}
utl::info FLW 962 "bank input diodes: $diodes"

# ---- SRAM input diodes -----------------------------------------------------
# An SRAM input's gate is 0.2 um2, and the SRAM's own wire behind the pin
# takes up to 41% of the antenna limit, so little more than 100 um of one
# layer joined to it below the driver's diffusion exceeds the strict
# antenna deck's ratio (r15p: one net into FIFO B's SRAM at 238.8 on Metal3,
# with its driver joined only on Metal4). Every SRAM input gets a diode on
# the top's side of its pin.
set diodes 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || [string match u_bank* [$sram getName]]} continue
  foreach input [$sram getITerms] {
    if {![$input isInputSignal] || [string match *CLK [[$input getMTerm] getName]]} continue
    if {![diode_signal_net [$input getNet]]} continue
    incr diodes [diode_at_macro_pin sram_input_diode $input]
  }
}
utl::info FLW 963 "SRAM input diodes: $diodes"

# ---- routing capacity ------------------------------------------------------
# Metal2 carries the cells' pin access, and a crowded Metal2 slows detailed
# routing most, so global routing leaves it half free. Metal4 and Metal5
# reach no cell pin and keep a small reserve.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---- legalize --------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose
