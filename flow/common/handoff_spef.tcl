# ============================================================================
# handoff_spef.tcl  --  parasitics of a final database at one corner
# ============================================================================

read_db $::env(HANDOFF_DB)

# ---- extraction ------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF).raw

# ---- corner scale ----------------------------------------------------------
# The kit's rules hold one corner. Each corner takes the extracted
# capacitance times its factor, written into C_UNIT as the ECO does.
set source [open $::env(HANDOFF_SPEF).raw r]
set spef   [read $source]
close $source

if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)$} $spef line value unit]} {
  utl::error FLW 1101 "no C_UNIT in $::env(HANDOFF_SPEF).raw"
}
set scale  [dict get $::env(HANDOFF_CAP_SCALE) $::env(HANDOFF_CORNER)]
set header "*C_UNIT [expr {$value * $scale}] $unit"
set copy [open $::env(HANDOFF_SPEF) w]
puts -nonewline $copy [regsub -line {^\*C_UNIT\s+.*$} $spef $header]
close $copy
file delete $::env(HANDOFF_SPEF).raw
utl::info FLW 1102 "[file tail $::env(HANDOFF_SPEF)]: $header"
