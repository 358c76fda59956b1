// ============================================================================
// cells.sv
// Behavioural model of the kit's ICGx1 clock gate
// ============================================================================

// Transparent while CLK is low, so an unknown enable gives an unknown clock
// only while CLK is high, as in the cell.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
