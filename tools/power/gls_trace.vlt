// ============================================================================
// gls_trace.vlt
// Trace scope of the gate-level power bench
// ============================================================================

`verilator_config

// The bench's own variables change every cycle and are of no use to power.
// They are left out by scope, because tracing_off on the bench's file also
// drops every instance declared there, the design under test included.
tracing_off -scope "fct_tb" -levels 1
