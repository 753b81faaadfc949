# ============================================================================
# synth.tcl  --  Yosys synthesis with clock-gate inference
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ---- generic synthesis -----------------------------------------------------
synth -top $::env(DESIGN_NAME) -flatten {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
opt -purge

# ---- clock gates -----------------------------------------------------------
# Register groups that share an enable get an integrated clock gate. Groups of
# fewer than four flops keep their enable muxes, which cost less than a gate
# and its clock branch. The gates of the RTL already take scan_en on SCE; the
# inferred ones are tied low first and then joined to scan_en as well.
setattr -set rtl_gate 1 t:sg13g2_slgcp_1
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

set inferred [tee -q -s result.string select -list t:sg13g2_slgcp_1 a:rtl_gate %d]
yosys cd $::env(DESIGN_NAME)
foreach gate [split [string trim $inferred] "\n"] {
  if {$gate eq ""} continue
  connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd ..
puts "inferred clock gates: [llength [split [string trim $inferred] \n]]"

# Flops keep the register names of the RTL, which equivalence and the
# synchronizer constraints rely on.
yosys rename -wire t:*DFF*

# ---- technology mapping ----------------------------------------------------
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---- reports and netlist ---------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
