# ============================================================================
# pre_cts.tcl  --  dsirx decoder strip opened to the clock tree
# ============================================================================

# The strip below the banks is blocked at placement to keep the port logic
# out of it. The tree builder places its buffers without regard to
# blockages, and a buffer dropped under a bank finds no free row within the
# legalizer's reach (DPL-0036), so the strip's blockages are removed before
# the tree is built. The cells placed so far stay where they are.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_bank* [$inst getName]]} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}

set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin] && [$box yMax] <= $strip_top} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 971 "decoder strip blockages removed: $removed"
