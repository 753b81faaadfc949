# ============================================================================
# ir_report.tcl  --  node voltages and tap currents of one level
# ============================================================================

# The session of the IR check sets up the level, keeps the feed points and
# analyzes both rails. The grid is then solved again to write its files.
source [file join [file dirname [info script]] check_ir.tcl]

if {![info exists ::env(IR_FILES)] || $::env(IR_FILES) eq ""} { fail "IR_FILES is not set" }
set prefix $::env(IR_FILES)

# ---- voltage of every instance pin, current of every segment ---------------
foreach net {VDD VSS} {
  puts "IR_FILES $::env(IR_RUN) $::env(IR_LEVEL) $net ${prefix}_${net}_voltage.csv ${prefix}_${net}_current.csv"
  analyze_power_grid -net $net -allow_reuse -voltage_file ${prefix}_${net}_voltage.csv \
    -enable_em -em_outfile ${prefix}_${net}_current.csv
  puts "IR_FILES_END"
}

# ---- feed point shapes ---------------------------------------------------------
# At the top only the tap pins are left on each supply net.
if {[info exists ::env(IR_TAPS)] && $::env(IR_TAPS) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts [format "IR_TAP_BOX %s %s %.3f %.3f %.3f %.3f" $net [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
            [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
        }
      }
    }
  }
}
puts "IR_REPORT_END"
