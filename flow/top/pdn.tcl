# ============================================================================
# pdn.tcl  --  dsirx power grid
# ============================================================================

# ---- supply nets -----------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- top grid --------------------------------------------------------------
# TopMetal2 runs over the whole die. TopMetal1 feeds the rails of the top's
# own areas and the channels, and crosses the CDC SRAMs' Metal5 straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 50.40 -offset 10.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---- slice banks -----------------------------------------------------------
# The banks' supply pins are their TopMetal1 straps.
define_pdn_grid -name bank -macro -cells slice_bank -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

# ---- CDC FIFO SRAMs --------------------------------------------------------
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {3.78 3.78 3.78 3.78}
add_pdn_stripe -grid sram -layer Metal5 -width 2.40 -pitch 10.08 -offset 2.52
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
