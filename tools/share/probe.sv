// ============================================================================
// probe.sv
// Gated clock edge counters for the share measurement
// ============================================================================

// Edges are counted only inside the bench's activity window. The probe is
// bound into the design in the measurement build alone, because the
// sign-off bench may not reach inside the design.
module share_edge_probe (
  input logic gated_clk
);

  longint edges = 0;

  always @(posedge gated_clk) begin
    if (fct_tb.activity_window) begin
      edges++;
    end
  end

  final begin
    $display("GATE_EDGES %m %0d", edges);
  end

endmodule

bind fct_clock_gate share_edge_probe u_share_probe (.gated_clk (gated_clk));
bind fct share_edge_probe u_share_clock (.gated_clk (clk));
