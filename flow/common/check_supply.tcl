# ============================================================================
# check_supply.tcl  --  every placed supply pin on the grid
# ============================================================================

# The platform's floorplan step skips this check, and before placement the
# unplaced cells would fail it anyway, so it runs once the cells are legal.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
