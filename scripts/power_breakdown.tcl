# ============================================================================
# power_breakdown.tcl  --  power of one run by level and group
# ============================================================================

# The session of the power check, with its constraints, parasitics and
# activity, ends with report_power. The split follows in the same session.
source [file join [file dirname [info script]] power_run.tcl]

set scene [sta::cmd_scene]

# ---- clocks as defined for the run ------------------------------------------
foreach clock [all_clocks] {
  puts [format "POWER_PERIOD %s %s %.3f" $run [get_name $clock] [get_property $clock period]]
}

# ---- groups of report_power --------------------------------------------------
set values [sta::design_power $scene]
set index 0
foreach group {total sequential combinational clock macro pad} {
  puts "POWER_GROUP $run $group [lrange $values $index [expr {$index + 3}]]"
  incr index 4
}

# ---- leaf cells by level and part ----------------------------------------------
# A cell belongs to the clock network when every output carries a clock,
# which is the rule that puts it in the Clock group of report_power.
set parts [dict create]
set counts [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set level top
  regexp {^(u_bank[0-9]+)/} [get_full_name $cell] -> level
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    set part sram
  } else {
    set part clock
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {![llength [get_property $pin clocks]]} {
        set part logic
        break
      }
    }
  }
  set power [sta::instance_power $cell $scene]
  set key "$level $part"
  if {![dict exists $parts $key]} {
    dict set parts $key {0.0 0.0 0.0 0.0}
    dict set counts $key 0
  }
  dict set parts $key [lmap sum [dict get $parts $key] value $power {expr {$sum + $value}}]
  dict incr counts $key
}
dict for {key power} $parts {
  puts "POWER_PART $run $key [dict get $counts $key] $power"
}
puts "POWER_BREAKDOWN_END"
