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
utl::info FLW 953 "ECO parasitics written"
