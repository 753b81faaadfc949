# ============================================================================
# check_ir.tcl  --  static IR drop of one level at one run's activity
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "ir-run: $message"
  puts "FAIL"
  exit 1
}

foreach name {IR_RUN IR_LEVEL IR_DB IR_SDC IR_SAIF IR_SCOPES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [list $::env(IR_DB) $::env(IR_SDC) $::env(IR_SAIF)] {
  if {![file readable $file]} { fail "no file $file" }
}

# ---- design at the typical corner ------------------------------------------
read_db $::env(IR_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  if {![file readable $::env(IR_SPEF)]} { fail "no file $::env(IR_SPEF)" }
  read_spef $::env(IR_SPEF)
}

set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# ---- activity --------------------------------------------------------------
# A bank level lists the four bank instances of the bench. Each one's power
# is printed for the top's run, and the grid is analyzed at the highest.
proc total_power_w {} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    fail "report_power gave no total"
  }
  return $total
}

set worst_scope ""
set worst_power -1.0
foreach scope $::env(IR_SCOPES) {
  read_saif -scope $scope $::env(IR_SAIF)
  set power [total_power_w]
  puts [format "IR_POWER %s %s %.6e" $::env(IR_RUN) [lindex [split $scope /] end] $power]
  if {$power > $worst_power} {
    set worst_power $power
    set worst_scope $scope
  }
}
if {[llength $::env(IR_SCOPES)] > 1} {
  read_saif -scope $worst_scope $::env(IR_SAIF)
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
if {$annotated == 0 || $annotated < 0.95 * ($annotated + $unannotated)} {
  fail "the SAIF file gives the activity of $annotated pins, $unannotated are left without"
}

# The banks are abstracts at the top, whose Liberty holds no power, so each
# takes the power that its own level computed at the same run.
if {[info exists ::env(IR_MACRO_POWER)]} {
  foreach entry $::env(IR_MACRO_POWER) {
    lassign [split $entry =] instance power
    if {[[ord::get_db_block] findInst $instance] eq "NULL"} { fail "no instance $instance" }
    set_pdnsim_inst_power -inst $instance -power $power
  }
}

# ---- feed points -----------------------------------------------------------
# A bank is fed over its supply pins, the TopMetal1 straps. The top's grid
# also has a pin wherever a strap meets the die's edge, so only the pins
# that hold one of the five taps a rail that the flow reported are kept.
if {[info exists ::env(IR_TAPS)] && $::env(IR_TAPS) ne ""} {
  if {![file readable $::env(IR_TAPS)]} { fail "no tap report $::env(IR_TAPS)" }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set taps [dict create]
  set stream [open $::env(IR_TAPS)]
  while {[gets $stream line] >= 0} {
    if {[llength $line] == 4} { dict lappend taps [lindex $line 0] [lrange $line 1 3] }
  }
  close $stream

  foreach net {VDD VSS} {
    if {![dict exists $taps $net]} { fail "no taps of $net in $::env(IR_TAPS)" }
    set kept 0
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set keep 0
        foreach box [$bpin getBoxes] {
          foreach tap [dict get $taps $net] {
            lassign $tap layer x y
            set x [expr {round($x * $units)}]
            set y [expr {round($y * $units)}]
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
                && [$box yMin] <= $y && $y <= [$box yMax]} {
              set keep 1
            }
          }
        }
        if {$keep} { incr kept } else { odb::dbBPin_destroy $bpin }
      }
    }
    if {$kept != [llength [dict get $taps $net]]} {
      fail "$net has $kept pins on its [llength [dict get $taps $net]] taps"
    }
    puts "IR_FEED $net $kept taps"
  }
}

# ---- drop on each rail -----------------------------------------------------
foreach net {VDD VSS} {
  puts "IR_RUN $::env(IR_RUN) $::env(IR_LEVEL) $net $worst_scope"
  analyze_power_grid -net $net
  puts "IR_END"
}
