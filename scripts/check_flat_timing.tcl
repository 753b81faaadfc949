# ============================================================================
# check_flat_timing.tcl  --  flat setup and hold across the hierarchy
# ============================================================================

# One session times one mode. Each block's SPEF is read onto every instance
# of it, which FLAT_BLOCKS lists as instance=spef.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "check-flat-timing: $message"
  puts "FAIL"
  exit 1
}

foreach name {FLAT_MODE FLAT_NETLISTS FLAT_TOP FLAT_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(FLAT_MODE)
set blocks [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : ""}]
set files [concat $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
foreach block $blocks {
  lappend files [lindex [split $block =] 1]
}
foreach file $files {
  if {![file readable $file]} { fail "$mode: no file $file" }
}

# ---- corners ---------------------------------------------------------------
define_corners slow fast
set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_suffix   {slow slow_1p08V_125C fast fast_1p32V_m55C}
foreach {corner suffix} $corner_suffix {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
}
foreach {corner suffix} $sram_suffix {
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$suffix.lib
  }
}

# ---- design ----------------------------------------------------------------
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set parasitics [list "" $::env(FLAT_SPEF)]
foreach block $blocks {
  lassign [split $block =] instance spef
  if {[sta::find_instance $instance] eq "NULL"} { fail "$mode: no instance $instance" }
  lappend parasitics $instance $spef
}

# ---- antenna diodes --------------------------------------------------------
# The final netlists leave out the antenna diodes, which the SPEF still names.
# A diode on the trunk of a net drops the resistors on either side of it and
# cuts the loads beyond it off the driver, so each diode is put back on its
# net before the SPEF is read.
set diode_cell sg13g2_antennanp

proc spef_to_sta {name} {
  regsub -all {\\([^][/\\])} $name {\1} name
  return $name
}

proc spef_diodes {spef cell} {
  set channel [open $spef]
  set names {}
  set diodes {}
  set nets 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      *I {
        if {[lindex $fields end] ne $cell} continue
        regexp {^(.*):([^:]+)$} [lindex $fields 1] -> instance port
        if {[dict exists $names $instance]} { set instance [dict get $names $instance] }
        lappend diodes [spef_to_sta $instance] $port $net
      }
      *D_NET {
        incr nets
        set net [lindex $fields 1]
        if {[dict exists $names $net]} { set net [dict get $names $net] }
        set net [spef_to_sta $net]
      }
      default {
        if {$nets == 0 && [llength $fields] == 2 && [regexp {^\*\d+$} [lindex $fields 0]]} {
          dict set names {*}$fields
        }
      }
    }
  }
  close $channel
  return [list $nets $diodes]
}

proc add_diodes {parent diodes cell} {
  set prefix [expr {$parent eq "" ? "" : "$parent/"}]
  set added 0
  foreach {instance port net} $diodes {
    if {[sta::find_instance $prefix$instance] ne "NULL"} continue
    set net_object [sta::find_net $prefix$net]
    if {$net_object eq "NULL"} { fail "no net $prefix$net for the diode $prefix$instance" }
    make_instance $prefix$instance $cell
    connect_pin $net_object $prefix$instance/$port
    incr added
  }
  return $added
}

set spef_figures {}
foreach {instance spef} $parasitics {
  if {![dict exists $spef_figures $spef]} {
    dict set spef_figures $spef [spef_diodes $spef $diode_cell]
  }
  lassign [dict get $spef_figures $spef] nets diodes
  dict set spef_added $instance [add_diodes $instance $diodes $diode_cell]
}

# ---- parasitics ------------------------------------------------------------
# Every file is read without -corner. This OpenSTA keeps one parasitic set
# for each corner named by -corner, and each read_spef -corner replaces that
# set, so only the last instance read would be annotated. Read without it,
# every file adds to the one set that both corners share, which matches the
# single extraction that the flow writes for each level.
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# ---- annotation ------------------------------------------------------------
# A driver may go without parasitics only when nothing is routed from it,
# that is when no load pin is on its net (the open outputs of the clock
# tree's dummy loads). Every other unannotated or partly annotated driver
# fails the check.
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

proc level_of {name instances} {
  foreach instance $instances {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated} $line -> count_unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially} $line -> count_partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
if {![info exists count_unannotated] || ![info exists count_partial]} {
  fail "$mode: report_parasitic_annotation gave no counts"
}

set instances [dict keys [dict remove [dict create {*}$parasitics] ""]]
set no_wire {}
set routed {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [load_count $pin] == 0} {
    set cell_name [regsub -all {\d+} [get_name [$pin instance]] *]
    dict incr no_wire "[level_of $name $instances] $cell_name"
  } else {
    lappend routed $name
  }
}

puts ""
foreach line [split $annotation \n] {
  if {[string match "Found *" $line]} { puts $line }
}
puts ""
puts [format "%-44s %8s %8s" "parasitics" nets diodes]
foreach {instance spef} $parasitics {
  set level [expr {$instance eq "" ? "top" : $instance}]
  puts [format "%-44s %8d %8d" "$level [file tail $spef]" \
    [lindex [dict get $spef_figures $spef] 0] [dict get $spef_added $instance]]
}
puts ""
puts [format "%-44s %8d" "drivers without parasitics" $count_unannotated]
puts [format "%-44s %8d" "  with no load (no wire)" [expr {$count_unannotated - [llength $routed]}]]
puts [format "%-44s %8d" "  with loads" [llength $routed]]
puts [format "%-44s %8d" "drivers with loads missing from their network" $count_partial]
if {[dict size $no_wire] > 0} {
  puts ""
  puts "drivers with no load, by level and instance name:"
  foreach key [lsort [dict keys $no_wire]] {
    puts [format "  %-42s %8d" $key [dict get $no_wire $key]]
  }
}

set problems {}
if {[llength $routed] > 0} {
  puts ""
  puts "drivers with loads and no parasitics (first 20):"
  foreach name [lrange $routed 0 19] { puts "  $name" }
  lappend problems "[llength $routed] drivers with loads have no parasitics"
}
if {$count_partial > 0} {
  puts ""
  puts "drivers with loads missing from their network (first 20):"
  foreach name [lrange $partial 0 19] { puts "  $name" }
  lappend problems "$count_partial drivers have loads missing from their parasitics"
}

# ---- constraints -----------------------------------------------------------
# The mode files keep their sign-off settings behind these two switches.
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---- slack -----------------------------------------------------------------
set checks {setup slow max setup fast max hold slow min hold fast min}
set worst 1e30
foreach {check corner side} $checks {
  set slack [sta::worst_slack -corner $corner -$side]
  dict set slacks $check $corner $slack
  set worst [expr {min($worst, $slack)}]
}

# ---- worst paths -----------------------------------------------------------
# Each failing path is put in a class by where its start and end points lie:
# a port, the top's own logic or a block. The worst path of each class is
# reported with its clock trees expanded, because a miss across a block's
# edge comes from the top's tree and the block's own insertion disagreeing.
# The skew is that of OpenSTA, launch minus capture latency with uncertainty
# and pessimism removal included.
if {[array exists ::clock_arrival::chosen]} {
  puts ""
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "port budgets of $clock refer to $pin"
  }
}

proc place_of {pin instances} {
  if {[$pin is_top_level_port]} { return port }
  return [level_of [get_full_name $pin] $instances]
}

proc path_class {path_end instances} {
  set from [place_of [get_property $path_end startpoint] $instances]
  set to   [place_of [get_property $path_end endpoint] $instances]
  if {$from eq $to} {
    return [expr {$from in {top port} ? $from : "inside block"}]
  }
  if {$from ni {top port}} { set from block }
  if {$to ni {top port}}   { set to block }
  return "$from to $to"
}

# Paths within FLAT_REPORT_NS of failing are reported too, so that a run's
# record shows where its margin is thinnest.
set report_bound [expr {[info exists ::env(FLAT_REPORT_NS)] ? $::env(FLAT_REPORT_NS) : 0.05}]
foreach {check corner side} $checks {
  if {[dict get $slacks $check $corner] >= $report_bound} continue
  set ends [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $report_bound]

  puts ""
  puts "$mode $check $corner: [llength $ends] endpoints under $report_bound ns, the worst ten:"
  puts [format "  %8s  %-56s %s" slack startpoint endpoint]
  foreach path_end [lrange $ends 0 9] {
    puts [format "  %8.3f  %-56s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }

  # A later report_checks frees these path ends, so what the reports below
  # need is copied out first.
  set classes {}
  foreach path_end $ends {
    set class [path_class $path_end $instances]
    if {[dict exists $classes $class]} {
      dict set classes $class count [expr {[dict get $classes $class count] + 1}]
      continue
    }
    dict set classes $class [dict create count 1 \
      slack [get_property $path_end slack] \
      capture [expr {[$path_end target_clk_delay] * 1e9}] \
      skew [expr {[$path_end clk_skew] * 1e9}] \
      start [get_full_name [get_property $path_end startpoint]] \
      end [get_property $path_end endpoint]]
  }
  puts ""
  puts "$mode $check $corner by class:"
  puts [format "  %-15s %6s %8s %8s %8s  %s" class paths worst capture skew "worst path"]
  dict for {class figures} $classes {
    dict with figures {
      puts [format "  %-15s %6d %8.3f %8.3f %8.3f  %s -> %s" $class $count $slack $capture $skew \
        $start [get_full_name $end]]
    }
  }
  dict for {class figures} $classes {
    puts ""
    puts "worst $check path at $corner, $class:"
    report_checks -path_delay $side -corner $corner -format full_clock_expanded -to [dict get $figures end]
  }
}

# ---- verdict ---------------------------------------------------------------
puts ""
puts [format "%-6s %-6s %-6s %10s" mode check corner "slack (ns)"]
foreach {check corner side} $checks {
  puts [format "%-6s %-6s %-6s %10.3f" $mode $check $corner [dict get $slacks $check $corner]]
}
if {$worst < 0.0} {
  lappend problems [format "%s has negative slack (%.3f ns)" $mode $worst]
}
if {[llength $problems] > 0} {
  foreach problem $problems { puts "check-flat-timing: $problem" }
  puts "FAIL"
  exit 1
}
puts "check-flat-timing: $mode meets setup and hold flat, every routed net annotated"
puts "PASS"
exit 0
