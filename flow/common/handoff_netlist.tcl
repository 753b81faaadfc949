# ============================================================================
# handoff_netlist.tcl  --  final netlist of a routed level
# ============================================================================

read_db $::env(HANDOFF_DB)

# Cells without a signal pin (fill) stay out, as in the flow's netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
utl::info FLW 1103 "[file tail $::env(HANDOFF_NETLIST)] without [llength $physical] physical masters"
