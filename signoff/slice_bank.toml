# ============================================================================
# slice_bank.toml  --  sign-off configuration of the slice bank partition
# ============================================================================

include = "signoff/slice_bank.limits.toml"
design  = "designs/slice_bank.json"

[vars]
bank_run = "base"

[files]
synth = "build/flow/bank/$bank_run/results/1_2_yosys.v"
odb   = "build/flow/bank/$bank_run/results/6_final.odb"
gds   = "build/flow/bank/$bank_run/results/6_final.gds"

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/bank/slice_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/bank/slice_bank_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/bank/slice_bank_bist.sdc"]

# ---- port budgets ----------------------------------------------------------
# Transfers with the top across the north edge leave 4.5 ns to the top's
# wires, and clk_enable 3.8 ns, since the root clock gate that it feeds is
# clocked at the bank's clock entry, ahead of the mean arrival from which
# the budgets count. The decoder port keeps 0.4 ns beyond the top's pin
# budgets, and its ready input 0.5 ns more for the top's tree, which clocks
# the bank's pin for the bank's latest register. The functional budgets
# stay in ns in every mode. The scan data ports leave 70% of the mode's
# period to the top, and scan_en and test_mode 40%.
[[timing.port]]
name     = ["core_rst_n", "wr_*", "release_line", "table_clear", "bist_run", "bist_select"]
input_ns = [0.0, 4.5]

[[timing.port]]
name     = ["clk_enable"]
input_ns = [0.0, 3.8]

[[timing.port]]
name      = ["line_done", "slot_free", "bist_done", "bist_fail"]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["dec_*"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.8]

[[timing.port]]
name       = ["scan_in", "scan_out"]
input_pct  = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name      = ["scan_en", "test_mode"]
input_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ---- scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# ---- macros ----------------------------------------------------------------
# The kit's Liberty of the SRAM, whose read data pins give their
# max_capacitance in the library's unit.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The bank is tested where it stands, by the top's testbench, whose RTL
# holds the CDC FIFOs' two-port SRAMs.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---- SRAM fault bench ------------------------------------------------------
# The fault runs break the kit's SRAM models from inside the design, which
# the testbench of the design file must not do, so they run as an extra
# bench of the coverage and mutant checks, on the RTL only.
[[extra_bench]]
top       = "dsirx_fault_tb"
files     = ["rtl/lib/reset_gate.sv",
             "rtl/top/dsi_header_ecc.sv",
             "rtl/top/dsi_crc16.sv",
             "rtl/top/status_counter.sv",
             "rtl/top/repeater_stage.sv",
             "rtl/top/ppi_lane_merge.sv",
             "rtl/top/dsi_packet_parser.sv",
             "rtl/top/cdc_fifo.sv",
             "rtl/top/chunk_router.sv",
             "rtl/top/config_regs.sv",
             "rtl/top/line_release.sv",
             "rtl/top/power_ctrl.sv",
             "rtl/top/mbist_ctrl.sv",
             "rtl/top/status_regs.sv",
             "rtl/top/dsirx.sv",
             "tb/dsirx_model.sv",
             "tb/ppi_lane_driver.sv",
             "tb/decoder_monitor.sv",
             "tb/dsirx_tb.sv",
             "tb/dsirx_fault_tb.sv"]
plusargs  = ["+test=bist_fault"]
timescale = "1ns/1ps"

# ---- hand-off views --------------------------------------------------------
# The committed views equal those that make handoff builds from the signed
# runs.
[[rebuilt]]
committed = "views/slice_bank.lef"
built     = "build/handoff/lef/slice_bank.lef"

[[rebuilt]]
committed = "views/slice_bank_*.lib"
built     = "build/handoff/lib/slice_bank_*.lib"

[[rebuilt]]
committed = "views/slice_bank_*.sdc"
built     = "build/handoff/sdc/slice_bank_*.sdc"
