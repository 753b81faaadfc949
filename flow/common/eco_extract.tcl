# ============================================================================
# eco_extract.tcl  --  parasitics of a routed database for the ECO
# ============================================================================

# Extraction drops the detailed router's patches from the database, so it
# runs in a session of its own that writes nothing but the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef

# ---- corner copies ---------------------------------------------------------
# Sign-off scales the extracted capacitance of each corner by the factor in
# ECO_CAP_SCALE, so each corner gets a copy of the SPEF with its unit scaled
# alike, and the repair reads the wires as sign-off does.
set source [open $::env(RESULTS_DIR)/5_eco.spef r]
set spef   [read $source]
close $source

foreach {corner scale} $::env(ECO_CAP_SCALE) {
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $spef line value unit]} {
    utl::error FLW 954 "no C_UNIT in 5_eco.spef"
  }
  set header "*C_UNIT [expr {$value * $scale}] $unit"
  set copy [open $::env(RESULTS_DIR)/5_eco_$corner.spef w]
  puts -nonewline $copy [regsub -line {^\*C_UNIT\s+.*$} $spef $header]
  close $copy
  utl::info FLW 955 "5_eco_$corner.spef: $header"
}

# ---- slow drivers ----------------------------------------------------------
# A later round that buffers slow drivers takes them from this list, read
# here on sign-off's wires. That round estimates its own nets, because an
# edit on a net read from a SPEF stopped with EST-0104.
if {[info exists ::env(ECO_SLEW_NS)]} {
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$corner.spef
  }
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set drivers [open $::env(RESULTS_DIR)/5_eco_slow_drivers.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || [get_property $pin slew_max] <= $::env(ECO_SLEW_NS)} continue
      puts $drivers "[$inst getName] [[$iterm getMTerm] getName] [get_property $pin slew_max]"
      utl::info FLW 956 "[get_full_name $pin] slew [format %.3f [get_property $pin slew_max]] ns"
    }
  }
  close $drivers
}
utl::info FLW 953 "ECO parasitics written"
