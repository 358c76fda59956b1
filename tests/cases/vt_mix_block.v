// ============================================================================
// vt_mix_block.v
// Block of ten cells, two of them SLVT
// ============================================================================

module vt_mix_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_leaf;
  wire [3:0] stage;

  BUFx2_ASAP7_75t_L clk_buf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clk_leaf), .D(d), .QN(stage[0]));
  INVx1_ASAP7_75t_SL first_inv (.A(stage[0]), .Y(stage[1]));
  DFFHQNx1_ASAP7_75t_R second_reg (.CLK(clk_leaf), .D(stage[1]), .QN(stage[2]));
  INVx1_ASAP7_75t_R second_inv (.A(stage[2]), .Y(stage[3]));
  BUFx2_ASAP7_75t_SL out_buf (.A(stage[3]), .Y(q));
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  INVx2_ASAP7_75t_L spare_inv (.A(stage[3]));
  INVx2_ASAP7_75t_L spare_inv2 (.A(stage[3]));
  INVx2_ASAP7_75t_R spare_inv3 (.A(stage[3]));
  INVx2_ASAP7_75t_R spare_inv4 (.A(stage[3]));
endmodule
