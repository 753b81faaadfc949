# ============================================================================
# scan_replace.tcl  --  swap every flop for its scan twin
# ============================================================================

# scan_replace crashes on this kit once the power grid exists, so the swap
# runs here, at the end of the floorplan. SCD stays open until the chains
# are stitched after global placement.
set_dft_config -max_length $::env(SCAN_MAX_LENGTH) -clock_mixing no_mix
scan_replace

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    utl::error FLW 901 "[$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 902 "scan flops: $scan_flops"
