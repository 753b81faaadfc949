# ============================================================================
# eco_port_late.tcl  --  late port registers of the bank moved towards the mean
# ============================================================================

# Sign-off holds every register on a port path within 0.5 ns of the mean
# clock arrival, from which the port budgets count. The margin repeaters of
# post_cts.tcl are built after the tree and add their delay to the clock
# nets that cross the SRAM band, so a gated branch that crosses it three
# times stood 0.72 ns after the mean in run r21 (u_prefetch.write_ptr[0],
# reset from core_rst_n; 5 of 489 port registers over the limit). The tree
# builder had balanced that branch with a chain of delay buffers ahead of its
# clock gate, so each late port register loses those delay buffers of its
# clock path that drive one load, nearest first, until its clock arrives
# within ECO_PORT_LATE_NS of the mean. The registers behind the same buffers
# move with it, and the repair that follows mends the hold paths that this
# makes shorter.
set block      [ord::get_db_block]
set late_limit $::env(ECO_PORT_LATE_NS)
set port_clock core_clk

proc late_register {pin} {
  # An endpoint may be an output port, which has no cell.
  if {[catch {get_cells -of_objects $pin} inst] || [llength $inst] != 1} {
    return ""
  }
  if {![regexp {^sg13g2_s?df} [get_property $inst ref_name]]} {
    return ""
  }
  return [get_full_name $inst]
}

proc late_arrival {register} {
  return [get_property [get_pins $register/CLK] arrival_max_rise]
}

# ---- port registers ----------------------------------------------------------
# Registers that a port reaches, through their data or reset pins, or that
# reach an output. The scan and test controls reach every register and
# are held constant in the functional mode, so they are left out.
set registers {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_en test_mode}} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    lappend registers [late_register $pin]
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    lappend registers [late_register $pin]
  }
}
set clocked {}
foreach register [lsort -unique $registers] {
  if {$register eq ""} continue
  foreach clock [get_property [get_pins $register/CLK] clocks] {
    if {[get_name $clock] eq $port_clock} {
      lappend clocked $register
      break
    }
  }
}
# The ECO times its corners in one session, and sign-off judges the skew
# at each; the mean is taken at the first corner that the ECO reads (slow).
set mean [mean_clock_arrival $port_clock [lindex $::env(ECO_CAP_SCALE) 0]]
utl::info FLW 986 "[llength $clocked] port registers of $port_clock, mean clock arrival [format %.3f $mean] ns"

# ---- clock path --------------------------------------------------------------
# The cells that drive a register's clock, nearest first, up to the root.
proc clock_drivers {register} {
  set drivers {}
  set iterm [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend drivers $inst
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
        break
      }
    }
    set iterm $next
  }
  return $drivers
}

proc sink_count {inst} {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set count 0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr count }
      }
      return $count
    }
  }
  return 0
}

# ---- removal -----------------------------------------------------------------
# A buffer is taken out by moving its one sink to the buffer's input net.
# remove_buffers stopped the ECO's incremental global route with GRT-0703
# (r21), while moving a pin to another net is what eco_clock_edits.tcl does
# in the same session.
proc bypass_buffer {inst} {
  set input  [$inst findITerm A]
  set output [$inst findITerm X]
  set in_net  [$input getNet]
  set out_net [$output getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set removed 0
foreach register $clocked {
  set arrival [late_arrival $register]
  if {$arrival <= $mean + $late_limit} continue
  set before $arrival
  while {[late_arrival $register] > $mean + $late_limit} {
    set candidate ""
    foreach inst [clock_drivers $register] {
      if {[string match delaybuf_* [$inst getName]] && [sink_count $inst] == 1} {
        set candidate $inst
        break
      }
    }
    if {$candidate eq ""} break
    utl::info FLW 989 "$register: [$candidate getName] taken out of its clock path"
    bypass_buffer $candidate
    incr removed
  }
  utl::info FLW 987 "$register clock from [format %.3f $before] to [format %.3f [late_arrival $register]] ns"
}
utl::info FLW 988 "delay buffers taken off late port registers' clocks: $removed"
