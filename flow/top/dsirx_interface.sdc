# ============================================================================
# dsirx_interface.sdc  --  dsirx port budgets and crossings, every mode
# ============================================================================

source /opt/signoff/sdc.tcl

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---- drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---- references ------------------------------------------------------------
set core_period    [get_property [get_clocks core_clk] period]
set core_reference [at_mean_arrival core_clk]
set ppia_reference [at_mean_arrival ppia_clk]
set ppib_reference [at_mean_arrival ppib_clk]

set core_in   [expr {0.40 * $core_period}]
set core_out  [expr {0.40 * $core_period}]

# ---- PHY ports A and B (south edge, west end) ------------------------------
set ppia_inputs [get_ports {ppia_data* ppia_valid* ppia_active* ppia_sync*}]
set_input_delay {*}$ppia_reference -max 4.3 $ppia_inputs
set_input_delay {*}$ppia_reference -min 0.0 $ppia_inputs

set ppib_inputs [get_ports {ppib_data* ppib_valid* ppib_active* ppib_sync*}]
set_input_delay {*}$ppib_reference -max 4.3 $ppib_inputs
set_input_delay {*}$ppib_reference -min 0.0 $ppib_inputs

# ---- decoder ports (south edge, below each bank) ---------------------------
set decoder_outputs [get_ports {dec?_data* dec?_valid dec?_sof dec?_last dec?_line_ready dec?_lost}]
set_output_delay {*}$core_reference -max 3.4 $decoder_outputs
set_output_delay {*}$core_reference -min 0.0 $decoder_outputs

set_input_delay {*}$core_reference -max 3.0 [get_ports dec?_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports dec?_ready]

# ---- PPS, status and BIST ports --------------------------------------------
set core_inputs [get_ports {pps_addr* reg_addr* bist_start}]
set_input_delay {*}$core_reference -max $core_in $core_inputs
set_input_delay {*}$core_reference -min 0.0      $core_inputs

set core_outputs [get_ports {pps_data* pps_seq* reg_rdata* bist_done bist_fail}]
set_output_delay {*}$core_reference -max $core_out $core_outputs
set_output_delay {*}$core_reference -min 0.0       $core_outputs

# ---- test ------------------------------------------------------------------
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_reference -max $core_in $test_controls
set_input_delay {*}$core_reference -min 0.0      $test_controls

# Each chain stays in one clock domain, so each scan port is timed against
# the clock of the flops that it meets, with 40% of that clock's period.
# Before the chains are stitched a port meets no flop and takes core_clk.
set register_domain [dict create]
foreach clock {core_clk ppia_clk ppib_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_domain [get_full_name $cell] $clock
  }
}

# The walk passes port, repair and hold buffers (the kit's buf and dlygate
# cells) until it meets a register.
proc scan_port_domain {port direction register_domain} {
  set net [get_nets -quiet [get_full_name $port]]
  for {set step 0} {$step < 64 && $net ne ""} {incr step} {
    set next ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $direction} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $register_domain $name]} { return [dict get $register_domain $name] }
      if {[string match {sg13g2_buf_*} [get_property $cell ref_name]] ||
          [string match {sg13g2_dlygate*} [get_property $cell ref_name]]} {
        set onward [expr {$direction eq "input" ? "output" : "input"}]
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == $onward"]]
      }
    }
    set net $next
  }
  return core_clk
}

foreach port [get_ports scan_in*] {
  set clock [scan_port_domain $port input $register_domain]
  set reference [set [string map {_clk {}} $clock]_reference]
  set budget [expr {0.40 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$reference -max $budget $port
  set_input_delay {*}$reference -min 0.0     $port
}

foreach port [get_ports scan_out*] {
  set clock [scan_port_domain $port output $register_domain]
  set reference [set [string map {_clk {}} $clock]_reference]
  set budget [expr {0.40 * [get_property [get_clocks $clock] period]}]
  set_output_delay {*}$reference -max $budget $port
  set_output_delay {*}$reference -min 0.0     $port
}

# ---- asynchronous inputs ---------------------------------------------------
# The resets are asserted asynchronously and released through the reset
# synchronizer of their domain. The lane states ulps_n and stop change
# asynchronously and are synchronized into core_clk. Each carries a bound of
# one period of the clock that synchronizes it, in place of a budget.
set ppia_period [get_property [get_clocks ppia_clk] period]
set ppib_period [get_property [get_clocks ppib_clk] period]
set lane_states [get_ports {ppia_ulps_n* ppia_stop* ppib_ulps_n* ppib_stop*}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $ppia_period -ignore_clock_latency -from [get_ports ppia_rst_n]
set_max_delay $ppib_period -ignore_clock_latency -from [get_ports ppib_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $lane_states
# Hold has no meaning for a signal that changes asynchronously from outside.
set_false_path -hold -from [get_ports {core_rst_n ppia_rst_n ppib_rst_n}]
set_false_path -hold -from $lane_states

# ---- crossings -------------------------------------------------------------
# Every path between a word clock and core_clk ends in a synchronizer, a
# handshake-qualified register or a FIFO pointer. A bound of one core period
# keeps each Gray pointer and held bus within one cycle of the faster clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ppia_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ppia_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ppib_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ppib_clk]
# The word clocks run asynchronously to core_clk, so a hold check between
# them compares edges that hold no fixed relation.
set_false_path -hold -from [get_clocks {ppia_clk ppib_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {ppia_clk ppib_clk}]
