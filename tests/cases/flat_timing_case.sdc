# ============================================================================
# flat_timing_case.sdc  --  a clock too fast for three inverters
# ============================================================================

create_clock -name clk -period 0.3 [get_ports clk]
set_input_delay  0.0 -clock clk [get_ports {d rst_n}]
set_output_delay 0.0 -clock clk [get_ports q]
