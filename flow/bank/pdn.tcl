# ============================================================================
# pdn.tcl  --  slice bank power grid
# ============================================================================

# ---- supply nets -----------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- standard cells --------------------------------------------------------
# Metal1 rails join the TopMetal1 straps, which are the bank's supply pins
# for the TopMetal2 grid of the top. The bank has no ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---- SRAMs -----------------------------------------------------------------
# The SRAMs' supply pins run upright on Metal4. Metal5 straps across each
# macro join them to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {3.78 3.78 3.78 3.78}
add_pdn_stripe -grid sram -layer Metal5 -width 2.40 -pitch 10.08 -offset 2.52
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
