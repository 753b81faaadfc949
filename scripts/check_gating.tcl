# ============================================================================
# check_gating.tcl  --  share of flops behind a clock gate
# ============================================================================

# Reads the netlists in GATING_NETLISTS (the top's first, then the bank's) and
# links GATING_TOP, so that the banks count with the top as placed four times.
set limit_pct 92.0
set gate_cell sg13g2_slgcp_1
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "check-gating: $message"
  puts "FAIL"
  exit 1
}

# ---- design ----------------------------------------------------------------
foreach name {GATING_NETLISTS GATING_TOP} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach netlist $::env(GATING_NETLISTS) {
  if {![file readable $netlist]} { fail "no netlist $netlist" }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
foreach netlist $::env(GATING_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} { fail "cannot read $netlist: $message" }
}
if {[catch {link_design $::env(GATING_TOP)} message] || [get_cells -quiet *] eq ""} {
  fail "cannot link $::env(GATING_TOP)"
}

# ---- clock source of each flop ---------------------------------------------
# The walk goes back from the clock pin through buffers and inverters. It
# stops at a clock gate, at a port or at any other cell.
set verdict_of_net [dict create]

proc clock_source {pin} {
  global gate_cell verdict_of_net
  set net [get_nets -quiet -of_objects $pin]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq ""} { return "unconnected" }
    set key [get_full_name $net]
    if {[dict exists $verdict_of_net $key]} { return [dict get $verdict_of_net $key] }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set verdict [expr {[llength $driver] == 0 ? "port" : "several drivers"}]
      break
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {$cell eq $gate_cell} {
      set verdict gated
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
      set verdict $cell
      break
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set net [get_nets -quiet -of_objects [lindex $inputs 0]]
  }
  if {![info exists verdict]} { set verdict "no end" }
  dict set verdict_of_net $key $verdict
  return $verdict
}

# ---- count by level --------------------------------------------------------
set counts [dict create]
set misses [dict create]
foreach cell [get_cells -hierarchical -quiet *] {
  if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} continue

  set name  [get_full_name $cell]
  set level $::env(GATING_TOP)
  regexp {^(u_bank[0-9]+)/} $name -> level
  dict incr counts "$level flops"
  set source [clock_source [get_pins $name/CLK]]
  if {$source eq "gated"} {
    dict incr counts "$level gated"
  } else {
    dict incr misses "$level $source"
  }
}

set total 0
set gated 0
set levels [lsort [lsearch -all -inline -glob [dict keys $counts] "* flops"]]
if {$levels eq ""} { fail "no flops in $::env(GATING_TOP)" }

puts [format "%-16s %8s %8s %8s" level flops gated share]
foreach key $levels {
  set level [lindex $key 0]
  set level_flops [dict get $counts "$level flops"]
  set level_gated [expr {[dict exists $counts "$level gated"] ? [dict get $counts "$level gated"] : 0}]
  puts [format "%-16s %8d %8d %7.1f%%" $level $level_flops $level_gated [expr {100.0 * $level_gated / $level_flops}]]
  incr total $level_flops
  incr gated $level_gated
}
set share [expr {100.0 * $gated / $total}]
puts [format "%-16s %8d %8d %7.1f%%" overall $total $gated $share]

if {[dict size $misses] > 0} {
  puts "\nflops not behind a gate, by clock source"
  dict for {key count} $misses {
    puts [format "  %-40s %6d" $key $count]
  }
}

puts ""
if {$share < $limit_pct} {
  puts [format "check-gating: %.1f%% of flops behind a clock gate, below %.0f%%" $share $limit_pct]
  puts "FAIL"
  exit 1
}
puts [format "check-gating: %.1f%% of flops behind a clock gate (at least %.0f%%)" $share $limit_pct]
puts "PASS"
exit 0
