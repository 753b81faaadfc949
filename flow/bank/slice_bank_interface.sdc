# ============================================================================
# slice_bank_interface.sdc  --  slice bank port budgets, every mode
# ============================================================================

source /opt/signoff/sdc.tcl

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---- drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---- budgets ---------------------------------------------------------------
# Every budget counts from the register nearest the bank clock's mean
# arrival, about 2.6 ns into the bank's tree at the slow corner.
# The top keeps 4.5 ns of every north-edge transfer for its wires across the
# die. The root clock gate is clocked at the bank's clock entry, ahead of
# that reference, so clk_enable has a budget of its own: at 4.5 ns the
# gate's check missed by 0.081 ns in run r20, while the top's path from its
# power control register to the bank's pin met with 2.46 ns to spare after
# routing in the same run. At 3.8 ns the top keeps 3.4 ns after the
# register's clock-to-output.
# The decoder port adds 0.4 ns to the pin budgets of the top for the
# route from the bank edge to the die edge. Its ready input adds 0.5 ns more:
# the top's tree clocks the bank's pin for the bank's latest register, as
# the bank's view gives it, so the top's reference stood 1.06 ns after the
# bank's own in run r20 (bank 2, routed top), and ready missed at the bank's
# pin by 0.17 ns after the top's first repair.
# The scan data ports leave 70% of the mode's period to the top, which
# carries them to its own scan pins with their 40% budget, and the scan
# enable and test mode take 40%.
set core_period [get_property [get_clocks core_clk] period]
set core_reference [at_mean_arrival core_clk]

set north_in     4.5
set enable_in    3.8
set north_out    4.5
set decoder_in   3.9
set decoder_out  3.8
set test_in      [expr {0.40 * $core_period}]
set scan_in      [expr {0.70 * $core_period}]
set scan_out     [expr {0.70 * $core_period}]

# ---- write side, release and BIST (north edge) -----------------------------
set north_inputs [get_ports {core_rst_n wr_* release_line table_clear bist_run bist_select}]
set_input_delay {*}$core_reference -max $north_in $north_inputs
set_input_delay {*}$core_reference -min 0.0       $north_inputs

set_input_delay {*}$core_reference -max $enable_in [get_ports clk_enable]
set_input_delay {*}$core_reference -min 0.0        [get_ports clk_enable]

set north_outputs [get_ports {line_done slot_free bist_done bist_fail}]
set_output_delay {*}$core_reference -max $north_out $north_outputs
set_output_delay {*}$core_reference -min 0.0        $north_outputs

# ---- decoder port (south edge) ---------------------------------------------
set_input_delay {*}$core_reference -max $decoder_in [get_ports dec_ready]
set_input_delay {*}$core_reference -min 0.0         [get_ports dec_ready]

set decoder_outputs [get_ports {dec_data* dec_valid dec_sof dec_last dec_line_ready dec_lost}]
set_output_delay {*}$core_reference -max $decoder_out $decoder_outputs
set_output_delay {*}$core_reference -min 0.0          $decoder_outputs

# ---- test ------------------------------------------------------------------
set_input_delay {*}$core_reference -max $test_in [get_ports {test_mode scan_en}]
set_input_delay {*}$core_reference -min 0.0      [get_ports {test_mode scan_en}]

set_input_delay {*}$core_reference -max $scan_in [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0      [get_ports scan_in*]

set_output_delay {*}$core_reference -max $scan_out [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0       [get_ports scan_out*]
