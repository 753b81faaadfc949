# ============================================================================
# power_run.tcl  --  power of one bench run on the final netlist
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "power-run: $message"
  puts "FAIL"
  exit 1
}

foreach name {POWER_RUN POWER_NETLISTS POWER_TOP POWER_SPEF POWER_SDC POWER_SAIF POWER_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [list $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_SAIF)] {
  if {![file readable $file]} { fail "no file $file" }
}
set blocks [expr {[info exists ::env(POWER_BLOCKS)] ? $::env(POWER_BLOCKS) : ""}]
set run    $::env(POWER_RUN)

# ---- design at the typical corner ------------------------------------------
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# ---- mode constraints, written flat ----------------------------------------
# OpenSTA gives a clock net the activity of its clock and not the SAIF's, so
# a word clock that the bench stops in ULPS would still be charged. Such a
# clock must be left undefined. delete_clock crashes report_power, so the
# mode's constraints are written flat and read again without it.
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(POWER_SDC)
set flat_sdc $::env(POWER_WORK)/${run}_mode.sdc
write_sdc -no_timestamp $flat_sdc
set clock_sources {}
foreach clock [all_clocks] {
  dict set clock_sources [get_name $clock] [get_property $clock sources]
}
if {![dict size $clock_sources]} { fail "$::env(POWER_SDC) defines no clock" }
sta::clear_sta

# ---- activity --------------------------------------------------------------
read_saif -scope dsirx_tb/dut/u_netlist $::env(POWER_SAIF)

# ---- running clocks --------------------------------------------------------
# Before any clock is defined, a source's activity is the SAIF's own.
set stopped {}
set sourced 0
dict for {clock sources} $clock_sources {
  if {![llength $sources]} continue
  incr sourced
  set toggling 0
  foreach source $sources {
    lassign [get_property $source activity] density duty origin
    set name [get_full_name $source]
    if {$origin ne "saif"} { fail "the SAIF gives no activity for $name, the source of $clock" }
    puts [format "POWER_CLOCK %s %s %s %.1f" $run $clock $name [expr {$density / 2.0e6}]]
    if {$density > 0.0} { set toggling 1 }
  }
  if {!$toggling} { lappend stopped $clock }
}
if {[llength $stopped] == $sourced} { fail "no clock toggles in the $run run" }

# A command that names a stopped clock is left out whole. Only the clocks,
# case analysis, drives and loads bear on power. Port and pin lists are not
# searched, because a clock often carries the name of its port.
set run_sdc $::env(POWER_WORK)/${run}_power.sdc
set input [open $flat_sdc]
set text [string map {"\\\n" " "} [read $input]]
close $input
set output [open $run_sdc w]
foreach line [split $text "\n"] {
  set words [regsub -all {\[get_(ports|pins|nets|cells) \{[^\}]*\}\]} $line " "]
  set keep 1
  foreach word [split [string map {"{" " " "}" " " "[" " " "]" " "} $words]] {
    if {$word in $stopped} { set keep 0 }
  }
  if {$keep} { puts $output $line }
}
close $output
read_sdc $run_sdc
set_propagated_clock [all_clocks]

# ---- parasitics ------------------------------------------------------------
read_spef $::env(POWER_SPEF)
foreach block $blocks {
  lassign [split $block =] instance spef
  read_spef -path $instance $spef
}

# ---- power -----------------------------------------------------------------
# Like the power check of sign-off, the run must give the activity of 95%
# of the pins, or the power rests on default activities.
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
puts "POWER_RUN $run"
report_power -digits 6
puts "POWER_END"
