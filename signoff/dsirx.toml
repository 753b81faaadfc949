# ============================================================================
# dsirx.toml  --  sign-off configuration of the top level
# ============================================================================

include  = ["signoff/dsirx.limits.toml", "signoff/faults.toml"]
design   = "design.json"
patience = 4

[vars]
top_run    = "base"
bank_run   = "base"
bank_views = "build/flow/bank/$bank_run/views/6_final"

[files]
synth = "build/flow/top/$top_run/results/1_2_yosys.v"
odb   = "build/flow/top/$top_run/results/6_final.odb"
gds   = "build/flow/top/$top_run/results/6_final.gds"

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/top/dsirx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/dsirx_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/top/dsirx_bist.sdc"]

# ---- port budgets ----------------------------------------------------------
# The PHY and decoder budgets of the specification hold in shift mode too.
# The PPS, status, BIST and test ports take 40% of the core period.
[[timing.port]]
name     = ["ppia_*", "ppib_*"]
modes    = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name      = ["dec*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name       = ["pps_*", "reg_*", "bist_*", "scan_*", "test_mode"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ---- scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's chains after global placement"

# ---- structure -------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no status register sets these bits: the counters are 16 bits wide, the readback of 0x12 ends at bit 18, and the ID 0x44535258 has them at 0"

# ---- supply ----------------------------------------------------------------
# Supply enters through five TopMetal2 taps a rail on the northmost straps,
# which flow/top/supply_taps.tcl makes the supply pins.
[power]
sources.VDD = [["TopMetal2", 416.83, 1603.92], ["TopMetal2", 1231.30, 1603.92], ["TopMetal2", 2045.76, 1603.92], ["TopMetal2", 2860.22, 1603.92], ["TopMetal2", 3674.68, 1603.92]]
sources.VSS = [["TopMetal2", 416.83, 1620.72], ["TopMetal2", 1231.30, 1620.72], ["TopMetal2", 2045.76, 1620.72], ["TopMetal2", 2860.22, 1620.72], ["TopMetal2", 3674.68, 1620.72]]

# ---- decks -----------------------------------------------------------------
# The kit's extra rules are left out as at a release of a die over 10,000
# cells, where they take over an hour on the top's 6.7 mm2.
[decks]
extra_rules = false

# ---- macros ----------------------------------------------------------------
# The slice bank as placed and routed at its own level.
[[macro]]
name = "slice_bank"
lef  = "$bank_views/slice_bank.lef"
gds  = "build/flow/bank/$bank_run/results/6_final.gds"
lib  = { slow = "$bank_views/slice_bank_slow.lib", typical = "$bank_views/slice_bank_typ.lib", fast = "$bank_views/slice_bank_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's Liberty of the bank SRAM, whose read data pins give their
# max_capacitance in the library's unit.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ---- crossings -------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ppia_rst_n", "ppib_rst_n"]
reason = "each reset is asserted asynchronously and released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from   = ["bist_busy"]
reason = "BIST holds a port domain in reset through its raw reset ahead of that domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ppia_ulps_n", "ppia_stop", "ppib_ulps_n", "ppib_stop"]
reason = "the lane states enter the power control through two-stage synchronizers in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_*.read_gray", "u_fifo_a.issue_pointer[8]", "u_fifo_b.issue_pointer[8]", "u_fifo_*.read_up",
          "u_fifo_*.read_saw_down", "u_fifo_*.write_up", "u_fifo_*.write_saw_down"]
reason = "the FIFO read pointer crosses in Gray code, whose top bit equals the issue count's and is merged into issue_pointer[8] by synthesis, and the reset states of both FIFO sides are levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_*.request", "u_fifo_*.acknowledge", "u_cfg_sync_*.request", "u_cfg_sync_*.acknowledge", "u_lost_sync_*.request", "u_lost_sync_*.acknowledge"]
reason = "toggle request and acknowledge of the handshakes that carry held buses"

[[crossing]]
scheme = "synchroniser"
from   = ["port_a_count", "port_b_count"]
reason = "the port status counters are Gray coded and change by at most one bit per word clock"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_*.sent_pointer"]
reason = "the committed write pointer is held steady and taken once its toggle has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync_*.held_data", "u_lost_sync_*.held_data"]
reason = "configuration and lost-word counts are held steady and taken once the handshake's toggle has crossed"

[[crossing]]
scheme = "other"
from   = ["u_fifo_*.u_sram_*.u_macro.A_DOUT"]
to     = ["u_fifo_*.u_mbist.capture"]
reason = "BIST reads port A only while BIST_EN clocks it from core_clk; the word clock is gated off and its domain held in reset"

# ---- SRAM fault bench ------------------------------------------------------
# The fault runs break the kit's SRAM models from inside the design, which
# the testbench of the design file must not do, so they run as an extra
# bench of the coverage and mutant checks, on the RTL only.
[[extra_bench]]
top       = "dsirx_fault_tb"
files     = ["tb/dsirx_model.sv",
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
committed = "views/dsirx.lef"
built     = "build/handoff/lef/dsirx.lef"

[[rebuilt]]
committed = "views/dsirx_*.lib"
built     = "build/handoff/lib/dsirx_*.lib"

[[rebuilt]]
committed = "views/dsirx_*.sdc"
built     = "build/handoff/sdc/dsirx_*.sdc"

[[rebuilt]]
committed = "views/dsirx_pin_order.txt"
built     = "build/handoff/pins/dsirx_pin_order.txt"
