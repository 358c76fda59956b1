// ============================================================================
// fct_gate_probe.sv
// Edge counter bound into every kit clock gate
// ============================================================================

`timescale 1ns/1ps

// Compiled after fct_tb.sv, whose fct_gate_probe_pkg holds the counts. The
// bench then holds every gate to its idle condition when run with
// +gate_probes. The bind reaches inside the design, so this file stays out of
// the sign-off bench.
module fct_gate_probe (
  input logic GCLK
);

  int id = -1;

  initial begin
    id = fct_gate_probe_pkg::register_gate($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    fct_gate_probe_pkg::note_pulse(id);
  end

endmodule

// The RTL's wrapper uses ICGx1 in RVT, and the partition's clock tree
// replaces every gate with ICGx8DC in LVT, so a netlist build finds them
// under that cell. A bind to a cell that a build lacks binds nothing.
bind ICGx1_ASAP7_75t_R   fct_gate_probe u_gate_probe (.GCLK (GCLK));
bind ICGx8DC_ASAP7_75t_L fct_gate_probe u_gate_probe (.GCLK (GCLK));
