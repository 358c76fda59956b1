// ============================================================================
// vt_mix_top.v
// Top of four block copies and ten cells
// ============================================================================

module vt_mix_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_root;
  wire [4:0] chain;
  wire [7:0] spare;

  BUFx4f_ASAP7_75t_L clk_buf (.A(clk), .Y(clk_root));
  vt_mix_block u_sub0 (.clk(clk_root), .d(d), .q(chain[0]));
  vt_mix_block u_sub1 (.clk(clk_root), .d(chain[0]), .q(chain[1]));
  vt_mix_block u_sub2 (.clk(clk_root), .d(chain[1]), .q(chain[2]));
  vt_mix_block \u_sub3  (.clk(clk_root), .d(chain[2]), .q(chain[3]));
  fakeregfile_128x64 \u_fifo.u_macro  ();
  BUFx2_ASAP7_75t_SL out_buf (.A(chain[3]), .Y(q));
  TAPCELL_ASAP7_75t_L tap_0 ();
  INVx1_ASAP7_75t_R spare_0 (.A(chain[3]), .Y(spare[0]));
  INVx1_ASAP7_75t_R spare_1 (.A(spare[0]), .Y(spare[1]));
  INVx1_ASAP7_75t_R spare_2 (.A(spare[1]), .Y(spare[2]));
  INVx1_ASAP7_75t_R spare_3 (.A(spare[2]), .Y(spare[3]));
  INVx1_ASAP7_75t_L spare_4 (.A(spare[3]), .Y(spare[4]));
  INVx1_ASAP7_75t_L spare_5 (.A(spare[4]), .Y(spare[5]));
  INVx1_ASAP7_75t_L spare_6 (.A(spare[5]), .Y(spare[6]));
  INVx1_ASAP7_75t_L spare_7 (.A(spare[6]), .Y(spare[7]));
endmodule
