// ============================================================================
// netlist_trace.vlt  --  SAIF trace of the design below the bench
// ============================================================================

`verilator_config

// Tracing a bench variable beside a gate-level netlist, or a netlist port
// that aliases one, stops version 5.046 with an internal error
// (V3Localize). The bench and probes go untraced, and the design is traced
// from the wrapper's instance u_netlist, whose ports are kept as variables
// of their own.
tracing_off -file "tb/*"
tracing_off -file "scripts/*_probe.sv"
tracing_off -file "rtl/dsirx_pkg.sv"

// Inlined into the bench, the netlist would be left untraced as well.
no_inline -module "dsirx_netlist"
public_flat_rw -module "dsirx" -var "*"
