// ============================================================================
// probe.sv
// Gated clock edge and descriptor counters for the share measurement
// ============================================================================

// Edges are counted only inside the bench's activity window. The probes are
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

// Ingress handshake in the same window: a cycle with desc_valid offers a
// descriptor, and the ingress takes it unless the drop rule refuses it.
module share_descriptor_probe (
  input logic clk,
  input logic desc_valid,
  input logic taken
);

  longint offered = 0;
  longint accepted = 0;

  always @(posedge clk) begin
    if (fct_tb.activity_window) begin
      if (desc_valid) begin
        offered++;
      end
      if (taken) begin
        accepted++;
      end
    end
  end

  final begin
    $display("DESCRIPTORS %m offered %0d taken %0d", offered, accepted);
  end

endmodule

bind fct_clock_gate share_edge_probe u_share_probe (.gated_clk (gated_clk));
bind fct share_edge_probe u_share_clock (.gated_clk (clk));
bind fct_ingress share_descriptor_probe u_share_descriptors (.clk (clk), .desc_valid (desc_valid), .taken (taken));
