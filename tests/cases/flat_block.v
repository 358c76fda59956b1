// ============================================================================
// flat_block.v
// Two-flop block for the flat timing test
// ============================================================================

module flat_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_leaf;
  wire stage_qn;
  wire stage_d;
  wire out_qn;

  BUFx2_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R stage_reg (.CLK(clk_leaf), .D(d), .QN(stage_qn));
  INVx1_ASAP7_75t_R stage_inv (.A(stage_qn), .Y(stage_d));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk_leaf), .D(stage_d), .QN(out_qn));
  INVx1_ASAP7_75t_R out_inv (.A(out_qn), .Y(q));
endmodule
